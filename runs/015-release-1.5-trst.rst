.. ===========================================================================
.. 015-release-1.5-trst.rst : runs S33 to S35, TRST_N in the reset exit state
.. ===========================================================================

===================================================================
Run 015: release 1.5, TRST_N in the reset exit state and the layout
===================================================================

Release 1.5 gains a third change to the host crossing. A HOST write whose
request was high when a short RST_N ended, followed by a TRST_N that began
after RST_N had ended and before the tck half's reset entry, was neither
carried out nor flagged (erratum E8 of the integration notes). The clk half
now sets status DROPPED for it (specification, section 3.2). The chip is
laid out again from an empty build for that change (S35), beside the
channel, which is unchanged (S34).

=====  ========  ==========  ==========================================================
run    level     commit      what
=====  ========  ==========  ==========================================================
S33    chip      55ec690     placement of 82f34e2's RTL to the last ECO stage,
                             twelve threads; its machine was shut down in the
                             last stage, and its build and logs were lost
S34    channel   ae1fa5e     make signoff from an empty build in a fresh clone, the
                             channel's part
S35    chip      ae1fa5e     the chip's part of the same make signoff
=====  ========  ==========  ==========================================================

1. The change and its tests
===========================

The clk half takes up a request unserved while it is in RESET_EXIT, after a
RST_N, and leaves the flag to the tck half's reset entry, which drops and
flags such a request in DROPPED of HOST. A TRST_N that comes before that
entry cancels it, since it sets the tck half's reset mark at once, and it
clears DROPPED of HOST (specification, section 3.2). The clk half set status
DROPPED only for a request seen in IDLE, so the request was lost with no
flag. Commit 82f34e2 has the clk half set status DROPPED for every request
that it sees in RESET_EXIT while TRST_N is seen, acknowledged or not, since
none is served there. The request is always seen together with the
synchronized TRST_N: the tck half lowers it on a TCK rise after TRST_N
begins, and it crosses two more stages than TRST_N. Both terms are clk-domain
signals, so the change needs no new crossing or constraint entry. The gating
proof's 1.3 copy of the clk half gets the same change
(tests/gating/hostif_clk_reset.patch).

Case h of tests/host_reset (tests/host_reset/reset_trst_tb.sv, test
document section 10.1) runs TCK at 0.5 to 4 MHz, RST_N of 400 to 440 ns with
at most one TCK rise inside it, and a snapshot write launched on the first
TCK rise after RST_N ends or 2 to 20 ns before RST_N begins, then TRST_N of
50 to 300 ns that begins after RST_N has ended and before the third TCK rise
after RST_N began. Its first two attempts are the two failing inputs of the
report, at their times relative to the launch. Each attempt must be carried
out or leave a DROPPED bit set, and a write launched after RST_N must not be
carried out (specification, section 3.4). The fault host_reset_exit_trst_flag
of signoff/chip.toml (tests/host_reset/exit_trst_flag.patch) takes the change
out again.

These runs were made on this machine at ae1fa5e's benches, seeds 1 to 3,
50 attempts a seed:

=============================== ==============================================
RTL                             case h
=============================== ==============================================
ad0bcae (before the change)     50 of 50 lost at each seed, neither DROPPED
                                bit set (BENCH FAIL)
82f34e2 and later               50 of 50 dropped with status DROPPED at each
                                seed, none carried out (BENCH PASS)
=============================== ==============================================

The fault's run is a step of the chip's sign-off (faults, section 3). Cases a
to h pass on seeds 1 to 3 in ``make ci`` (CI at ae1fa5e, section 4).

1.1 Erratum E9, open
--------------------

A probe of the reverse order, case i (tests/host_reset/trst_reset_tb.sv),
gives TRST_N 0.1 to 30 ns after a launch and then a RST_N that does not
overlap it. When the clk half sees TRST_N before the request, it drops the
request and sets status DROPPED, and RST_N then clears that bit with the
rest of the clk domain; the tck half makes no reset entry for that RST_N,
since TRST_N already holds core_in_reset. At ae1fa5e case i loses 24, 22
and 23 of 40 writes at seeds 1 to 3 (16, 18 and 17 are carried out, where
TRST_N came late enough for the clk half to start the access). Each reset
clears the flag of the other, as specification section 3.2 gives them, so
the mend is open. Integration erratum E9 gives the workaround: read STATUS
after a TRST_N that may have met an access, before applying RST_N, or
repeat the access. Case i stays in the repository as a known miss, runs
only when named (``HOST_RESET_CASES=i``), and is left out of ``make ci``
and ``make signoff``.

