# Organdyne-BB

Organdyne-BB is a GNSS L1 C/A snapshot replay correlator with oscillator
phase-wander compensation, in IHP SG13G2 at 140 MHz. It captures a 32 ms
snapshot of 1-bit I/Q samples at 2.046 Msps into eight SRAM banks, estimates
the phase wander from one strong satellite with a reference correlator and a
CORDIC, and replays the snapshot through four correlator channels with that
phase removed, so coherent integration spans the full 32 ms. A host reaches
every register and snapshot word through an IEEE 1149.1 TAP. The die has 48
pads for a QFN-48.

![Routed chip (run S44)](runs/chip_final_s44.png)

The picture shows the routed chip of run S44 (release 1.7) with its seal ring (fill left
out): the pad ring, the eight banks in four rows around the 300 um centre
gap, the four channel blocks in the middle band, the estimator's memories in
the north strip and the empty north-east keep-out.

## Status

Releases are named by their commit, since the repository carries no tags.
Release 1.0 is commit 95e0ecf and release 1.1 is commit 6459bc6. Releases
1.2 and 1.3 are both commit 8341a75: its `make signoff`, from an empty build
in a fresh clone (runs S13 to S16, record runs/011-release-1.3.rst), builds
release 1.2 and the metal-only fix of erratum E3 on it (1.3). The E3 fix now
lives in the RTL, so 1.3 is built only from 8341a75.

Release 1.4, the power recovery respin with clock gating and errata E3 and
E6 fixed in the RTL, is commit 9c5f0be. Its release run, S21 (channel) and
S22 (chip), ran `make signoff` from an empty build (record
runs/012-release-1.4.rst). The chip is open only on its two standing rows,
as 1.2 and 1.3 are.

Release 1.5 mends errata E1 and E7, two ways in which a reset lost a host
access without a flag, in the RTL of the host crossing's tck half (commit
fc1c95f, record runs/013-release-1.5.rst), an access launched just after a
short RST_N, which was carried out and also flagged, in its clk half (commit
e9c328d, record runs/014-release-1.5-layout.rst), and erratum E8, a request
that the clk half holds in its reset exit state when TRST_N comes, lost with
neither DROPPED bit set (commit 82f34e2, record
runs/015-release-1.5-trst.rst). The RTL, tests and documents of this tree
are 1.5's. Its channel is 1.4's: S34, built again from an empty build at
ae1fa5e, has release 1.4's stage checksums and passes sign-off again
(**SIGNOFF PASS**, 28 passed). Its chip was laid out again for E8 from an
empty build (S35), and S35's `make signoff` (layout at ae1fa5e, checks at
7b396de, which adds the chip's SDC views) gives the chip SIGNOFF OPEN, open
only on its two standing rows, as 1.2 to 1.4 are: setup +0.062 ns, hold
+0.031 ns, clock slew 88.8 ps, 22.53 mW. The figures below are release
1.4's.

Release 1.6 mends two faults of 1.5's chip GDS that sign-off did not show
(record runs/016-release-1.6-fill-antenna.rst): fill closer than the kit's
fill spacing to chip wires that ran inside the channel blocks' outline,
where the channel's abstract left strips open, and antenna ratios over the
limit on nets into the channel blocks, measured on the GDS with the blocks'
own gates and metal. The channel's abstract now obstructs its whole
outline, the chip puts a diode beside every signal input of the channel
blocks and the SRAMs and every gate that a channel drives, and the chip's
sign-off runs the kit's extra rules. The RTL is 1.5's. S36 (channel) and
S37 (chip) were laid out in a working build, the channel from its
floorplan and the chip from synthesis, at the content of 41d90ee, and
signed off at 77e3ec3 with the views they wrote, the chip again at 0b3cee5.
S36 is **SIGNOFF PASS** (29 passed). S37 is SIGNOFF OPEN (30 passed), open
only on its two standing rows, as 1.2 to 1.5 are, with the kit's extra rules
clean: setup +0.572 ns in func and +0.421 ns in shift and capture, hold
+0.039 ns, clock slew 111.9 ps, 22.63 mW. On S37's GDS scripts/antenna_gds.sh
and scripts/edge_drc.py find no marker.

