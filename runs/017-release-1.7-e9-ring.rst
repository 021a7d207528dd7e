.. ===========================================================================
.. 017-release-1.7-e9-ring.rst : runs S38 to S45, erratum E9 and TM2.bR
.. ===========================================================================

======================================================================
Run 017: release 1.7, erratum E9 and the core ring on TopMetal2
======================================================================

Release 1.6 left erratum E9 open: a host access dropped by one reset and
then met by the other was lost with no flag. The chip's core ring also broke
the kit's recommended rule TM2.bR, with its VDD and VSS lines on TopMetal2,
10 um wide, 3.0 um apart along the south and north core edges. Release 1.7
mends E9 in the RTL and sets the ring 5.0 um apart, and the chip is laid out
again by one ``make signoff`` from an empty build in a fresh clone. The
channel's RTL and flow are 1.6's, and its stage outputs equal S36's.

=====  ========  ==========  ==========================================================
run    level     commit      what
=====  ========  ==========  ==========================================================
S38    channel   605bf93     ``make signoff`` from an empty build in a fresh clone,
                             the channel's part
S39    chip      605bf93     the same ``make signoff``, the chip's part
S40    both      4e6a11f     ``make signoff`` again in a copy of S38 and S39's build,
                             stopped in the chip's sign-off when S39's antenna
                             markers were read
S41    chip      5073c71     ``make signoff`` again in another copy of that build:
                             the last ECO stage, the final check and GDS redone
                             with a diode beside each SRAM clock pin
S42    chip      b22eb15     ``make chip-final`` in a copy of S41's build: the last
                             ECO stage redone with a buffer beside each SRAM input
                             near its antenna limit
S43    channel   0c941ff     ``make signoff`` from an empty build in a fresh clone,
                             the channel's part
S44    chip      0c941ff     the same ``make signoff``, the chip's part
S45    chip      0c941ff     flow/scripts/eco_fix.tcl once more on a copy of S44's
                             last database, with the stage's checks and final step
=====  ========  ==========  ==========================================================

1. Erratum E9
=============

The flag of a dropped access lived in the domain of the reset that dropped
it, and the other reset cleared it.

- TRST_N 0.1 to about 15 ns after the launch makes the clk half see TRST_N
  before the request. It drops the request and sets status DROPPED, and a
  RST_N that follows clears that bit with the rest of the clk domain. The
  tck half makes no reset entry for the RST_N, because TRST_N already holds
  core_in_reset and has lowered the request.
- RST_N 2 to 15 ns after the launch drops the access at the tck half's reset
  entry, on the third TCK rise after RST_N falls, which sets DROPPED of
  HOST. A TRST_N after the entry cleared that flag, and the clk half saw no
  request with TRST_N to flag in status DROPPED.

Both flags are now cleared asynchronously only while RST_N and TRST_N are
both low, and otherwise by the host (d0ab89a). The tck half's power clear,
which already cleared the request level, also clears DROPPED of HOST, and
goes out as flag_clear_n to the sequencer's status DROPPED. At release, the
sequencer's flag has nothing to set: its set input comes from a register
that RST_N clears and u_rst_clk releases only after the pad. The two
flops are listed in signoff/chip.toml as a crossing of scheme other from
RST_N and TRST_N, and the SDC's 7 ns max_delay from both pads bounds their
clear paths.

==================== ============= ============= ========================
case                 release 1.6   1.7, seed 1   1.7, seeds 2 and 3
==================== ============= ============= ========================
i, TRST_N then RST_N 24 of 40 lost 0 lost (15     0 lost (17 and 16
                                   written, 25   written)
                                   flagged)
j, RST_N then TRST_N 40 of 40 lost 0 lost (40     0 lost (40 flagged
                                   flagged in    each)
                                   HOST)
==================== ============= ============= ========================

Case j (tests/host_reset/entry_trst_tb.sv) is new: TCK at 0.5 to 10 MHz,
RST_N for 400 to 440 ns beginning 2 to 15 ns after the launch, then TRST_N
for 50 to 300 ns beginning 5 to 200 ns after the later of the end of RST_N
and the reset entry, every edge at least 2 ns from a TCK rise. Release
1.6's RTL loses all 40 writes at seeds 1 to 3. Cases a to j pass at seeds 1
to 3, 30 of 30, and the chip bench, coverage and mutants pass as before
(mutants 2 of 2 items, the one survivor u_core.u_seq.rep_addr).
tests/host_reset/keep_bad.sh applies status_keep.patch (RST_N alone clears
status DROPPED) and host_keep.patch (TRST_N alone clears DROPPED of HOST)
and passes only when case i and case j fail: 24 and 40 lost at seed 1.

