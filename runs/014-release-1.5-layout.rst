.. ===========================================================================
.. 014-release-1.5-layout.rst : run S29, short RST_N and the 1.5 chip layout
.. ===========================================================================

==========================================================
Run 014: release 1.5, short RST_N and the chip layout
==========================================================

Release 1.5 gains a second change to the host crossing. An access launched
in the first TCK cycles after a RST_N shorter than about two TCK periods was
carried out and also flagged in DROPPED of HOST. The clk half now waits
after reset until the tck half has followed RST_N (specification, section
3.2). The chip is laid out again from an empty chip build (S29), for this
change and the E1 and E7 mends of run 013 together. The channel is
unchanged.

=====  ========  ==========  ==========================================================
run    level     commit      what
=====  ========  ==========  ==========================================================
S29    chip      303c28d     placement to the first extracted check, twelve threads;
                             stopped by the slow stage search (STA-2201)
S29    chip      8551eb0     ECO rounds from S29's routed database
S29    chip      c5efa3a     the last stage, GDS, and make signoff
S30    channel   c5efa3a     the channel's part of the same make signoff; its
                             outputs equal S27's
S31    chip      f50b3b8     the last stage again from S29's rounds database, then
                             make signoff at e368401; SIGNOFF OPEN
S32    channel   e368401     the channel's part of that make signoff, equal to S27
=====  ========  ==========  ==========================================================

1. The change and its tests
===========================

The tck half sees RST_N through its reset mark on the second TCK rise after
the pulse begins. With fewer than two rises inside the pulse, that is after
RST_N has ended and the clk half has left reset. A launch in that gap passed
``!core_in_reset``, the clk half carried it out, and the tck half's reset
entry on the next rise flagged it as well. The clk half now synchronizes
core_in_reset (``u_tck_reset_sync``) and stays in RESET_EXIT, copying each
request into its acknowledge unserved, until it has seen core_in_reset rise
and fall. The tck half drops and flags such a request at its reset entry,
so the access has one outcome. In the test modes the clk half leaves
RESET_EXIT after one cycle, since there the tck half samples the RST_N pad,
and the locked bench's testmode run gives RST_N with CLK stopped: a first
version without that exception failed that run (11 errors).

Case g of tests/host_reset (test document, section 10.1) ends a 400 to
440 ns RST_N within one TCK period before the launching TCK rise, at 0.5 to
4 MHz, with no, one or two TCK rises inside the pulse.

=========================== ====================================== ==========
RTL                         case g                                 cases a-f
=========================== ====================================== ==========
e9c328d                     44 of 44 flagged, none carried out     pass
                            (seeds 1 to 3)
5ecdf83 (before the change) 38 of 44 carried out and flagged       pass
                            (seeds 1 to 3)
e9c328d, exit_wait fault    38 of 44 carried out and flagged       pass
                            (seed 1)
=========================== ====================================== ==========

On e9c328d the chip bench passes 16 of 16, coverage 23 of 23 and mutants 2
of 2 (``signoff run --only lock,design,bench,coverage,mutants``), and the
gating proof passes for obb_hostif_clk against its 1.3 RTL with the same
change applied (tests/gating/hostif_clk_reset.patch), by 4-induction. CI at
d589fc0 passed 25 of 25 steps in 1,570 s.

2. The layout run (S29)
=======================

S29 laid the chip out from synthesis in a fresh clone with the channel's
build of S27 copied in, twelve flow threads and the flow of run 013 with the
last stage's extra check. Synthesis gave 13,975 chip cells (S24: 14,006).
Placement to the tree took under four minutes, and the figures of each stage
were better than S24's:

================= ================= =================
stage             S29               S24
================= ================= =================
after the tree    +0.820 / +0.050   +0.796 / n.a.
global route      -0.402 / -0.176   -4.121 / -0.265
overflow          4                 48
wire length       3.44 m            3.77 m
================= ================= =================

Slacks are setup at slow and hold at fast, in ns. Detailed routing took about
55 minutes with three antenna rounds (174, 1 and 1 diodes), and ended with 0
violations. The first extracted check stopped with STA-2201 in the slow stage
search, which read pin properties while walking path objects that the first
timing query had freed, and then on a pin whose cell get_cells could not
give. Commits 42183f1 and 8551eb0 take the pins first and read the cell from
the database, and the ECO rounds ran again from the routed database:

========== ============== ============== ====================================
check      func setup     shift, capture repair that followed
           / hold (ns)    setup / hold
========== ============== ============== ====================================
routed     -2.785/-0.062  -0.584/-0.120  135 strong buffers (182 nets over
                                         slew or load, 25 slow stages in
                                         func), 6 clock pin buffers, 25 delay
                                         cells; 46 diodes after
round 1    +0.302/-0.159  +0.905/-0.223  4 strong buffers, 112 delay cells;
                                         36 diodes after
round 2    +0.286/-0.144  +0.914/-0.226  2 strong buffers, 43 delay cells;
                                         85 diodes after
round 3    +0.283/-0.137  +0.912/-0.222  test steps: 42 delay cells (shift),
                                         13 diodes after; capture met
========== ============== ============== ====================================

The routed misses were weak stages on long wires: the worst path, from
``u_carrier.freq_times7[22]`` to ``phase_hi[15]`` in the estimator, spent
3.09 ns in one sg13g2_buf_1 (fanout11602). From round 1 on, the hold misses
sat at the channels' ``rep_word`` pins, each round at other bits
(``rep_word[47]`` of channel 2 at -0.144 ns, then channel 3 at -0.137 ns).
Each round put delay cells at the pins under the margin and routed their
nets again without those loads, which shortened the wire to the same net's
pins at the other channels. S28 met the same at ``cfg_wdata[17]``. Commit
c5efa3a has the last stage give every channel pin on such a net a delay
cell as well, where its setup slack exceeds 1.0 ns.

3. The last stage and sign-off
==============================

The last stage (commit c5efa3a) found 3 antenna nets, no output over
fanout, and 72 channel pins for delay cells: 59 under 0.10 ns of hold and 13
more on their nets. Three antenna rounds followed its route (25, 12 and
then 1 net). Its checks and the repair round that they asked for gave:

=================== ============== ============== =============================
check               func setup     shift, capture what followed
                    / hold (ns)    setup / hold
=================== ============== ============== =============================
after the fixes     +0.272/+0.026  +0.883/+0.019  repair: 1 strong buffer for 3
                                                  pins over slew or load, 2
                                                  delay cells
after the repair    +0.273/-0.035  +0.886/-0.035  test steps: 5 delay cells
                                                  (shift); capture met
final extraction    +0.273/+0.030  n.a.
=================== ============== ============== =============================

The repair's strong buffer sped up ``rep_rdata[30]`` ahead of channel 3's
delay cell, which the shift step mended. Two of the three pins were channel
1's ``scan_out`` net, which the repair cannot buffer, since a channel drives
it.

``make signoff`` then ran at c5efa3a in the same build. The channel's last
stage found nothing to mend, its database equals S27's, and S30 is
**SIGNOFF PASS** with 28 checks passed. S29, the chip, is SIGNOFF FAIL with
28 checks passed:

============ ================================================================
check        result
============ ================================================================
slack        57 of 57: setup +0.273 ns (func, slow), +0.886 ns (shift and
             capture), hold +0.030 ns (fast, every mode)
electrical   fail: ``u_core.u_estimator.previous_angle[3]_reg/SCD`` and the
             diode beside it at 2.578 ns of slew against 2.507 at slow in
             every mode. The net runs about 1.6 mm from channel 1's
             ``scan_out`` at (1,537, 853) um. Capacitance holds the TDO
             pad pin alone (open, pending row)
rebuilt      fail: views/chip/obb_chip_func.sdc named the host read data
             registers and synchronizers of the S26 netlist
routing      open, the standing tool row
other checks pass: antenna, crossings (21 of 21), clocks (slew 94.4 ps),
             power 22.73 mW, IR drop 0.18%, DRC, LVS, levels, goals, faults
             (3 of 3)
============ ================================================================

views/chip/obb_chip_func.sdc is now S29's release view. Commit a0bd191
has the last stage put a buffer beside a channel output pin whose net is
over its slew or load limit. On a copy of S29's rounds database (trial
T15, six threads, stopped after its second antenna round) it found this one
net and placed eco_block_drive_0 beside channel 1's pin. A first rerun of
the last stage at a0bd191 in S29's build read the parasitics that S29's own
last checks had left (75 channel pins where S29 listed 72), and was stopped.
Commit f50b3b8 has the stage extract its copy of the rounds' database first,
and the stage ran again at f50b3b8 (S31, section 4).
chip_final_s29.png in this folder is S29's routed chip, drawn by the GDS
stage.

