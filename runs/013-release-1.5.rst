.. ===========================================================================
.. 013-release-1.5.rst : runs S23, S24 and T10, host crossing resets
.. ===========================================================================

==========================================================
Run 013: release 1.5, host accesses across a reset
==========================================================

Release 1.5 mends errata E1 and E7 of the host crossing's tck half
(specification, section 3.2). RST_N clears a reset mark that every TCK rise
sets, and the core reset synchronizer samples the mark, so a RST_N pulse
with no TCK rise inside it still reaches core_in_reset. TRST_N lowers the
request level only on the next TCK rise, through core_in_reset, so the clk
half always samples a request raised just before it. The channel is
unchanged, and the chip is laid out again.

=====  ========  ==========  ==========================================================
run    level     commit      what
=====  ========  ==========  ==========================================================
S23    channel   fc1c95f     release run, from an empty build, beside S21 and S22;
                             to GDS and views, not signed off
S24    chip      fc1c95f     release run, from an empty build; stopped after its
                             ECO rounds, not signed off
T10    chip      c7ff9ef     the ECO stage's repair and checks, from a copy of S24's
                             database after its second round
=====  ========  ==========  ==========================================================

1. The change and its tests
===========================

tests/host_reset (test document, section 10.1) drives the chip's pins with
the board's TAP driver. Its cases are a write and a read met by a 400 ns
RST_N at 1 MHz TCK, RST_N with TCK stopped after the launch, and TRST_N in
steps of 0.1 ns over the first CLK period after the launch at four CLK
phases. Each attempt must be carried out or flagged.

================================= =============== =====================
RTL                               runs passed     attempts lost, seed 1
================================= =============== =====================
fc1c95f                           12 of 12        0
9c5f0be (release 1.4)             0 of 12         27, 13, 15 and 129
fc1c95f, no_mark fault            3 of 12         27, 13, 15 and 0
fc1c95f, trst_clear fault         9 of 12         0, 0, 0 and 129
================================= =============== =====================

The same bench ran once on the chip's synthesized netlist at fc1c95f
(``HOST_RESET_RTL`` pointed at a copy of rtl/ whose obb_chip.sv is
build/chip/1_synth.v, seed 1): 4 of 4 runs pass, 0 attempts lost. It has
not run on a routed netlist. The chip bench passes on the RTL and the
synthesized netlist. Coverage and mutants pass, with the same survivor as
in 1.4 (``u_seq.rep_addr`` without its reset).

The locked bench's ``test=testmode`` run expects the TAP side not to see a
RST_N pulse given while CLK, which clocks the tck half in the test modes, is
stopped. The first version of the mend flagged those writes, so in the test
modes the synchronizer samples the RST_N pad, as before. The gating proof's
source check listed rtl/obb_hostif_tck.sv as an unproved change, and now
passes that file and its test_mode wiring (d385d38).

2. The release run (S23, S24)
=============================

``make signoff`` ran from an empty build in a fresh clone at fc1c95f with six
flow threads, beside the 1.4 run of S21 and S22. S23 is the channel.

The new netlist placed differently. After the tree, setup read +0.796 ns
(S22: +0.369 ns). Detailed routing took 7,259 s. It left five request
and address nets of the crossbar (``u_bank7.req_wen``, ``u_bank5.req_wen``
and ``bank_addr_q[1]``, ``[4]`` and ``[17]``) at 2.6 to 3.0 mm. Each runs
from an sg13g2_o21ai_1 near (1,470, 1,296) um to a register near (1,660,
1,600) um, about 500 um apart, around the crowded column of the crossbar
centre. Both runs' global-route congestion reports list overflow in that
column. The ECO rounds gave:

========== ============== ============== ====================================
check      func setup     shift, capture repair that followed
           / hold (ns)    setup / hold
========== ============== ============== ====================================
routed     -6.175/+0.032  -0.155/-0.014  126 strong buffers (29 func and 4
                                         test-mode slow stages), 3 channel
                                         clock pin buffers, 55 cells resized
round 1    +0.252/-0.119  +0.672/-0.119  6 strong buffers, 70 delay cells
round 2    -4.937/-0.068  +0.789/-0.082  63 strong buffers for pins over
                                         limits and no slow stage listed, 1
                                         clock pin buffer, 17 cells resized,
                                         42 delay cells
round 3    -0.352/-0.247  -1.090/-0.247  none: the stage allows three rounds
========== ============== ============== ====================================

Round 1 buffered the long nets, and setup was met. Round 2's delay cells went
ahead of the channels' replay inputs (``rep_word``). Their nets were routed
again, with detours, and 6 of them reached 5.9 to 6.9 ns of slew. The worst
path ran from ``u_xbar.rep_rdata[12]`` through ``hold12425`` (sg13g2_buf_1,
3.14 ns) and ``eco_hold_013230`` (sg13g2_dlygate4sd3_1, 6.99 ns) to channel
3, and missed by 4.937 ns. The slow stage search walks each missing path back
from its endpoint and stops at the launching register. It also stopped at
every sg13g2_dl* cell, the delay cells included, so it listed none of these
stages. Commit c7ff9ef stops it at registers and latches alone.

Round 3 gave back most of round 2's loss, but the stage allows three rounds,
and S24 ended them at -0.352 ns of func setup and -1.090 ns in the test
modes, with hold at -0.247 ns. Its flow was stopped there, before the test
steps, so S24 has no GDS and no sign-off run. The channel, S23, ran to GDS
and views with the same inputs as S21, and its sign-off did not run either.
scripts/stage_checksums.py finds all 20 of the channel's stage outputs,
from synthesis to GDS and views, equal between S21's and S23's builds.

3. ECO trial (T10)
==================

T10 copied S24's database after round 2 into a build of its own at c7ff9ef
and ran the ECO stage's check, repair and checks again with four threads.
The fixed search lists 29 slow stages in func, where S24's listed none. The
repair buffered 68 nets and one register clock pin and routed 113 nets
again. Its next checks gave:

========== ============== ==============
check      func setup     shift, capture
           / hold (ns)    setup / hold
========== ============== ==============
S24 rnd 2  -4.937/-0.068  +0.789/-0.082
T10        +0.009/-0.339  -0.875/-0.339
========== ============== ==============

The detoured stages are mended and func setup is met, but hold is worse, and
setup in the test modes misses. T10 was stopped in its second repair, before
its paths were read, so the cause of the test-mode miss is not known.

4. Open
=======

* Release 1.5 is not signed off. Its next release run starts from c7ff9ef or
  later. Nothing before the ECO stage changes, so S24's routed database can
  be reproduced and the ECO stage runs with the fixed search.
* The crossbar centre column is crowded in both 1.4 and 1.5. A placement
  that puts the crossbar's request registers across it lengthens their nets
  at detailed routing, which the ECO must then buffer.
* The host reset test has not run on a routed netlist. It does not drive
  RST_N and TRST_N low together or stop TCK high, and on the fixed RTL no
  attempt of case d is carried out, so the check that a carried-out read
  returns its own word has fired only on the old RTL.