2. TM2.bR on the core ring
==========================

The kit's deck, as installed, runs TM2.bR with its recommended rules
(``run_drc.py --table=topmetal2``, RECOMMENDED enabled) and finds no marker
on S37's GDS, nor on two TopMetal2 lines 10 um wide and 200 um long, 3 um
apart. It takes the space as a separation between TopMetal2 and the wide
part of TopMetal2, and that two-layer check gives no marker on the two-line
layout, with or without the projection limit, where a space check on
TopMetal2 alone gives one.
scripts/tm2_space.drc takes the space on TopMetal2 alone, with the rule's
projection limit, and keeps the markers that touch a line wider than
5.0 um. On S37's GDS it finds exactly two markers, the gaps between the
ring's lines:

::

    polygon: (347,2371.72;347,2374.72;2365.48,2374.72;2365.48,2371.72)
    polygon: (347,346.88;347,349.88;2365.48,349.88;2365.48,346.88)

PDN_RING in flow/chip.mk now sets 10.0 um lines 5.0 um apart, 5.0 um from
the core (605bf93). tests/cases/tm2_space_bad.sh is the check's failing case:
the two lines 3.0 um apart give one marker and fail, 5.0 um apart pass.

3. make signoff at 605bf93 (S38, S39)
=====================================

``make signoff`` ran from an empty build in a fresh clone at 605bf93, with
the lock in place, in 221 minutes: 50 steps passed and 4 failed.

============ ================================================================
stage        result
============ ================================================================
channel      every stage output equal to S36's (20 of 20 by MD5, the GDS
             apart from its dates); SIGNOFF PASS, 29 passed, setup
             +0.116 ns, hold +0.058 ns, 3.452 mW, clock slew 79.3 ps
chip route   global route 101 overflows (S37: 46), on Metal2, Metal4 and
             TopMetal1, cleared by detailed route in 3,528 s (S37: 5,692
             s); 1,435 pin diodes as in S37
chip ECO     from routed -0.831/+0.035 ns (func) and -0.738/-0.019 ns
             (shift, capture) to +0.065/+0.036 ns after three rounds and
             the last stage, whose test step put in two delay cells for a
             shift hold of -0.012 ns
chip         SIGNOFF FAIL, 29 passed, failed on rebuilt, open on the two
sign-off     standing rows: setup +0.065 ns (func, slow), +0.454 ns (shift
             and capture), hold +0.036 ns (fast), clock slew 78.9 ps, 22.50
             mW, IR drop 0.18%, DRC with the kit's extra rules 0 markers
             (1,322 s), LVS clean, crossings 22 of 22, faults 6 of 6, cell
             area 439,587 um2 in 25,362 placed cells
============ ================================================================

The four failures:

- signoff-chip, check rebuilt: the committed func SDC view names the clk
  half's rdata_q registers by their netlist names, which the E9 RTL
  renumbered (``rdata_q[0]_reg_10749`` is now ``_10833``). The shift and
  capture views were equal. views/chip/obb_chip_func.sdc is now S39's
  (4e6a11f).
- antenna-chip: scripts/antenna_gds.sh found 12 markers, Ant.b on Metal2 to
  TopMetal2, at two gates inside the profile SRAM above its B_CLK pin
  (section 4).
- gating and gating-bad: tests/gating/prove.sh allows only listed wiring
  changes in obb_core.sv and obb_hostif.sv since release 1.3, and flag_clear_n
  was not among them. The 1.3 copy of the sequencer now gets the same clear
  from tests/gating/seq_flag_clear.patch, and all 8 units prove by
  4-induction (4bd9fd9). CI at 48a023d had failed on the same two steps.

Every other step passed, among them edge_drc (14 blocks, 233,058 shapes),
tm2_space on both levels (0 markers), flat timing, scan_capture (7,639 of
7,639 flops), host_reset on the RTL (30 of 30) and on S39's routed
netlists (10 of 10, cases i and j among them, with the same outcomes as on
the RTL at seed 1), and keep_bad.

