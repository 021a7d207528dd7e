.. ===========================================================================
.. 011-release-1.3.rst : runs S13 to S16, releases 1.2 and 1.3
.. ===========================================================================

==================================================
Run 011: releases 1.2 and 1.3, runs S13 to S16
==================================================

One ``make signoff`` at commit 8341a75, in a fresh clone with an empty
``build/`` and six flow threads, built release 1.2's layouts, the metal-only
fix of erratum E3 on its channel, the hand-off views of both, and signed off
all four configurations with ``--record``. No stage was taken over from
another build. It took 13,651 s (228 minutes) of wall time, and all 58 steps
of ``scripts/signoff.sh`` passed.

=====  ============  ================================  =====================================================
run    level         configuration                     verdict
=====  ============  ================================  =====================================================
S13    channel       ``signoff/channel.toml``          SIGNOFF PASS, 28 passed
S14    chip          ``signoff/chip.toml``             SIGNOFF OPEN, 29 passed; open: routing, electrical
S15    fixed channel ``signoff/channel_eco.toml``      SIGNOFF PASS, 31 passed
S16    fixed chip    ``signoff/chip_eco.toml``         SIGNOFF OPEN, 28 passed; open: frozen, routing, electrical, goals
=====  ============  ================================  =====================================================

Every open item stands in ``signoff/pending``: the TDO pad load
(electrical) and the routing-layer tool row at both chip configurations, and
at S16 two more tool rows, frozen and goals (section 4).

1. Release 1.2 (S13, S14)
=========================

The RTL and the flow settings are those of S10 and S11 at 6451dbd. The
channel's databases, GDS aside, and its views are byte for byte those of
S10. The chip's are not: its databases equal S11's up to placement and
differ from the clock tree stage on. The clock tree stage hangs each SRAM's
clock pin on the leaf net that drives most of its output registers, and the
list of those registers was sorted by object handle, that is by memory
address. Where two leaf nets tie, the leaf taken changed between the two
sessions (banks 2, 3, 5, 6 and 7 and the profile memory took other leaves), so the hold repair and everything after it differ. Commit c8391cd
sorts by name. Two clock tree stages run from S14's placement at that commit
wrote byte-identical databases, but no whole run has been made at it, so
release 1.2's chip database does not yet rebuild exactly from its commit
(section 5).

Flat timing, from ``build/flat_timing/summary.txt`` of the run (worst slack
in ns)::

    mode     corner             setup    hold
    func     slow_1p08V_125C    0.307    0.123
    func     typ_1p20V_25C      2.894    0.074
    func     fast_1p32V_m40C    4.364    0.031
    shift    slow_1p08V_125C    1.641    0.123
    shift    fast_1p32V_m40C    5.979    0.021
    capture  fast_1p32V_m40C    5.979    0.021

SCAN_IN is false in func in both chip sign-off and flat timing, and timed in
shift and capture in both. Sign-off's crossings check passes 19 of 19
items with the SCAN_IN entry of 50177d4.

Every figure of ``runs/signoff.csv``, against 1.1 (S8, S9) and the first
1.2 attempt (S10, S11):

======== ========================== ========== ========== ==========
level    figure                     1.1        S10/S11    S13/S14
======== ========================== ========== ========== ==========
channel  every figure               as in S8   equal      equal
chip     bench_pass_cycles          9,360      9,360      9,360
chip     bench_read_latency_cycles  4          4          4
chip     cell_area_um2              417,713    419,290    416,218
chip     core_area_um2              3,976,670  3,976,670  3,976,670
chip     die_area_um2               7,382,290  7,382,290  7,382,290
chip     excepted_endpoints         18,800     18,864     18,864
chip     exceptions                 28         29         29
chip     hold_slack_ns              +0.024     +0.021     +0.022
chip     max_delays_ns              7          7          7
chip     period_ns                  7.142      7.142      7.142
chip     power_mw                   45.61      45.64      45.57
chip     setup_slack_ns             +0.263     +0.175     +0.340
chip     synth_cells                13,849     13,849     13,849
chip     timed_endpoints            31,139     31,165     31,165
chip     wire_length_um             2,684,038  2,690,480  2,687,197
======== ========================== ========== ========== ==========

Static IR drop at the chip is 0.47% (S11: 0.48%), and sign-off's clock slew
figure is 98.9 ps (S11: 89.0 ps), against 150 ps.

The project checks of the run on S13 and S14:

