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
setup in the test modes misses. T10 was stopped in its second repair. Its
reports, read afterwards, show the cause of both. The test-mode miss ran from
RST_N through ``eco_hold_013336`` (sg13g2_dlygate4sd3_1, 3.136 ns) to channel
2's ``rst_n`` pin. The ECO placed each hold delay cell at its endpoint
instance's origin, which for a channel is its far corner: the cell stood at
(562, 1,591) um and the pin at (1,175, 1,236) um. The same placement gave
S24's round 2 its detoured replay nets. The hold misses (-0.339 ns) were at
channel 2's ``prof_hi`` pins, whose nets the repair's strong buffers had
sped up. Commit 029731a places a delay cell beside its endpoint pin.

4. The release run at 029731a (S25, S26)
========================================

``make signoff`` ran at 029731a with six flow threads, in a build that began
as a copy of S23 and S24's. Only the ECO stage's script had changed, so every
stage before it was kept, and the ECO and every later stage ran again. The
channel's ECO stage ran again with no round, and all 20 of its stage outputs
equal S21's (scripts/stage_checksums.py). The chip's ECO rounds gave:

========== ============== ============== ====================================
check      func setup     shift, capture repair that followed
           / hold (ns)    setup / hold
========== ============== ============== ====================================
routed     -6.175/+0.032  -0.155/-0.014  126 strong buffers, 3 clock pin
                                         buffers, 55 cells resized (as S24)
round 1    +0.252/-0.119  +0.672/-0.119  6 strong buffers, 70 delay cells
round 2    +0.044/+0.022  +0.734/-0.001  38 strong buffers, 7 delay cells
round 3    +0.181/-0.025  +0.773/-0.025  test steps: 25 delay cells, 1 hold
                                         buffer (shift)
========== ============== ============== ====================================

Round 1 is S24's. The 102 delay cells of the final database stand a mean of
26.5 um and at most 48.2 um from their pins, 99 of them at channel pins.
Round 2's 126 pins over their slew limit were the new delay cells' outputs,
which round 3 buffered. The final extraction read +0.122 ns of setup and
+0.016 ns of hold.

S25, the channel's sign-off, is **SIGNOFF PASS** with 28 checks passed, and
its figures equal S21's. S26, the chip's, is SIGNOFF FAIL with 26 passed:

============ ================================================================
check        miss
============ ================================================================
antenna      two nets of the test step's delay cells, net8359 on Metal5
             (ratio 223.47) and net12424 on Metal3 (205.55), against 200
electrical   place8335/X, a reset buffer, drives 9 loads against the fanout
             limit of 8 in every mode and corner; besides the standing TDO
             pad load
crossings    reset/RST_N#2: the general RST_N reset entry took the crossing
             into ``req_level``, which the entry for RST_N and TRST_N
             together, listed after it, was written for
rebuilt      views/chip/obb_chip_func.sdc names the host read data registers
             by the numbers of the 1.4 netlist
routing      the standing tool row (open)
============ ================================================================

Timing, clocks, power, IR drop, DRC and LVS passed: func setup +0.122 ns,
test-mode setup +0.774 ns, hold +0.016 ns, clock slew 105.6 ps, power
22.59 mW, IR drop 0.18%. Of the project checks, 37 of 42 passed. Besides the
chip's sign-off, three failed:

* flat_timing: hold through channel 1's netlist missed at the fast corner
  in every mode, by 0.010 ns at ``carr_phase[27]`` and ``code_phase[27]``
  behind its pin ``cfg_wdata[27]``, and by 0.006 and 0.004 ns at three more
  registers behind ``cfg_wdata[27]`` and ``[16]``. The channel's view gives
  those pins +0.037 and +0.038 ns. Channel 1's clock comes 0.17 ns later
  through the clock pin buffer of round 1.
* scan_capture: ``core_reset_seen_reg`` differed from the RTL in every seed.
  The register is loaded with 1 at reset, and the kit's resettable flops
  clear to 0, so synthesis keeps its complement. The check paired the flop
  with the RTL bit itself. The replay gate also never opened, because no seed
  loaded ``rep_req`` with 1. The two failing cases of the check,
  scan_capture_bad and scan_capture_gates_bad, failed with it, since each
  allows no other miss.

5. Fixes after S26
==================

Commit 4357e87 and the three before it mend each miss of S26.

* The antenna nets, the fanout and the channel pins: a last ECO stage,
  flow/scripts/eco_fix.tcl, runs between the ECO rounds and the final
  database. It puts a diode beside each gate pin of a net that breaks an
  antenna rule, a buffer beside the furthest loads of a cell output over its
  fanout limit (diodes aside, as sign-off counts), and an
  sg13g2_dlygate4sd1_1 beside each channel input pin under 0.10 ns of hold
  or removal at the fast corner whose setup slack exceeds 1.0 ns. Only these
  nets are routed again.
* The crossings entry for ``req_level`` now stands ahead of the general RST_N
  entry. ``signoff run --only crossings`` on S26 then passed 20 of 20.
* views/chip/obb_chip_func.sdc is copied from S26's release.
* scan_capture pairs a flop that holds its register inverted with the
  complement of the RTL bit, and loads ``rep_req`` by a directed seed. On
  S26's netlists the check then passed: 7,636 of 7,636 flops, 41 of 41 gates
  open.

Trial T11 put the diodes alone on a copy of S26's ECO database, and T12 the
diodes and the fanout buffer: each left 0 antenna nets and 0 outputs over
fanout, and T12 routed with 0 violations. The channel pin delay cells came
after T12 and were first run in S28.

6. The release run at 4357e87 (S27, S28)
========================================

RESULTS_S28

7. Host reset cases on more inputs
==================================

Two more cases hold the crossing to interface section 7 (test document,
section 10.1). Case e drops RST_N and TRST_N together after a launch, as a
board reset does, with either released first and TCK at 1 MHz, 10 MHz or
stopped low. The documents allow the access to be lost with no flag, so the
case requires the word to keep its old or take its new value, RDATA to hold
the read's own word or 0, and the next access to run clean. Case f stops TCK
high instead of low through a 400 ns RST_N.

======================== ========== ========== ==================================
RTL                      case e     case f     note
======================== ========== ========== ==================================
029731a (rtl as fc1c95f) pass       pass       seeds 1 to 3
fc1c95f, rdata_keep      48 wrong   pass       RDATA keeps the last read's word
fc1c95f, no_mark         pass       15 lost
9c5f0be (release 1.4)    pass       15 lost
======================== ========== ========== ==================================

tests/host_reset/netlist_test.sh runs all six cases on the routed netlists
of a hand-off release. On release 1.4's (S22), seed 1, cases a to d and f
lose 27, 13, 15, 129 and 15 attempts, as on its RTL, and case e passes. On
S26's, seeds 1 and 2, all 12 runs pass.

A probe of case e's reads with TRST_N alone found that a read the clk half
has started before it sees TRST_N returns RDATA 0 with no flag (41 of 48 at
seed 1). Interface section 7 now says that such a read returns no word.

8. Open
=======

OPEN_ITEMS