4. The SRAM clock diodes (S41)
==============================

The 12 markers lie at two gates inside the profile SRAM, 30 um above its
south edge, between its B_CLK pin (x 1701.605) and its B_BIST_MEN pin
(1702.625). The pin diodes of the detailed route stage leave clock nets
out, and the B_CLK net had none, so it was taken for the net at fault. Its
route, 42 um from its sg13g2_buf_16 on Metal2 to Metal5, is much the same as
S37's, and antenna_gds.sh finds no marker on S37's GDS when run again (611 s
on four threads).

The last ECO stage (flow/scripts/eco_fix.tcl) now puts a diode beside each
clock input of the masters in ECO_CLOCK_DIODE_MASTERS (the SRAMs at the
chip, none at the channel) whose net has none, and routes those nets again
with the stage's other changes (5073c71). S41 is ``make signoff`` at 5073c71
in a copy of S38 and S39's build: the channel's last stage ran again and
wrote the same database, and the chip's last stage, final check and GDS
were redone from S39's ECO rounds, with 11 diodes, one at each SRAM clock
pin. antenna_gds.sh on S41's GDS still gives the same 12 markers at the same
two gates, so they are not on the B_CLK net. Traced in the SRAM's own GDS
(poly, contact, Metal1, Via1 and Metal2 from the gate box), the two gates
join the B_ADDR<0> pin label at the SRAM's south edge over 32 um of Metal2.
The chip net of B_ADDR[0] (net6623) has its pin diode 14 um below the SRAM,
and LVS finds the net whole. Traced in S41's GDS within 20 um of the pin,
the net's Metal2 from the SRAM pin reaches the diode's Metal1 pin through
Via1, so the diode is wired beside the pin, yet the check counts no diode
for the two gates on any layer. Its route runs 191 um on Metal2, 210 um on Metal3 and 322 um
on Metal4 in S41, against 14, 2 and 111 um (with 79 um on Metal5 and 220 um
on TopMetal1) in S37, from a buffer 500 um away. Why the diode does not
count was not found, and the markers stay open.
The comment of eco_fix.tcl that named the B_CLK net was corrected after S41;
the stage's commands are those of 5073c71.

============ ================================================================
check        S41 (chip, ``make signoff`` at 5073c71)
============ ================================================================
last stage   11 clock diodes and 108 channel pin delay cells, one antenna
             net repaired after its route; func +0.075/+0.035 ns after the
             last check, shift and capture +0.446/+0.035 ns
sign-off     SIGNOFF OPEN, 30 passed, open only on the two standing rows
             (TDO pad load, routing tool row): setup +0.075 ns (func,
             slow), +0.446 ns (shift and capture), hold +0.035 ns (fast),
             clock slew 78.9 ps, 22.50 mW, IR drop 0.18%, DRC with the
             kit's extra rules 0 markers (1,237 s), LVS clean, rebuilt 3 of
             3, crossings 22 of 22, faults 6 of 6, cell area 439,567 um2 in
             25,369 placed cells
channel      SIGNOFF PASS, 29 passed, the same figures as S38
antenna_gds  chip: the same 12 markers as S39's, 655 s (open); channel: 0
make         94.7 minutes, 53 passed and 1 failed (antenna-chip); gating 8
signoff      of 8 units, host_reset 30 of 30 on the RTL and 10 of 10 on
             S41's routed netlists, scan_capture 7,639 of 7,639 flops, flat
             timing met in every mode and corner, tm2_space 0 markers at
             both levels, edge_drc and every failing case pass
============ ================================================================

chip_final_s41.png in this folder is S41's routed chip, drawn by the GDS
stage, and paths_chip_s41.txt its worst sign-off paths.

5. The diode joined through Metal3 (S42)
========================================

