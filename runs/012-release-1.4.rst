.. ===========================================================================
.. 012-release-1.4.rst : runs T4 to T9, S17 to S20, the power recovery respin
.. ===========================================================================

==========================================================
Run 012: release 1.4, power recovery respin, T4 to T9
==========================================================

Release 1.4 keeps the function, pads, outline, floorplan, power grid, spare
cells and decap of release 1.3, and gates the clock of the chip's register
groups, drives the clock tree leaves with sg13g2_buf_4, and fixes errata E3
and E6 in the RTL. The goal is 41.0 mW or less on the sign-off workload.

=====  ========  ==========  ==========================================================
run    level     commit      what
=====  ========  ==========  ==========================================================
T4     chip      b5c392a     trial of the gated chip on release 1.3's channel, own build
S17    channel   622a60e     release run, from an empty build, to GDS and views
S18    chip      304f651     release run: synthesis to route at 622a60e, from empty;
                             the ECO stage and all after it again at 304f651
T5     chip      (work tree) the ECO stage of S18 again, from S18's routed database,
                             with the retried setup repair and the earlier delay cells
T6     both      b189c27     the new tree steps from the tree stage, stopped in routing
T7     chip      b189c27     the same on S17's channel, stopped in routing
T8     chip      b189c27     the new ECO stage alone, from S18's routed database
S19    channel   96189f4     second release run, from an empty build
S20    chip      96189f4     second release run, from an empty build
T9     chip      d0417c9     the ECO stage with the clock pin buffers, from S20's final
                             database
S21    channel   9c5f0be     third release run, from an empty build
S22    chip      9c5f0be     third release run, from an empty build
=====  ========  ==========  ==========================================================

1. Where the power went in 1.3
==============================

``scripts/power_breakdown.py`` splits sign-off's per-instance power of run
S14 (release 1.3) by group and unit, and adds up to sign-off's 45.57 mW
(``runs/power_breakdown_1.3.txt``). The clock network took 15.05 mW and the
registers 14.97 mW, almost all of it internal power at the clock pins, and
the four channels 15.26 mW. Combinational logic took 0.22 mW, because
``tests/load_share/run.sh`` finds that no register group of the chip's own
area loads a new value in more than 5.2% of the workload's 538,656 cycles
(``runs/load_share_1.3.txt``). The crossbar (11.70 mW) and the estimator
(11.84 mW) were the largest units.

2. Changes judged before routing
================================

Each change was judged at the clock tree stage with ``scripts/power_stage.tcl``
(placement parasitics, release 1.3's workload activity, the gates' measured
duty), which gave 45.20 mW for 1.3's own database there.

