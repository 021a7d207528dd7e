.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

===============================
Organdyne-BB design review
===============================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later against
the plan and the requirements. Each finding below held for the plan as it then
stood. The table gives the failing case, its severity, the change made and the
test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - item
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - At a 1,800 um core with banks along the edges, the keep-out leaves six
       bank sites, so the eighth bank has no legal place.
     - high
     - Banks in four unturned rows of two facing two horizontal buses, the
       north group below the keep-out (specification section 9).
     - Floorplan script stops when the rows do not fit. The floorplan check
       holds macro positions, orientations and the empty keep-out.
   * - R2
     - The core was sized from the area after scan and repair, about 0.84 mm2
       instead of the synthesized 0.64 mm2, which conflicts with the bank
       packing minimum.
     - high
     - Utilization is defined as synthesized cells plus macros over the core.
       The core is derived from 53% at the first synthesis (see S4).
     - First synthesis area and derived core in the floorplan run record.
   * - R3
     - On a macro turned 90 degrees the Metal4 supply pins run parallel to
       every Metal5 strap, so the grid reaches it only by chance.
     - medium
     - Every macro stands in R0 or MX.
     - Sign-off grid and macros checks, and the unconnected-supply check of
       the flow at global placement.
   * - R4
     - A bank bus of 139 nets met about 159 vertical nets in a 60 um corridor
       against about 148 tracks, and the real route to the centre is 1.5 mm.
     - medium
     - Buses of about 150 um using Metal2 to Metal5, each read port as one
       64-bit AND-OR chain per bus, lengths re-derived at 1.5 mm.
     - Global-route overflow map of the chip placement, and slow-corner slack
       of the edge 0 to 1 and edge 2 to 3 paths to the farthest bank.
   * - R5
     - With every flop on a chain, the clk reset synchronizer's last stage
       drives every asynchronous reset, so shifting a 0 clears the domain.
     - high
     - In the test modes a mux after each reset synchronizer selects the
       RST_N pad, which is held high in shift.
     - Scan shift simulation of every chain with a 0011 pattern.
   * - R6
     - A start command completes in clk, RST_N pulses before the acknowledge
       returns, and the held request starts a second pass. A configuration
       write during RST_N enters logic in reset.
     - high
     - Each half of the crossing is reset by its own domain and clears the
       other's request state by synchronized adoption. Writes during the core
       reset are dropped and flagged (specification section 3.2).
     - ``test=reset_core`` (RST_N in each cycle of the handshake, and a
       configuration write in reset).
   * - R7
     - Epoch 127 interpolated toward point 128, which is never written, and
       points anchored at epoch starts lagged the correction by 0.125 ms.
     - high
     - Point e stands for sample 512e + 256, with points 0 and 127 held at the
       ends (specification section 5.5).
     - ``test=workload`` and ``test=wander`` (end segments and an epoch
       centre against the model).
   * - R8
     - A host read of point e in the cycle that the estimator writes point e
       returns undefined bits on silicon, while the model returns the old word.
     - medium
     - obb_profile holds such a host read one cycle.
     - ``test=host`` aims host reads at the point being written, and an
       assertion in obb_profile that port B never reads the address port A
       writes in the same cycle.
   * - R9
     - Extra SCLK edges after FE_EN falls shift the next capture by their
       number of samples.
     - medium
     - The sclk domain is held in reset whenever no capture is active, and
       the first two SCLK edges after FE_EN rises are dropped.
     - ``test=recapture`` (two captures with extra SCLK edges between them).
   * - S1
     - The residual was subtracted from the carrier phase. With the
       conjugate mixer in both correlators this doubles the wander, and a
       model written from the same sentence agreed bit for bit.
     - high
     - The replica phase adds the residual (specification section 5.6).
     - ``test=wander`` checks the compensated prompt power against full
       coherent power, independently of the model.
   * - S2
     - TRST_N asynchronously cleared clk-domain crossing flops, so a request
       register could sample a half-cleared address around a clk edge.
       RST_N did the same to TAP flops.
     - high
     - No flop is cleared by the other domain's reset, except the tck half's
       reset mark, which RST_N clears, and the request level, which RST_N
       and TRST_N clear only together. Each half adopts the other half's
       toggle while the other reset, synchronized, is seen.
     - ``test=reset_tap`` and ``test=reset_core`` with resets in each cycle
       of a host access, and tests/host_reset with RST_N at a slow or
       stopped TCK and TRST_N in steps of 0.1 ns after a launch.
   * - S3
     - The 16-bit profile had no scale or overflow rule, so a wander past
       half a turn was interpolated the long way or saturated.
     - medium
     - 65,536 counts a turn, stored modulo one turn, interpolated with the
       signed 16-bit modular difference (specification sections 5.5, 5.9).
     - ``test=wander`` with several turns of wander in both directions.
   * - S4
     - With 0.600 mm2 of cells and 0.874 mm2 of macros a 53% core is 1,668 um
       wide, and the rows with a 120 um gap needed 1,689 um, giving 51.7%.
     - medium
     - The core is derived from 53% at the first synthesis, and the centre
       gap takes what remains of the rows. With the channel blocks counted as
       macros the 53% core is 1,932.96 um, above the 1,688.96 um packing
       minimum, so the gap keeps 120 um.
     - Floorplan run record and the floorplan check's utilization item.
   * - E3
     - The profile ramp register was not cleared at the start of a pass. A
       scan load or a capture cycle could leave any value in it, and the
       next pass, run without RST_N, corrected samples 0 to 255 by it
       (integration notes, erratum E3, listed since release 1.0).
     - medium
     - Release 1.3 cleared the ramp at the pass start by a metal-only change
       on 44 spare cells of each channel. Release 1.4 carries the same clear
       in the RTL. Earlier parts keep the RST_N workaround.
     - ``tests/e3/e3_test.sh``: a random ramp deposited in every channel
       during a TEST_MODE interval, then a pass without RST_N. It fails with
       the clear taken out (sign-off fault ``e3_no_clear``).
   * - E6
     - A scan load or capture cycle could leave a channel's datapath clock
       stopped part-way through a replay word. The next pass issued the
       leftover groups after it had cleared the sums, and a channel that was
       not enabled kept adding a valid group left in the last stage
       (integration notes, erratum E6).
     - medium
     - Release 1.4: the pass start clears the group count and every valid
       bit of the datapath, and the results add only while the channel
       runs.
     - ``tests/e6/e6_test.sh``: the stopped state deposited at a stated edge
       of a TEST_MODE interval, then a pass without RST_N, against a pass
       after reset. It fails with the fix taken out (fault ``e6_no_clear``).
       ``tests/e6/e6_scan.sh`` loads the same state through the scan chain
       of the routed channel netlist and fails on release 1.3's channel.
       ``tests/e6/e6_pins_tb.sv`` reaches the state from the pins alone.

