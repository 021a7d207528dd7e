.. ===========================================================================
.. 016-release-1.6-fill-antenna.rst : runs S36 and S37, fill spacing and antennas
.. ===========================================================================

======================================================================
Run 016: release 1.6, fill spacing at the channel edges and antennas
======================================================================

Release 1.5's chip GDS (S35) broke two sets of the kit's rules that its
sign-off did not show. Fill lay closer than 0.42 um (3 um on TopMetal1) to
routed metal along the top edge of the channel blocks, on Metal2 to
TopMetal1 (M2Fil.c to TM1Fil.c), and 39 nets into the channel blocks had
antenna ratios over the limit of 200, up to 494 on Metal4, measured on the
GDS with the gates and metal inside the blocks and the SRAMs. Release 1.6
mends both in the flow; the RTL is 1.5's. The channel is laid out again for
its new abstract (S36), and the chip for the abstract and the diodes (S37).

=====  ========  ==========  ==========================================================
run    level     commit      what
=====  ========  ==========  ==========================================================
S36    channel   41d90ee     from floorplan, in the working build, after release
                             1.5's channel had been built again there
                             from an empty build with release 1.4's checksums;
                             the run began before its flow changes were
                             committed, with their content at 41d90ee
S37    chip      41d90ee     from synthesis, in the same build, with S36's views
=====  ========  ==========  ==========================================================

1. Causes
=========

1.1 Fill beside the channel blocks
----------------------------------

The channel's fill lies in its own GDS, 2 um (FILL_EDGE) inside the outline.
The chip's router reads the channel's abstract LEF, whose obstruction was
what ``write_abstract_lef -bloat_occupied_layers`` writes: the box of the
routed shapes grown by 0.5 um. Release 1.5's abstract, rebuilt here with
release 1.4's checksum (761289657b57264e6f4cdd5908b297a6), obstructs
``1.82 0.0 622.08 381.085`` on Metal1 and Metal3 to TopMetal1, and from
0.72 on Metal2. That leaves a strip of 4.5 um open along the block's top
edge and 1.8 um along its west edge on every layer. The chip routed in
those strips, next to the channel's fill; the places in the report lie 1.6
to 2.9 um inside the top edge of a block (local y 382.4 to 384.0 of
385.56) and 2.6 um inside the west edge. The channel's own DRC, extra rules
included, is clean, as is the kit's filler table on release 1.5's channel
GDS alone (run here with run_drc.py, tables metalnfiller and
topmetal1filler: no marker).

flow/scripts/abstract.tcl now writes, for every occupied layer, one
obstruction over the whole outline less that layer's pin band: S36's LEF
obstructs ``0 0 622.08 385.56`` on Metal1, Metal2, Metal4, Metal5 and
TopMetal1, and ``0 0 621.36 385.56`` on Metal3, whose east pins begin at
621.36. Chip wires then stay outside the outline, at least 2 um plus the
layer's spacing from the channel's fill, which is over the 0.42 um of
Metal1 to Metal5; on TopMetal1 the router's spacing to an obstruction (1.64
um) adds up to 3.64 um, over the rule's 3 um.

The one channel pin off the east edge, test_mode, was unconstrained and
stood on the south edge at x = 1.82, where each upper block abuts a lower
one; release 1.5's chip reached it through the open strip. It now lies on
the east edge with the scan pins (flow/scripts/floorplan_channel.tcl).

The chip's sign-off left the kit's extra rules out, as it does over
10,000 cells, and the fill spacing rules are among them. signoff/chip.toml
now sets ``[decks] extra_rules = true``.

1.2 Antennas into the blocks
----------------------------

check_antennas sees of a macro only what its LEF states. The channel's
abstract has no antenna values, and the SRAMs' LEFs give their input's
gate area and their own metal, ANTENNAMAXAREACAR up to 45 on Metal2. On the
GDS, a chip net into a channel input joins the input buffer's gate inside
the block, and no driver's diffusion joins it below the layer at which the
chip's route reaches the pin.

The chip's detailed route stage now starts with flow/scripts/pin_diodes.tcl,
before the first global route: an sg13g2_antennanp beside every signal
input pin of the channel blocks and the SRAMs, outside the macro's halo,
and beside every gate that a channel output drives. Clock nets and pins
driven only by tie cells are left out; a tie cell's own diffusion joins its
net on Metal1. The diodes are loads, so repair_design follows for the
fanout they add.

scripts/antenna_gds.sh measures the ratios on a GDS: a run-time copy of the
kit's antenna.drc in which no gate counts as protected and a layer's ratio
counts only while no diffusion is joined yet, so that a diode or a driver
counts only from the metal that joins it. Its failing case,
tests/cases/antenna_gds_bad.sh, gives 12 markers (Ant.b_Metal2 to
Ant.b_TopMetal2) for an inverter under 135 um2 of Metal2 and none without
the strip.

