.. ===========================================================================
.. 008-release.rst : closure runs S5 to S7 and release 1.0
.. ===========================================================================

=========================================
Run 008: the misses of S4, runs S5 to S7
=========================================

1. Gate-level simulation of the chip
====================================

S4's gatesim failed test=workload and test=wander from seed 3 on the final
netlist, with channels 0 and 2 wrong in pass 1 and right in pass 2. The
internal reset ``rst_n`` is the output of the clk-domain reset synchronizer
(``u_core.u_rst_clk``), and in a simulation from random start values that
flop may begin at 0. The RST_N pad's fall then gives no falling edge on
``rst_n``. Registers on a running clock still clear on their first clock
edge in reset, but the channel's datapath registers sit behind
``u_clock_gate``, which is off in reset, so they see neither edge and keep
their start values. Silicon clears them by the reset's level.

Which seeds start the synchronizer at 0 depends on the flop's generated
name, so the seeds differ between netlists. At seed 3 of the final netlist
channels 0 and 2 started with their gate closed and held ``group=1``,
``rep_valid_q=1`` and a nonzero profile ramp when reset ended; channels 1 and
3 started with it open and were cleared. The unchanged RTL fails the same
way from random start values (workload and wander at seeds 2, 8 and 9, host
at 2 and 9), which sign-off's RTL run does not show since it starts from
zero.

The bench now holds TEST_MODE high from time 0 until 1 ns after RST_N
falls, so the test-mode reset bypass carries the pad's edge past the
synchronizers; TEST_MODE falls before the first CLK edge and the reset
length is unchanged. With it the RTL passed all 11 runs at zero start values
and seeds 1 to 9, and the final netlist of S4 passed all 11 runs at
all-ones and seeds 1 to 3, and workload and wander at seeds 4 to 9. No check
was changed.

2. Scan capture
===============

The capture check of S4 failed seeds 1, 3 and 4 on one flop, channel 0's
``profile_base_1[11]_reg``. Chain 0 runs through channel 0's segment and
then the TAP's two falling-edge flops. On the capture pulse the segment's
last flop takes its D at the rising edge, the falling-edge flop behind it
then takes its own D, and the first unload edge overwrites the captured bit
before the falling-edge flop samples it. The check gave both flops the same
unload sample, and so compared the bit against the falling-edge flop's value,
which was 0 in every seed.

The captured value was right (a probe showed the flop taking
``prof_lo_q[11]``, as the RTL does), so the fault was in the check. It now
leaves such a flop out of the comparison and names it, and fails when two
compared flops share one unload sample. With the old rule the new guard
fails on S4's layout::

    FAIL  chain 0 unload sample 768 holds ...profile_base_1[11]_reg u_core.u_tap.tdo_en_reg

The flop's capture is lost on a tester too, which the test notes list.

3. LVS at the channel edge
==========================

S4's LVS found three chip Metal3 wires touching channel Metal3 inside the
0.72 um band along the channel's east edge that the abstract leaves open for
the pins. The shapes were jogs of two port nets' own wires beside their pins
(``rep_index[6]`` at y = 281.72 um and ``rep_word[32]`` at y = 223.76 um in
the channel's frame), which the chip's router could not see. The abstract now
walks every routed shape of the channel, and each piece that lies in a pin
band outside the pins becomes an obstruction of its own (7 rectangles on
Metal3). The chip's LVS then passed in S6.

4. Electrical misses and the ECO rounds
=======================================

The ECO's repair_design ran on the extracted parasitics of the old nets and
on no wire at all for the nets it had just made. In S4 it passed over a
buffer 1.2 mm from its three loads (763 fF against 600 fF), and in the first
round of S5 it placed buffers of the smallest size far from their drivers::

    Extracted timing: setup -1.070 ns, hold -0.073 ns
    Antenna nets: 2, pins over slew or load: 77

S5 was stopped there. repair_design left the ECO, and each net that the
extraction shows over a slew or load limit now gets a buf_8 beside its
driver. The chip gets three rounds. S6's rounds read:

===== ============== ============= ============= ==================
round setup (ns)     hold (ns)     antenna nets  pins over a limit
===== ============== ============= ============= ==================
0     +0.142         -0.068        0             94
1     +0.139         -0.073        2             3
2     +0.135         -0.019        1             0
3     +0.134         +0.007        0             0
===== ============== ============= ============= ==================

The test-mode steps then inserted 3 hold buffers in shift (-0.008 ns) and
none in capture (+0.024 ns).

5. SRAM clock branches (S6 to S7)
=================================

S6's clock report, run with flat timing, failed on eight SRAM clock pins::

    FAIL  clock_report  slow_1p08V_125C  u_core.u_xbar.u_bank0.u_ram.u_sram/A_CLK hangs on clkload_clknet_7_3_0_clk_core_regs13110, which clocks none of its output registers

The ECO's far clock-sink buffering measured each sink from its instance
origin, and an SRAM's origin lies up to 784 um from its clock pin, so it
moved the SRAMs onto buffers of their own, off their output registers'
branch. Timing met everywhere, but the plan keeps each SRAM on its output
registers' branch. SRAMs were left out of that buffering, and S7 reran the
chip from the routed database with that change alone.

S7's clock report failed on the same eight pins. The SRAM itself was never
the sink that moved: the tree feeds each SRAM through a buffer of its own
(``sram_clkbuf_*``, from the SRAM branch step), and the far-sink buffering
took that buffer for a far register and put it behind a new one::

    clkbuf_7_3_0_clk_core_regs -> clkload_clkbuf_7_3_0_clk_core_regs13111
      -> sram_clkbuf_u_core_u_xbar_u_bank0_u_ram_u_sram -> u_bank0 A_CLK

The fix is to buffer only registers there. It was not run, so the miss stands
at S7. Sign-off timing, the read-latency check and flat timing pass on S7.

6. Routing layers and the TDO pad
=================================

The routing:top_layer row was tried again with signoff 1.6d, on S4, S6 and
S7, with the same result: 24 pad nets reported on TopMetal2, where their only
shapes are the kit I/O cells' pad pins and the bond pads. The row stays a
tool row, and the floorplan check's chip_layers item (0 signal nets on
TopMetal2) stands in.