The markers were traced again on S41's GDS with KLayout's netlist
extractor, connecting the layers one at a time from the gate up, as the
deck does. Up to Metal2, the two gates' net holds 46.9 um2 of Metal2,
running from the SRAM's own wire down through the B_ADDR[0] pin to
y = 2034 um, 220 um in all, and no diffusion: the deck's report gives
Metal1 0.91 and Metal2 233.6 against the gate area, 234.5 in all against
200. The pin diode's Via1 lands on a piece of Metal2 of its own, which
joins the pin's Metal2 only through Via2, a Metal3 jog and Via2 again, at
y = 2209.5 um, so the diode's 2.0 um2 joins the net at Metal3. The trace of
section 4, within 20 um of the pin, took that piece for the pin's Metal2.
check_antennas judges the same wire with the diode joined at Metal3 too,
and reads 189.58 on Metal2 against the limit of 200 without a diode, so it
passes: it counts the SRAM's gate area from its LEF (0.20085 um2) and less
Metal2 than the GDS holds.

The last ECO stage now reads check_antennas -verbose on the net of each
signal input of ECO_MACRO_ANTENNA_MASTERS (the SRAMs at the chip, none at
the channel), and puts a buffer (ECO_FANOUT_BUFFER, sg13g2_buf_4) beside
each pin whose ratio on a layer with the limit without a diode is over that
limit less ECO_MACRO_ANTENNA_MARGIN, 30% (b22eb15). The pin's net is then
the buffer's short output wire, whose diffusion joins it at Metal1. On
S41's database the rule lists B_ADDR[0] alone: the next SRAM inputs read
119.2, 118.4 and 105.6, and the rest 72.5 or less.

S42 is ``make chip-final`` at b22eb15 in a copy of S41's build. The
channel's last stage ran again and wrote the same database and timing
views (by MD5). The chip's last stage started from S39's ECO rounds, as
S41's did:

============ ================================================================
step         S42 (chip, ``make chip-final`` at b22eb15)
============ ================================================================
last stage   B_ADDR[0] listed at 189.58 on Metal2, setup slack 4.828 ns at
             the pin; its buffer placed at (1701.60, 2207.52) beside the
             pin diode; 108 channel pin delay cells and 11 SRAM clock
             diodes as in S41
after its    func +0.069/+0.035 ns, shift and capture +0.452/+0.035 ns; two
route        loads at 0.30 pF against 0.30 (place8440/X and
             u_core.u_xbar.rep_rdata[50]_reg/Q), which S41's route had not
             left
repair       two buffers for the two loads; after their route hold read
round        -0.015 ns in all three modes; the shift test step mended it,
             and capture then read +0.035 ns
final        setup +0.072 ns, hold +0.031 ns (fast), +0.109 ns (slow)
antennas     check_antennas: B_ADDR[0]'s net 14.68 on Metal2 with the
             buffer's diffusion, the driver's net 0.73 on Metal2;
             antenna_gds.sh on S42's GDS 0 markers (644 s, 8 threads)
views        make release on S42: the func, shift and capture SDC views
             equal to the committed ones
============ ================================================================

The stage ran one repair round after its own route, and the round's test
steps mended its hold miss. The stage now runs up to ECO_FIX_ROUNDS (2)
repair rounds while a check misses, the checks being those after each
round's repair (0c941ff). A ``make signoff`` at b22eb15, started beside
S42, was stopped in its channel stages when S42's repair round read
-0.015 ns, and has no run name.

6. make signoff at 0c941ff (S43, S44), and S45
==============================================

``make signoff`` ran from an empty build in a fresh clone at 0c941ff, with
the lock in place, in 228 minutes (13,651 s): 53 steps passed and 1
failed, flat-timing.

============ ================================================================
stage        result
============ ================================================================
channel      every stage output equal to S38's, 20 of 20 by MD5
             (runs/stage_checksums_1.7.txt); SIGNOFF PASS, 29 passed, setup
             +0.116 ns, hold +0.058 ns, 3.452 mW
chip to the  every stage output equal to S39's from synthesis to the routed
rounds       database (8 of 8 in the table), and the ECO rounds' database
             6_rounds.odb equal by MD5; detailed route 3,700 s
last stage   as in S42 up to its first repair round: B_ADDR[0] listed at
             189.58 and buffered, the first repair round's hold of
             -0.015 ns mended by its shift test step; the second round found
             nothing to repair and routed no net; final check +0.072 ns
             setup, +0.031 ns hold