2. The runs
===========

2.1 Release 1.5 built again
---------------------------

This machine started from an empty build. ``make channel`` at 302d2f4, the
landing commit of release 1.5, gave the channel's routed database, DEF,
LEF and timing views with the MD5 sums that runs/stage_checksums.txt lists
for release 1.4's builds (6_final.odb 554ecdf4..., obb_channel.lef
76128965...). The chip was taken to its test-mode repair from those views
(4_hold.odb), as a base for trials of the diode step; that build was
replaced by S37's.

2.2 The channel (S36)
---------------------

S36 ran from the floorplan on, six threads, for the pin constraint and the
abstract. Its ECO met in all three modes after the rounds, and its
sign-off (section 3) has setup +0.116 ns and hold +0.058 ns. scripts/
antenna_gds.sh on S36's GDS, two threads, ran the deck in 120 s and found
no marker.

2.3 The chip (S37)
------------------

S37 ran from synthesis in the same build, twelve threads, on S36's views.
The trials on release 1.5's 4_hold.odb had placed the same number of
diodes, all but the two on test_mode within 40 um of their pins. In S37's
routed database every diode lies within 48 um of its pin (Manhattan
distance from the diode's centre to the pin's, the 10 um halo included):
1,166 within 20 um, 267 from 20 to 40 um, and two, at bank 5's
``A_ADDR[2]`` and ``A_ADDR[5]``, 41 and 48 um away. In S37 the diode step placed 1,435
diodes: 612 beside channel inputs (153 a block), 691 beside SRAM inputs
(75 a bank, 57 at the epoch SRAM and 34 at the profile SRAM) and 132
beside gates that channel outputs drive; it left out 1,941 tie-driven pins
and every clock pin. The script's count of clock pins reads 0, because
the database gives the clock pins themselves (A_CLK, B_CLK, clk) the type
CLOCK, and the script passes over pins of any type but SIGNAL before it
counts; the list holds no clock net. repair_design then found 16 fanout
violations and put in 30 buffers on 20 nets. Its list is build/chip/reports/5_pin_diodes.txt.

================= ================= =================
stage             S37               S35
================= ================= =================
synthesis         14,003 cells      14,003 cells
global route      -0.816 / -0.075   -0.355 / -0.048
overflow          46                91
wire length       3.49 m            3.56 m
detailed route    5,692 s, 0        3,420 s, 0
================= ================= =================

Slacks are setup at slow and hold at fast, in ns, on global routes. The 46
overflows are 16 on Metal3, 14 on Metal2, 8 on Metal4 and 8 on Metal5.
Global route's antenna repair put in 225 jumpers and 607, 69 and 5 diodes.
After the first detailed route check_antennas found 65 nets, the next
round put in 153 diodes and left 6, and the round after it none. The
routing time includes those two rounds, each a detailed route of its own.
The setup figure on global routes is lower than S35's: the worst path ran
through two sg13g2_buf_1 that repair_design had put in for the diodes'
fanout, far from each other, and the first ECO round replaced them.

The ECO rounds (flow/scripts/eco.tcl) gave:

========== ============== ============== ====================================
check      func setup     shift, capture repair that followed
           / hold (ns)    setup / hold
========== ============== ============== ====================================
routed     -0.994/+0.016  +0.313/-0.024  128 strong buffers for electrical
                                         misses and slow stages, 2 clock pin
                                         buffers, 23 cells sized up, 2
                                         delay cells; 14 diodes
round 1    +0.574/-0.012  +0.424/-0.114  1 strong buffer, 47 delay cells, 1
                                         hold buffer; 2 diodes
round 2    +0.560/-0.007  +0.427/-0.110  8 delay cells; 1 diode
round 3    +0.568/+0.029  +0.427/-0.152  test steps: 5 delay cells
========== ============== ============== ====================================

The last stage (flow/scripts/eco_fix.tcl) read the rounds' database at
+0.566 ns of setup and +0.031 ns of hold in func. It found no antenna net,
no pin over fanout and no channel output over slew or load, and put delay
cells at 163 channel pins under its 0.10 ns hold margin and the other
channel pins on their nets. Its checks after the fixes read +0.572 / +0.046
in func and +0.421 / +0.039 in shift and capture, with no antenna net, so
no repair round followed. The stage took 765 s of routing.

3. Sign-off
===========

Both levels were signed off at 77e3ec3, which commits the views that the
release step wrote from S36 and S37 (scripts/release.sh, 26 files, 82 s).
S36, the channel, is **SIGNOFF PASS** with 29 checks passed: setup +0.116
ns (func, slow), hold +0.058 ns (fast), clock slew 79.3 ps, 3.452 mW, IR
drop 0.047%, DRC with the kit's extra rules and LVS clean (1,827 s, three
jobs).

