# Organdyne-BB

Organdyne-BB is a GNSS L1 C/A snapshot replay correlator with oscillator
phase-wander compensation, in IHP SG13G2 at 140 MHz. It captures a 32 ms
snapshot of 1-bit I/Q samples at 2.046 Msps into eight SRAM banks, estimates
the phase wander from one strong satellite with a reference correlator and a
CORDIC, and replays the snapshot through four correlator channels with that
phase removed, so coherent integration spans the full 32 ms. A host reaches
every register and snapshot word through an IEEE 1149.1 TAP. The die has 48
pads for a QFN-48.

![Routed chip (run S7)](runs/chip_final.png)

The picture shows the routed chip of run S7 with its seal ring (fill left
out): the pad ring, the eight banks in four rows around the 300 um centre
gap, the four channel blocks in the middle band, the estimator's memories in
the north strip and the empty north-east keep-out.

## Status

Release 1.0 (tag v1.0). `make signoff` ran at commit 1133b6b in a fresh
clone, with the build of the stages whose inputs were unchanged taken over
from the run before (runs S5 and S7, record runs/008-release.rst).

| level | verdict | open |
|---|---|---|
| channel | **SIGNOFF PASS** (S5, checked again at S7) | none |
| chip | SIGNOFF OPEN (S7), not signed off | TDO pad load, routing layer (tool) |

The chip is not signed off. Its two open items stand in `signoff/pending`
with their reasons, and `signoff run --release` at 1634c9f gives SIGNOFF
PASS for the channel and SIGNOFF FAIL for the chip on those two rows
(runs/008-release.rst, section 8).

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
runs/README.rst. S5 is the channel's and S7 the chip's whole `signoff run`
of the release; the project checks ran on S7's layout in the same
`make signoff` at 1133b6b.

| target | specification | measured | run |
|---|---|---|---|
| full snapshot pass | at most 9,600 cycles | 9,360 cycles | bench `test=workload`, S7 |
| bank read latency | at most 4 cycles | 4 cycles | bench `test=latency`, S7 |
| coverage | 90% of lines and branches | 100% and 100% at both levels (two unreachable default arms excluded) | S5, S7 |
| mutants | 26 of 30, 14 of 20 in control | 100% and 100% in control at both levels | S5, S7 |
| channel setup and hold, every mode and corner | slack >= 0 | +0.116 ns setup (slow), +0.083 ns hold (fast) | S5 |
| chip setup, every mode, slow corner, 5% OCV, 0.2 ns uncertainty | slack >= 0 | func +0.157 ns, shift and capture +0.311 ns | S7 |
| chip hold, every mode and corner | slack >= 0 | +0.030 ns (fast, func, shift and capture) | S7 |
| flat timing through the channel netlists | slack >= 0 | met in every mode and corner | scripts/flat_timing.sh on S7 |
| power, sign-off workload at 140 MHz | reported | chip 45.86 mW with four channels of 3.81 mW each | S7, S5 |
| static IR drop | 2% chip, 1% channel, 3% together | chip 0.72%, channel 0.053%; at most 0.27% together at the channel pins | S7, S5, scripts/check_power.py |
| supply rings and pad connections | within the technology LEF's DC limits | core ring 0.014, pad connections 0.074, worst of every supply segment 0.384 of the limit | scripts/check_power.py on S7 |
| 4-cycle read latency in sign-off timing | every stage single-cycle with slack >= 0 | every stage of every bank met | scripts/check_latency.tcl on S7 |
| SRAM clock pins on their output registers' branch | one branch | **missed**: 7 of 10 SRAMs (8 clock pins) sit one buffer below their branch, behind an ECO clock buffer; timing is met | scripts/clock_report.tcl on S7 |
| scan | four chains, 25 MHz | four chains of 1,908 to 1,909 flops, each starting at its channel block; shift and capture checked on the final netlists | scripts/scan_shift.sh and scripts/scan_capture.sh on S7 |
| starting utilization | 53% | 52.9% | floorplan check on S7 |
| north-east keep-out | empty | empty of cells and wires, hard blockage on every layer | floorplan check on S7 |
| DRC and LVS | clean, no waiver | clean at both levels | S5, S7 |
| electrical (slew, load, fanout) | within Liberty and SDC limits | channel met; chip met but for TDO's pad pin, 10.25 pF against its tables' 10 pF | S5, S7 |
| clock slew at typ | at most 150 ps | channel met; chip 115.4 ps | S5, S7 |
| GDS with pad ring, seal ring and fill | delivered | both levels, in build/release with MANIFEST.txt | S7 |
| size | about 31,000 cells | 47,036 at both levels (13,849 synthesized at the chip, 8,304 a channel; 22,422 placed at the chip) | S5, S7 |