``make signoff`` passed 42 of its 45 steps in 6,761 s, the last stage and
GDS included. pending_capacitance finds the TDO pad pin alone in every
failing capacitance item. flat_timing passes in every mode and corner
(setup +0.101 ns at slow in func, hold +0.030 ns at fast), and so do
scan_shift, xcheck, the power and latency checks, host_reset on the RTL and
on S29's routed netlists (tests/host_reset/netlist_test.sh, 7 of 7
cases), e6_scan and the gating proof. Besides the chip's sign-off, two
steps failed:

* scan_capture: every flop of every seed equals the RTL (7,639 of 7,639),
  but channel 1's clock gate opened in none of the six seeds, since no
  seed loaded its ``running`` bit with 1. scan_capture_gates_bad fails
  with it, as it allows no other miss. The check now loads ``running`` of
  each channel by a directed seed, as it does ``rep_req``. Run again on
  S29's databases, it passes: 7,639 of 7,639 flops equal the RTL and 41 of
  41 gates open in at least one capture (1 to 6 each), and
  scan_capture_gates_bad passes its four cases.

The checks' working tree moved from c5efa3a to a0bd191 and then f50b3b8
while the run went on, for the last stage's changes above, which none of
its checks read; paths_chip_s29.txt in this folder, the worst sign-off
paths of S29, names a0bd191 for that reason.

4. The last stage again (S31, S32)
==================================

The last stage ran again at f50b3b8 in S29's build, from the rounds'
database, which it extracted first. Its fixes put eco_block_drive_0 (an
sg13g2_buf_4) beside channel 1's ``scan_out`` pin and delay cells at 87
channel pins (73 under the margin and 14 more on their nets), and three
antenna rounds followed its route (28, 13 and 1 net).

=================== ============== ============== =============================
check               func setup     shift, capture what followed
                    / hold (ns)    setup / hold
=================== ============== ============== =============================
rounds' database    +0.269/+0.024  n.a.           the fixes above
after the fixes     +0.261/+0.022  +1.185/+0.014  repair: 1 strong buffer, 8
                                                  delay cells
after the repair    +0.259/-0.052  +1.188/-0.052  test steps: 5 delay cells
                                                  (shift); capture met
final extraction    +0.275/+0.032  n.a.
=================== ============== ============== =============================

``make signoff`` then ran at e368401 in the same build. The channel's last
stage ran again for a0bd191 with nothing to mend, and S32, its sign-off, is
**SIGNOFF PASS** with 28 passed and a database equal to S27's. S31, the
chip's, is SIGNOFF OPEN with 29 checks passed, open only on its two standing
rows, as release 1.4's S22 is:

============ ================================================================
check        result
============ ================================================================
slack        57 of 57: setup +0.275 ns (func, slow), +1.190 ns (shift and
             capture), hold +0.032 ns (fast, every mode)
electrical   open: capacitance holds the TDO pad pin alone (pending row);
             slew and fanout pass
rebuilt      3 of 3, with S29's func SDC view
routing      open, the standing tool row
other checks pass: antenna, crossings (21 of 21), clocks (slew 93.0 ps),
             power 22.73 mW, IR drop 0.18%, DRC, LVS, levels, goals, faults
             (3 of 3)
============ ================================================================

``make signoff`` passed 45 of its 45 steps in 4,004 s. pending_capacitance
finds the TDO pad pin alone in all nine capacitance items. flat_timing passes
in every mode and corner (setup +0.101 ns at slow in func, hold +0.032 ns at
fast), scan_capture compares 7,639 of 7,639 flops equal and opens 41 of 41
gates, and host_reset passes 7 of 7 cases on S31's routed netlists.
chip_final_s31.png and paths_chip_s31.txt in this folder are S31's routed
chip, drawn by the GDS stage, and its worst sign-off paths.

5. Open
=======

* The ECO rounds and the last stage's repair each trade a slew or load miss
  for a hold miss at the channel pins of the same net, which the next step
  mends. S29 and S31 ended at +0.030 and +0.032 ns, with no margin left
  beyond the sign-off's own.
* Case g checks snapshot writes alone, at TCK up to 4 MHz, and accepts an
  access carried out with DROPPED 0 as well as one dropped and flagged.
