.. ===========================================================================
.. test.rst : scan test hand-off of Organdyne-BB
.. ===========================================================================

=========================
Organdyne-BB scan test
=========================

1. Design
=========

Every flip-flop of the chip is a multiplexed-D scan flop (sg13g2_sdfrbpq_1) on
one of four scan chains, from SCAN_IN[k] to SCAN_OUT[k]. Each channel block
carries one chain of its own, which is stitched into the chip's chains as one
segment. TEST_MODE puts every flop on CLK and every reset of the clk and sclk
domains on the RST_N pad, and SCAN_EN selects the scan input of every flop and
holds every clock gate (sg13g2_slgcp_1) open. Outside the test modes SCAN_OUT
is held low.

2. Test pins
============

The test modes use the pins below (package pins from the interface
specification, section 1). The remaining pins are given in section 4.

=========== ================ ==================================================
pins        name             use
=========== ================ ==================================================
26          TEST_MODE        1 in shift and capture, 0 in functional operation
28          SCAN_EN          1 in shift, 0 in capture
10          CLK              test clock, 25 MHz
30, 32,     SCAN_IN[0] to    chain inputs
34, 36      SCAN_IN[3]
38, 40,     SCAN_OUT[0] to   chain outputs, held low while TEST_MODE is 0
42, 44      SCAN_OUT[3]
=========== ================ ==================================================

3. Clock and waveform
=====================

Both test modes run on CLK at 25 MHz (40 ns), rising at 0 ns and falling at
20 ns. The tester timing below is what sign-off holds in the shift and
capture modes. Every output drives 10 pF.

====================================== ============ =========================
pins                                   reference    timing
====================================== ============ =========================
SCAN_IN[3:0], SI, SQ, TMS, TDI         CLK rising   input changes 0 to 16 ns
                                                    after the edge
SCAN_OUT[3:0], FE_EN, IRQ, BUSY        CLK rising   output valid 12 ns after
                                                    the edge
TDO                                    CLK falling  output valid 12 ns after
                                                    the edge
====================================== ============ =========================

Outputs are strobed from 12 ns after their edge until the next edge of the
same kind. The TAP's falling-edge flops (TDO and its enable) run on the
falling edge of CLK in the test modes. TEST_MODE and SCAN_EN are constants
in the timing of each mode, so their changes are not timed by sign-off, and
the tester must let the SCAN_EN change settle before the first capture edge
and before the first shift edge after it.

4. Pin settings
===============

The pins other than those of section 2 are set as below in the two test
modes.

============================= ===================== ==========================
pins                          shift                 capture
============================= ===================== ==========================
RST_N (12), TRST_N (22)       1                     1
SCLK (2), TCK (14)            unused, the clock     unused
                              muxes select CLK
SI (4), SQ (6), TMS (16),     any value             pattern data
TDI (18), TRIG (24)
FE_EN (8), IRQ (46),          follow their flops    compared after the
BUSY (48), TDO (20)           on the chains         capture edge
============================= ===================== ==========================

TDO is enabled by a flop on a chain, so during shift it follows the chain
data and may be high impedance.

5. Resets in the test modes
===========================

In the test modes a mux after each reset synchronizer, and another on the
synchronizer's own clear, selects the RST_N pad (specification, section 3.1).
RST_N then clears every flop of the clk and sclk domains that has a reset
directly and asynchronously, and no scan flop drives a reset during shift.
TRST_N has no such bypass: it clears the TAP and the tck half of the host
crossing directly in every mode. Both must therefore be held high in shift,
or the flops that they clear would hold the chains at 0, and a low level in
capture clears those flops at once. Every flop with a reset resets to 0.

In the test modes the sclk domain is not reset between captures, so a
functional capture run with TEST_MODE high may start up to three words off
(integration notes, erratum E4). In release 1.3 and earlier, RST_N must be
pulsed with TEST_MODE low after a test and before the first functional pass
(errata E3 and E6). Release 1.4 clears the channel state of both errata at
the start of a pass, but the host still programs the registers again after a
test, since a scan load leaves them at the values shifted in.

6. Scan chains
==============

