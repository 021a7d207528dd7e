.. ===========================================================================
.. 009-release-1.1.rst : runs S8 and S9 and release 1.1
.. ===========================================================================

==========================================
Run 009: release 1.1, runs S8 and S9
==========================================

Release 1.1 closes the two project-check misses of 1.0, adds spare cells and
decap at both levels, and was built from an empty build and signed off. The
RTL is unchanged since the freeze. S8 is the channel's and S9 the chip's
layout and sign-off in one ``make signoff`` at commit aed93d4, in a fresh
clone with an empty ``build/`` and six flow threads. The run took 12,863 s
(214 minutes) of wall time, while a working build of the same flow ran beside
it for the first 100 minutes.

1. SRAM clock branches
======================

1.0's clock report failed on 8 SRAM clock pins. The ECO's far clock-sink
buffering (``buffer_far_clock_sinks`` in ``flow/scripts/eco.tcl``) took every
input pin on a clock buffer's net that lay over 300 um away for a far
register, including the tree's own ``sram_clkbuf_*`` buffers, and put them
behind a new ``clkload_*`` buffer. It now takes only flops and latches
(``sg13g2_*df*``, ``sg13g2_sdf*`` and ``sg13g2_dl*``), never a buffer,
inverter, SRAM or channel block. In S9 the first ECO round gave 9 groups of
far registers a buffer and the second none, and the clock report passes at
slow and fast with all ten SRAMs on their output registers' branch, at most
0.023 ns from them at slow. The first six at slow:

===================================== ====== ======= ==== =========== =======
SRAM                                  pin    latency regs branch regs skew
===================================== ====== ======= ==== =========== =======
u_core.u_estimator.u_epoch.u_sram     A_CLK  2.964   48   14          0.013
u_core.u_profile.u_profile.u_sram     A, B   2.990   16   8           0.008
u_core.u_xbar.u_bank0.u_ram.u_sram    A_CLK  3.352   64   11          0.020
u_core.u_xbar.u_bank1.u_ram.u_sram    A_CLK  3.355   64   11          0.018
u_core.u_xbar.u_bank2.u_ram.u_sram    A_CLK  3.246   64   13          0.005
u_core.u_xbar.u_bank3.u_ram.u_sram    A_CLK  3.253   64   11          0.008
===================================== ====== ======= ==== =========== =======

The full table, banks 4 to 7 included, is written to
``build/flat_timing/clock/slow_1p08V_125C/clock_report.txt``. The excerpt
below is bank 0's read path into one of its output registers at slow, from
``runs/clock_bank0.txt`` (clock report of section 6, commit f852843 on S9's
layout), with the middle stages of the tree left out. The SRAM hangs
through its own ``sram_clkbuf_*`` on ``clkbuf_7_1_0_clk_core_regs``, and the
leaf buffer of ``bank_dout_q[10]_reg``, like those of 10 more of its 64
output registers, hangs on the same buffer::

    Startpoint: u_core.u_xbar.u_bank0.u_ram.u_sram
    Endpoint: u_core.u_xbar.u_bank0.bank_dout_q[10]_reg
       2    0.297    0.297 ^ CLK (in)
       1    0.192    0.490 ^ u_pad_clk.u_pad/p2c (sg13g2_IOPadIn)
       1    0.243    0.943 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)
                             ... 13 stages of clk_core_regs
       4    0.194    3.068 ^ clkbuf_7_1_0_clk_core_regs/X (sg13g2_buf_8)
       1    0.283    3.352 ^ sram_clkbuf_u_core_u_xbar_u_bank0_u_ram_u_sram/X (sg13g2_buf_8)
            0.000    3.352 ^ u_core.u_xbar.u_bank0.u_ram.u_sram/A_CLK
       1    5.447    8.800 ^ u_core.u_xbar.u_bank0.u_ram.u_sram/A_DOUT[10]
            0.000    8.800 ^ u_core.u_xbar.u_bank0.bank_dout_q[10]_reg/D
       2    0.218    7.360 ^ CLK (in)
                             ... the same stages
       4    0.176    9.867 ^ clkbuf_7_1_0_clk_core_regs/X (sg13g2_buf_8)
       6    0.274   10.140 ^ clkbuf_leaf_545_clk_core_regs/X (sg13g2_buf_8)
            0.001   10.141 ^ u_core.u_xbar.u_bank0.bank_dout_q[10]_reg/CLK
                     1.162   slack (MET)

2. Scan capture of every flop
=============================