2. Clock gating review
======================

The clock gating plan of release 1.4 (specification, sections 2.1 and 2.2)
was reviewed by a reviewer who had no part in it and saw only the
specification and the plan. The reviewer worked the cases below through the
plan. The table gives each finding, the change made and the test or run
that covers it. Runs S17 and S18 are the release run of the channel and the
chip, and T4 is the trial run of the gated chip before it. The project
checks named below (clock report, latency, capture) had not run on S18's
layout when the record of run 012 was written.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - item
     - failing case
     - severity
     - fix
     - cover
   * - G1
     - The plan said both that the tree builder balances each gate's
       subtree and that gated registers are clocked later than free ones.
       If gated registers are late, free-to-gated paths lose hold and
       gated-to-free paths lose setup.
     - high
     - The plan now states what the tree builder does: it balances the
       gate's CLK pin with the free registers and not the subtree below.
       The skew is timed in every mode, and hold is repaired in func, shift
       and capture.
     - Clock tree stage of T4 (free 2.30 to 3.16 ns, gated 2.77 to 4.09 ns
       at slow, 575 hold buffers). Sign-off timing of S18 in every mode and
       corner, and the clock report's gate table.
   * - G2
     - An SRAM hung on the net that feeds its output registers' gate is
       clocked with the gate's CLK pin, earlier than its registers. Edge 1
       from the gated bank request register loses setup, and edge 2 hold
       rests on the SRAM's clock to output.
     - medium
     - Kept, since the SRAM's clock must run while the gate is closed. The
       plan gives the effect on edges 1 and 2, for the epoch and profile
       SRAMs too.
     - ``scripts/check_latency.tcl`` times the four edges of every bank in
       S18. The clock report fails an SRAM behind a gate, and its failing
       case hangs bank 0 behind a gate.
   * - G3
     - Nothing checked that a gate's enable covers every load. A missing
       term passes the bench where the workload never needs it, and passes
       equivalence and the capture check, which use the gated RTL.
     - high
     - A proof of each gated unit against its ungated 1.3 RTL.
     - ``tests/gating/prove.sh``: 8 of 8 units equal to 1.3 by 4-induction
       with scan_en at 0, and ``tests/gating/prove_bad.sh`` fails with one
       term taken out of a bank's enable.
   * - G4
     - A random scan state seldom opens a gate with a decoded enable, such
       as the estimator's configuration gate, so a capture with that gate
       open may never be compared. The latch must also see a CLK low phase
       after SCAN_EN falls.
     - medium
     - The capture bench lowers SCAN_EN with CLK low and keeps CLK low for
       20 ns before the capture edge, so every latch takes its functional
       enable. The capture check counts each gate's open captures from its
       cell model and fails on a gate that never opens, and it adds two
       seeds solved to load the six decoded enables that a random state
       seldom sets.
     - Capture check on S18's netlists: 41 of 41 gates open in 1 to 6 of 6
       captures. ``tests/cases/scan_capture_gates_bad.sh`` fails on counts
       of 0, missing and unparsed count lines and a gate that opens
       otherwise than in the RTL.
   * - G5
     - Hold in capture into gated groups from the tck and sclk domains,
       which run on clk through the root muxes in the test modes.
     - medium
     - Hold is repaired in shift and in capture, each in a flow step of its
       own.
     - Sign-off timing of S18 in capture at the fast corner.
   * - G6
     - Combinational enables from distant units (request inputs of the
       crossbar) must meet setup at a gate whose CLK pin is early.
     - medium
     - Timed as the gate's setup check. The clock report gives each gate's
       enable slack.
     - Clock report of S18. The worst enable slack at the clock tree stage
       of T4 was +1.51 ns (u_seq.u_gate_estimate).
   * - G7
     - The channel's datapath gate opens one cycle after its enable
       register, so a clear on the pass start is lost if no datapath edge
       sees it. A scan load can also leave gated top registers at values
       that only a reset clears.
     - medium
     - The first datapath edge of a pass sees pass_load (checked in the E6
       bench). The host programs the registers again after any test.
     - ``tests/e6/e6_test.sh`` and ``tests/e3/e3_test.sh``. Integration
       notes, section 7.
   * - G8
     - The saving estimate averages over every flip-flop and the whole
       tree, and leaves out the gates' own power.
     - low
     - The plan calls it an upper estimate, and the figure quoted is the
       sign-off power of S18.
     - Sign-off power of S18 and ``scripts/power_breakdown.py``.
   * - G9
     - SCAN_EN reaches the SCE pins untimed and could give a runt clock
       pulse if it changed near a CLK edge.
     - low
     - SCAN_EN changes only with CLK low and settled, by the tester's
       waveform (test specification, section 3).
     - The capture bench's waveform.
   * - G10
     - Reset release reaches gated registers later than free ones.
     - low
     - Recovery and removal are timed to every register.
     - Sign-off timing of S18 (asynchronous group).
   * - G11
     - Nothing checked that no gate drives another gate, an SRAM or a
       channel.
     - low
     - The clock report fails a gate clocked through another gate and an
       SRAM clocked through a gate.
     - Clock report of S18 and its failing case.