================================================= ========== ==========
change                                            chip clock  estimate
================================================= ========== ==========
release 1.3 at the clock tree stage               14.58 mW   45.20 mW
sg13g2_buf_4 leaves (on 1.3's placement)          11.45 mW   --
sg13g2_buf_2 leaves (hold -0.161 ns, rejected)    10.11 mW   --
37 gates and buf_4 leaves (T4, 1.3's channels)     4.05 mW   23.59 mW
================================================= ========== ==========

On a channel, buf_4 leaves took its clock buffers from 1.42 to 1.11 mW at
the same stage. T4's clock tree stage left the gated registers later than
the free ones (free 2.30 to 3.16 ns, gate pins 2.19 to 2.83 ns, gated
registers 2.77 to 4.09 ns at slow), with 575 hold buffers against 1.3's 492
and setup at +0.374 ns. Routed, T4 missed setup by 1.555 ns before its ECO
rounds, on reset and scan nets whose long wires broke the slew limit. The
ECO's strong drivers closed setup to +0.243 ns, but hold stayed at -0.116 ns
at the channels' replay inputs, where repair inserted 2 buffers for 24
endpoints in its third round. A delay cell ahead of each such endpoint
(commit 304f651) took the estimate to +0.030 ns.

3. The release run
==================

The release run started at 622a60e in a fresh clone with an empty build at
six flow threads. Its second build, B, ran beside it in another fresh clone
at the same commit and thread count. Both built the channel (S17) and the
chip through detailed route. Before either chip's ECO stage had ended, both
were stopped and moved to 304f651, which adds the delay cells of section 2
to the ECO rounds, and ``make signoff`` went on from each build's own routed
database. No stage before the ECO reads a file that changed between the two
commits, so every stage up to 5_route is what an empty build at 304f651
gives.

The channel's ECO stage ran again at 304f651 and wrote the same database,
GDS and views as at 622a60e (checksums equal to those of the channel built
at ae5e4ad in the working build, whose views are committed).

3.1 Channel (S17)
-----------------

S17's whole ``signoff run`` gave SIGNOFF FAIL, 28 passed, on ``rebuilt``
alone: the committed constraint views were 1.3's, and their port delays
name a clock pin of a register by its place in the layout
(``-reference_pin``), which moved. Commit befd353 commits the built ones,
and the channel's whole sign-off ran again on the same layout at that
commit (run S17R): SIGNOFF PASS, 29 passed, with ``rebuilt`` at 7 of 7.

======================================== ============ ============
figure (sign-off)                        1.2 (S13)    1.4 (S17)
======================================== ============ ============
power, workload, typ                     3.815 mW     3.452 mW
  clock network                          1.587 mW     1.237 mW
  registers                              2.110 mW     2.095 mW
  combinational                          0.117 mW     0.119 mW
setup slack, slow                        +0.106 ns    +0.101 ns
hold slack, fast                         +0.094 ns    +0.058 ns
clock slew                               41.3 ps      79.3 ps
clock latency / skew                     1.361/0.162  1.403/0.199 ns
cell area                                168,130 um2  168,153 um2
synthesized cells                        8,304        8,513
wire length                              0.416 m      0.434 m
IR drop                                  0.056%       0.047%
======================================== ============ ============

Release 1.3's fixed channel (S15) had 3.819 mW, setup +0.037 ns, 8,487
synthesized cells and 0.429 m of wire, and otherwise S13's figures. The
channel's power falls by 0.36 to 0.37 mW, almost all of it in the
clock tree's sg13g2_buf_4 leaves. Its registers already sat behind the
datapath gate. Setup gives up 0.005 ns against 1.2 and gains 0.064 ns
against 1.3's metal fix. Mutants, coverage, gatesim, equiv, DRC, LVS and
the two faults ``e3_no_clear`` and ``e6_no_clear`` pass.

3.2 Chip (S18)
--------------

The chip met setup at +0.369 ns and hold at +0.074 ns after the clock tree
(flow estimate). Routed and extracted, setup was -1.182 ns and hold
-0.045 ns, from long reset and scan nets over their slew limit, as in T4.
The ECO rounds gave:

========== ========= ========= ===================================================
check      setup     hold      repair that followed
========== ========= ========= ===================================================
routed     -1.182    -0.045    103 strong drivers, 2 clock buffers, 26 hold buffers
round 1    -0.217    -0.050    7 strong drivers, 9 hold buffers
round 2    -0.229    -0.057    setup repair stopped with RSZ-0074 (no tree from the
                               global routes for _10562_/Y), database of round 2 kept
shift      --        -0.057    16 hold buffers
capture    --        -0.012    hold repair in capture
========== ========= ========= ===================================================

The flow's final report gives setup -0.229 ns and hold +0.040 ns. The
setup miss is two endpoints of the estimator's carrier NCO,
``u_carrier.phase_hi[95]`` and its neighbour, free registers whose 6.2 ns
adder chain runs through an sg13g2_a22oi_1 at 0.95 ns on a long wire. The
delay cells of 304f651 were placed after hold repair and found no endpoint
left by the estimate, while the extraction still showed 5.

T5 ran S18's ECO stage again from its routed database with the work tree of
21db485, which puts the delay cells in first and repeats a stopped setup
repair without buffering. Round 1 placed 8 delay cells and its check gave
setup -0.203 ns and hold -0.061 ns, and round 2 placed 5 more. T5 was
stopped before its third check to leave the cores to S18's sign-off.

S18's whole ``signoff run`` gave SIGNOFF FAIL, 25 passed, failed: slack,
clocks, electrical, rebuilt, levels, and open: routing. The power goal
passes.

================================ ============== =============================
figure (sign-off)                1.3 (S14)      1.4 (S18)
================================ ============== =============================
power, workload, typ             45.57 mW       **22.38 mW** (goal 41.0)
  clock network (chip's own)     15.05 mW       4.38 mW
  registers (chip's own)         14.97 mW       3.88 mW
  combinational                  0.22 mW        0.24 mW
  four channels                  15.26 mW       13.81 mW
setup, func, slow                +0.340 ns      -0.229 ns (2 endpoints)
setup, shift and capture, slow   +0.631 ns      -0.355 ns (recovery, RST_N)
hold, worst (fast)               +0.022 ns      +0.031 ns (shift)
hold, func (fast)                +0.031 ns      +0.040 ns
cell area                        416,218 um2    429,162 um2
synthesized cells (chip)         13,849         13,776
wire length                      2.687 m        2.881 m
IR drop                          0.47%          0.18%
clock slew (typ)                 98.9 ps        170.6 ps (6 sclk pins over)
clock latency / skew (slow)      2.859/1.554 ns 2.926/1.964 ns
clock gates (chip's own)         0              37, over 2,035 of 3,075 flops
mutants, all / control           100% / 100%    96.7% / 100%
DRC / LVS                        clean          clean
================================ ============== =============================

By unit (``runs/power_breakdown_1.4.txt``), the estimator falls from 11.84 to
4.89 mW and the crossbar from 11.70 to 1.41 mW, the capture unit from 1.69
to 0.75 mW, the sequencer from 1.78 to 0.33 mW and the host interface and
TAP from 2.05 to 0.54 mW. The register load shares of 1.4, with the open
share of every gate, are in ``runs/load_share_1.4.txt``.

The misses, other than the 1.3 rows of ``signoff/pending`` (TDO pad load,
routing layer):

* Setup in func at slow, -0.229 ns on two endpoints of the carrier NCO
  (``u_carrier.freq[0]`` to ``u_carrier.phase_hi[95]``), after the ECO's
  third round stopped (section 3.2).
* Recovery in shift and capture at slow, -0.355 ns from RST_N through the
  reset bypass to 8 capture-slot flops of the sclk domain.
* Clock slew at typ, 170.6 ps on 6 sclk flops of the capture slots
  (``u_capture.pack[48]`` the worst), against 150 ps.
* Fanout 16 at the root buffer of the gated subtree
  ``u_estimator.input_clk``, against the Liberty limit of 8.
* ``rebuilt`` on 1.3's committed func constraint view of the chip, whose
  crossing exceptions name synthesized cells; 51f20c1 commits the built
  one. ``levels`` on S17's verdict, which S17R replaces.

Hold is met in every mode and corner, as are crossings (19 of 19), equiv,
gatesim, LVS, DRC, IR drop and the grid. The margin given up against 1.3 is
0.569 ns of func setup, 0.986 ns in the test modes and 72 ps of clock slew,
while hold gains 9 ps.

4. Repeatability
================

The release run's build (``/var/cache/organdyne-fin-a``) and build B
(``/var/cache/organdyne-fin-b``) ran side by side from empty build folders at
the same commits and six flow threads, as described in section 3.
``scripts/stage_checksums.py`` compares every stage output of both levels,
the GDS streams without their write times and the SPEF files without their
date line (``runs/stage_checksums.txt``): 35 of 35 files are equal, from
synthesis to the chip's GDS. The SRAM clock leaf order of c8391cd holds, and
no stage of 1.4 depends on a session's memory layout.

Build B's flow took 15,085 s of wall time beside the release run.

The second release run (section 5.1) and its build B
(``/var/cache/organdyne-fin-c`` and ``-fin-d``) ran from empty build folders
at 96189f4 with six flow threads, side by side, and again 35 of 35 stage
outputs are equal (``runs/stage_checksums.txt`` now holds this comparison).
Build B's flow took 11,493 s.

5. Closing S18's misses
=======================

S18's reports and its databases gave one cause for each miss:

* The leaves of the clock's top tree were sg13g2_buf_4, like every leaf, but
  they drive the 37 gates, the four channel blocks, the SRAMs' branch
  buffers and the clock muxes, up to 750 um apart. At the slow corner the
  gates' clock pins saw up to 0.69 ns of slew (``u_bank5.u_gate_read_data``),
  each gate switched late, and the gated SRAM offsets of the clock report
  reached 0.85 ns.
* The 171 ps of sclk slew came from one branch buffer of the sclk tree,
  ``clkbuf_5_0_0_u_core.sclk_root``, driving two registers 180 um away
  besides its five near ones.
* The fanout of 16 was the root of the H-tree under the estimator's input
  gate, which collapsed to a single level of 16 buffers.
* The setup miss ran through an sg13g2_a22oi_1 driving 88 fF (1.15 ns of
  slew). The ECO's setup repair sized and swapped pins on nets whose
  parasitics it had just dropped (EST-0027), so each round judged the path
  met while the next extraction did not.
* The recovery miss in shift and capture ran from RST_N through the sclk
  reset bypass (sg13g2_mux2_1 driving 267 fF, 1.40 ns) and an sg13g2_buf_1
  driving 187 fF (1.44 ns). The ECO checked only func, and the placement
  estimate of the test modes had +0.401 ns.

Commit b189c27 adds three steps after the tree builder
(``flow/scripts/clock_sinks.tcl``): the top tree's leaves become
sg13g2_buf_16, registers more than 150 um from their buffer get buffers of
their own by group, and a clock buffer over eight loads has its loads split.
On S18's placement they left no register clock pin over 0.15 ns of slew at
slow by the estimate, against 26 pins before, and took the gates' worst
clock slew from 0.54 to 0.26 ns, with setup and hold after repair unchanged.
In the ECO, each round now checks setup in shift and capture as well as
func, from the same extraction, and every data stage on a missing path
whose slew exceeds 0.6 ns at slow gets a strong buffer beside its driver.
Commit 96189f4 derives the clock report's limit for a gated SRAM from the
SRAM's clock to output and its register's hold check at each corner (4.9
to 5.1 ns at slow and 1.78 to 1.85 ns at fast on S18, against the fixed
0.600 ns), and makes the power breakdown's failing case read the run it is
given. On S18 the clock report then passes at both corners, and the failing
case catches all three bad tables.

Trial T8 ran the ECO stage of b189c27 alone on a copy of S18's routed
database, and was stopped in its third round to leave the cores to the
release run:

========== ============== ============== ====================================
check      func setup     shift, capture repair that followed
           / hold (ns)    setup / hold
========== ============== ============== ====================================
routed     -1.182/-0.045  -0.350/-0.045  117 strong buffers (11 func and 4
                                         test-mode slow stages), 2 far-sink
                                         and 2 split clock buffers, 8 delay
                                         cells
round 1    -0.648/+0.025  +0.258/-0.028  7 strong buffers, 5 cells resized
round 2    +0.161/+0.039  +0.255/-0.029  1 strong buffer for the last pin over
                                         its slew limit, stopped while routing
========== ============== ============== ====================================

The recovery miss closed in the first round. Round 1's new func miss ran
from ``u_seq.pass_start`` through a strong buffer that drove 826 fF, most of
it a channel's ``rep_start`` pin, and round 2's sizing closed it. Hold in
the test modes is left to the test steps after the rounds, as in S18.
Trials T6 and T7, the whole flow at b189c27 from the tree stage, were
stopped before routing ended and gave no result beyond the tree stage (the
channel's tree, hold and routed databases of T6 equal S17's).

5.1 Second release run (S19, S20)
---------------------------------

``make signoff`` ran from an empty build in a fresh clone at 96189f4 with six
flow threads, and build B beside it in another fresh clone at the same
commit (``make chip-final``). The channel's flow and views equal S17's. The
chip's tree step resized 12 top-tree leaves to sg13g2_buf_16, gave 36 far
registers 27 buffers and split the estimator's input root, and left setup at
+0.369 ns and hold at +0.073 ns, as in S18. Detailed routing took 5,560 s.
The ECO rounds gave:

========== ============== ============== ====================================
check      func setup     shift, capture repair that followed
           / hold (ns)    setup / hold
========== ============== ============== ====================================
routed     -1.701/-0.065  -0.094/-0.100  114 strong buffers (8 func and 2
                                         test-mode slow stages), 12 cells
                                         resized, 41 delay cells
round 1    -0.042/-0.095  +1.161/-0.099  12 strong buffers, 15 delay cells
round 2    +0.055/-0.078  +1.157/-0.098  2 strong buffers, 1 delay cell
round 3    +0.055/+0.034  +1.149/-0.097  shift: 49 delay cells, 2 hold
                                         buffers; capture then met
========== ============== ============== ====================================

The routed miss of -1.701 ns was the carrier NCO again, through an
sg13g2_nor4_1 at 2.20 ns and an sg13g2_o21ai_1 at 1.41 ns, both on the slow
stage list of the first round. The flow's final report gives setup
+0.047 ns and hold +0.034 ns.

S19's whole ``signoff run`` gave SIGNOFF PASS, 28 passed. S20's gave
SIGNOFF FAIL, 27 passed, failed: clocks, open: routing and electrical (the
two standing rows). The one miss is clock slew at typ, 181.5 ps on
``u_capture.slot0[60]`` and one more register clock pin against 150 ps.
That register sits 156 um from its sclk branch buffer
(``clkbuf_5_28_0_u_core.sclk_root``, sg13g2_buf_8), within the tree step's
150 um reach when it ran and beyond it after legalization. Commit d0417c9
adds a step to the ECO rounds that counts register clock pins over 0.20 ns
of slew at slow as a miss and gives each a buffer beside its register.

The table compares S20 with release 1.3 and with S18.

================================ ============== ============== ==============
figure (sign-off)                1.3 (S14)      1.4 (S18)      1.4 (S20)
================================ ============== ============== ==============
power, workload, typ             45.57 mW       22.38 mW       **22.68 mW**
  clock network (chip's own)     15.05 mW       4.38 mW        4.67 mW
  registers (chip's own)         14.97 mW       3.88 mW        3.88 mW
  combinational                  0.22 mW        0.24 mW        0.24 mW
  four channels                  15.26 mW       13.81 mW       13.81 mW
setup, func, slow                +0.340 ns      -0.229 ns      +0.047 ns
setup, shift and capture, slow   +0.631 ns      -0.355 ns      +1.144 ns
hold, worst (fast)               +0.022 ns      +0.031 ns      +0.025 ns
hold, func (fast)                +0.031 ns      +0.040 ns      +0.034 ns
cell area                        416,218 um2    429,162 um2    428,712 um2
synthesized cells (chip)         13,849         13,776         13,776
wire length                      2.687 m        2.881 m        2.899 m
IR drop                          0.47%          0.18%          0.17%
clock slew (typ)                 98.9 ps        170.6 ps       181.5 ps
clock latency / skew (slow)      2.859/1.554 ns 2.926/1.964 ns 2.806/2.127 ns
clock gates (chip's own)         0              37             37
================================ ============== ============== ==============

The top-tree leaves cost 0.29 mW of clock power against S18. Against 1.3,
S20 gives up 0.293 ns of func setup, none in the test modes, and 82.6 ps of
clock slew, and hold gains 3 ps. The gated SRAMs are 0.59 to 0.94 ns ahead of
their output registers at slow, against hold windows of 4.92 to 5.10 ns, and
0.26 to 0.39 ns at fast against 1.78 to 1.85 ns. The power breakdown of S20
is in ``runs/power_breakdown_1.4.txt``.

5.2 Third release run (S21, S22)
--------------------------------

``make signoff`` ran from an empty build in a fresh clone at 9c5f0be, which
carries d0417c9's clock pin buffers, with six flow threads. Only the ECO stage
and the project checks differ from 96189f4, and the routed chip's first check
equals S20's to the picosecond (-1.701 ns setup, -0.065 ns hold). S21, the
channel, gives the same figures as S19. Detailed routing took 6,167 s beside
another flow run. The ECO rounds gave:

========== ============== ============== ====================================
check      func setup     shift, capture repair that followed
           / hold (ns)    setup / hold
========== ============== ============== ====================================
routed     -1.701/-0.065  -0.094/-0.100  114 strong buffers (8 func and 2
                                         test-mode slow stages), 5 register
                                         clock pin buffers, 12 cells
                                         resized, 41 delay cells
round 1    -0.028/-0.090  +1.079/-0.100  15 strong buffers, 1 cell resized,
                                         15 delay cells
round 2    +0.082/+0.022  +1.029/-0.102  round 3 stopped: its one delay cell
                                         found no site (DPL-0036), so round
                                         2's database stands
test steps +0.082/+0.030  +1.034/+0.027  shift: 45 delay cells, 3 hold
                                         buffers; capture then met
========== ============== ============== ====================================

The five register clock pins over 0.20 ns at slow were ``slot0[60]`` and
``slot1[56]`` of the capture unit, ``bank_addr_q[13]`` of the crossbar, and
the clock pins of channels 0 and 1. After the first round no pin was over.

S21's whole ``signoff run`` gave SIGNOFF PASS, 28 passed. S22's gave SIGNOFF
OPEN, 28 passed, open: routing and electrical, which are the chip's two
standing rows of ``signoff/pending`` (the TDO pad load and the routing layer
tool row). Clocks pass 21 of 21 with 114.3 ps of clock slew at typ against
150 ps, so release 1.4's chip is open only on the rows that 1.2 and 1.3
carry, and release 1.4 is commit 9c5f0be.

================================ ============== ============== ==============
figure (sign-off)                1.3 (S14)      1.4 (S20)      1.4 (S22)
================================ ============== ============== ==============
verdict                          OPEN           FAIL           **OPEN**
power, workload, typ             45.57 mW       22.68 mW       **22.65 mW**
  clock network (chip's own)     15.05 mW       4.67 mW        4.64 mW
setup, func, slow                +0.340 ns      +0.047 ns      +0.082 ns
setup, shift and capture, slow   +0.631 ns      +1.144 ns      +1.034 ns
hold, worst (fast)               +0.022 ns      +0.025 ns      +0.027 ns
cell area                        416,218 um2    428,712 um2    428,761 um2
wire length                      2.687 m        2.899 m        2.897 m
IR drop                          0.47%          0.17%          0.17%
clock slew (typ)                 98.9 ps        181.5 ps       **114.3 ps**
clock latency / skew (slow)      2.859/1.554 ns 2.806/2.127 ns 2.809/1.910 ns
================================ ============== ============== ==============

6. Open
=======

* Release 1.4 is commit 9c5f0be. Its chip is at SIGNOFF OPEN on the two
  standing rows alone (S22), and its channel at SIGNOFF PASS (S21).
* ``make signoff`` at 9c5f0be ran 17,445 s (291 minutes) beside another flow
  run and passed 40 of its 41 steps. The one failed step is scan_capture_bad:
  the changed gate feeds ``u_cordic.z[10]``, a flop behind a clock gate, which
  keeps its loaded value in the one seed of six that leaves its gate closed,
  while the failing case required a miss in every seed. The case now
  requires a miss in every seed that opens the gate, in one seed at least,
  and no other miss. Run again on S22's database it passes (the flop missed
  in 5 of 6 seeds, no other flop). Scan capture itself passes, 7,635 of
  7,635 flops and 41 of 41 gates open, as do flat timing in every mode and
  corner, the clock report, floorplan, scan shift, xcheck, power, latency,
  the lists, decap, load shares, the E3 and E6 tests, the gating proof, the
  power breakdown and every other failing case.
* Trial T9 (section 5.1) is superseded by S22.
* The surviving mutant ``u_seq.rep_addr`` without reset (S18, S20, S22).
