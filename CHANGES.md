# Changes

## 1.0

First hand-off release of the chip (obb_chip) and its channel partition
(obb_channel). The release run, its verdicts and its figures are in
runs/008-release.rst and runs/signoff.csv.

Since the first whole sign-off (run S2):

- The die and core of both levels are fixed at the RTL freeze outline, and
  the floorplan check fails when they move.
- Scan chains follow the RTL, each starting at its channel block and ending
  at its SCAN_OUT pad. SCAN_IN is constrained in func as scan data.
- The channel's timing views are written one corner a session with scan_en
  free, and its abstract keeps the routed shapes in its pin bands as
  obstructions.
- The chip's centre gap is 300 um and the global-route layer derating was
  corrected, giving no overflow. Antennas are repaired with congestion
  allowed, over several rounds.
- ECO rounds on the extracted, routed database buffer each net over a slew or
  load limit at its driver, give far clock sinks a buffer of their own, and
  repair hold in shift and capture. Each round routes only the nets it
  changed.
- The hand-off release (`make release`) builds the GDS, netlists, views,
  SDC, SPEF and databases of both levels with a manifest. The channel's LEF,
  Liberty and SDC and the chip's SDC are committed under views/.
- New checks: gate-level scan capture against the RTL, the QFN-48 pad list,
  the keep-out figures and the chain listing.
- New documents: integration notes with errata, the keep-out note, the test
  notes and the bond diagram.
- The chip bench holds TEST_MODE high across the power-on reset edge, so a
  synchronized reset that starts low in simulation still resets the gated
  channel datapath.
