# Changes

Each release is named by its commit. The repository carries no tags.

## 1.7 (in progress)

Release 1.7 mends erratum E9 in the RTL of the host crossing and widens the
chip's core ring gap on TopMetal2 to meet the kit's recommended TM2.bR, on
a new layout of the chip from an empty build. The channel is unchanged.

- Erratum E9: the flag of a dropped host access lived in the domain of the
  reset that dropped it, and the other reset cleared it. TRST_N within
  about two CLK periods of a launch, followed by a separate RST_N, lost the
  access with no flag, and so did a TRST_N after RST_N's reset entry. DROPPED
  of HOST and status DROPPED are now cleared only by the host, or by RST_N
  and TRST_N low together (d0ab89a). tests/host_reset case i now runs in
  make ci and make signoff, and new case j covers the other order. Each
  fails with its half of the mend taken out (tests/host_reset/keep_bad.sh,
  and the faults host_reset_status_keep and host_reset_host_keep of
  signoff/chip.toml).
- The chip's core ring lines on TopMetal2 (10 um wide) are 5.0 um apart
  instead of 3.0 um (PDN_RING), to meet TM2.bR. The kit's deck, as
  installed, does not find this rule's markers, so scripts/tm2_space.sh
  checks it on both levels' GDS in make signoff, with
  tests/cases/tm2_space_bad.sh as its failing case (605bf93).
- tests/boundary/boundary_test.sh compares the channels' results and the
  reference correlator's epoch sums exactly with the model, with each
  data-bit boundary inside a group of eight samples, and fails on four
  one-line faults of the group compare that the chip bench does not see
  (48a023d). It runs in make ci.
- The last ECO stage puts a diode beside every SRAM clock pin whose net has
  none (flow/scripts/eco_fix.tcl, ECO_CLOCK_DIODE_MASTERS), since the pin
  diodes of the detailed route stage leave clock nets out (5073c71).
- The last ECO stage puts a buffer beside each SRAM signal input whose wire
  on a layer has no diode yet and is over the antenna limit without a diode
  less 30%, as check_antennas reads it (ECO_MACRO_ANTENNA_MASTERS and
  ECO_MACRO_ANTENNA_MARGIN, b22eb15). On S39's GDS scripts/antenna_gds.sh
  found 12 Ant.b markers at two gates of the profile SRAM's B_ADDR[0]
  input: its pin diode joined the net only through Metal3, so the 220 um
  of Metal2 from the pin had no diode (234.5 against 200), while
  check_antennas read 189.58 and passed it. The stage then runs up to
  ECO_FIX_ROUNDS (2) repair rounds while a check misses (0c941ff).
- The gating proof gives the 1.3 copy of the sequencer the same DROPPED
  clear (tests/gating/seq_flag_clear.patch), and the committed func SDC view
  carries the new register names (4bd9fd9, 4e6a11f).
- The release run of 1.7 is ``make signoff`` at 0c941ff, from an empty
  build in a fresh clone, which laid out the channel (S43, stage outputs equal to S38's
  and S36's) and the chip (S44, stage outputs equal to S39's through the
  ECO rounds). S43 is SIGNOFF PASS; S44 is SIGNOFF OPEN on the two standing
  rows alone, with setup +0.072 ns in func and +0.452 ns in shift and
  capture, hold +0.031 ns, 22.50 mW, and no TM2.bR or antenna_gds marker.
  Flat timing through the channel netlists reads hold -0.010 ns at fast at
  channel 1's rep_word[50] and fails (run 017). The other runs of 1.7 are
  S38 to S42 and S45.

## 1.6 (in progress)

Release 1.6 mends two faults of release 1.5's chip GDS that sign-off did
not show: fill too close to routed metal along the channel blocks' edges,
and antenna ratios over the kit's limit on nets into the channel blocks
and the SRAMs. The RTL is 1.5's.

- The channel's abstract LEF now obstructs the whole outline on every
  occupied layer, less each layer's pin band. Its obstruction was the
  bloated box of the routed shapes, which left a strip of 4.5 um open along
  the top edge and 1.8 um along the west edge, and the chip routed there
  beside the channel's fill (M2Fil.c to TM1Fil.c).
- test_mode, the one channel pin the pin placer put on the south edge,
  where the upper blocks face the lower ones, is on the east edge with the
  other scan pins.
