# Organdyne-BB

Organdyne-BB is a GNSS L1 C/A snapshot replay correlator with oscillator
phase-wander compensation, in IHP SG13G2 at 140 MHz. It captures a 32 ms
snapshot of 1-bit I/Q samples at 2.046 Msps into eight SRAM banks, estimates
the phase wander from one strong satellite with a reference correlator and a
CORDIC, and replays the snapshot through four correlator channels with that
phase removed, so coherent integration spans the full 32 ms. A host reaches
every register and snapshot word through an IEEE 1149.1 TAP. The die has 48
pads for a QFN-48.

![Routed chip (run S9)](runs/chip_final.png)

The picture shows the routed chip of run S9 with its seal ring (fill left
out): the pad ring, the eight banks in four rows around the 300 um centre
gap, the four channel blocks in the middle band, the estimator's memories in
the north strip and the empty north-east keep-out.

## Status

Releases are named by their commit, since the repository carries no tags.
Release 1.0 is commit 95e0ecf. Release 1.1 ran `make signoff` from an empty
build in a fresh clone at commit aed93d4 (runs S8 and S9, 214 minutes, record
runs/009-release-1.1.rst). In that run the channel failed only `rebuilt`,
since the committed views were still 1.0's, and the chip failed only
`levels`, which follows the channel, beside its two pending rows. With the
views built by S8 committed, sign-off ran again on the same layouts at
commit fe3a45e:

| level | verdict | open |
|---|---|---|
| channel | **SIGNOFF PASS** (S8, signed off again at fe3a45e) | none |
| chip | SIGNOFF OPEN (S9, at fe3a45e), not signed off | TDO pad load, routing layer (tool) |

The chip is not signed off. Its two open items stand in `signoff/pending`
with their reasons. The project's flat timing fails by 0.117 ns at the slow
corner in func on the scan-data bound of SCAN_IN[0] (open items).

## RTL freeze

RTL freeze is at commit 678eee4, the last change to `rtl/` and `model/`.
Later RTL changes need a reason from a report, a review or a failing test.
The outline of this freeze is:

| level | die (um) | die_area_um2 | core (um) | starting utilization |
|---|---|---|---|---|
| chip | 2,712.48 x 2,721.60 | 7,382,286 | 1,992.48 x 1,995.84 | 52.9% (target 53%) |
| channel | 622.08 x 385.56 | 239,849 | 612.48 x 370.44 | 60% at synthesis, 73.8% placed |

## Targets and results

Each figure names the run that produced it. Runs are listed in
runs/README.rst. S8 is the channel's and S9 the chip's whole `signoff run`
of release 1.1, and the project checks ran on their layouts in the same
`make signoff` at aed93d4. The capture check was run again on S9 after the
correction of commit f852843.