Release 1.7 mends erratum E9, a host access dropped by one reset and then
met by the other, lost with no flag, in the RTL of the host crossing: both
DROPPED flags are now cleared only by the host or by RST_N and TRST_N low
together (commit d0ab89a, record runs/017-release-1.7-e9-ring.rst). The
chip's core ring lines on TopMetal2 are 5.0 um apart to meet the kit's
recommended TM2.bR (605bf93). The last ECO stage puts a diode beside each
SRAM clock pin (5073c71) and a buffer beside each SRAM input whose wire has
no diode on its own layer and nears the antenna limit (b22eb15), and
repeats its repair rounds while a check misses (0c941ff). The release run
of 1.7 is `make signoff` at 0c941ff, from an empty build in a fresh clone,
which laid out S43 (channel) and S44 (chip) in 228 minutes: 53 steps
passed and 1 failed, flat_timing, whose hold at fast through channel 1's
rep_word[50] pin is -0.010 ns on S44 where sign-off, through the channel's
timing view, reads +0.031 ns (open items). S43's stage outputs equal
S38's, and S44's equal S39's through the ECO rounds, by MD5. S43 is **SIGNOFF PASS** (29
passed). S44 is SIGNOFF OPEN (30 passed), open only on its two standing
rows, as 1.2 to 1.6 are, with the kit's extra rules clean: setup +0.072 ns
in func and +0.452 ns in shift and capture, hold +0.031 ns, clock slew
78.9 ps, 22.50 mW. scripts/antenna_gds.sh finds no marker on either
level's GDS. The other runs of 1.7 (S38 to S42, S45) are in run 017.