================ ======== ==================================================
check            1.2 run  figure
================ ======== ==================================================
floorplan        pass     52.9% starting utilization, keep-out empty, 3,075 of 3,075 chip flops chained
scan shift       pass     1,909, 1,909, 1,908 and 1,909 cycles
xcheck           pass
flat timing      pass     every mode and corner; clock report passes at slow and fast
power            pass     0.367 of the DC limit at worst, 0.27% drop at most at a channel
latency          pass     every read stage single-cycle
scan capture     pass     7,635 of 7,635 flops compared in 4 seeds, none different
pad list         pass     48 pads in package order
keep-out, chains pass
spare list       pass     8 channel groups, 80 chip groups, farthest site 141 um, 0 in use
decap            pass     0.1321 nF a channel, 2.8663 nF at the chip
path excerpts    pass     runs/paths_chip.txt, runs/paths_channel.txt
================ ======== ==================================================

Every failing case failed as it should. Worst paths of the final layouts:

======== =================================== ================================ ========
level    path                                endpoint                         slack ns
======== =================================== ================================ ========
channel  setup, func, slow                   rep_word_q[34]_reg               +0.106
channel  hold, fast (func, capture)          prof_lo_q[12]_reg                +0.094
channel  setup, shift, slow                  rep_word_q[34]_reg               +13.250
chip     setup, func, slow                   u_estimator.group_sum_i_3[3]_reg +0.340
chip     hold, func, fast                    u_xbar.cap_din_q[55]_reg         +0.031
chip     hold, capture, fast                 u_xbar.cap_din_q[31]_reg         +0.021
chip     setup, shift, slow                  u_xbar.rep_rdata[31]_reg         +0.631
======== =================================== ================================ ========

2. The E3 fix (S15)
===================

The patch
---------

``eco/e3_rtl.patch`` changes ``rtl/obb_channel.sv`` in a copy of the source
(``make eco-source``): ``pass_load``, the one-cycle strobe that starts a
pass, clears ``profile_ramp``, ahead of any group step. The first group of a
pass issues 1,155 cycles after ``pass_load``, so no step is lost. The
reference model is unchanged: it computes each correction from the profile
points and the sample index, with no running state, so it already gives the
fixed behaviour. ``eco/e3_test.patch`` adds ``test=e3`` to the chip bench.
``make channel-eco-synth`` synthesises the patched channel, and that netlist
is ``files.synth`` of ``signoff/channel_eco.toml``.

The spare cells
---------------

``eco/e3_channel.tcl`` works on S13's routed channel database and writes
``build/channel-eco``. Its report (``build/channel-eco/e3_report.txt``)
gives::

    Spare cells used (44, in 5 groups: spare_01_00, spare_02_00, spare_02_01, spare_03_00, spare_03_01)
    cells added, removed, moved or resized        0
    tie cells used                                0
    other cells with changed connections         24
    router violations                             0
    antenna nets                                  0
    nets compared                             10072
    nets whose wires differ                      87
      of them changed by the fix                 87
      of them not changed by the fix              0
    PASS: exactly the changed nets have new wires

=========== ===== ===================================================== =====
group       cells kinds                                                 nets
=========== ===== ===================================================== =====
spare_01_00 10    a21oi, 2 inv, mux2, 2 nand2, 3 nor2, o21ai            bits 3 to 6, 10; clear_n_01_00
spare_02_00 9     a21oi, 2 inv, mux2, 2 nand2, 2 nor2, o21ai            bits 9, 12, 14, 15, 21; clear_n_02_00
spare_02_01 7     a21oi, inv, mux2, nand2, 2 nor2, o21ai                bits 0 to 2, 8
spare_03_00 10    a21oi, 2 inv, mux2, 2 nand2, 3 nor2, o21ai            bits 11, 16, 18 to 20; clear_n_03_00
spare_03_01 8     a21oi, inv, mux2, nand2, 3 nor2, o21ai                bits 7, 13, 17, 21
=========== ===== ===================================================== =====

A NOR2 of pass_load and a tie-low gives the inverted strobe in three
groups. Bits 0 to 16, 18 and 19 take their new D from the spares; bits 17,
20 and 21 are gated ahead of their existing logic, so the five existing
cells _10947_, _10961_, _10963_, _13970_ and _13972_ change connections. No
spare flop is used, so the capture check's flop set is unchanged. Every one
of the 87 changed nets, and only those, was routed again, incrementally by
global route and then detailed route, with every other net held as it was.
``runs/spare_cells_eco.txt`` lists the spares in use.

Timing
------

Setup slack is +0.037 ns at slow, on ``profile_ramp[20]_reg``
(``runs/paths_channel_eco.txt``). The fix puts one or two spare gates ahead of each ramp
flop. From the ECO's own extracted timing at slow, bits 15 to 20 had 0.59 to
1.35 ns of setup slack in 1.2 and keep 0.04 to 0.59 ns, and bit 20, whose
gate sits ahead of its existing logic, keeps the least. Hold is +0.094 ns, as
in 1.2. Before and after, from sign-off:

======== ========================== ========== ==========
level    figure                     1.2 (S13)  1.3 (S15)
======== ========================== ========== ==========
channel  synth_cells                8,304      8,487
channel  cell_area_um2              168,130    168,130
channel  wire_length_um             416,006    428,624
channel  power_mw                   3.8145     3.8192
channel  setup_slack_ns             +0.106     +0.037
channel  hold_slack_ns              +0.094     +0.094
channel  timed_endpoints            10,362     10,362
channel  bench_pass_cycles          9,360      9,360
channel  bench_read_latency_cycles  4          4
======== ========================== ========== ==========

synth_cells counts the resynthesised patched netlist, which sign-off's equiv
check proves against the layout. The cell area is unchanged because the
spares were placed in 1.1.

S15 signs off with frozen passing (netlist kept but for the listed cells,
base layers, placement, pins and outline), the four no-change goals at 0,
and the ``[[fault]]`` ``e3_no_clear`` failing as it must: the E3 bench run
with the RTL fix taken out.

Base layers
-----------

``eco/base_xor.py`` compares every layer below Metal1, fill included,
between two streams:

* channel, 1.2 against 1.3: 6 layers, all equal (``make channel-eco-xor``);
* chip, 1.2 against 1.3 with the fixed channel: 14 layers, all equal
  (``make chip-eco-xor``);
* its failing case, one inverter moved by 0.48 um: Activ, GatPoly, Cont and
  pSD differ, status 1 (``make channel-eco-xor-test``).

3. The E3 runs
==============

``eco/e3_test.sh`` runs ``test=e3`` of the chip bench: after a capture, a
random ramp value is deposited in every channel one cycle after SCAN_EN
falls in a TEST_MODE interval, then TEST_MODE falls and a pass runs without
RST_N. Each channel's sums are compared with the model.

==================== ======= =================================================
source               seeds   result
==================== ======= =================================================
1.2's RTL            3       BENCH FAIL, 4 of 4 channels differ in each seed, each difference equal to the stale ramp's over samples 0 to 255
patched copy         3       BENCH PASS, 0 of 4 channels differ
==================== ======= =================================================

In seed 1 the ramps were 35bacc, 2c4341, 2665cf and 276678, and channel 0's
six sums differed by -80, 174, -88, 262, -12 and 166, exactly the stale
ramp's share. ``eco/e3_scan.sh`` does the same on the gate netlists with a
real scan load through the four chains: on 1.2's netlists it fails with 24
errors (4 channels by 6 sums), and on S15 and S16's netlists it passes in 3
of 3 seeds. The pass still takes 9,360 cycles and reads in 4 (S15, S16
bench figures).

4. The fixed chip (S16)
=======================

The fix needs no connection at the chip, so the chip's own database and DEF
are S14's byte for byte (step eco-chip-same), and only its GDS takes the
fixed channel. Setup slack is +0.340 ns and hold +0.022 ns with the fixed
channel's views, and flat timing through the fixed channel's netlist passes
in every mode and corner (func slow setup +0.037 ns, the channel's own ramp
path; shift and capture fast hold +0.021 ns). Every project check passes on
the fixed layouts: floorplan, scan shift, xcheck, flat timing, power,
latency, scan capture (7,635 of 7,635 flops, 4 seeds, none different), pad
list and the spare listing with 44 spares in use.

S16 is open on two rows beyond 1.2's:

* frozen: ``error run: frozen.start is the final layout itself``. Sign-off
  declines to compare the chip's database with itself. On the working build
  it was tried again with start set to 1.2's DEF: the check then reads the
  DEF with the standard-cell, SRAM and channel LEFs only and stops on the
  kit's pad cells (ODB-0421, unknown library cell bondpad_70x70 and
  sg13g2_IOPad*).
* goals: the four no-change goals read the frozen check's figures.

A byte comparison of database and DEF and the chip's base-layer XOR stand
in. Both are tool rows in ``signoff/pending``.

5. Open items
=============

- The chip's database does not rebuild byte for byte at 8341a75 (section 1).
  The fix is at c8391cd; an empty-build run at that commit or later is
  needed, and it gives both releases a chip layout of its own.
- TDO pad load and the routing-layer tool row, as in 1.1.
- The frozen and goals tool rows of S16.
- Setup slack of the fixed channel is +0.037 ns.
- Erratum E6 (datapath left mid-word by a test mode) has no test.