N_CHANNELS is 4, the count nearest the 31,000-cell estimate in the accepted
range of 4 to 8 (run 001).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS counts as
  signed off. Its configurations are `signoff/chip.toml` and
  `signoff/channel.toml`, which include the specification's locked limits.
  Misses stand in `signoff/pending`.
- Yosys (with read_slang), OpenROAD with OpenSTA (`sta`), Verilator, Icarus
  Verilog, KLayout with its Python module (`$PYTHON_EXE`), GNU make and
  Python 3.
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the flow platform views
  in `$FLOW_HOME/platforms/ihp-sg13g2`, both read in place.

## Use

| command | does |
|---|---|
| `make ci` | the test command: lock, bench, coverage and mutants at both levels, the channel to its routed views and the chip through placement, `signoff --early` at both levels, floorplan check, scan shift simulation and four-state reset check, each with its failing case |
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
| scripts/scan_capture.sh | a random scan load, one capture cycle and the unload on the final netlists, compared flop by flop with the RTL clocked once from the same state |
| scripts/xcheck.sh | no control output unknown after minimum-length resets (Icarus, four-state) |
| scripts/flat_timing.sh | chip timing through the channels' own netlists and parasitics, every mode and corner, with scripts/clock_report.tcl |
| scripts/check_power.py | drop shares of chip and channel, and supply current against the technology LEF's DC limits |
| scripts/check_latency.tcl | the four read stages of every bank as single-cycle paths in sign-off timing |
| scripts/pad_list.py | the QFN-48 pad list from the routed layout against the package order |

scripts/keepout.py, scripts/scan_list.py, scripts/bond_diagram.py and
scripts/congestion_map.py write the keep-out figures, the chains' flop
order, the bond diagram and the global-route overflow map.

## Documents

| file | contents |
|---|---|
| doc/spec.rst | specification: levels, clocks, resets, arithmetic, pass schedule, read pipeline, floorplan |
| doc/interface.rst | pads, TAP, host address map, registers, outcome of requests that meet |
| doc/integration.rst | board and host integration: supplies, reset sequencing, pin budgets, programming sequence, pad list, bond diagram, errata |
| doc/keepout.rst | the process-monitor corner: coordinates, blocked layers, supplies at its edge, density around it |
| doc/test.rst | scan chains, shift and capture settings, test clock and IDCODE |
| doc/design_review.rst | review findings with their fixes and covering runs |
| runs/README.rst | table of runs and their records |
| CHANGES.md | release notes |

## Open items

Every sign-off miss stands in `signoff/pending` with its reason. Open at S7:

- **TDO pad load (electrical):** the TDO pad's pin carries the specified
  10 pF board load plus its own 0.25 pF, against tables that end at 10 pF.
  Every tri-state pad of the kit ends there, and TDO must be tri-state.
  Erratum E5 of the integration notes budgets the board at 9.75 pF.
- **Routing layers (tool):** the chip's ports sit on the bond pads'
  TopMetal2, where the package bonds and LVS labels the pins. Tried again
  with signoff 1.6d on S4, S6 and S7. The floorplan check's chip_layers item
  (0 signal nets on TopMetal2) stands in.
- **SRAM clock branches:** the ECO's far clock-sink buffering took the
  tree's own SRAM branch buffers (sram_clkbuf_*) for far registers and put
  them behind a new buffer, so 8 SRAM clock pins of banks 0 to 5 and the
  profile memory no longer share a buffer with their output registers. The
  clock report fails on them; sign-off timing, the read-latency check and
  flat timing all pass. S7 left the SRAMs themselves out of that buffering,
  which was not enough; limiting it to registers is the fix, not yet run.
- **Scan capture coverage:** the last flop of channel 0's segment feeds the
  TAP's falling-edge pair, so its captured value never reaches SCAN_OUT
  (test notes, section 6). The capture check lists it as not compared.
- **Simulation reset:** from random start values the clk-domain reset
  synchronizer may start asserted, and then the gated channel datapath sees
  no reset edge in simulation. The chip bench holds TEST_MODE high across
  the power-on reset edge for that reason (run 008, section 1). Silicon
  clears those flops by the reset's level.