The chains are traced from the routed database by ``scripts/scan_list.py``,
which follows each SCAN_IN pad through buffers, inverters, lockup latches and
the SCAN_OUT gate to its SCAN_OUT pad, expands each channel block from the
channel's own database, and writes every flop in shift order with its clock
edge and polarity, and every lockup latch with the position it follows::

    openroad -python -no_init -no_splash -exit scripts/scan_list.py [chip [channel [output]]]

The databases default to ``build/chip/6_final.odb`` and
``build/channel/6_final.odb``, and the output to
``build/handoff/scan_chains.txt``. Position 1 of a chain is the flop next to
its SCAN_IN pin. Where a chain holds falling-edge flops its shift cycle count
can differ from its flop count, because with SCAN_IN changed after a rising
edge and SCAN_OUT strobed before the next one, a step between a rising and a
falling edge takes half a cycle. A lockup latch open while CLK is low passes
its input on when CLK falls, so a step from a rising-edge flop through such a
latch into a falling-edge flop takes one and a half cycles. The script counts
cycles as the scan shift simulation does, and fails on a chain that forks,
loops or ends at the wrong pin.

Each chain k starts with channel k's block, as ``rtl/obb_core.sv`` connects
them (SCAN_IN[k] drives the scan_in of ``u_core.g_channel[k].u_channel``), and
continues from the block's scan_out through the chip's flops to the gate in
front of SCAN_OUT[k]. The table below was traced from the routed databases of
``make signoff`` at commit aed93d4 (runs S8 and S9). Each channel segment
holds 1,140 flops.

===== ======= ======== ====== ======= ====== ==============================
chain SCAN_IN SCAN_OUT flops  falling shift  channel block (position)
      pin     pin             edge    cycles
===== ======= ======== ====== ======= ====== ==============================
0     30      38       1,909  2       1,909  g_channel[0] (1)
1     32      40       1,909  0       1,909  g_channel[1] (1)
2     34      42       1,908  0       1,908  g_channel[2] (1)
3     36      44       1,909  0       1,909  g_channel[3] (1)
===== ======= ======== ====== ======= ====== ==============================

The TAP's two falling-edge flops (``u_core.u_tap.tdo_en_reg`` and
``u_core.u_tap.tdo_reg``) stand at positions 1,141 and 1,142 of chain 0,
right behind channel 0's segment, because every chain must start with its
channel block. A lockup latch (``scan_lockup_0``, sg13g2_dllrq_1, reset tied
high) stands between the block's scan_out and the first of them, placed next
to it. It is open while CLK is low and takes its clock from the CLK net at
the block's clk pin, so it is in the clk domain of the segment's last flop
in every mode, and in functional operation its output reaches only the scan
input of the TAP flop, which SCAN_EN deselects.

Without the latch, the segment's last flop (``profile_base_1[11]_reg``)
would feed the pair directly and lose its captured bit. On the capture pulse
it takes its D at the rising edge while the pair takes its own D at the
falling edge, and the first unload edge then overwrites the flop before its
bit has moved on. The latch is closed while CLK is high, so it holds the bit
across that edge and hands it to the pair when CLK falls. The stitch puts
such a latch behind every rising-edge element that is directly followed by
a falling-edge flop, so a new chain order gets its latch too.

With the latch the pair takes as many shift cycles as two rising-edge flops.
A chain whose falling-edge flops all stand behind a lockup latch therefore
shifts in as many cycles as it has flops, so chain 0 needs 1,909 cycles for
its 1,909 flops. No flop holds an inverted copy of its scan input, and all
3,075 chip flops and 1,140 flops of each channel are on the chains. The
spare flops (two in each spare group, integration notes section 8) are on no
chain, with their clock, reset and D tied low. The scan
shift simulation (``scripts/scan_shift.sh``) shifts a 0011 pattern and a
random pattern through every chain at 25 MHz on the placed database in CI,
without timing, and ``scripts/scan_capture.sh`` loads a random state,
applies one capture cycle and unloads on the final netlists.

