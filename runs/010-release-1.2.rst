.. ===========================================================================
.. 010-release-1.2.rst : runs S10 and S11 and release 1.2
.. ===========================================================================

==========================================
Run 010: release 1.2, runs S10 and S11
==========================================

Release 1.2's verdicts come from the later run at 8341a75 (S13 and S14,
runs/011-release-1.3.rst). This record keeps the first attempt.

Release 1.2 is to close the flat-timing miss of 1.1 on SCAN_IN[0] and give
every verdict from one empty-build run at one commit. The RTL is unchanged
since the freeze. S10 is the channel's and S11 the chip's layout and
sign-off in one ``make signoff`` at commit 6451dbd, in a fresh clone with an
empty ``build/`` and six flow threads. The run took 12,565 s (209 minutes) of
wall time. No stage was taken over from another build.

Flat timing passes in every mode and corner, every project check passes and
the channel signs off. The chip's sign-off failed one check that was not
pending, crossings, on the SCAN_IN paths that this release makes false in
func (section 2). Its entry is committed (50177d4) and passes on S11's layout,
but the run was not repeated from empty, so release 1.2 is not cut.

1. Scan data in func
====================

In 1.1, flat timing failed by 0.117 ns at slow in func on the path from
SCAN_IN[0] to the first scan flop of channel 0, against the 7.0 ns bound that
``constraints/chip.sdc`` put on scan data. Chip sign-off passed the same path
by 1.319 ns, since it ended the bound at the channel's scan_in pin, through a
setup arc of the channel's view that takes off the channel's own clock
latency. The delay came from the chip's shift-mode hold repair, which works
on placement estimates. In S9 it put four delay gates on SCAN_IN[0], and
routed sign-off timing then showed 0.82 ns of hold slack at fast on that
input, so the four gates were more than hold needed.

SCAN_IN reaches nothing but the channels' scan_in pins, and through them only
the first scan flop of each chain head, as a fanout trace of S9's netlists in
shift mode shows (one SCD endpoint for each of the four ports). While SCAN_EN
is 0 no SCD value reaches a register, which the equiv and rtl checks prove
for the netlists against the RTL, which has no scan path. The bound from the
SCAN_IN ports is therefore removed in func by a false path, with that reason
beside it in the SDC::

    # SCAN_IN reaches nothing but SCD pins and the channels' scan_in pins, so by
    # the same proof no value on it reaches a register in func. Its paths are not
    # timed in func; they keep the tester's budget in shift and capture. Chain
    # links from flops inside the die keep the bound above.
    set_false_path -from [get_ports SCAN_IN*]

Chain links from flops inside the die keep the 7.0 ns bound, and every bound
on a path that is live in func is unchanged. The flat-timing script's own
settings are unchanged. Chip sign-off and flat timing now leave SCAN_IN out
of func alike, and time it alike in shift and capture, where the tester's
budget applies.

The first attempt of the run stopped at the chip floorplan. The flow's own
endpoint check (``check_setup -unconstrained_endpoints``) found the four
channel scan_in pins untimed in func, since only SCAN_IN reaches them. The
check now accepts pins listed in ``UNTIMED_FUNC_ENDPOINTS`` of
``flow/chip.mk`` in func only, fails on any other, and fails when it cannot
read check_setup's list. With the setting empty the floorplan stops with
FLW-0001 as before. Sign-off's constrained check passed the changed SDC on
S9's layout (26 of 26 items) before the run. The views that ``[[rebuilt]]``
compares were committed before the run. The channel's are unchanged from
1.1, since the channel's flow did not change. The chip's func constraint
view gains the false path. It was written by ``scripts/release.tcl`` from
S9's database with the changed SDC, because the chip's constraint views name
only ports and pins of the netlist, which its layout does not change. The
changed chip layout was first built by the run itself, not beforehand in the
working build. The run's own views equal the committed ones, all ten.