- The chip's sign-off runs the kit's extra rules too (signoff/chip.toml,
  [decks] extra_rules), which hold the fill spacing rules.
- The chip's detailed route stage first puts an antenna diode beside every
  signal input of the channel blocks and the SRAMs, and beside every gate
  that a channel output drives (flow/scripts/pin_diodes.tcl), then repairs
  the fanout that the diodes add.
- scripts/antenna_gds.sh runs a copy of the kit's antenna deck in which a
  diode or driver counts only from the metal that joins it, on the GDS of
  each level with the macros' and blocks' own gates and metal; make signoff
  runs it, and tests/cases/antenna_gds_bad.sh is its failing case.
- scripts/edge_drc.py runs the kit's filler tables on the metal and fill
  within 6 um of each channel block's and SRAM's outline in the chip's GDS,
  since sign-off's DRC takes the channel out as a black box; make signoff
  runs it, and tests/cases/edge_drc_bad.sh is its failing case.
- signoff/chip.toml names the channel's whole sign-off run by path.
- The channel (S36) and the chip (S37) were laid out again (run 016). S36
  is SIGNOFF PASS; S37 is SIGNOFF OPEN on the two standing rows alone, with
  the kit's extra rules clean, setup +0.572 ns in func and +0.421 ns in
  shift and capture, hold +0.039 ns and 22.63 mW, and neither GDS check
  finds a marker.

## 1.5 (in progress)

Release 1.5 mends three ways in which a reset lost a host access without a
flag, errata E1, E7 and E8, in the RTL of the host crossing, on a new
layout of the chip. The channel is unchanged.

- Erratum E7: the tck half sampled the RST_N pad on TCK rises, so a RST_N
  pulse with no TCK rise inside it, at a slow or stopped TCK, never reached
  core_in_reset, and the pending access was taken as complete. RST_N now
  clears a reset mark that every TCK rise sets, and the synchronizer samples
  the mark (the pad in the test modes).
- Erratum E1: TRST_N cleared the request level at once, so a launch followed
  within one CLK period by TRST_N gave a pulse that the clk half might never
  sample. TRST_N now lowers the request on the next TCK rise, through
  core_in_reset, and only RST_N and TRST_N together clear it at once.
- An access launched in the first TCK cycles after a RST_N shorter than
  about two TCK periods was carried out and also flagged in DROPPED, since
  the tck half's reset entry came after the clk half had left reset. The
  clk half now synchronizes core_in_reset and serves no request after reset
  until it has seen core_in_reset rise and fall, so such an access is only
  dropped and flagged (not in the test modes).
- The RST_N minimum of 400 ns now holds at every TCK rate and with TCK
  stopped (specification, section 3.4).
- tests/host_reset covers both, with two faults in signoff/chip.toml, and
  three more cases: RST_N and TRST_N together, held to their documented
  outcome, TCK stopped high, and a write launched just after a short RST_N
  ends, which must be carried out or flagged but not both (case g, a bench
  of its own). tests/host_reset/netlist_test.sh runs them
  on the routed netlists of the hand-off release.
- Interface section 7 states that a read finished in the clk half after
  TRST_N returns no word.
- ECO: the slow stage search no longer stops at a hold delay cell
  (c7ff9ef), a hold delay cell goes beside its endpoint pin rather than at
  the endpoint instance's origin (029731a), and a last stage,
  flow/scripts/eco_fix.tcl, mends antenna nets, fanout and channel pin hold
  that the rounds leave.
- The last ECO stage checks all three modes again after its fix, with one
  more repair round where a check misses. make signoff fails on any
  capacitance miss other than the TDO pad pin's, which the pending row
  cannot single out (scripts/pending_capacitance.py).
- The chip level runs its flow on twelve threads, the channel on six.
- The scan capture check pairs a flop that holds its register inverted with
  the complement of the RTL bit.
- The last ECO stage gives every channel pin on the net of a mended pin a
  delay cell as well (c5efa3a), and buffers a channel output net over its
  slew or load limit beside the channel's pin (a0bd191). The slow stage
  search takes its paths' pins before it reads any property (42183f1,
  8551eb0).
- views/chip/obb_chip_func.sdc is the release view of S35, with the names of
  its netlist (7b396de).