The capture check compares every scan flop of both levels with the RTL. It
fails if any flop cannot be compared, which is a flop without an RTL
register of its own or a rising-edge flop directly ahead of a falling-edge
one without a lockup latch, and ``tests/cases/scan_lockup_bad.tcl`` shows it
failing on a chip whose latch is removed. Spare flops are listed apart and
not compared. On the final netlists of S13 and S14 (release 1.2) and of S15
and S16 (1.3, against the patched RTL) all 7,635 chained flops are compared
in 4 seeds with no difference from the RTL.

7. IDCODE
=========

The IDCODE register reads 0x10BB1001: version 1 in bits [31:28], part number
0x0BB1 in bits [27:12], manufacturer field 0 in bits [11:1] and 1 in bit 0
(interface, section 2.2). With TEST_MODE low, Test-Logic-Reset (TRST_N, or
five TCK cycles with TMS high) loads IDCODE into the instruction register,
and a 32-bit DR scan shifts the value out of TDO least significant bit
first.

8. Timing in the test modes
===========================

Run S9 meets setup and hold in shift and capture at every corner, with the
tester timing of section 3. Its worst figures are these.

================================ ===========================================
item                             figure at S9
================================ ===========================================
setup, shift and capture         +0.404 ns at the slow corner
hold, shift                      +0.024 ns at the fast corner
hold, capture                    +0.024 ns at the fast corner
================================ ===========================================

9. Clock gates in the test modes
================================

Release 1.4 adds 37 clock gates in the chip's own area (specification,
section 2.1), each an sg13g2_slgcp_1 whose SCE pin is SCAN_EN. In shift every
gate is open, so every gated flop shifts on each CLK edge as a free one does.
In capture SCAN_EN is low, and a gated flop captures only if its enable,
which comes from scan-loaded flops, is true in the capture cycle. SCAN_EN
must fall while CLK is low and stay low for at least 20 ns before the
capture edge, so that each gate's latch takes its functional enable. The
capture check simulates the gates from their cell function and compares
every scan flop, gated ones included, with the RTL clocked once from the
same state. A register bit that is loaded with 1 at reset is held inverted,
since every resettable flop of the kit clears to 0 (core_reset_seen of the
host crossing in 1.5), and the check compares that flop with the complement
of the RTL bit.