S11's flat timing, from ``build/flat_timing/summary.txt`` (slacks in ns)::

    mode     corner              setup     hold recovery  removal cross_set cross_hld
    func     slow_1p08V_125C     0.175    0.179    1.376    1.411     0.677     0.476
    func     fast_1p32V_m40C     4.364    0.034    4.804    0.463     3.244     0.174
    shift    slow_1p08V_125C     1.325    0.151    0.576     none     1.947     0.337
    shift    fast_1p32V_m40C     5.989    0.019    4.640     none     5.100     0.110
    capture  fast_1p32V_m40C     5.989    0.019    4.640     none     5.100     0.110

The func setup at slow is chip sign-off's own worst path (0.175 ns), so both
now agree. Shift and capture hold at fast is met (+0.019 ns flat, +0.021 ns
in sign-off), and the scan shift simulation passes on all four chains.

2. Sign-off
===========

The verdicts of the run at 6451dbd::

    SIGNOFF PASS channel: 28 passed; not applicable: frozen, macros, levels, goals, faults, record
    SIGNOFF FAIL chip (not signed off): 28 passed; failed: crossings; open: routing, electrical; not applicable: frozen, faults, record

The chip's crossings check found the SCAN_IN paths unlisted::

    fail unlisted/func: 4 crossings with no [[crossing]] entry: SCAN_IN[3] (asynchronous)
         to u_core.g_channel[3].u_channel.scan_in (clk).

Under 1.1's 7.0 ns bound the check took these paths as timed. Made false,
they are an asynchronous input into the clk domain, which the check wants
named with a scheme. ``signoff/chip.toml`` now lists them as scheme "other"
in func, with the proof as the reason. The crossings check alone, run on
S11's layout at 50177d4, passes 19 of 19 items. The timing checks had been
tried on S9's layout before the run, but crossings had not, which is how the
miss got into the run. With that entry every check of the chip but its two
pending rows passes in S11, but the verdict of a run at one commit requires
another run from empty, which was not made.

``rebuilt`` passed at both levels, and the chip's ``levels`` check found the
channel's passing run. The tool row routing:top_layer was tried again with
signoff 1.6d and gives the same 24 pad nets on TopMetal2.

Every figure of ``runs/signoff.csv`` against 1.1 (S8 channel, S9 chip). The
channel's layout is identical to S8's, so its figures are equal:

======== ========================== ============ ============
level    figure                     1.1          1.2 run
======== ========================== ============ ============
channel  every figure               as in S8     equal
chip     bench_pass_cycles          9,360        9,360
chip     bench_read_latency_cycles  4            4
chip     cell_area_um2              417,713      419,290
chip     core_area_um2              3,976,670    3,976,670
chip     die_area_um2               7,382,290    7,382,290
chip     excepted_endpoints         18,800       18,864
chip     exceptions                 28           29
chip     hold_slack_ns              +0.024       +0.021
chip     max_delays_ns              7            7
chip     period_ns                  7.142        7.142
chip     power_mw                   45.61        45.64
chip     setup_slack_ns             +0.263       +0.175
chip     synth_cells                13,849       13,849
chip     timed_endpoints            31,139       31,165
chip     wire_length_um             2,684,038    2,690,480
======== ========================== ============ ============

The chip's layout differs from S9's, since the func repair no longer sees a
bound on SCAN_IN, and its shift-mode hold repair put 251 delay cells where
S9's put 308. Its worst setup path now runs from the sequencer's estimate
address to bank 6's read enable (+0.175 ns), and hold is least in capture at
fast (+0.021 ns). Static IR drop is 0.48% (VSS) at the chip, and the clock
slew figure is 89.0 ps at typ.

The project checks of ``make signoff`` on S10 and S11, with 1.1's on S8 and
S9:

================ ======== ======== ==================================================
check            1.1      1.2 run  figure in the 1.2 run
================ ======== ======== ==================================================
floorplan        pass     pass     52.9% starting utilization, keep-out empty, 3,075 of 3,075 chip flops chained
scan shift       pass     pass     1,909, 1,909, 1,908 and 1,909 cycles
xcheck           pass     pass
flat timing      fail     pass     every mode and corner; func slow setup +0.175 ns; clock report passes
power            pass     pass     0.370 of the DC limit at worst, 0.27% drop at most at a channel
latency          pass     pass     every read stage single-cycle
scan capture     fail     pass     7,635 of 7,635 flops compared in 4 seeds, none different
pad list         pass     pass     48 pads in package order
keep-out, chains pass     pass
spare list       pass     pass     8 channel groups, 80 chip groups, farthest site 141 um
decap            pass     pass     0.1321 nF a channel, 2.8564 nF at the chip
path excerpts    pass     pass     runs/paths_*.txt
================ ======== ======== ==================================================

Every failing case failed as it should. The worst paths of both final
layouts, from ``runs/paths_chip.txt`` and ``runs/paths_channel.txt``:

======== =================================== =========================== ========
level    path                                endpoint                    slack ns
======== =================================== =========================== ========
channel  setup, func, slow                   rep_word_q[34]_reg          +0.106
channel  hold, fast (func, capture)          prof_lo_q[12]_reg           +0.094
channel  setup, shift, slow                  rep_word_q[34]_reg          +13.250
chip     setup, func, slow                   u_bank6.req_ren_reg         +0.175
chip     hold, func, fast                    u_bank4 SRAM                +0.034
chip     hold, capture, fast                 wdata_q[18]_reg             +0.021
chip     setup, shift, slow                  rep_rdata[31]_reg (RST_N)   +0.575
======== =================================== =========================== ========

3. Toward release 1.3
=====================

The metal-only fix of erratum E3 is scripted in ``eco/`` and was tried on the
working build, on a copy of S10's channel and S11's chip, at 23af0ff. It is
recorded here as S12 (the fixed channel) because its figures are quoted, but
it is no release run. ``eco/e3_channel.tcl`` connects 44 spare cells of five
groups to the 22 profile ramp flops (D AND NOT pass_load), routes only the
87 changed nets with every other net held as it was, and checks both. The
sign-off of the fixed channel (``signoff/channel_eco.toml``) gave::

    SIGNOFF FAIL channel_eco (not signed off): 31 passed; failed: record; not applicable: macros, levels

``record`` fails only because ``runs/signoff.csv`` has no row for the new
configuration before its first recorded run. equiv proves the fixed layout
against the resynthesised patched RTL, frozen finds only the 68 listed
connection changes and no cell added, removed, moved or resized, and the
setup slack is +0.037 ns (S10: +0.106), on profile ramp bit 20. The XOR of
every layer below Metal1 is empty for the channel (6 layers) and for the
chip (14 layers). The E3 test fails on 1.2's RTL in 3 of 3 seeds and passes
on the patched copy. On 1.2's netlists, a scan load through the chains shows
the erratum only when it leaves the clk-domain reset synchronizer released,
as in a running chip; loaded at its reset value, the synchronizer asserts the
reset as TEST_MODE falls and clears every ramp. The gate-level E3 test loads
it released for that reason.

The fixed chip's sign-off (``signoff/chip_eco.toml``) was tried on the same
copy before the crossings entry and the pending rows for it existed. Beyond
those two and ``record``, ``levels`` failed because the fixed channel's run
had failed ``record``, and ``frozen`` declined to run::

    error run: frozen.start is the final layout itself

The fix leaves the chip's own database as 1.2 has it, and ``make chip-eco``
takes it over byte for byte, so the no-change goals got no figures either.
Both stand in ``signoff/pending`` as tool rows, with a byte comparison of the
database and DEF and the chip's base-layer XOR in their place. Setup slack
is +0.175 ns and hold +0.022 ns with the fixed channel's views. On the fixed
netlists the gate-level E3 test passes in 3 of 3 seeds (0 of 4 channels
differ from the model after a scan load), and the capture check compares
7,635 of 7,635 flops against the patched RTL with no difference.

4. Open items
=============

- The empty-build run at one commit with the crossings entry, which gives
  release 1.2 its verdicts.
- TDO pad load (electrical, pending): as in 1.1, with erratum E5.
- routing:top_layer (tool, pending): tried again on S11, same 24 pad nets.

