# Organdyne-BB

Organdyne-BB is a GNSS L1 C/A snapshot replay correlator with oscillator
phase-wander compensation, in IHP SG13G2 at 140 MHz. It captures a 32 ms
snapshot of 1-bit I/Q samples at 2.046 Msps into eight SRAM banks, estimates
the phase wander from one strong satellite with a reference correlator and a
CORDIC, and replays the snapshot through four correlator channels with that
phase removed, so coherent integration spans the full 32 ms. A host reaches
every register and snapshot word through an IEEE 1149.1 TAP. The die has 48
pads for a QFN-48.

![Routed chip (run S11)](runs/chip_final.png)

The picture shows the routed chip of run S11 with its seal ring (fill left
out): the pad ring, the eight banks in four rows around the 300 um centre
gap, the four channel blocks in the middle band, the estimator's memories in
the north strip and the empty north-east keep-out.

## Status

Releases are named by their commit, since the repository carries no tags.
Release 1.0 is commit 95e0ecf and release 1.1 is commit 6459bc6. Release 1.2
is not cut. Its `make signoff` from an empty build in a fresh clone at
commit 6451dbd (runs S10 and S11, 209 minutes, record
runs/010-release-1.2.rst) gave these verdicts:

| level | verdict | open |
|---|---|---|
| channel | **SIGNOFF PASS** (S10) | none |
| chip | SIGNOFF FAIL (S11), not signed off | crossings on SCAN_IN (answered at 50177d4, not yet run from empty); TDO pad load, routing layer (tool) |

Every project check of that run passes, flat timing included. The chip is
not signed off. Its two pending rows stand in `signoff/pending` with their
reasons, and the crossings entry needs the next run from empty.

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
runs/README.rst. S10 is the channel's and S11 the chip's whole `signoff run`
in the `make signoff` at 6451dbd, and the project checks ran on their
layouts in the same run.

| target | specification | measured | run |
|---|---|---|---|
| full snapshot pass | at most 9,600 cycles | 9,360 cycles | bench `test=workload`, S11 |
| bank read latency | at most 4 cycles | 4 cycles | bench `test=latency`, S11 |
| coverage | 90% of lines and branches | 100% and 100% at both levels (two unreachable default arms excluded) | S10, S11 |
| mutants | 26 of 30, 14 of 20 in control | 100% and 100% in control at both levels | S10, S11 |
| channel setup and hold, every mode and corner | slack >= 0 | +0.106 ns setup (slow), +0.094 ns hold (fast) | S10 |
| chip setup, every mode, slow corner, 5% OCV, 0.2 ns uncertainty | slack >= 0 | func +0.175 ns, shift and capture +0.575 ns | S11 |
| chip hold, every mode and corner | slack >= 0 | +0.021 ns (fast, capture), +0.034 ns in func | S11 |
| flat timing through the channel netlists | slack >= 0 | met in every mode and corner; func at slow +0.175 ns setup, shift and capture at fast +0.019 ns hold | scripts/flat_timing.sh on S11 |
| power, sign-off workload at 140 MHz | reported | chip 45.64 mW with four channels of 3.81 mW each | S11, S10 |
| static IR drop | 2% chip, 1% channel, 3% together | chip 0.48%, channel 0.056%; at most 0.27% together at the channel pins | S11, S10, scripts/check_power.py |
| supply rings and pad connections | within the technology LEF's DC limits | core ring 0.014, pad connections 0.075, worst of every supply segment 0.370 of the limit | scripts/check_power.py on S11 |
| 4-cycle read latency in sign-off timing | every stage single-cycle with slack >= 0 | every stage of every bank met | scripts/check_latency.tcl on S11 |
| SRAM clock pins on their output registers' branch | one branch | all ten SRAMs on their branch, within 0.045 ns of those registers at slow | scripts/clock_report.tcl on S11 |
| scan | four chains, 25 MHz | four chains of 1,908 to 1,909 flops, each starting at its channel block, with a lockup latch ahead of the TAP's falling-edge flops; shift checked, and capture compares all 7,635 flops | scripts/scan_shift.sh and scripts/scan_capture.sh on S11 |
| spare cells | not specified | 8 groups (152 cells) in each channel, 80 groups (1,520 cells) at the chip, every row site within 141 um of a group | scripts/spare_list.py on S10, S11 |
| decap | not specified | 0.132 nF in each channel, 2.856 nF at the chip, 3.385 nF in all at typ | scripts/decap_report.py on S10, S11 |
| starting utilization | 53% | 52.9% | floorplan check on S11 |
| north-east keep-out | empty | empty of cells and wires, hard blockage on every layer | floorplan check on S11 |
| DRC and LVS | clean, no waiver | clean at both levels | S10, S11 |
| electrical (slew, load, fanout) | within Liberty and SDC limits | channel met; chip met but for TDO's pad pin, 10.25 pF against its tables' 10 pF | S10, S11 |
| clock slew | at most 150 ps at typ | clocks check met; sign-off's clock slew figure 89.0 ps at the chip, 41.3 ps in the channel | S11, S10 |
| GDS with pad ring, seal ring and fill | delivered | both levels, in build/release with MANIFEST.txt | S11 |
| size | about 31,000 cells | 47,065 synthesized at both levels (13,849 at the chip, 8,304 a channel); 23,423 placed logic cells at the chip | S10, S11 |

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
| `make signoff` | both levels to GDS, the hand-off release, a whole recorded `signoff run` of each level, and every project check with its failing case; then the E3 fix on that layout, its views, sign-off of both fixed levels and the project checks on them (scripts/signoff.sh) |
| `make release` | the hand-off folder build/release with its MANIFEST.txt (scripts/release.sh; `scripts/release.sh --check` verifies it) |
| `make channel` | the channel to its routed, filled GDS and its timing views (one corner a session) |
| `make chip` | the channel, then the chip through placement and its picture |
| `make chip-final` | both levels to GDS |
| `make eco-source`, `make channel-eco-synth` | the source copy with the E3 patches of eco/ applied, and its channel synthesis |
| `make channel-eco channel-eco-gds channel-eco-views` | the E3 fix on the routed channel in build/channel, its GDS and its views |
| `make channel-eco-xor`, `make chip-eco`, `make chip-eco-xor`, `make release-eco` | base-layer XOR against the release, the chip GDS with the fixed channel, and the hand-off folder build/release-eco |
| `eco/e3_test.sh fixed` or `release` | the E3 bench run on the patched copy, or with the RTL fix taken out |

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
| runs/spare_cells.txt, runs/paths_*.txt | spare groups and worst sign-off paths of S10 and S11, generated |
| runs/clock_bank0.txt | bank 0's clock tree of S9 (release 1.1), generated |
| CHANGES.md | release notes |