| target | specification | measured | run |
|---|---|---|---|
| full snapshot pass | at most 9,600 cycles | 9,360 cycles | bench `test=workload`, S9 |
| bank read latency | at most 4 cycles | 4 cycles | bench `test=latency`, S9 |
| coverage | 90% of lines and branches | 100% and 100% at both levels (two unreachable default arms excluded) | S8, S9 |
| mutants | 26 of 30, 14 of 20 in control | 100% and 100% in control at both levels | S8, S9 |
| channel setup and hold, every mode and corner | slack >= 0 | +0.106 ns setup (slow), +0.094 ns hold (fast) | S8 |
| chip setup, every mode, slow corner, 5% OCV, 0.2 ns uncertainty | slack >= 0 | func +0.263 ns, shift and capture +0.404 ns | S9 |
| chip hold, every mode and corner | slack >= 0 | +0.024 ns (fast, capture), +0.031 ns in func | S9 |
| flat timing through the channel netlists | slack >= 0 | **missed** in func at slow: -0.117 ns from SCAN_IN[0] to channel 0's first scan flop; met in every other mode and corner | scripts/flat_timing.sh on S9 |
| power, sign-off workload at 140 MHz | reported | chip 45.61 mW with four channels of 3.81 mW each | S9, S8 |
| static IR drop | 2% chip, 1% channel, 3% together | chip 0.47%, channel 0.056%; at most 0.27% together at the channel pins | S9, S8, scripts/check_power.py |
| supply rings and pad connections | within the technology LEF's DC limits | core ring 0.014, pad connections 0.074, worst of every supply segment 0.365 of the limit | scripts/check_power.py on S9 |
| 4-cycle read latency in sign-off timing | every stage single-cycle with slack >= 0 | every stage of every bank met | scripts/check_latency.tcl on S9 |
| SRAM clock pins on their output registers' branch | one branch | all ten SRAMs on their branch, within 0.023 ns of those registers at slow | scripts/clock_report.tcl on S9 |
| scan | four chains, 25 MHz | four chains of 1,908 to 1,909 flops, each starting at its channel block, with a lockup latch ahead of the TAP's falling-edge flops; shift checked, and capture compares all 7,635 flops | scripts/scan_shift.sh and scripts/scan_capture.sh on S9 |
| spare cells | not specified | 8 groups (152 cells) in each channel, 80 groups (1,520 cells) at the chip, every row site within 141 um of a group | scripts/spare_list.py on S8, S9 |
| decap | not specified | 0.132 nF in each channel, 2.862 nF at the chip, 3.390 nF in all at typ | scripts/decap_report.py on S8, S9 |
| starting utilization | 53% | 52.9% | floorplan check on S9 |
| north-east keep-out | empty | empty of cells and wires, hard blockage on every layer | floorplan check on S9 |
| DRC and LVS | clean, no waiver | clean at both levels | S8, S9 |
| electrical (slew, load, fanout) | within Liberty and SDC limits | channel met; chip met but for TDO's pad pin, 10.25 pF against its tables' 10 pF | S8, S9 |
| clock slew | at most 150 ps at typ | clocks check met; sign-off's clock slew figure 87.4 ps at the chip, 41.3 ps in the channel | S9, S8 |
| GDS with pad ring, seal ring and fill | delivered | both levels, in build/release with MANIFEST.txt | S9 |
| size | about 31,000 cells | 47,036 at both levels (13,849 synthesized at the chip, 8,304 a channel; 23,832 placed at the chip) | S8, S9 |

N_CHANNELS is 4, the count nearest the 31,000-cell estimate in the accepted
range of 4 to 8 (run 001).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS counts as
  signed off. Its configurations are `signoff/chip.toml` and
  `signoff/channel.toml`, which include the specification's locked limits.
  Misses stand in `signoff/pending`.
- Yosys (with read_slang), OpenROAD with OpenSTA (`sta`), Verilator, Icarus
  Verilog, KLayout with its Python module (`$PYTHON_EXE`), ngspice, GNU make
  and Python 3.
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the flow platform views
  in `$FLOW_HOME/platforms/ihp-sg13g2`, both read in place.

## Use

| command | does |
|---|---|
| `make ci` | the test command: lock, bench, coverage and mutants at both levels, the channel to its routed views and the chip through placement, `signoff --early` at both levels, floorplan check, scan shift simulation, four-state reset check, spare listing and the decap capacitance table, each with its failing case |
| `make signoff` | both levels to GDS, the hand-off release, a whole recorded `signoff run` of each level, and every project check with its failing case (scripts/signoff.sh) |
| `make release` | the hand-off folder build/release with its MANIFEST.txt (scripts/release.sh; `scripts/release.sh --check` verifies it) |
| `make channel` | the channel to its routed, filled GDS and its timing views (one corner a session) |
| `make chip` | the channel, then the chip through placement and its picture |
| `make chip-final` | both levels to GDS |

Builds go to `build/`, one folder a level, with a database after each
stage: synthesis, floorplan, scan, power grid, placement, clock tree,
test-mode repair, detailed route, ECO and GDS. A stage reruns when the
content of its inputs changes. Flow runs pin six threads.

The project's own checks, each with a case under tests/cases that must fail:

| script | checks |
|---|---|
| scripts/check_floorplan.tcl | outline fixed at the RTL freeze, square core, starting utilization, keep-out free of cells and wires, pads in package order, macros, chains |
| scripts/scan_shift.sh | a 0011 and a random pattern through every chain at 25 MHz |
| scripts/scan_capture.sh | a random scan load, one capture cycle and the unload on the final netlists, every scan flop compared with the RTL clocked once from the same state (failing cases: a changed gate, and a chain without its lockup latch) |
| scripts/xcheck.sh | no control output unknown after minimum-length resets (Icarus, four-state) |
| scripts/flat_timing.sh | chip timing through the channels' own netlists and parasitics, every mode and corner, with scripts/clock_report.tcl |
| scripts/check_power.py | drop shares of chip and channel, and supply current against the technology LEF's DC limits |
| scripts/check_latency.tcl | the four read stages of every bank as single-cycle paths in sign-off timing |
| scripts/pad_list.py | the QFN-48 pad list from the routed layout against the package order |
| scripts/spare_list.py | spare groups of both levels by region: inputs tied in the group, outputs open, supplies, fixed and dont_touch, every row site within 150 um |
| scripts/decap_cap.py, scripts/decap_report.py | decap cell capacitance in ngspice (doc/decap_cells.txt), and decap count and capacitance of a database |

scripts/keepout.py, scripts/scan_list.py, scripts/bond_diagram.py,
scripts/congestion_map.py and scripts/path_excerpts.py write the keep-out
figures, the chains' flop order, the bond diagram, the global-route overflow
map and the worst sign-off paths of each level.

## Documents

| file | contents |
|---|---|
| doc/spec.rst | specification: levels, clocks, resets, arithmetic, pass schedule, read pipeline, floorplan |
| doc/interface.rst | pads, TAP, host address map, registers, outcome of requests that meet |
| doc/integration.rst | board and host integration: supplies, reset sequencing, pin budgets, programming sequence, pad list, bond diagram, errata, spare cells and decap |
| doc/keepout.rst | the process-monitor corner: coordinates, blocked layers, supplies at its edge, density around it |
| doc/test.rst | scan chains, shift and capture settings, test clock and IDCODE |
| doc/design_review.rst | review findings with their fixes and covering runs |
| doc/decap_cells.txt | decap cell capacitance at three corners, generated by scripts/decap_cap.py |
| runs/README.rst | table of runs and their records |
| runs/spare_cells.txt, runs/paths_*.txt, runs/clock_bank0.txt | spare groups, worst sign-off paths and bank 0's clock tree of release 1.1, generated |
| CHANGES.md | release notes |

## Open items

Every sign-off miss stands in `signoff/pending` with its reason. Open at S9:

- **TDO pad load (electrical):** the TDO pad's pin carries the specified
  10 pF board load plus its own 0.25 pF, against tables that end at 10 pF.
  Every tri-state pad of the kit ends there, and TDO must be tri-state.
  Erratum E5 of the integration notes budgets the board at 9.75 pF.
- **Routing layers (tool):** the chip's ports sit on the bond pads'
  TopMetal2, where the package bonds and LVS labels the pins. Tried again
  with signoff 1.6d on S4, S6, S7 and S9. The floorplan check's chip_layers
  item (0 signal nets on TopMetal2) stands in.
- **Flat timing, SCAN_IN[0] in func:** -0.117 ns at slow from SCAN_IN[0] to
  channel 0's first scan flop, against the 7.0 ns scan-data bound. The
  chip's shift-mode hold repair adds delay gates on that input, and chip
  sign-off ends the bound at the channel pin, through a view that takes off
  the channel's clock latency. The data is dead in func. The fix, a hold
  repair that sees the func bound, was not run (runs/009, section 6).
- **One-commit run:** the verdicts above and the passing capture check come
  from sign-off and the corrected check run again on the layouts of the
  empty-build run at aed93d4, not from one empty-build run at one commit.
- **Simulation reset:** from random start values the clk-domain reset
  synchronizer may start asserted, and then the gated channel datapath sees
  no reset edge in simulation. The chip bench holds TEST_MODE high across
  the power-on reset edge for that reason (run 008, section 1). Silicon
  clears those flops by the reset's level.
