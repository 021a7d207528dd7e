.. ===========================================================================
.. 012-release-1.4.rst : runs T4, S17, S18 and T5, the power recovery respin
.. ===========================================================================

==========================================================
Run 012: release 1.4, power recovery respin, T4 to T5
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

5. Open
=======

* The chip's setup, recovery, clock slew and fanout misses of section 3.2.
  The setup repair that stopped has a fix at 21db485 (trial T5, two rounds
  only). The recovery and slew misses are new in the test modes and the sclk
  domain and have not been analysed beyond their reports.
* A run of the whole flow at 21db485 or later, from empty, with its own
  sign-off of both levels.
* Of the project checks of ``make signoff`` on S18's layouts, the floorplan
  check, scan shift through all four chains and the four-state reset check
  pass. Flat timing fails where sign-off does: func setup -0.229 ns and
  recovery -0.355 ns in shift and capture at slow, with every typ and fast
  session met (func hold at fast +0.005 ns). The clock report passes at
  fast and fails at slow: the nine SRAMs whose output registers are gated
  are 0.626 to 0.848 ns ahead of those registers, against the report's own
  limit of 0.600 ns for a gated branch. That offset only adds setup slack to
  the read stage, and hold at the fast corner is met, but the limit was set
  before any gated layout existed and the miss stands until it is analysed.
  Power (drop shares at most 0.164% together, supply segments), latency
  (every read stage of every bank), scan capture (7,635 of 7,635 flops
  compared, gated ones included, 0 differ), the pad, keep-out, scan and
  spare lists (0 spares in use), decap (0.130 nF a channel, 2.833 nF at the
  chip), path excerpts, load shares, the E3 and E6 tests (e6_scan on the
  routed channel included), the gating proof and the power breakdown all
  pass, and so do the failing cases of the floorplan, scan shift and
  four-state checks and the other failing cases but one.
  ``make signoff`` ended with 36 of 40 steps passed, after 331 minutes of
  wall time from its start at 622a60e. The four failed steps are S17's and
  S18's sign-off, flat timing, and the power breakdown's failing case,
  which was written against release 1.3's sign-off folder: it expects 1.3's
  45.571 mW and copies too little of the folder, so on S18 it stopped on a
  missing report.json and caught none of its three bad inputs. That test
  is a listed miss until it is rewritten for the run it reads.
* Capture through gates whose enable decodes a host address (design
  review G4) and the surviving mutant ``u_seq.rep_addr`` without reset.