## Open items

Every sign-off miss stands in `signoff/pending` with its reason. Open at S11:

- **Crossings, SCAN_IN (chip):** S11's crossings check failed on SCAN_IN
  into the chain heads, which are asynchronous in func once their paths are
  false. The entry in `signoff/chip.toml` (50177d4) passes on S11's layout,
  but release 1.2 needs its run from an empty build at one commit again.
- **TDO pad load (electrical):** the TDO pad's pin carries the specified
  10 pF board load plus its own 0.25 pF, against tables that end at 10 pF.
  Every tri-state pad of the kit ends there, and TDO must be tri-state.
  Erratum E5 of the integration notes budgets the board at 9.75 pF.
- **Routing layers (tool):** the chip's ports sit on the bond pads'
  TopMetal2, where the package bonds and LVS labels the pins. Tried again
  with signoff 1.6d on S4, S6, S7, S9 and S11. The floorplan check's
  chip_layers item (0 signal nets on TopMetal2) stands in.
- **Erratum E3 fix:** the metal-only ECO in `eco/` has been tried on the
  working build (S12, runs/010 section 3), not in a release run. Its setup
  slack is +0.037 ns at slow, on profile ramp bit 20.
- **Frozen check of the unchanged chip (tool):** with the E3 fix, the chip's
  own database stays release 1.2's byte for byte, and sign-off's frozen check
  declines to compare a layout with itself, so the no-change goals of
  `signoff/chip_eco.toml` get no figures. A byte comparison of the database
  and DEF (scripts/signoff.sh, eco-chip-same) and the chip's base-layer XOR
  stand in. Both rows stand in `signoff/pending`.
- **Datapath left mid-word by a test mode:** if a scan load leaves a
  channel's datapath clock stopped with a word part-way through its four
  groups, the leftover groups issue when the next pass starts and reach the
  accumulators after they are cleared, so that pass's results are wrong with
  or without the E3 fix. An RST_N pulse after test mode, which the
  integration notes already ask for, clears it. It was found by reasoning and
  shown in a channel-level simulation, and it has no test in the project yet.
- **Simulation reset:** from random start values the clk-domain reset
  synchronizer may start asserted, and then the gated channel datapath sees
  no reset edge in simulation. The chip bench holds TEST_MODE high across
  the power-on reset edge for that reason (run 008, section 1). Silicon
  clears those flops by the reset's level.