2. The layout
=============

2.1 Global route (S33)
----------------------

S33 placed the chip for 82f34e2's RTL with S29's flow, and routed it at
55ec690. On its placement two level-4 branch nets of the sclk tree
(``clknet_4_12_0``, ``clknet_4_13_0``, 1.0 mm from the column's buffer to
their loads north of channel 2) were routed round the west end of the
channel stacks, with 4.0 to 4.4 mm of guides mostly on Metal2 and Metal3.
The branch delay reached 1.55 ns and hold at fast read -1.185 ns on global
routes, at the capture slots. Four global-route settings were tried on the
same 4_hold.odb at three threads (figures as recorded in commit 55ec690;
S33's logs were lost with its machine):

================================= ============== ==============
global route                      setup slow     hold fast
================================= ============== ==============
as before                         -0.425         -1.185
clock nets on Metal4 and up       -0.367         -0.252
-critical_nets_percentage 10      -0.425         -1.185
-resistance_aware                 -0.355         -0.048
================================= ============== ==============

The detour stays in every case, since the column between the channel
stacks holds the same 86 congested gcells, but resistance-aware routing
keeps the long nets on the upper layers. The chip's global route has been
resistance-aware since 55ec690.

2.2 The layout run (S35)
------------------------

S33's build was lost before its last stage ended, so S35 laid the chip out
again from an empty build, in a fresh clone at ae1fa5e, with twelve flow
threads for the chip and six for the channel, as the first step of
``make signoff``. The channel's stage outputs, from synthesis to the final
database, its DEF and its LEF, have the MD5 sums that runs/stage_checksums.txt
gives for release 1.4's two builds, on this machine too.

================= ================= =================
stage             S35               S29
================= ================= =================
synthesis         14,003 cells      13,975 cells
after the tree    +0.405 / +0.075   +0.820 / +0.050
global route      -0.355 / -0.048   -0.402 / -0.176
overflow          91                4
wire length       3.56 m            3.44 m
================= ================= =================

Slacks are setup at slow and hold at fast, in ns. The 91 global-route
overflows (37 on Metal2, 30 on Metal4, 11 on TopMetal1, 8 on Metal5, 5 on
Metal3) lie in the column between the channel stacks, where S33's trials
found the same 86 congested gcells with every global-route setting; the
flow routes with ``-allow_congestion``. Detailed routing took 3,420 s and
ended with 0 violations; global route's antenna repair had put in 532 and
152 diodes in its two rounds, and the router found no antenna net after.

The ECO rounds (flow/scripts/eco.tcl) gave:

========== ============== ============== ====================================
check      func setup     shift, capture repair that followed
           / hold (ns)    setup / hold
========== ============== ============== ====================================
routed     -0.694/-0.215  +0.123/-0.215  124 strong buffers (179 pins over
                                         slew or load, 14 slow stages in
                                         func), 10 clock pin buffers, 24
                                         delay cells and 4 hold buffers;
                                         167 nets routed again, 61 diodes
round 1    +0.056/-0.079  +0.234/-0.136  3 strong buffers, 69 delay cells
                                         and 6 hold buffers; 65 nets routed
                                         again, 1 diode
round 2    +0.054/-0.065  +0.236/-0.133  12 delay cells and 2 hold buffers
                                         (1 antenna net); 1 diode
round 3    +0.021/+0.031  +0.230/-0.133  test steps: 15 delay cells
========== ============== ============== ====================================

3. The last stage and sign-off
==============================

The last stage (flow/scripts/eco_fix.tcl) read the rounds' database at
+0.020 ns of setup and +0.031 ns of hold in func. It found no antenna net,
no pin over fanout and no channel output over slew or load, and put delay
cells at 128 channel pins, those under its 0.10 ns hold margin and, 64 of
them, the other channel pins on their nets; most are channel 2's
``rep_word``, ``prof_lo`` and ``prof_hi`` inputs. Three antenna rounds followed its route (20, 7 and 2 nets). Its
checks and the repair round that they asked for gave:

=================== ============== ============== =============================
check               func setup     shift, capture what followed
                    / hold (ns)    setup / hold
=================== ============== ============== =============================
rounds' database    +0.020/+0.031  n.a.           the fixes above
after the fixes     +0.012/+0.031  +0.426/+0.031  repair: 1 cell sized up
                                                  (worst endpoint
                                                  ``u_core.u_hostif.
                                                  u_clk_half.host_req_reg/D``),
                                                  5 diodes for 2 antenna nets
after the repair    +0.062/+0.031  +0.429/+0.031  none; hold met in shift and
                                                  capture
=================== ============== ============== =============================

``make signoff`` went on in the same build. S34, the channel's sign-off, is
**SIGNOFF PASS** with 28 checks passed. S35, the chip's, is SIGNOFF OPEN with
29 checks passed, open only on its two standing rows, as S31 and release
1.4's S22 are:

============ ================================================================
check        result
============ ================================================================
slack        57 of 57: setup +0.062 ns (func, slow, ``phase[8]`` to
             ``phase_hi[95]`` in the carrier loop), +3.200 ns (shift and
             capture), hold +0.031 ns (fast, every mode)
electrical   open: capacitance holds the TDO pad pin alone (10.25 pF at
             slow against 10 pF, pending row); slew passes in all nine
             items
routing      open, the standing tool row (24 pad nets on the bond pads'
             TopMetal2); inside, opens, rules, shorts and supply layer pass
faults       4 of 4, host_reset_exit_trst_flag among them
rebuilt      3 of 3, with the views of 7b396de
other checks pass: antenna, crossings (21 of 21), clocks (slew 88.8 ps at
             typ), power 22.53 mW, IR drop 0.20% (VDD), DRC, LVS (119,454
             instances), levels, goals (4 of 4)
============ ================================================================

The signoff version is 1.6d, as for S31; the routing row was tried again and
stays open for the same 24 nets. chip_final_s35.png in this folder is S35's
routed chip, drawn by the GDS stage, and paths_chip_s35.txt its worst
sign-off paths.

``make signoff`` passed 45 of its 45 steps in 19,137 s from the empty
build, layout of both levels included. Once its release step had written
the chip's SDC views, they were committed as views/chip (7b396de) and the
run's working tree moved to that commit, which none of its stages read;
its checks from the channel's sign-off on ran at 7b396de, and
paths_chip_s35.txt names that commit. pending_capacitance finds the TDO pad
pin alone in all nine capacitance items. flat_timing passes in every mode
and corner (setup +0.062 ns at slow in func, hold +0.031 ns at fast), the
clock report finds every SRAM clock pin on its output registers' branch,
scan_capture compares 7,639 of 7,639 flops equal and opens 41 of 41 gates,
and host_reset passes cases a to h on the RTL at seeds 1 to 3 and on S35's
routed netlists (tests/host_reset/netlist_test.sh, seed 1), case h with 50
of 50 writes dropped with status DROPPED. scan_shift, xcheck, power,
latency, e3, e6, e6_scan, the gating proof and every failing case pass.

4. Continuous integration
=========================

``.ci/run`` in a clean clone with an empty HOME passed 25 of 25 steps at
ae1fa5e (1,841 s) and at 7b396de (2,365 s, beside ``make signoff``). Cases
a to h of tests/host_reset pass there on seeds 1 to 3. The commits after
7b396de change records, documents and signoff/pending only.

5. Open
=======

* Erratum E9, section 1.1: TRST_N and then a separate RST_N lose an access
  with no flag; case i fails and runs only when named.
* Case h checks snapshot writes alone, with the core idle, no RST_N holding
  two TCK rises and no TRST_N at or after the tck half's reset entry.
* The chip's global route ends with 91 overflows in the column between the
  channel stacks, where S29 had 4. Detailed routing clears them, but the
  column stays the chip's most crowded place.
* The ECO rounds and the last stage's repair each trade a slew or load miss
  for a hold miss at the channel pins of the same nets, which the next step
  mends; S35 ended at +0.031 ns of hold, with no margin beyond sign-off's
  own, and setup at +0.062 ns.