S37's first chip run failed its levels check alone: it read the channel's
run in build/signoff/channel-try, made before the release step, whose
rebuilt item had failed for want of the release folder, although its DRC
and LVS had passed on the same GDS. signoff/chip.toml now names the
channel's whole run by path (0b3cee5), and the chip was signed off again
(1,783 s, eight jobs). It is SIGNOFF OPEN with 30 checks passed, open only
on its two standing rows, as S35 is:

============ ================================================================
check        result
============ ================================================================
slack        57 of 57: setup +0.572 ns (func, slow), +0.421 ns (shift and
             capture, slow: RST_N through the test-mode reset bypass to
             ``u_core.u_capture.slot1[56]_reg/RESET_B``, against its 7 ns
             max_delay; S35 had +3.200 there), hold +0.046 ns (func, fast)
             and +0.039 ns (shift and capture, fast)
electrical   open: capacitance holds the TDO pad pin alone (pending row;
             scripts/pending_capacitance.py passes)
routing      open, the standing tool row (24 pad nets on the bond pads'
             TopMetal2), tried again with signoff 1.6d; opens, rules,
             shorts and supply layer pass
drc          3 of 3, with the kit's extra rules (fill spacing among them),
             2,291 s in the first run; 708 Pad.fR markers where a bond pad
             meets its I/O cell are noted and not counted, as before
other checks pass: antenna, crossings (21 of 21), clocks (slew 111.9 ps at
             typ), power 22.63 mW, IR drop 0.17%, LVS, levels, goals (4 of
             4), faults (4 of 4), rebuilt (3 of 3)
============ ================================================================

Cell area is 438,286 um2 (S35: 434,859), with 25,235 placed cells. The
chip's DRC holds no channel block: sign-off takes it out as a black box,
its own run standing for its inside, so the spacing between chip wires and
the channel's fill is checked by neither run. scripts/edge_drc.py stands in
for it (section 4).

4. Project checks
=================

The project checks of make signoff ran as separate steps of the same
scripts in the working build, beside the sign-off runs, rather than as one
``make signoff``:

=================== ==========================================================
check               result
=================== ==========================================================
antenna_gds, chip   0 markers of 31 rules, 1,002 s on six threads (a first
                    run from build/ wrote no report, see below)
antenna_gds,        0 markers, 93 s on four threads
channel
edge_drc            14 blocks (4 channel blocks, 10 SRAMs), 232,389 shapes
                    within 6 um of their outlines, no marker of filler
                    space to metal, 101 s
flat_timing         every mode and corner met: setup +0.120 ns (func, slow,
                    through the channels' netlists), hold +0.039 ns (shift
                    and capture, fast) and +0.046 ns (func, fast)
scan_capture        7,639 of 7,639 flops compared, 41 of 41 gates open
host_reset          24 of 24 runs on the RTL; 8 of 8 on S37's routed
                    netlists (netlist_test.sh), case h with 50 of 50 writes
                    dropped with status DROPPED
others              floorplan, scan_shift, xcheck, pad_list, keepout,
                    scan_list, spare_list, decap, load_share, e3, e6,
                    e6_scan, the gating proof, pending_capacitance, power,
                    latency, the path excerpts, power_breakdown and every
                    failing case pass
=================== ==========================================================

The chip's first antenna_gds run was given build/ paths, and the kit's
deck wrote its report relative to the layout's folder, failed to write it,
and exited 0; the check read the missing report as a failure. The script
now passes absolute paths and fails on the deck's ERROR lines (1612ade).
chip_final_s37.png in this folder is S37's routed chip, drawn by the GDS
stage, and paths_chip_s37.txt its worst sign-off paths.

5. Continuous integration
=========================

``.ci/run`` in a clean clone with an empty HOME passed 26 of 26 steps at
41d90ee (2,021 s) and 27 of 27 at 0b3cee5 (1,597 s), which adds
edge_drc_bad, and 27 of 27 at 541faf2 (1,408 s), which adds this record,
the documents, runs/signoff.csv and pending text. The commits after
0b3cee5 change those alone.

6. Open
=======

- S36 and S37 ran in a working build and were not repeated from an empty
  build; no second build was compared by checksum.
- scripts/antenna_gds.sh was not run on release 1.5's GDS, which is not on
  this machine, so it was not seen to find the faults of the report there;
  its failing case is a made-up layout.
- scripts/edge_drc.py looks at a band of 6 um around each block and SRAM,
  not at the whole chip, and judges the filler-to-metal rules alone.
- The diode step leaves out clock pins and tie-driven pins, and its count
  of clock pins reads 0 (section 2.3).
- Shift and capture setup is now +0.421 ns on the test-mode reset
  distribution, a chain of sg13g2_buf_1 from placement; hold stays at
  +0.039 ns with nothing spare beyond sign-off's margins.
- The standing rows: TDO pad load (electrical) and pad nets on TopMetal2
  (tool). Erratum E9 stays open, as in run 015.