- The chip was laid out again for E8 from an empty build (S35, run 015),
  and the channel again beside it (S34), with release 1.4's stage
  checksums. S35 is SIGNOFF OPEN on the two standing rows alone, with setup
  +0.062 ns, hold +0.031 ns and 22.53 mW; S34 is SIGNOFF PASS (run 015).
- A HOST access whose request was high when a short RST_N ended, followed by
  TRST_N before the tck half's reset entry, was lost with neither DROPPED
  bit set (erratum E8), since TRST_N cancels that entry. The clk half now
  sets status DROPPED for every request that it sees with TRST_N in its
  reset exit state (82f34e2). tests/host_reset case h covers it, with the
  fault host_reset_exit_trst_flag in signoff/chip.toml.
- Erratum E9 is open: TRST_N within about two CLK periods of a launch,
  followed by a separate RST_N, loses the access with no flag, because
  RST_N clears the status DROPPED that TRST_N set. tests/host_reset case i
  shows it and runs only when named.
- The chip's global route is resistance-aware (55ec690), which keeps the
  sclk tree's long branch nets round the channel stacks on the upper layers.

## 1.4

Release 1.4 is commit 9c5f0be, the power recovery respin: the same function,
pads, outline, floorplan, power grid, spare cells and decap, with clock
gating and smaller clock tree leaves, and with errata E3 and E6 fixed in the
RTL. Its record is runs/012-release-1.4.rst. Its release run (S21, S22) gives
the channel SIGNOFF PASS and the chip SIGNOFF OPEN on its two standing rows,
with 22.65 mW against the 41.0 mW goal (1.3: 45.57 mW) and 114.3 ps of clock
slew. The earlier runs S18 and S20 failed, S20 on clock slew alone.

- 37 clock gates (obb_clock_gate, sg13g2_slgcp_1 with SCAN_EN as test
  enable) hold 2,035 of the chip's 3,075 flip-flops, each opened by exactly
  the condition under which its registers load. tests/gating/prove.sh proves
  every gated unit equal to its ungated 1.3 RTL.
- Clock tree leaves are sg13g2_buf_4 instead of sg13g2_buf_8 at both levels.
- Each SRAM hangs on the net that feeds its output registers' gate, so its
  clock runs while the gate is closed.
- Erratum E3: the start of a pass clears the profile ramp, now in the RTL.
- Erratum E6: the start of a pass clears each channel's group count and
  datapath valid bits, and results add only while the channel runs. Parts
  of 1.3 and earlier keep the RST_N workaround.
