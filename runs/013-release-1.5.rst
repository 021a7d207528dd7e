.. ===========================================================================
.. 013-release-1.5.rst : runs S23 to S28 and T10 to T14, host crossing resets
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
S25    channel   029731a     release run from S23's build; SIGNOFF PASS
S26    chip      029731a     release run from S24's routed database; SIGNOFF FAIL
T11    chip      38944c2     diodes alone, on a copy of S26's ECO database
T12    chip      38944c2     diodes and fanout buffer, on the same copy
S27    channel   13943a0     S25 again; SIGNOFF PASS
S28    chip      13943a0     S26's ECO database through the last ECO stage;
                             SIGNOFF FAIL on hold
T14    chip      13943a0     one more extracted check and hold repair on S28's
                             database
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

Commits 73a2190 to 13943a0 mend each miss of S26.

* The antenna nets, the fanout and the channel pins: a last ECO stage,
  flow/scripts/eco_fix.tcl, runs between the ECO rounds and the final
  database. It puts a diode beside each gate pin of a net that breaks an
  antenna rule, a buffer beside the furthest loads of a cell output over its
  fanout limit (diodes aside, as sign-off counts), and an
  sg13g2_dlygate4sd1_1 beside each channel input pin under 0.10 ns of hold
  or removal at the fast corner whose setup slack exceeds 1.0 ns. Only these
  nets are routed again, and antennas on the new routes are repaired as in
  the ECO rounds, up to three times. The stage starts from a copy of the
  rounds' database (6_rounds.odb), so that it can run again.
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
after T12. A first run of the stage with them, at 88dc0e0 in S28's build,
read the fanout before placing the delay cells, and
left 19 antenna nets on their new routes and one reset buffer (place7968)
at 9 loads, because a delay cell at channel 1's rst_n adds a load that the
channel pin did not count. It was stopped after its final step, and
13943a0 mends both. That run had written over the rounds' database, so S28
started the stage from a copy of it taken before that run for a timing
query, whose MD5 equals the ECO stage output of S26.

6. The release run at 13943a0 (S27, S28)
========================================

``make signoff`` ran again in S26's build at 13943a0. The channel's last
stage found nothing to mend, its outputs stayed equal to S21's, and S27 is
**SIGNOFF PASS** with 28 checks passed. The chip's last stage gave:

=============================== ==========================================
item                            S28
=============================== ==========================================
delay cells at channel pins     54 (hold or removal under 0.10 ns at fast)
fanout buffers                  2 (place8335/X and place7968/X, 9 loads)
diodes                          4 beside the two antenna nets, then 58 and
                                5 by the repair on the new routes
antenna nets after              20, 5, then 0
outputs over fanout after       0
extracted setup / hold          +0.162 / -0.071 ns
=============================== ==========================================

S28 is SIGNOFF FAIL with 28 checks passed. Antenna, crossings and rebuilt
now pass, and the fanout miss is gone. Slack fails on one hold path at the
fast corner in every mode:

    fail hold/func/fast_1p32V_m40C: -0.071038 ns (at least 0),
    u_core.u_hostif.u_clk_half.wdata_q[17]_reg/Q to
    u_core.g_channel[3].u_channel/cfg_wdata[17]; 1 of 4393 endpoints miss

The net ``wdata_q[17]`` fed channels 0, 1 and 3 from one strong buffer of the
ECO rounds. The last stage put delay cells at channels 0 and 1, which met
their margin, and routed the net again without their pins. Channel 3's pin,
which had more than 0.10 ns before, lost at least 0.17 ns, and the stage does
not time its own result. Electrical is open on the standing TDO row, and its
capacitance items also hold place8363/X at 308.1 fF against 300 fF at the
slow corner, a miss that the TDO row does not explain. The routing layer row is open as before
(tool). Setup is +0.162 ns in func and clock slew, power (22.60 mW), IR
drop, DRC and LVS pass.

``make signoff`` passed 41 of its 43 steps. Besides the chip's sign-off,
flat_timing fails at the fast corner with -0.099 ns on the same channel 3
path. scan_capture passes (7,636 of 7,636 flops, 41 of 41 gates open), and
so do its failing cases, host_reset, and host_reset on S28's routed
netlists (tests/host_reset/netlist_test.sh, seed 1, 6 of 6).

T14 copied S28's database after the last stage and ran the ECO stage's
extracted check and its hold repair in func (one delay cell, then
repair_timing) and a check again. Hold went from -0.071 to +0.031 ns with
setup at +0.162 ns, and place8363/X stayed over its load limit. So one
extracted check and repair round after the last stage, with the electrical
repair of the rounds, is what the chip still needs. T14's checks of shift
and capture ran in func by mistake, so the test modes after its repair are
not known.

chip_final_s28.png in this folder is S28's routed chip, drawn by the GDS
stage. It shows the same floorplan as S22, with the crossbar's centre column
between the channel stacks densely routed.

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

* Release 1.5 is not signed off. The next step runs the ECO stage's
  extracted check and a repair round (electrical and hold) after the last
  stage, in every mode, then the final database and sign-off. Everything
  before the last stage is S26's and can be kept.
* The last stage times its channel pins on the parasitics of the last check
  and does not check its own result.
* The crossbar centre column is crowded in both 1.4 and 1.5.
* On the fixed RTL no attempt of host reset case d is carried out, and no
  read of case e is, so the check that a carried-out read returns its own
  word has fired only on the old RTL. A read cut by TRST_N alone returns
  RDATA 0 with no flag, as interface section 7 now says, and no case holds
  it.
* The surviving mutant ``u_seq.rep_addr`` without its reset stands.

