.. ===========================================================================
.. 017-release-1.7-e9-ring.rst : runs S38 and S39, erratum E9 and TM2.bR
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
====================================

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

5. Continuous integration
=========================

``.ci/run`` in a clean clone with an empty HOME passed 29 of 31 steps at
48a023d (1,496 s), failing on gating and gating-bad as above, and 31 of 31
at 4bd9fd9 (1,577 s), at 5073c71 (1,598 s) and at 56280a0 (1,501 s). The commits after 5073c71
change documents, records, a comment of eco_fix.tcl and pending text.

6. Open
=======

- The 12 antenna_gds markers at two gates inside the profile SRAM, on its
  B_ADDR[0] input, whose pin diode the check does not count (section 4). Sign-off's antenna check passes, since it
  sees the SRAM only through its LEF.
- S41's layout comes from S39's ECO rounds in a copy of the empty build at
  605bf93, not from an empty build at 5073c71. The chip of 1.7 was built
  once, and no second build was compared by checksum.
- The func setup margin is +0.075 ns (S37: +0.572 ns) and hold +0.035 ns,
  with nothing spare beyond sign-off's margins.
- The channel blocks' clock pins have no diode.
- TM2.bR is judged by scripts/tm2_space.drc alone, since the kit's deck
  misses it; the check covers TopMetal2 and no other recommended rule.
- The standing rows: TDO pad load (electrical) and pad nets on TopMetal2
  (tool).