- The E3 metal-only fix of 1.3 (eco/, signoff/*_eco.toml, views/channel-eco)
  is no longer in the tree. Release 1.3 is built from commit 8341a75.
- The chip's clock tree stage orders each SRAM's output registers by name
  (c8391cd), and two builds from empty at one commit give equal databases.
- ECO rounds put a delay cell ahead of any hold endpoint that repair leaves,
  and repeat a setup repair that stops on the incremental routes without
  buffering.
- After the tree builder, the chip's top-tree leaves, which drive the gates,
  the channels, the SRAM branch buffers and the clock muxes, become
  sg13g2_buf_16, registers more than 150 um from their clock buffer get
  buffers of their own, and a clock buffer over eight loads has its loads
  split (flow/scripts/clock_sinks.tcl, b189c27).
- Each ECO round checks setup in shift and capture as well as func, and
  puts a strong buffer beside the driver of every data stage over 0.6 ns of
  slew on a missing path (b189c27).
- The clock report's limit for an SRAM behind a gate is the hold window of
  its read stage at each corner, from the SRAM's clock to output and its
  register's hold check, instead of a fixed 0.600 ns (96189f4).
- The ECO rounds give every register clock pin over 0.20 ns of slew at slow
  a buffer beside its register (d0417c9).
- The scan capture check counts each gate's open captures, fails on a gate
  that never opens, and loads the six decoded enables with seeds solved for
  them (7c87a8c).
- New project checks: scripts/power_breakdown.py, tests/load_share/run.sh,
  scripts/stage_checksums.py, tests/e3, tests/e6 and tests/gating, each with
  its failing case, and the clock report's gate table.

## 1.3

Release 1.3 is commit 8341a75, the same commit as 1.2: its `make signoff`
builds 1.2 and then the fix below on 1.2's routed channel (runs S15 and S16,
record runs/011-release-1.3.rst). The fixed channel gives SIGNOFF PASS. The
fixed chip gives SIGNOFF OPEN on 1.2's two rows and on the frozen and goals
tool rows, since sign-off declines to compare the unchanged chip database
with itself. Its hand-off views are in build/release-eco (`make
release-eco`) and views/channel-eco.

- Erratum E3 is fixed: the start of every pass clears each channel's profile
  ramp register, so a value left by a scan load, a capture cycle or an
  earlier pass no longer corrects the first 256 samples. Parts of release
  1.2 keep the RST_N workaround.
- The fix is metal-only: 44 spare cells of five groups in each channel, no
  spare flop and no tie-high cell, with only the 87 changed nets routed
  again. No cell is added, removed, moved or resized, and every layer below
  Metal1 of the channel and the chip equals 1.2's.
- rtl/, model/ and tb/ stay as 1.2 has them. The RTL and bench changes are
  patches in eco/, applied to a copy of the source. The bench run `test=e3`
  fails on 1.2's RTL and passes on the patched copy, and eco/e3_scan.sh does
  the same after a scan load on the gate netlists.
- The fixed channel's setup slack is +0.037 ns at slow (1.2: +0.106 ns).

## 1.2

Release 1.2 is commit 8341a75. Its `make signoff` from an empty build (runs
S13 and S14, record runs/011-release-1.3.rst) gives SIGNOFF PASS for the
channel and SIGNOFF OPEN for the chip on the TDO pad load and the
routing-layer tool row, and every project check passes, flat timing
included. A first run at 6451dbd (S10 and S11, runs/010-release-1.2.rst)
failed the chip's crossings check. The RTL is unchanged. The chip's database
of this commit does not rebuild byte for byte from the clock tree stage on
(see Since 1.3).

- SCAN_IN's paths are false in func, since no register takes scan data while
  SCAN_EN is 0 (equiv and rtl prove it). Chain links from flops inside the
  die keep the 7.0 ns scan-data bound. Chip sign-off and flat timing now
  agree on these paths, and flat timing passes in every mode and corner.
- The flow's endpoint check accepts the channels' scan_in pins in func
  (UNTIMED_FUNC_ENDPOINTS in flow/chip.mk), since only SCAN_IN reaches them.
- signoff/chip.toml lists SCAN_IN into the chain heads as a crossing in func.
- `make signoff` also builds and signs off the E3 fix (release 1.3).

## 1.1

Release 1.1 is commit 6459bc6. It closes the project-check misses of 1.0 and
prepares the layout for metal-only fixes. The RTL is unchanged. `make
signoff` ran from an empty build at commit aed93d4 (runs S8 and S9). The
flow did not change between that commit and 6459bc6, which adds the views
that the run built, the corrected capture check and the records. The run,
its verdicts and its figures are in runs/009-release-1.1.rst and
runs/signoff.csv.

In that run the channel's sign-off failed only on its committed views,
which were still 1.0's, and the chip's only on its levels check, which
follows the channel, and its two pending rows. With the views committed,
sign-off of the same layouts at fe3a45e gives SIGNOFF PASS for the channel
and SIGNOFF OPEN for the chip on the TDO pad load and the routing-layer
tool row. Flat timing misses by 0.117 ns at the
slow corner in func from SCAN_IN[0] into channel 0's first scan flop.

- The ECO's far clock-sink buffering moves only flops and latches, so every
  SRAM clock pin stays on its output registers' branch, and the clock report
  passes.
- A lockup latch, open while CLK is low, stands between channel 0's segment
  and the TAP's falling-edge flops in chain 0, so every scan flop's captured
  bit reaches its SCAN_OUT. The capture check compares every flop of both
  levels and fails on a chain with a rising-edge flop directly ahead of a
  falling-edge one.
- Spare cell groups (flip-flops, NAND2, NOR2, inverters, AND-OR-invert,
  OR-AND-invert, MUX2 and XOR2 with tie cells) lie at both levels within
  150 um of every row site, fixed, dont_touch and off the chains.
  scripts/spare_list.py lists them.
- Decap cells fill every gap of four sites or more ahead of plain fill.
  scripts/decap_cap.py measures their capacitance, and
  scripts/decap_report.py counts it for each level.
- Worst setup, hold and shift paths of each level are excerpted from the
  sign-off reports by scripts/path_excerpts.py.
- The specification gives the 300 um centre gap, and the integration notes
  describe the spare cells and decap.

## 1.0

Release 1.0 is commit 95e0ecf.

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
