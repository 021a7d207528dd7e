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
     - No flop is cleared by the other domain's reset. Each half adopts the
       other half's toggle while the other reset, synchronized, is seen.
     - ``test=reset_tap`` and ``test=reset_core`` with resets in each cycle
       of a host access.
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
     - Release 1.3: the pass start clears the ramp, by a metal-only change
       on 44 spare cells of the channel (``eco/``). Release 1.2 parts keep
       the RST_N workaround.
     - ``test=e3`` (``eco/e3_test.sh``): a random ramp deposited in every
       channel during a TEST_MODE interval, then a pass without RST_N; it
       fails on release 1.2's RTL and passes on the patched copy.
       ``eco/e3_scan.sh`` does the same with a real scan load on the gate
       netlists of both releases.