| release | level | verdict | open |
|---|---|---|---|
| 1.2 | channel | **SIGNOFF PASS** (S13) | none |
| 1.2 | chip | SIGNOFF OPEN (S14), not signed off | TDO pad load; routing layer (tool) |
| 1.3 | channel with the E3 fix | **SIGNOFF PASS** (S15) | none |
| 1.3 | chip with the fixed channel | SIGNOFF OPEN (S16), not signed off | as 1.2, and frozen and goals (tool) |
| 1.4 | channel | **SIGNOFF PASS** (S21, 28 passed; S19 before it) | none |
| 1.4 | chip | SIGNOFF OPEN (S22, 28 passed), not signed off | TDO pad load; routing layer (tool) |
| 1.5 | channel | **SIGNOFF PASS** (S25, S27, equal to S21) | none |
| 1.5 | chip | SIGNOFF FAIL (S28, 28 passed), not signed off | hold at fast (-0.071 ns); place8363/X load; TDO pad load; routing layer (tool) |
| 1.5 | channel | **SIGNOFF PASS** (S30, equal to S21) | none |
| 1.5 | chip | SIGNOFF FAIL (S29, 28 passed), not signed off | slew of channel 1's scan_out net (2.578 against 2.507 ns); committed func SDC view (now updated); TDO pad load; routing layer (tool) |
| 1.5 | channel | **SIGNOFF PASS** (S32, equal to S21) | none |
| 1.5 | chip | SIGNOFF OPEN (S31, 29 passed), not signed off | TDO pad load; routing layer (tool) |
| 1.5 with E8's mend | channel | **SIGNOFF PASS** (S34, 28 passed, stage outputs equal to S21's) | none |
| 1.5 with E8's mend | chip | SIGNOFF OPEN (S35, 29 passed), not signed off | TDO pad load; routing layer (tool) |
| 1.6 | channel | **SIGNOFF PASS** (S36, 29 passed) | none |
| 1.6 | chip | SIGNOFF OPEN (S37, 30 passed, extra rules included), not signed off | TDO pad load; routing layer (tool) |
| 1.7 | channel | **SIGNOFF PASS** (S38, 29 passed, stage outputs equal to S36's) | none |
| 1.7 | chip | SIGNOFF FAIL (S39, 29 passed, extra rules included), not signed off | committed func SDC view (now updated); TDO pad load; routing layer (tool); antenna_gds 12 markers (own check) |
| 1.7 | chip with SRAM clock diodes | SIGNOFF OPEN (S41, 30 passed, extra rules included), not signed off | TDO pad load; routing layer (tool); antenna_gds 12 markers in the profile SRAM (own check) |
| 1.7 (0c941ff) | channel | **SIGNOFF PASS** (S43, 29 passed, stage outputs equal to S38's) | none |
| 1.7 (0c941ff) | chip | SIGNOFF OPEN (S44, 30 passed, extra rules included), not signed off | TDO pad load; routing layer (tool) |

The earlier 1.4 runs S18 and S20 left the chip at SIGNOFF FAIL, S20 on clock
slew alone (run 012, sections 5 and 5.1).

## RTL freeze

RTL freeze is at commit b477f39, the first at which the flow sets the outline below.
Later RTL changes need a reason from a report, a review or a failing test.
The outline of this freeze is:

| level | die (um) | die_area_um2 | core (um) | starting utilization |
|---|---|---|---|---|
| chip | 2,712.48 x 2,721.60 | 7,382,286 | 1,992.48 x 1,995.84 | 52.9% (target 53%) |
| channel | 622.08 x 385.56 | 239,849 | 612.48 x 370.44 | 60% at synthesis, 73.8% placed |

## Targets and results

Each figure names the run that produced it. Runs are listed in
runs/README.rst. S43 is the channel's and S44 the chip's release 1.7 run
(section Status), and the project checks ran on their layouts in the same
``make signoff``. Release 1.4's figures (S21, S22) are in
runs/012-release-1.4.rst and release 1.3's (S13 to S16) in
runs/011-release-1.3.rst.

| target | specification | measured | run |
|---|---|---|---|
| power, sign-off workload at 140 MHz | 41.0 mW or less (goal of 1.4) | **22.50 mW**, goal met (goals 4 of 4); each channel 3.452 mW (1.3: 45.57 mW and 3.815 mW) | S44, S43 |
| full snapshot pass | at most 9,600 cycles | 9,360 cycles | bench `test=workload`, S43, S44 |
| bank read latency | at most 4 cycles | 4 cycles | bench `test=latency`, S44 |
| coverage | 90% of lines and branches | 100% and 100% at both levels (two unreachable default arms and the hold arms of gated registers excluded) | S43, S44 |
| mutants | 26 of 30, 14 of 20 in control | 96.7% and 100% in control at the chip, 100% and 100% in the channel | S44, S43 |
| channel setup and hold, every mode and corner | slack >= 0 | +0.116 ns setup (slow), +0.058 ns hold (fast) | S43 |
| chip setup, every mode, slow corner | slack >= 0 | +0.072 ns in func, +0.452 ns in shift and capture | S44 |
| chip hold, every mode and corner | slack >= 0 | +0.031 ns (fast, every mode) | S44 |
| clock gates | enables exact | 37 gates over 2,035 of 3,075 flip-flops at 1.4, every gated unit equal to its ungated 1.3 RTL by 4-induction (8 of 8 units) | tests/gating/prove.sh at 4bd9fd9 |
| errata E3 and E6 | fixed in the RTL | own tests pass, and fail with each fix taken out (faults of signoff/channel.toml) | S43, tests/e3, tests/e6 |
| errata E1, E7 and E8 (release 1.5) | fixed in the RTL | tests/host_reset cases a to h pass; each fault of signoff/chip.toml fails it | S44's faults check (6 of 6) |
| erratum E9 (release 1.7) | fixed in the RTL | cases i and j lose no write at seeds 1 to 3 (case j: 40 of 40 flagged in DROPPED of HOST); release 1.6's RTL loses 24, 22 and 23 of 40 in case i and 40 of 40 in case j, and each fault of keep_bad.sh fails its case | tests/host_reset, S44's faults check |
| static IR drop | 2% chip, 1% channel, 3% together | channel 0.047%; chip 0.18% | S43, S44 |
| clock slew | at most 150 ps at typ | channel 79.3 ps; chip 78.9 ps | S43, S44 |
| DRC and LVS | clean, no waiver | channel clean; chip clean with the kit's extra rules (DRC 0, LVS passed); TM2.bR 0 markers (scripts/tm2_space.sh); antenna_gds 0 markers at both levels | S43, S44 |
| repeatability | every stage the same from an empty build | S43's 20 channel stage outputs equal S38's (and so S36's); S44's chip stage outputs equal S39's from synthesis to the routed database (8 of 8) and in the ECO rounds' database (6_rounds.odb, by MD5); the 7 files of the last ECO stage and after differ, as that stage changed between them (runs/stage_checksums_1.7.txt) | S43, S44, run 017 |
| size | about 31,000 cells | 48,015 synthesized at both levels (13,963 at the chip, 8,513 a channel) | S43, S44 |

N_CHANNELS is 4, the count nearest the 31,000-cell estimate in the accepted
range of 4 to 8 (run 001).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS counts as
  signed off. Its configurations are `signoff/chip.toml` and
  `signoff/channel.toml`, which include the specification's locked limits.
  Misses stand in `signoff/pending`. Two of its checks see less than the
  layout holds, and the project's own stand beside them. Its antenna check
  runs check_antennas, which sees of a macro or a hardened block only what
  its LEF states: scripts/antenna_gds.sh measures the ratios on each level's
  GDS, with the gates and metal inside the SRAMs and the channel blocks. Its
  DRC leaves the kit's extra rules out over 10,000 cells, fill spacing among
  them: `signoff/chip.toml` asks for them (`[decks] extra_rules`). It
  takes the channel blocks out of the chip's GDS as black boxes, so the
  spacing between the chip's wires and a block's fill is checked at neither
  level: scripts/edge_drc.py runs the kit's filler tables across the
  blocks' edges. The kit's deck that its DRC runs gives, as installed, no
  TM2.bR marker even for two 10 um TopMetal2 lines 3 um apart, where it
  takes the space as a separation between TopMetal2 and its own wide part:
  scripts/tm2_space.sh takes it on TopMetal2 alone.
- Yosys (with read_slang), SymbiYosys with Yices, OpenROAD with OpenSTA
  (`sta`), Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), ngspice, GNU make
  and Python 3.
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the flow platform views
  in `$FLOW_HOME/platforms/ihp-sg13g2`, both read in place.

## Use

| command | does |
|---|---|
| `make ci` | the test command: lock, bench, coverage and mutants at both levels, the channel to its routed views and the chip through placement, `signoff --early` at both levels, floorplan check, scan shift simulation, four-state reset check, spare listing, the errata tests, the clock gate proof, the load shares and the decap capacitance table, each check with its failing case |
| `make signoff` | both levels to GDS, the hand-off release, a whole recorded `signoff run` of each level, and every project check with its failing case (scripts/signoff.sh) |
| `make release` | the hand-off folder build/release with its MANIFEST.txt (scripts/release.sh; `scripts/release.sh --check` verifies it) |
| `make channel` | the channel to its routed, filled GDS and its timing views (one corner a session) |
| `make chip` | the channel, then the chip through placement and its picture |
| `make chip-final` | both levels to GDS |

Builds go to `build/`, one folder a level, with a database after each
stage: synthesis, floorplan, scan, power grid, placement, clock tree,
test-mode repair, detailed route, ECO rounds, the last ECO fixes
(flow/scripts/eco_fix.tcl) and GDS. A stage reruns when the
content of its inputs changes. Flow runs pin six threads at the channel and
twelve at the chip.

The project's own checks, each with a case under tests/cases that must fail:

| script | checks |
|---|---|
| scripts/check_floorplan.tcl | outline fixed at the RTL freeze, square core, starting utilization, keep-out free of cells and wires, pads in package order, macros, chains |
| scripts/scan_shift.sh | a 0011 and a random pattern through every chain at 25 MHz |
| scripts/scan_capture.sh | a random scan load, one capture cycle and the unload on the final netlists, every scan flop compared with the RTL clocked once from the same state, a flop that holds its register inverted with its complement (failing cases: a changed gate, and a chain without its lockup latch) |
| scripts/xcheck.sh | no control output unknown after minimum-length resets (Icarus, four-state) |
| scripts/flat_timing.sh | chip timing through the channels' own netlists and parasitics, every mode and corner, with scripts/clock_report.tcl |
| scripts/check_power.py | drop shares of chip and channel, and supply current against the technology LEF's DC limits |
| scripts/check_latency.tcl | the four read stages of every bank as single-cycle paths in sign-off timing |
| scripts/pad_list.py | the QFN-48 pad list from the routed layout against the package order |
| scripts/spare_list.py | spare groups of both levels by region: inputs tied in the group, outputs open, supplies, fixed and dont_touch, every row site within 150 um |
| scripts/decap_cap.py, scripts/decap_report.py | decap cell capacitance in ngspice (doc/decap_cells.txt), and decap count and capacitance of a database |
| scripts/clock_report.tcl | clock latency at ports, channels and SRAMs, every SRAM on its output registers' branch and never behind a gate, every clock gate with its registers, skew and enable slack, no gate in series |
| tests/gating/prove.sh | each unit with clock gates equal to its ungated release 1.3 RTL at every output, by induction (SymbiYosys) |
| tests/e3/e3_test.sh, tests/e6/e6_test.sh, tests/e6/e6_scan.sh | errata E3 and E6: state left by a test mode, then a pass without RST_N, at RTL and after a scan load of the routed channel (failing cases: the faults of signoff/channel.toml) |
| tests/host_reset/host_reset_test.sh | errata E1, E7, E8 and E9: host accesses met by RST_N at a slow or stopped TCK and by TRST_N in 0.1 ns steps after a launch, each carried out or flagged, both together held to their documented outcome, a write launched just after a short RST_N carried out or flagged but not both (case g), a write met by a short RST_N and then TRST_N carried out or flagged (case h), a write met by TRST_N and then a separate RST_N (case i) and by RST_N and then TRST_N after the reset entry (case j), each carried out or flagged after both; tests/host_reset/netlist_test.sh runs it on the routed netlists of build/release (failing cases: the faults of signoff/chip.toml, tests/host_reset/rdata_keep.patch, release 1.4's netlists, and tests/host_reset/keep_bad.sh, which takes the E9 mend out of each flag and must fail case i and case j) |
| tests/boundary/boundary_test.sh | data-bit wipe-off with each boundary of specification section 5.7 inside a group of eight samples and the bits on either side different: 16 passes over one captured snapshot, with every channel's six results and every epoch entry, WANDER and PHASE0 of the reference correlator compared exactly with the model, in make ci (failing cases: the four patches in tests/boundary/, run by tests/boundary/boundary_bad.sh) |
| scripts/power_breakdown.py | sign-off power by group and unit, adding up to sign-off's total |
| tests/load_share/run.sh | share of workload cycles in which each register loads a new value and each clock gate opens (RTL) |
| scripts/stage_checksums.py | stage outputs of two builds compared by checksum |
| scripts/pending_capacitance.py | every failing capacitance item of the chip's sign-off holds the TDO pad pin alone, which the pending row covers |
| scripts/antenna_gds.sh | antenna ratios of a GDS by a run-time copy of the kit's antenna deck in which a diode or driver counts only from the metal layer that joins it, with the gates and metal of the macros and channel blocks; every marker fails |
| scripts/edge_drc.py | the kit's filler tables on every metal and fill shape within 6 um of each channel block's and SRAM's outline, taken whole from the chip's GDS; every marker of filler space to metal (M1Fil.c to TM2Fil.c) fails |
| scripts/tm2_space.sh | the kit's TM2.bR on a GDS (scripts/tm2_space.drc): TopMetal2 space under 5.0 um beside a line wider than 5.0 um over a run of more than 50 um; every marker fails |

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
| runs/spare_cells.txt, runs/paths_*.txt | spare groups and worst sign-off paths of the release run (paths_chip_s29.txt, paths_chip_s31.txt, paths_chip_s35.txt, paths_chip_s37.txt, paths_chip_s41.txt and paths_chip_s44.txt: of S29, S31, S35, S37, S41 and S44), generated |
| runs/power_breakdown_*.txt, runs/load_share_*.txt | power by group and unit, and register load shares, of releases 1.3 and 1.4, generated |
| runs/stage_checksums.txt, runs/stage_checksums_1.7.txt | checksums of every stage output of two builds, generated: of release 1.4's two builds, and of S38 and S39's build against S43 and S44's (release 1.7) |
| runs/clock_bank0.txt | bank 0's clock tree of S9 (release 1.1), generated |
| CHANGES.md | release notes |

## Open items

The two standing misses, TDO pad load and routing layers, stand in
`signoff/pending` with their reasons. Open in release 1.7:

- **Flat hold at a channel pin (S44):** scripts/flat_timing.sh, which times
  the chip through the channel netlists, reads hold -0.010 ns at the fast
  corner in func, shift and capture, from u_core.u_xbar.rep_rdata[50]_reg
  to channel 1's rep_word_q[50]_reg; sign-off, through the channel's timing
  view, reads +0.031 ns there. The last ECO stage puts a delay cell at each
  channel pin under 0.10 ns of hold before its own route, but its first
  repair round then buffered the register's output for a 0.30 pF load
  (eco_drive_013161), which made the path faster, and the repair rounds
  judge hold only against sign-off's margin. So S44 does not meet every
  figure stated before: S41's flat timing was met. Run 017 section 6. In
  S45, the stage's own script run once more on a copy of S44's last
  database put delay cells at 23 channel pins, and flat timing at fast then
  read hold +0.035 ns (+0.065 ns through a channel pin); the flow does not
  run that rule after its repair rounds yet, and S45 had no full sign-off.
- **Release 1.7 layout (S43, S44):** besides the flat hold, S44 is open
  only on the TDO pad load and the routing layer row (run 017). Its func
  setup margin is +0.072 ns at the slow corner, against S37's +0.572 ns,
  and its hold +0.031 ns.
- **SRAM inputs near the antenna limit:** the last ECO stage judges an SRAM
  input's wire by check_antennas, which reads less wire than the GDS holds
  (189.58 where antenna_gds.sh read 234.5 on S41's B_ADDR[0]), and buffers
  a pin over 70% of the limit without a diode. The margin rests on that one
  net; a pin under 70% whose GDS ratio is over the limit would show only in
  antenna_gds.sh, a step of `make signoff`. The channel blocks' inputs are
  not judged this way, since their abstract gives check_antennas no gate
  area.
- **Fill spacing across the block edges:** sign-off's DRC takes the channel
  out of the chip as a black box and sees neither side of the chip wire to
  channel fill spacing that release 1.5 broke; scripts/edge_drc.py stands
  in, over a band of 6 um around each block and SRAM only. Release 1.5's
  faults lay 1.6 to 2.9 um inside the outline.
- **Antennas on the GDS:** scripts/antenna_gds.sh finds no marker on the
  GDS of S36 to S38, S42, S43 and S44, and 12 on S39's and S41's, at the
  profile SRAM's B_ADDR[0] input (run 017). Release 1.5's
  GDS, on which the first faults were measured, is not on this machine, so
  the check was not seen to find those. The diode step of the detailed
  route leaves out clock pins and tie-driven pins, and reports 0 clock pins
  because it passes over pins of type CLOCK before it counts; the last ECO
  stage puts diodes at the SRAMs' clock pins, but the channel blocks'
  clock pins have none.
- **S35's global route** ended with 91 overflows in the column between the
  channel stacks, S37's with 46 and S39's and S44's with 101, which
  detailed routing clears; the flow
  routes with `-allow_congestion`.
- **ECO stage convergence:** each ECO round and the last stage's repair
  round buffer nets that are over their limits, and the faster nets then
  break hold at the channel pins of the same nets, which the next step
  mends. S29, S31, S35, S37, S39, S41 and S44 ended at +0.030, +0.032,
  +0.031, +0.039, +0.036, +0.035 and +0.031 ns of hold after the last
  stage's test steps; S39's needed two delay cells in its test step, after
  a shift hold of -0.012 ns, and S44's first repair round read -0.015 ns
  after its two buffers' route, which its shift test step mended with two
  delay cells. S44's second round found nothing to repair.
  The last check in each mode after the last step is the final database's
  own extraction, not a further repair.
- **Host reset coverage:** a read cut by TRST_N alone returns RDATA 0 with
  no flag, as interface section 7 states, and no case holds it. On the fixed
  RTL no read of cases d and e is carried out, so the own-word check has
  fired only on the old RTL. Case g launches snapshot writes alone, with TCK
  up to 4 MHz and RST_N edges at least 2 ns from a TCK rise, and it accepts
  an access carried out with DROPPED 0 as well as one dropped and flagged,
  where specification section 3.4 asks for the second; no attempt takes the
  first outcome on the current RTL. Case h launches snapshot writes alone,
  with the core idle, no RST_N holding two TCK rises and no TRST_N at or
  after the tck half's reset entry. Cases i and j launch snapshot writes
  alone with TCK running, case i with TCK up to 4 MHz. No case applies a
  third reset, or clears a flag between the two resets.
- **TDO pending row:** sign-off's capacitance items each hold every pin of
  a mode and corner, so the TDO row covers whole items.
  scripts/pending_capacitance.py, a step of `make signoff`, fails on any
  other pin over its capacitance limit in them; on S29, S31 and S35 it finds the
  TDO pin alone.
- **TDO pad load (electrical):** the TDO pad's pin carries the specified
  10 pF board load plus its own 0.25 pF, against tables that end at 10 pF.
  Every tri-state pad of the kit ends there, and TDO must be tri-state.
  Erratum E5 of the integration notes budgets the board at 9.75 pF.
- **Routing layers (tool):** the chip's ports sit on the bond pads'
  TopMetal2, where the package bonds and LVS labels the pins. The floorplan
  check's chip_layers item (0 signal nets on TopMetal2) stands in.
- **Surviving mutant:** the chip's mutant run keeps one survivor,
  `u_core.u_seq.rep_addr` without its reset. The register is loaded at every
  pass start before any use and drives SRAM address pins only while the bank
  is disabled, so no test at the pins can see it. The bars (26 of 30) hold.
- **Wipe-off faults outside the chip bench:** one-line faults in the
  wipe-off's group compare, which drop the first or second boundary's equal
  flag in a channel (first_equal_2, second_equal_2) or in the reference
  correlator (first_equal_1, second_equal_1), pass the chip bench, whose
  boundaries all fall on a group edge or past the snapshot.
  tests/boundary/boundary_test.sh fails on each of the four
  (tests/boundary/boundary_bad.sh). It runs on the RTL alone, and a boundary
  at an even offset in its group shows a fault only where the samples before
  it do not sum to 0.
- **Simulation reset:** from random start values the clk-domain reset
  synchronizer may start asserted, and then the gated channel datapath sees
  no reset edge in simulation. The chip bench holds TEST_MODE high across
  the power-on reset edge for that reason (run 008, section 1). Silicon
  clears those flops by the reset's level.