chip         SIGNOFF OPEN, 30 passed, open only on the two standing rows
sign-off     (TDO pad load, routing tool row): setup +0.072 ns (func,
             slow), +0.452 ns (shift and capture), hold +0.031 ns (fast,
             every mode), clock slew 78.9 ps, 22.50 mW, IR drop 0.18%, DRC
             with the kit's extra rules 0 markers (1,209 s), LVS clean
             (649 s), crossings 22 of 22, faults 6 of 6, mutants 2 of 2,
             cell area 439,656 um2
antenna_gds  chip: 0 markers (683 s, 8 threads); channel: 0 markers (82 s)
============ ================================================================

flat-timing failed: through the channel netlists, hold at the fast corner
is -0.010 ns in func, shift and capture, from u_core.u_xbar.rep_rdata[50]_reg
over eco_drive_013161 (sg13g2_buf_8) to channel 1's rep_word_q[50]_reg.
Sign-off, through the channel's timing view, reads +0.031 ns on the same
path, the chip's worst hold. The buffer is the first repair round's, for
the register's 0.30 pF load; the stage's delay cells at channel pins under
0.10 ns of hold (ECO_BLOCK_HOLD_MARGIN) go in before its own route, and the
repair rounds and test steps judge hold against ECO_HOLD_MARGIN through the
view alone. Every other step passed, among them edge_drc, tm2_space on both
levels (0 markers), scan_capture, host_reset on the RTL (30 of 30) and on
S44's routed netlists (10 of 10), keep_bad and gating (8 of 8 units). The 7 chip files
of the last ECO stage and after differ from S39's, as the stage changed
between the two builds. chip_final_s44.png in this folder is
S44's routed chip, drawn by the GDS stage, and paths_chip_s44.txt its worst
sign-off paths.

S45 ran flow/scripts/eco_fix.tcl once more on a copy of S44's build at
0c941ff, from the last stage's database after its repair rounds and with
their parasitics, then the stage's checks in the three modes and its final
step, through a make file outside the tree that calls the stage's own
commands; ``make`` has no target for it. The stage found 23 channel pins
under 0.10 ns of hold by the view (rep_word[50] of channel 1 at
+0.031 ns, 6 of them on the same nets as listed pins), put a delay cell
at each and routed them, with no other change: setup +0.077 ns, hold
+0.035 ns, no pin over slew or load, cell area 439,991 um2. Sign-off's
parasitics and slack checks alone on S45 (``signoff run --only
parasitics,slack``) passed with setup +0.077 ns and hold +0.035 ns, and
flat_timing.sh at the fast corner on them met hold in every mode: +0.035
ns, +0.065 ns through a channel pin. The other checks and the GDS were not
run on S45. The flow does not yet run the stage's channel pin rule after
its repair rounds, so S44 stays the release layout, open on its flat hold.

7. Continuous integration
=========================

``.ci/run`` in a clean clone with an empty HOME passed 29 of 31 steps at
48a023d (1,496 s), failing on gating and gating-bad as above, and 31 of 31
at 4bd9fd9 (1,577 s), at 5073c71 (1,598 s), at 56280a0 (1,501 s), at
0c941ff (1,557 s), at 0c0544e (1,477 s) and at 42f2a12 (1,524 s). The
commits after 0c941ff change documents, records and pending text.

8. Open
=======

- S44's flat hold of -0.010 ns at channel 1's rep_word[50] (section 6):
  the project's flat_timing check fails on the release layout, so S44 does
  not meet every figure stated before. S45 shows that the last stage's
  channel pin rule, run once more after the repair rounds, mends it; the
  flow does not run it there yet.

- The last ECO stage judges an SRAM input by check_antennas, which read
  189.58 where the GDS read 234.5, and buffers a pin over 70% of the limit
  without a diode. The margin rests on one net; antenna_gds.sh, a step of
  ``make signoff``, remains the check on the GDS. The channel blocks'
  inputs are not judged this way.
- The func setup margin is +0.072 ns (S37: +0.572 ns) and hold +0.031 ns,
  with nothing spare beyond sign-off's margins.
- The channel blocks' clock pins have no diode.
- TM2.bR is judged by scripts/tm2_space.drc alone, since the kit's deck
  misses it; the check covers TopMetal2 and no other recommended rule.
- The standing rows: TDO pad load (electrical) and pad nets on TopMetal2
  (tool).