Every chain starts with its channel block, as the RTL connects it, so the
TAP's falling-edge flops cannot lead a chain. The stitch now puts a lockup
latch (``scan_lockup_0``, sg13g2_dllrq_1, reset tied high) wherever a
rising-edge element directly precedes a falling-edge flop, which is once, in
chain 0, between channel 0's scan_out and ``u_core.u_tap.tdo_en_reg``. It is
open while CLK is low and is clocked from the net at channel 0's clk pin, so
it holds the segment's last captured bit across the first unload edge and is
in that flop's clock domain in every mode. Sign-off's structure check lists
it under ``[[allow]]``. The test notes (section 6) give the reasoning.

S9's chains, from ``scripts/scan_list.py``:

===== ====== ======= ============ ==================================
chain flops  falling shift cycles lockup latches
===== ====== ======= ============ ==================================
0     1,909  2       1,909        1, after position 1,140
1     1,909  0       1,909        none
2     1,908  0       1,908        none
3     1,909  0       1,909        none
===== ====== ======= ============ ==================================

Chain 0 now shifts in as many cycles as it has flops (1,908 in 1.0). The
scan shift simulation passes on every chain. The capture check of the run
itself failed, although every chain compared all its flops with no
difference in all 4 seeds::

    FAIL  loose_flops  224 (listed in build/scan_capture/mapping.txt)
    PASS  compared  7635 of 7635 flops, 0 not compared

The 224 loose flops are the spare flops (section 3), which the check took for
flops left off the chains. It now lists them apart (commit f852843), and run
on S9's layout it passes 4 seeds with all 7,635 flops of both levels
compared and none different from the RTL. Its bad case,
``tests/cases/scan_lockup_bad.tcl``, removes the latch and fails on
``profile_base_1[11]_reg`` in every seed, and the older bad case still fails.

3. Spare cells
==============

Each group holds two sg13g2_dfrbpq_1, three NAND2, three NOR2, two
inverters, an a21oi, an o21ai, a MUX2 and an XOR2, with four tie-low cells (8
inputs each, the Liberty fanout limit) and one free tie-high cell. Every
input is tied low within the group, every output is open, and the groups are
fixed and dont_touch. ``flow/scripts/spares.tcl`` places them after the tie
repair on a 200 um grid over the rows and adds groups wherever a row site is
still over 140 um from one, which happens beside the macros that take a grid
point. The channel's groups serve each of its four instances. The listing is
``runs/spare_cells.txt``, generated by ``scripts/spare_list.py`` from S8 and
S9.

========= ====== ====== ========= ============ ============ ===============
level     groups cells  area um2  rows, before rows, after  farthest site
========= ====== ====== ========= ============ ============ ===============
channel   8      152    1,916.0   73.26%       74.10%       120 um
chip      80     1,520  19,160.1  20.87%       21.87%       141 um
========= ====== ====== ========= ============ ============ ===============

The four channel instances carry 608 spare cells (7,664 um2) between them,
so both levels hold 2,128 spare cells in 26,824 um2. Each channel has 48
NAND2 and NOR2 cells, 16 inverters and 16 flops, twice what clearing a
24-bit register at the start of a pass takes (the profile ramp register of
erratum E3, one gate a bit and a flop for the start pulse). Every chip region
has at least two flops and six gates within 141 um for a small counter.

The spares are in the netlist that sign-off checks. equiv, rtl, gatesim,
structure, LVS and the floorplan check pass at both levels with the spare
flops in, so none was left out. The first channel run (in the working build)
failed grid and ir on the spares' supply pins, since global_connect skips a
cell once it is dont_touch. The spares are now connected first, and
``spare_list.py`` fails on a spare supply pin that is on no supply net, as it
did on that layout.

4. Decap
========

FILL_CELLS now holds sg13g2_decap_8 and sg13g2_decap_4 ahead of
sg13g2_fill_2 and sg13g2_fill_1, so every gap of four sites or more gets
decap. ``scripts/decap_cap.py`` measures the cells' capacitance between VDD
and VSS by a small-signal AC run of the kit's SPICE netlists in ngspice
(``doc/decap_cells.txt``: 17.921 fF and 35.475 fF at typ), and
``scripts/decap_report.py`` counts the cells of a database:

========= ======== ======= =========== =========== =========== ============
level     decap_8  decap_4 area um2    typ nF      slow nF     core share
========= ======== ======= =========== =========== =========== ============
channel   3,159    1,120   48,250      0.1321      0.1258      21.3%
chip      n/a      n/a     n/a         2.8616      n/a         25.9%
========= ======== ======= =========== =========== =========== ============