After the ECO only one electrical pin is over a limit, TDO's pad pin, at
10.25 pF at slow (10.24 at typ and fast) against its tables' 10 pF. The
specification gives TDO a 10 pF board load, and the pad's own pin
capacitance (0.249 pF at slow) is added to it. Three ways out were looked at:

1. The board load is listed under [[timing.macro_pin]] since S4, which
   replaces the pad's Liberty limit of 2.2 pF by its tables' range.
2. Every tri-state and bidirectional pad of the kit (TriOut4mA, 16mA, 30mA
   and InOut4mA, 16mA, 30mA) has tables to 10 pF only, with 0.25 to 0.37 pF
   of pin capacitance, so none fits.
3. A two-state pad (Out16mA, tables to 15 pF) would fit, but TDO must be
   high impedance outside Shift-IR and Shift-DR (interface, section 1), so it
   was not taken.

The miss stays in pending, and erratum E5 of the integration notes gives the
board a 9.75 pF budget.

7. Results
==========

S5 and S6 ran in a fresh clone at a757511, from the routed channel of S3
(only its views and GDS stages ran again) and the chip from its floorplan.
S5's and S6's first sign-off runs failed only on pending rows under which
nothing failed any more, and gave SIGNOFF PASS and SIGNOFF OPEN once those
rows were removed (6eb5c33). S7 ran in a fresh clone at 1133b6b with S6's
build, so only the chip's ECO and later stages ran again. Its channel run
repeated S5's verdict on the same layout.

========================== ============ ============ ============ ============
figure                     S4           S6           S7           limit
========================== ============ ============ ============ ============
setup, func, slow (ns)     +0.104       +0.135       +0.157       >= 0
hold, worst mode (ns)      -0.019       +0.012       +0.030       >= 0
pins over slew, load       21, 29       0, 1         0, 1         0
clock pins over 150 ps     4            0            0            0
LVS faults                 3            0            0            0
gatesim runs failing       2            0            0            0
power (mW)                 45.56        45.86        45.86        reported
cell area (um2)            396,051      398,776      399,050
verdict                    FAIL         OPEN         OPEN         PASS
========================== ============ ============ ============ ============

S7's verdict line::

    SIGNOFF OPEN chip (not signed off): 28 passed; open: routing, electrical; not applicable: lock, frozen, faults, record

and the channel's::

    SIGNOFF PASS channel: 27 passed; not applicable: lock, frozen, macros, levels, goals, faults, record

The project checks of ``make signoff`` on S7's layout:

================ ======== ==================================================
check            result   figure
================ ======== ==================================================
floorplan        pass     52.9% starting utilization, keep-out empty
scan shift       pass     chains of 1,909, 1,909, 1,908 and 1,909 flops
scan capture     pass     4 seeds, 1 flop not compared (section 2)
xcheck           pass
flat timing      fail     every mode and corner met; the clock report fails
                          on 8 SRAM clock pins (section 5)
power            pass     0.384 of the DC limit at worst, 0.27% drop at most
latency          pass     every read stage single-cycle
pad list         pass     48 pads in package order
keep-out, chains pass
================ ======== ==================================================

Each check's failing case failed as it should.

8. Release 1.0
==============

The release bars were run at commit 1634c9f on S7's build, one level a
session, with ``signoff run ... --release``::

    SIGNOFF PASS channel: 28 passed; not applicable: lock, frozen, macros, levels, goals, faults
    SIGNOFF FAIL chip (not signed off): 29 passed; failed: routing, electrical; not applicable: lock, frozen, faults

The chip fails the release bars on its two pending rows, which the release
run does not accept as open: routing:top_layer (a tool row) and the TDO
pad's load (section 6). Release 1.0 (commit 95e0ecf) went out with the chip not signed off,
and the README says so. ``make release`` built the hand-off folder of S7 with
26 files and its manifest.