The gate model also counts each gate's capture edges and those taken with
its latch open, and the check fails if a gate of either netlist never opens
or opens otherwise than its RTL instance. Enables that are the AND of several
register bits (six of them, up to 15 bits for the sequencer's pass record)
seldom come true in a random state, so the check adds seeds solved from the
bench's linear pattern source that load them. The replay gate, whose enable
is the single bit rep_req, has a directed state as well, because none of
the random seeds loaded it with 1 on the 1.5 netlists. On the final netlists
of S18 the check gave the following result.

==================================== ====================================
item                                 S18, 4 random and 2 directed seeds
==================================== ====================================
gates                                41 (37 chip, 4 channel)
capture edges per gate               6
open captures per gate               1 fewest, 6 most
gates never open                     none
gates open in a directed seed only   4 (host interface request and read
                                     result, probe address, pass record)
==================================== ====================================

``tests/gating/prove.sh`` proves that each of the eight units that gained
gates equals its ungated release 1.3 RTL at every output and in every cycle
from reset, with SCAN_EN at 0, by 4-induction in SymbiYosys. Each gate is
modelled by its latch and AND function and converted to an enable flop by
Yosys (formalff -declockgate), which holds when the enable meets the latch's
setup. ``tests/gating/prove_bad.sh`` shows the proof failing when one term
is taken out of a bank's enable.

10. Errata tests
================

The errata fixed in release 1.4 have tests of their own, outside the locked
testbench. Each fails on release 1.3's RTL, and sign-off runs it once more
with the fix taken out as a fault of signoff/channel.toml.

=========================== =====================================================
test                        run
=========================== =====================================================
``tests/e3/e3_test.sh``     a random profile ramp deposited in every channel
                            during a TEST_MODE interval, then a pass without RST_N
                            against the model (fault ``e3_no_clear``)
``tests/e6/e6_test.sh``     a channel's datapath deposited mid-word, with running
                            0, group 3 and every valid bit set, with CLK low after
                            edge 1,143 of a TEST_MODE interval, then a pass without
                            RST_N against a pass after reset, and the same with
                            the channel not enabled (fault ``e6_no_clear``)
``tests/e6/e6_scan.sh``     the same stopped state shifted in through the routed
                            channel netlist's chain (1,140 flops), then the passes
                            above
``tests/e6/e6_pins_tb.sv``  the stopped state reached from the channel's pins,
                            with SCAN_EN holding the datapath gate open for eight
                            edges while words are on the replay bus
=========================== =====================================================

10.1 Host access across a reset
-------------------------------

``tests/host_reset/host_reset_test.sh`` holds the host crossing to the rules
of the interface specification (section 7) for an access cut by a reset. An
access cut by RST_N or TRST_N alone is carried out or dropped with a flag, and
never lost. An access cut by RST_N and TRST_N together may be lost, and no
flag is left. Cases a to f run in one bench
(``tests/host_reset/host_reset_tb.sv``), case g in a second
(``tests/host_reset/short_reset_tb.sv``), case h in a third
(``tests/host_reset/reset_trst_tb.sv``), case i in a fourth
(``tests/host_reset/trst_reset_tb.sv``) and case j in a fifth
(``tests/host_reset/entry_trst_tb.sv``), which share the board, TAP tasks
and checks of ``tests/host_reset/host_bench.svh``. All five drive the chip's pins alone,
with the board's TAP driver. Each attempt launches one access by a HOST scan
and starts a reset a set time after the TCK rise that ends Update-DR, or in
case g ends RST_N a set time before that rise. Case h places RST_N before or
just after that rise and follows it with TRST_N. Each attempt then polls
STATUS until PENDING and CORE_IN_RESET read 0, captures HOST and reads the
result back. The attempts are listed below.

==== ============================== ===================================== ========
case access                         reset and TCK                         attempts
==== ============================== ===================================== ========
a    write of snapshot word 0x547   RST_N for 400 ns, 0 to 25 ns after    78
                                    the launch, TCK at 1 MHz (no rise in
                                    the pulse), 2.5 MHz and 10 MHz
b    read of word 0x547 after a     RST_N for 400 ns, 0 to 25 ns after    13
     completed read of word 0x2C1   the launch, TCK at 1 MHz
c    PROBE, or a snapshot write     TCK stopped low after the launch,     18
                                    RST_N for 400 ns, 0 to 80 ns after
                                    it, TCK back 0.5 to 2.6 us after
                                    the launch
d    write of snapshot word 0x547   TRST_N 0.1 to 7.2 ns after the        288
                                    launch in steps of 0.1 ns, held 50
                                    to 400 ns with TMS high, TCK at
                                    10 MHz, launch at four phases to CLK
e    write of word 0x547, or read   RST_N and TRST_N falling together     96
     of it after a completed read   0.1 to 105 ns after the launch, TMS
     of word 0x2C1, then a write    high, RST_N for 400 ns and TRST_N
     of word 0x613 and a read of    for 50 ns (TRST_N released first)
     it                             or 450 ns (RST_N released first),
                                    TCK at 1 MHz, 10 MHz, or stopped low
                                    until 0.1 to 2.2 us after the pulses
                                    end
f    write of word 0x547, or read   TCK stopped high after the launch,    20
     of it after a completed read   RST_N for 400 ns, 0 to 90 ns after
     of word 0x2C1                  it, TCK back 0.5 to 2.7 us after
                                    the launch
g    write of snapshot word 0x692   RST_N for 400 to 440 ns, ending       44
                                    within one TCK period before the
                                    launch and holding no, one or two
                                    TCK rises, TCK at 0.5 to 4 MHz
h    write of a random snapshot     RST_N for 400 to 440 ns holding no    50
     word                           or one TCK rise, ending before the
                                    launch or beginning 2 to 20 ns after
                                    it, then TRST_N for 50 to 300 ns
                                    with TMS high before the third TCK
                                    rise after RST_N began, TCK at 0.5
                                    to 4 MHz
i    write of a random snapshot     TRST_N for 50 to 300 ns beginning     40
     word                           0.1 to 30 ns after the launch, then
                                    RST_N for 400 to 440 ns after a gap
                                    of 5 to 200 ns, TCK at 0.5 to 4 MHz
==== ============================== ===================================== ========

In cases a to d and f an attempt passes when the access is carried out or
flagged, DROPPED of HOST for RST_N and DROPPED of the sequencer STATUS
(0x0A02) for TRST_N, and a read that is not flagged must return its own word.
A write is carried out when the word reads back with the new value, and a read
when RDATA holds its word. A probe carried out before RST_N leaves no trace,
because RST_N clears LATENCY, so it counts as carried out only when LATENCY
reads 4 afterwards. In cases a to c and f RST_N begins before the first TCK
rise after the launch, so core_in_reset rises on the second rise, before the
acknowledge can lower PENDING on the fourth (specification, section 3.2). The
bench therefore also requires DROPPED of HOST in every attempt of these cases,
carried out or not. The eight cases run four at a time for seeds 1 to 3 in
under a minute.

Case e takes each reset at its minimum length from the specification (section
3.4), and TRST_N outlasts RST_N by its own minimum when RST_N is released
first. With TRST_N low the controller is reset, so the host returns to
Run-Test/Idle after the pulses and selects HOST again. The interface
specification (section 7) says that RST_N and TRST_N together clear both
halves, and that an access not finished is lost and no flag is left. An
attempt of case e passes when all of the following hold:

* STATUS reads PENDING and CORE_IN_RESET at 0 within 40 polls after the
  pulses.
* DROPPED of HOST and DROPPED of the sequencer STATUS both read 0.
* A write leaves the word at exactly its old or its new value.
* A read leaves RDATA at its own word or at 0, the value of RDATA after TRST_N
  (interface specification, section 2.3), and never at the previous read's
  word.
* The next access, a write of word 0x613 and a read of it, returns the written
  value and sets no flag.

A write that leaves the old value and a read that leaves RDATA at 0 are
counted as lost as allowed. A flag, and a value that breaks the rules above,
fail the attempt and are counted as flagged or wrong. On the current RTL every
seed from 1 to 3 gives 24 writes carried out, 24 writes and 48 reads lost as
allowed, and no attempt flagged or wrong. A write is lost when the resets fall
45 ns or less after the launch, before the clk half has written the bank, and
carried out when they fall 55 ns or more after it. The sweep has no point in
between. No read is carried out, because the tck half stores RDATA only on the
fourth TCK rise after the acknowledge rises, later than every reset of the
sweep. Case e therefore holds a read only to the outcome RDATA 0.

Case g covers an access launched just after a short RST_N has ended, when the
clk half is already out of reset and core_in_reset rises on the launching TCK
rise or one rise later. The specification (section 3.4) has such a launch
dropped and flagged. The host repeats every flagged access (integration
notes, section 6), so a write that is carried out and also flagged runs twice.
An attempt of case g therefore passes when exactly one of the following holds:

* The word reads back with the new value, and DROPPED reads 0.
* The word reads back with the old value, and DROPPED reads 1.

DROPPED must read the same in HOST and in STATUS. TCK runs at 0.5, 0.65, 1,
1.6, 2.35, 3.2 and 4 MHz. At each rate the end of the pulse is swept over the
TCK period before the launch, split into the parts in which the pulse holds
no TCK rise, one rise or two rises. Each part gets three attempts for no rise
or one rise and two for two rises, wherever that part exists for a pulse of
400, 420 or 440 ns. Every attempt falls at a random point of its own share
of the part, with both pulse edges at least 2 ns from every TCK rise, and a
random delay moves the TCK rises against CLK. Two fixed attempts come first:
a 439 ns pulse ending 17 ns before the launch at 2.35 MHz (426 ns period),
and a 431 ns pulse ending 757 ns before the launch at 0.65 MHz. The 44
attempts hold no rise in 16, one rise in 22 and two rises in 6.

On the current RTL every attempt of case g is flagged and not carried out,
at seeds 1 to 3. On the RTL of commit 5ecdf83, before the clk half waited for
core_in_reset, the 38 attempts whose pulse holds no rise or one rise are
carried out and flagged at each of these seeds. The 6 with two rises are
flagged only, because core_in_reset is already high at the launch. The
fault ``host_reset_exit_wait`` of ``signoff/chip.toml`` lets the clk half
leave its reset exit state after one cycle again, and case g then fails the
same 38 attempts at seed 1 while cases a to f pass. Of the faults below,
``host_reset_no_mark`` also fails case g, with the 16 attempts whose pulse
holds no TCK rise lost at seed 1.

Case h covers a write whose request is still high when a short RST_N ends, met
by TRST_N before the tck half's reset entry, which would drop and flag it on
the third TCK rise after RST_N began. TRST_N cancels that reset entry and
clears DROPPED of HOST, so the clk half must flag a request that it drops in
its reset exit state in DROPPED of the sequencer STATUS (interface
specification, section 7). Every other attempt launches on the first TCK rise
after RST_N ends, and the rest 2 to 20 ns before RST_N begins. TRST_N begins
after both the launch and the end of RST_N, and at least 2 ns before the third
rise. After TRST_N the host returns to Run-Test/Idle and polls STATUS at the
rate under test. It then captures HOST, reads the word and reads the sequencer
STATUS at 10 MHz. An attempt passes when the word reads back with the new
value or either DROPPED bit is set, and a write launched after RST_N ends
must not be carried out (specification, section 3.4). DROPPED of HOST is cleared by the STATUS
update and DROPPED of the sequencer STATUS by CLEAR_ERRORS, and both are read
back clear before the next attempt.

Two fixed attempts come first, at 0.545 MHz (1,836 ns period) with a 438 ns
RST_N and a 298 ns TRST_N. In the first, RST_N ends 686.4 ns before the
launch and TRST_N begins 1,379 ns after it. In the second, RST_N begins 8 ns
and TRST_N 619 ns after the launch. The other 48 attempts draw the TCK rate
from 0.5 to 4 MHz, the word, the pulse lengths and the pulse times. A launch
after RST_N holds no TCK rise in the pulse where the period allows it, or one
rise, chosen at random. Both RST_N edges stay at least 2 ns from every TCK
rise. One attempt in four of each kind starts TRST_N within 30 ns of the
earliest time allowed, and a random delay moves the TCK rises against CLK.

On the RTL of commit 82f34e2 all 50 attempts of case h are dropped and flagged
in DROPPED of the sequencer STATUS at seeds 1 to 3, with none written and none
lost. On the RTL of commit ad0bcae, whose clk half flagged a request only in
its idle state, all 50 are lost at each of these seeds while cases a to g
pass. On the RTL of 82f34e2 at seed 1, the fault ``host_reset_exit_wait``
fails case h with 23 attempts lost, all launched before RST_N, and 20 of
the 25 launches after RST_N carried out without a flag.
``host_reset_trst_clear`` fails it with one attempt lost, where TRST_N began
0.15 ns after the launch, and ``host_reset_no_mark`` passes it.

Case h launches writes alone, with the core idle and TCK running. It takes
no TRST_N that begins at or after the tck half's reset entry, and no RST_N
that holds two TCK rises. A write launched before RST_N begins passes when
it is carried out, with or without a flag.

Case i takes the two resets in the other order. TRST_N begins 0.1 to 30 ns
after the launch, and RST_N follows it without overlap, before the next TCK
rise where the period allows. A write whose TRST_N begins less than about
15 ns after the launch is dropped by the clk half, which sees TRST_N before
the request and sets status DROPPED. The following RST_N must leave that flag
set. At seeds 1 to 3, 15, 17 and 16 of 40 writes are carried out and the
other 25, 23 and 24 are dropped with status DROPPED, and none is lost.

Case j takes RST_N first, 2 to 15 ns after the launch and before the clk half
can start the access, for 400 to 440 ns. TRST_N follows for 50 to 300 ns,
beginning 5 to 200 ns after the later of the end of RST_N and the tck half's
reset entry on the third TCK rise after RST_N began. TCK runs at 0.5 to
10 MHz, and every RST_N and TRST_N edge stays at least 2 ns from a TCK rise.
The reset entry sets DROPPED of HOST, and the TRST_N after it must leave that
flag set. At seeds 1 to 3 all 40 writes are dropped with DROPPED of HOST, and
none is carried out or lost.

Each case has a fault that takes its flag back to a clear by its own reset
alone. ``tests/host_reset/status_keep.patch`` lets RST_N alone clear status
DROPPED, and case i then loses 24 of 40 writes at seed 1, as release 1.6's
RTL does. ``tests/host_reset/host_keep.patch`` lets TRST_N alone clear DROPPED
of HOST, and case j then loses all 40, as release 1.6's RTL does at seeds 1
to 3. ``tests/host_reset/keep_bad.sh`` runs both in make ci and make signoff
and passes only when both fail, and both are faults of ``signoff/chip.toml``
(``host_reset_status_keep`` and ``host_reset_host_keep``).

Three more faults take one part of the documented behaviour out of the tck
half. ``host_reset_no_mark`` feeds the core reset synchronizer from the
RST_N pad, and ``host_reset_trst_clear`` lets TRST_N alone clear the request
level. Both are faults of ``signoff/chip.toml``. ``tests/host_reset/rdata_keep.patch``
takes the TRST_N clear off the read data register, so RDATA keeps the last
read's word across both resets. It is applied to a copy of rtl/ by
``patch -p1`` like the other two, but it is not a fault of
``signoff/chip.toml``, so sign-off does not run it. The table gives, at seed 1,
the attempts lost (neither carried out nor flagged) in cases a to d and f, and
the attempts flagged or wrong in case e. It was run on the RTL of commit
fc1c95f with each patch and on the RTL of the commit before it. It does not
cover cases g and h.

====================== ======== ======== ======== ========= ======== ========
RTL                    case a   case b   case c   case d    case e   case f
====================== ======== ======== ======== ========= ======== ========
fc1c95f                0        0        0        0         0        0
fc1c95f, no_mark       27       13       15       0         0        15
fc1c95f, trst_clear    0        0        0        129       0        0
fc1c95f, rdata_keep    0        0        0        0         48       0
9c5f0be (before fix)   27       13       15       129       0        15
====================== ======== ======== ======== ========= ======== ========

Of the 27 in case a, 26 are the 1 MHz attempts and one is at 2.5 MHz, where
the one TCK rise in the pulse meets the rising RST_N. In case c the other 3
attempts are writes carried out before RST_N and not flagged, which fail the
flag check. In case f without the reset mark, TCK held high through the pulse
gives the synchronizer no rise while RST_N is low, so no attempt is flagged.
Nine of the ten reads and the 6 writes with RST_N up to about 47 ns after the
launch are lost. The other 4 writes and the read with RST_N 86 ns after the
launch are carried out without the flag. With rdata_keep, every read of case e
returns the previous read's word (word 0x2C1) with no flag, and case e fails
at seeds 2 and 3 with the same 48. Case e passes with the first two faults and
on 9c5f0be, because neither change touches the two resets together. At seeds
2 and 3 every case with a lost, flagged or wrong attempt at seed 1 fails
again, with the same counts in cases a to c and e, 121 and 148 lost in case d,
and 15 and 14 lost in case f.

Case d loses an attempt whenever no CLK rise falls between the launch and
TRST_N, and only then. On the fixed RTL all attempts of cases a to d are
flagged and none of case d is carried out, because the clk half sees TRST_N before the request, so
the test never sees a write carried out across TRST_N. Later points of the
handshake are swept by the chip testbench's reset_tap run, with writes only.

A read cut by TRST_N alone is held by no case, because case d launches
writes only. A read that the clk half has started before it sees TRST_N is
finished there without a flag, and returns no word, because TRST_N clears
RDATA and the acknowledge synchronizer of the tck half (interface
specification, section 7). The host then captures RDATA 0 with no flag, and
cannot tell it from a word of 0 unless it knows of the TRST_N. A probe run of
case e's read sweep with RST_N held high (TRST_N for 50 ns, TCK at 10 MHz and
stopped low, TRST_N 0.1 to 115 ns after the launch in steps of 5 ns, seed 1)
gave RDATA 0 with no flag in 41 of 48 reads. Only the reads with TRST_N up to
about 15 ns after the launch were flagged, in the sequencer STATUS.