The chip row counts the chip's own 83,268 decap cells. With the four channel
blocks the die holds 3.390 nF at typ. The schematic holds only the cells'
gate capacitance, so the n-well junction is not counted. DRC, LVS and
antennas are clean at both levels, density included at the chip (sign-off
checks no density in a block, whose fill the chip's GDS carries), and the
keep-out holds no cell.

The decap cells cost routing time. Each antenna round and ECO round removes
the fill and places it again, and decap cells then land under routes that
were drawn beside fill cells. In S9 such reroutes started from 3,700 to
5,000 violations, and the chip's detailed
route with its antenna rounds took 69 minutes in the run beside the working
build. The router cleared every violation each time.

5. Records and documents
========================

The specification's floorplan section now gives the 300 um centre gap and
the overflows that set it. The run table's opening paragraph says which runs
are routed and what the DRC column counts. The repository carries no tags,
so the README and CHANGES.md name each release by its commit. The integration
notes gained a section on the spare cells and decap. The worst setup path at
slow, hold path at fast and shift path of each level are in
``runs/paths_channel.txt`` and ``runs/paths_chip.txt``, generated by
``scripts/path_excerpts.py`` from the sign-off reports of S8 and S9:

======== =================================== =========================== ========
level    path                                endpoint                    slack ns
======== =================================== =========================== ========
channel  setup, func, slow                   rep_word_q[34]_reg          +0.106
channel  hold, fast (func, capture)          prof_lo_q[12]_reg           +0.094
channel  setup, shift, slow                  rep_word_q[34]_reg          +13.250
chip     setup, func, slow                   group_sum_q_3[2]_reg        +0.263
chip     hold, func, fast                    u_bank4 SRAM                +0.031
chip     hold, capture, fast                 cap_wdata[61]_reg           +0.024
chip     setup, shift, slow                  rep_rdata[31]_reg (RST_N)   +0.404
======== =================================== =========================== ========

6. Sign-off
===========

The verdicts of the run at aed93d4::

    SIGNOFF FAIL channel (not signed off): 27 passed; failed: rebuilt; not applicable: frozen, macros, levels, goals, faults, record
    SIGNOFF FAIL chip (not signed off): 28 passed; failed: levels; open: routing, electrical; not applicable: frozen, faults, record

The channel's rebuilt check failed on all seven committed views, which were
still 1.0's, since the spare cells and decap change the channel's LEF and
Liberty. The chip's levels check needs a channel run that passes, so it
failed with it. Everything else of the channel passed, and the chip's only
other misses are its two pending rows. The views built by this run are
committed (362a5c2). The tool row routing:top_layer was tried again with
signoff 1.6d and gives the same 24 pad nets on TopMetal2.

Sign-off was then run again on the same layouts at commit fe3a45e, which
holds the committed views and this record, one level a session, without
recording. The chip's levels check found the channel's passing run::

    SIGNOFF PASS channel: 29 passed; not applicable: frozen, macros, levels, goals, faults
    SIGNOFF OPEN chip (not signed off): 30 passed; open: routing, electrical; not applicable: frozen, faults

These verdicts judge the layouts of the empty-build run with the corrected
views. They were not given by one empty-build run at one commit.

Every figure of ``runs/signoff.csv`` against 1.0 (S5 channel, S7 chip):

======== ========================== ============ ============
level    figure                     1.0          1.1
======== ========================== ============ ============
channel  bench_pass_cycles          9,360        9,360
channel  bench_read_latency_cycles  4            4
channel  cell_area_um2              166,259      168,130
channel  core_area_um2              226,887      226,887
channel  die_area_um2               239,849      239,849
channel  excepted_endpoints         0            0
channel  exceptions                 6            6
channel  hold_slack_ns              +0.083       +0.094
channel  period_ns                  7.142        7.142
channel  power_mw                   3.813        3.815
channel  setup_slack_ns             +0.116       +0.106
channel  synth_cells                8,304        8,304
channel  timed_endpoints            10,362       10,362
channel  wire_length_um             414,837      416,006
chip     bench_pass_cycles          9,360        9,360
chip     bench_read_latency_cycles  4            4
chip     cell_area_um2              399,050      417,713
chip     core_area_um2              3,976,670    3,976,670
chip     die_area_um2               7,382,290    7,382,290
chip     excepted_endpoints         18,848       18,800
chip     exceptions                 28           28
chip     hold_slack_ns              +0.030       +0.024
chip     max_delays_ns              7            7
chip     period_ns                  7.142        7.142
chip     power_mw                   45.86        45.61
chip     setup_slack_ns             +0.157       +0.263
chip     synth_cells                13,849       13,849
chip     timed_endpoints            31,162       31,139
chip     wire_length_um             2,695,270    2,684,038
======== ========================== ============ ============

The chip's cell area grew by about the 19,160 um2 of spare cells. Decap and
fill are not counted in it. The ECO stopped after two rounds. The shift and
capture setup slack is +0.404 ns (+0.311 in 1.0). Static IR drop is 0.47% at
the chip and 0.056% in the channel, and sign-off's clock slew figure is
87.4 ps at the chip and 41.3 ps in the channel.

The project checks of ``make signoff`` on S8 and S9, with 1.0's on S7:

================ ======== ======== ==================================================
check            1.0      1.1      figure in 1.1
================ ======== ======== ==================================================
floorplan        pass     pass     52.9% starting utilization, keep-out empty, 3,075 of 3,075 chip flops chained
scan shift       pass     pass     1,909, 1,909, 1,908 and 1,909 cycles
xcheck           pass     pass
flat timing      fail     fail     clock report passes at slow and fast; func slow setup -0.117 ns (below)
power            pass     pass     0.365 of the DC limit at worst, 0.27% drop at most
latency          pass     pass     every read stage single-cycle
scan capture     pass     fail     224 spare flops counted as loose; passes on S9 after f852843 (section 2)
pad list         pass     pass     48 pads in package order
keep-out, chains pass     pass
spare list       none     pass     section 3
decap            none     pass     section 4
path excerpts    none     pass     section 5
================ ======== ======== ==================================================

Every failing case failed as it should: floorplan, scan shift, xcheck, flat
timing, clock report, power, latency, scan capture, lockup, pad list, spare
list, decap capacitance and decap report.

The clock report passes at slow and fast. It was run again at f852843 on
S9's layout, with the same verdicts and slacks, after that commit left the
spare flops' tied clocks out of the channels' register latency. Flat timing
has a new miss at the slow
corner in func, which chip sign-off does not see::

    Startpoint: SCAN_IN[0] (input port clocked by async)
    Endpoint: u_core.g_channel[0].u_channel/profile_base_1[14]_reg
         1    0.100    0.529    1.158    4.589 v hold12762/X (sg13g2_dlygate4sd3_1)
         1    0.060    0.332    1.148    5.737 v hold13022/X (sg13g2_dlygate4sd3_1)
         1    0.003    0.057    0.791    6.529 v u_core.g_channel[0].u_channel/hold3004/X (sg13g2_dlygate4sd3_1)
                        0.147    0.003    6.741 v u_core.g_channel[0].u_channel/profile_base_1[14]_reg/SCD
                                 7.000    7.000   max_delay
                                -0.376    6.624   library setup time
                                         -0.117   slack (VIOLATED)

In func, SCAN_IN carries nothing that a register reads and is bounded by
7.0 ns as scan data. In shift, SCAN_IN[0] must be held past the clock's
arrival at channel 0's first flop, so the chip's hold repair puts delay
gates on it at the fast corner, where they take less than half their
slow-corner delay. Chip sign-off ends the 7.0 ns bound at the channel's scan_in pin,
through a setup arc of the channel's view that already subtracts the
channel's own clock latency (about 1.4 ns at slow), and passes it. Flat timing
ends it at the flop and finds 0.117 ns too much. The miss is listed in
pending. The data is dead in func (SCAN_EN is 0, as equiv and rtl prove), so
it costs no function, but the check is the project's and stays failed. The
fix is for the chip's test-mode hold repair to see the func bound, either as
a max delay on the SCAN_IN paths in its shift session or by a bound at the
channel pin that leaves room for the channel's clock latency. Neither was
run, since a change to the flow needs another whole run.

7. Open items
=============

- TDO pad load (electrical, pending): 10.25 pF against tables to 10 pF, as
  in 1.0, with erratum E5.
- routing:top_layer (tool, pending): tried again on S9, same 24 pad nets.
- Flat timing, func slow: -0.117 ns from SCAN_IN[0] (section 6, pending).
- The verdicts with the committed views and the passing capture check come
  from sign-off and the corrected check run again on the layouts of the
  empty-build run at aed93d4, not from one empty-build run at one commit.
