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

RESULTS

4. Repeatability
================

REPEAT

5. Open
=======

OPEN
