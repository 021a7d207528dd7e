.. ===========================================================================
.. integration.rst : board and host integration notes of Organdyne-BB
.. ===========================================================================

===============================
Organdyne-BB integration notes
===============================

1. Design
=========

Organdyne-BB sits on the board between an RF front-end and a host. The
front-end delivers 1-bit I and Q samples on SI and SQ with their sample
clock SCLK, and the chip enables it with FE_EN while a capture runs. The host
supplies the 140 MHz core clock CLK and the reset RST_N, and reaches every
register and snapshot word through the IEEE 1149.1 TAP, whose TDO is chained
into the front-end's TAP. IRQ and BUSY tell the host when a capture or a pass
has finished. The pads, the TAP and the register map are specified in the
interface specification (Organdyne-BB interface), to which the sections below
refer by number.

2. Package and bond pads
========================

2.1 Pad list
------------

The die has 48 pads for a QFN-48, in the package order of the interface
specification, section 1. The pad list is generated from the routed database
by ``scripts/pad_list.py``, which numbers the pads from their bond pad
positions (counter-clockwise from pin 1 at the top of the west side), writes
pin, side, signal, kind, pad instance, pad cell and bond pad centre for every
pad, and fails on any pin whose signal, kind or pad cell differs from the
package order::

    openroad -python -no_init -no_splash -exit scripts/pad_list.py [database [output]]
    $PYTHON_EXE scripts/bond_diagram.py [pad list [picture]]

The database defaults to ``build/chip/6_final.odb``, the list to
``build/handoff/pad_list.txt`` and the picture to
``build/handoff/bond_diagram.png``. The failing case
``tests/cases/pad_list_bad.py``, run in the same way as the list, exchanges
the TCK and TMS pads of a copy of the database and requires the list to fail
at pins 14 and 16 alone.

2.2 Bond pads
-------------

Every pad has one 70 x 70 um bond pad outside its pad cell. On the routed
database of run S2 the list passed, and the bond pad centres lie as below.

===== ====== ========================= ============== =========
side  pins   centre line (um)          first, last    pitch
===== ====== ========================= ============== =========
west  1-12   x = 105.00                y = 2,272, 446 166 um
south 13-24  y = 105.00                x = 445, 2,260 165 um
east  25-36  x = 2,607.00              y = 446, 2,272 166 um
north 37-48  y = 2,616.00              x = 2,260, 445 165 um
===== ====== ========================= ============== =========

The die is 2,712.48 x 2,721.60 um, so each centre line is 105.0 to 105.6 um
from its die edge. The seal ring lies between the die edge and the bond pads.

2.3 Bond diagram
----------------

The diagram below is drawn by ``scripts/bond_diagram.py`` from the pad list
of the run S2 database. It shows the top view with the die and core
outlines, every bond pad, its package pin number and its signal.

.. image:: bond_diagram.png
   :width: 100%

3. Supplies
===========

The core and the pad ring have separate supplies. Sign-off covers the
voltages of the three library corners given below.

====== ======= ============================= =====================
supply nominal corners (slow, typical, fast) pins
====== ======= ============================= =====================
VDD    1.2 V   1.08, 1.20, 1.32 V            3, 11, 19, 27, 35, 43
VSS    0 V                                   7, 15, 23, 31, 39, 47
IOVDD  3.3 V   3.0, 3.3, 3.6 V               5, 13, 21, 29, 37, 45
IOVSS  0 V                                   1, 9, 17, 25, 33, 41
====== ======= ============================= =====================

Each supply pin is followed four pins later by its return, which gives the
pairs below. A decoupling capacitor belongs across each pair, next to the
package.

====== ========================================================
pairs  pins (supply, return)
====== ========================================================
core   3-7, 11-15, 19-23, 27-31, 35-39, 43-47
I/O    5-9, 13-17, 21-25, 29-33, 37-41, 45-1
====== ========================================================

All six VDD and all six VSS pads join the core ring on the die, and the I/O
supplies run through the pad ring, so every pin of one supply must be tied to
the same board net. Sign-off power analysis gives 46.2 mW for the chip at the
sign-off workload at 140 MHz (run S2). The design sets no order of its own
between VDD and IOVDD.

4. Power-up and reset
=====================

RST_N resets the core (clk and sclk domains) and TRST_N resets the TAP.
Either reset alone leaves the other domain running, so they may be released
in either order. The board should apply them as follows.

1. Hold RST_N and TRST_N low, TMS high, and TEST_MODE and SCAN_EN low while
   the supplies come up. TEST_MODE and SCAN_EN must be 0 in functional
   operation and are tied low on an application board.
2. Start CLK, and TCK at any rate up to 10 MHz. RST_N must stay low for at
   least 400 ns with CLK running (specification, section 3.4). TCK may also
   be stopped, since the tck half records RST_N without a TCK edge, and SCLK
   need not run.
3. Release TRST_N with TMS high. TRST_N needs at least 50 ns. It is released
   without a synchronizer, and TMS high keeps the controller in
   Test-Logic-Reset whichever TCK edge first sees the release. The
   instruction register then holds IDCODE.
4. Release RST_N. The host must not launch an access until the STATUS
   instruction reads CORE_IN_RESET = 0, because a launch while the core is
   held in reset is dropped and sets DROPPED (interface, sections 2.3 and
   2.4).

RST_N clears every register to 0 and keeps the SRAM contents. TRIG is an
asynchronous input, synchronized on CLK, and acts only when TRIG_ENABLE is
set, so each of its levels must last longer than one CLK period to be seen.

5. Port timing
==============

The board must meet the port budgets below, which sign-off holds at the chip
pins. Every output drives 10 pF.

============= =================== ============================================
port          reference           budget
============= =================== ============================================
SI, SQ        SCLK rising         input changes 2 to 14 ns after the edge
TMS, TDI      TCK rising          input changes 5 to 40 ns after the edge
TDO           TCK falling         output valid at most 25 ns after the edge
IRQ, BUSY,    CLK rising          output changes 0 to 12 ns after the edge
FE_EN
============= =================== ============================================

**Sample clock.** SCLK runs at 2.046 MHz (488.8 ns) in normal use and at
32.736 MHz (30.547 ns) for the factory load, and is asynchronous to CLK. The
chip samples SI and SQ on the rising edge of SCLK. The front-end must change
them between 2 and 14 ns after a rising edge, so at the factory rate each
sample is stable for 16.5 ns before its sampling edge and 2 ns after it, and
at 2.046 MHz for 474.8 ns before it. Sign-off constrains SCLK at the factory
rate, which covers the normal rate too. The first two rising SCLK edges after
FE_EN rises are dropped and sample 0 is taken on the third (specification,
section 3.1). SCLK must run until FE_EN falls after the last word is written
(specification, section 8).

**Core clock.** CLK runs at 140 MHz (7.142 ns). Sign-off allows 0.2 ns setup
and 50 ps hold uncertainty on every clock, which the clock source's jitter
must stay within.

**TAP and the daisy chain.** TCK runs at up to 10 MHz. TDO is launched on the
falling edge of TCK and is valid 25 ns later into 10 pF, which leaves half a
TCK period less 25 ns (25 ns at 10 MHz) for the board trace and the setup of
the front-end's TDI on the next rising edge. TDO is driven only in Shift-IR
and Shift-DR and is high impedance otherwise. With the chip nearest the
host's TDI and the front-end in BYPASS, every DR scan carries one extra bit,
shifted in first and shifted out first, and every IR scan carries the
front-end's instruction bits first.

**Status outputs.** IRQ, BUSY and FE_EN come straight from flip-flops on CLK
and are asynchronous to the host and to the front-end. The host must pass
IRQ and BUSY through its own synchronizer before use. The same bits can be
read through the TAP (STATUS instruction, interface section 2.4), where they
are already synchronized to TCK.

6. Host programming
===================

The host reaches the registers of the interface specification, sections 3
to 6, through the HOST data register (section 2.3). Each HOST scan shifts 82
bits, least significant first. At Update-DR a scan with GO = 1 launches one
access, and at Capture-DR the next scan returns the result of the last
completed access with PENDING, DROPPED and CORE_IN_RESET as they stand. A
read therefore takes two scans, with at least 10 TCK cycles from the
Update-DR of the first to the Capture-DR of the second, and each scan can
launch the next access while it returns the previous result. A captured
PENDING = 1 means that the access before was still running at Capture-DR.
The launch of the same scan is dropped, and sets DROPPED, only if it still
runs at Update-DR, so the next capture's DROPPED tells whether to repeat it.
A captured DROPPED = 1 means that an earlier launch was dropped. The host
then clears DROPPED through the STATUS instruction (bit 1 at Update-DR) and
repeats the access.

A capture and a pass are programmed in the following order.

1. Shift 32 bits out of the IDCODE register after Test-Logic-Reset and check
   0x10BB1001.
2. Select STATUS (0011) and scan it until CORE_IN_RESET reads 0, then select
   HOST (0010).
3. Write CONFIG (0x0A01) with IRQ_CAPTURE, IRQ_PASS and TRIG_ENABLE as
   needed.
4. Write START_CAPTURE to COMMAND (0x0A00), or let a rising edge of TRIG
   start the capture. It lasts about 65,474 SCLK periods (32.0 ms at
   2.046 MHz).
5. While the capture runs, write the reference correlator (0x0A10 to 0x0A15)
   and each channel's six configuration registers (0x0C00 + 16 x channel,
   offsets 0 to 5).
6. When IRQ rises or STATUS (0x0A02) shows CAPTURE_DONE, write CLEAR_DONE
   and START_PASS to COMMAND in one write. The pass takes 9,360 CLK cycles
   (66.9 us at 140 MHz).
7. When PASS_DONE is set, read each channel's results (offsets 8 to 13),
   WANDER (0x0A18), PHASE0 (0x0A19) and PASS_CYCLES (0x0A03), and check that
   REJECTED and DROPPED of STATUS (0x0A02) are 0.
8. Write CLEAR_DONE to lower IRQ before the next capture.

A start command while BUSY is 1 is rejected and sets REJECTED. Configuration
written during a pass takes effect at the next START_PASS, so the next pass
can be set up while results are read.

7. Errata
=========

The weaknesses below are known from the RTL and the pad cells, and are not
corrected in this design. Each has a workaround for the host or the board.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - item
     - weakness
     - workaround
   * - E1
     - A HOST launch followed by TRST_N within about one CLK period of the
       TCK edge that ends Update-DR gives a request pulse shorter than a CLK
       period. The clk half may never sample it, and the access is then lost
       with neither DROPPED bit set, since TRST_N also clears PENDING. A later
       TRST_N is seen and the access is either carried out or dropped with
       DROPPED set in STATUS (0x0A02). Fixed in release 1.5 in the RTL:
       TRST_N lowers the request only on the next TCK rise, so the clk half
       always sees it (specification, section 3.2).
     - Release 1.4 and earlier: assert TRST_N only when no access is pending,
       that is after a scan of HOST has captured PENDING = 0. Where TRST_N
       can come at any time, repeat the last access after it. Configuration
       writes and reads can be repeated as they are, and before repeating a
       COMMAND write the host reads STATUS (0x0A02) to see whether the
       operation has started. Release 1.5 needs no workaround for E1.
   * - E2
     - A capture ends only after word 2,045 has been written, and nothing
       times it out. If SCLK stops before the last word, FE_EN and BUSY
       stay high, every start command is rejected, and only RST_N ends the
       capture. The latency probe has no timeout either. It does not wait
       for SCLK, since it starts only when no capture or pass runs and its
       one estimate read has priority over the host port, so it ends 4 cycles
       after its request.
     - Watch CAPTURE_WORDS (0x0A06), which counts the words written. At
       2.046 MHz a word takes 15.6 us. When the count stops for several word
       times, pulse RST_N for at least 400 ns and program the registers
       again. The SRAM contents and the TAP are kept.
   * - E3
     - Each channel's profile ramp register, the running sum of the
       interpolation slope, is not cleared at the start of a pass. It returns
       to 0 only because replay words 2,040 to 2,045 restart it with a zero
       slope. Every functional pass runs to word 2,045 and RST_N clears it,
       but a test mode can leave it at any value (a scan load or a capture
       cycle writes it). The next pass then corrects samples 0 to 255 (words
       0 to 7) by that value, until the restart at word 8. Fixed in release
       1.3 by a metal-only change on spare cells, and in release 1.4 in the
       RTL: the pass start clears the register, ahead of the first group.
     - Release 1.2 and earlier: pulse RST_N after any use of TEST_MODE and
       before the first functional pass. Release 1.3 and later need no
       workaround for E3.
   * - E4
     - In the test modes the RST_N pad replaces the sclk-domain reset, so the
       sample counter, the packing register and the buffer slot pointer of
       the sclk domain are not reset between captures (specification,
       section 3.1). The first word written may hold samples from before
       FE_EN rose, and snapshot word 0 may lie up to three words away from
       the first word packed after FE_EN rises. The words of the snapshot
       are still consecutive.
     - Take snapshots for functional use with TEST_MODE low. A test-mode
       pattern that captures samples must find word 0 by its content within
       three words, as the chip testbench does.
   * - E5
     - TDO's tri-state pad (sg13g2_IOPadTriOut16mA) has delay tables up to
       10 pF, and its pad pin adds 0.25 pF of its own to the 10 pF board
       load, so TDO's delay at the full board load lies 2.5% beyond the
       tables. Every tri-state pad of the kit ends at 10 pF. Sign-off lists
       it as open, and the 25 ns TDO budget is met on the extrapolated delay.
     - Keep the board's load on TDO, trace and the next device's TDI
       together, at 9.75 pF or less, where the pad's tables hold.
   * - E6
     - A scan load or capture cycle can leave a channel's datapath clock
       stopped with a replay word part-way through its four groups. When the
       next pass starts the clock, those leftover groups issue first and
       reach the correlation sums after the pass has cleared them, so the
       pass's results are wrong. Found by analysis and a channel-level
       simulation, not by the chip testbench. Fixed in release 1.4: the
       pass start clears the group count and every valid bit of the
       datapath, and the results add only while the channel runs.
     - Release 1.3 and earlier: pulse RST_N after any use of TEST_MODE and
       before the first functional pass, as for E3. Release 1.4 needs no
       workaround for E6. A scan test still leaves every register, the
       configuration included, at the values it shifted in, so the host
       programs the registers again before a functional pass.
   * - E7
     - The tck half sampled the RST_N pad on rising TCK edges, so a RST_N
       pulse with no rising TCK edge inside it, such as a 400 ns pulse with
       TCK below 2.5 MHz or stopped, never reached core_in_reset. The clk half then took
       up the pending access unserved on leaving reset, the tck half took that
       as its completion, and the access was lost with no DROPPED bit set. A
       read returned the previous read's data. Fixed in release 1.5 in the
       RTL: RST_N clears a reset mark that the next TCK rise sets, and the
       synchronizer samples the mark (specification, section 3.2). With one
       rising TCK edge inside the pulse, core_in_reset rose only after RST_N
       had ended. An access launched in between was carried out and also
       flagged in DROPPED, so a host that repeats a flagged access ran it
       twice. In release 1.5 the clk half serves no request after RST_N until
       it has seen core_in_reset rise and fall, and such an access is only
       dropped and flagged.
     - Release 1.4 and earlier: apply RST_N only when no access is pending,
       or keep TCK running and hold RST_N for at least three TCK periods.
       Release 1.5 needs no workaround for E7.
   * - E8
     - A HOST access whose request is high when a RST_N pulse ends, followed
       by TRST_N before the tck half's reset entry (up to the third TCK rise
       after RST_N began), was lost with neither DROPPED bit set. TRST_N
       cancels the reset entry that flags the access in DROPPED of HOST, and
       the clk half set status DROPPED only outside its reset exit state.
       Fixed in release 1.5 in the RTL: the clk half sets status DROPPED for
       every request that it sees with TRST_N in its reset exit state
       (specification, section 3.2).
     - Release 1.4 and earlier: apply RST_N only when no access is pending,
       as for E7, or assert TRST_N after a RST_N only once STATUS has read
       CORE_IN_RESET = 0. Release 1.5 needs no workaround for E8.
   * - E9
     - The flag of a dropped access lived in the domain of the reset that
       dropped it, and the other reset cleared it. A HOST access met by
       TRST_N within about two CLK periods of its launch, and then by a
       RST_N that did not overlap TRST_N, was lost with neither DROPPED bit
       set. The clk half dropped the request for TRST_N and set status
       DROPPED, and RST_N cleared that bit with the rest of the clk domain.
       In the same way a TRST_N after the tck half's reset entry cleared
       the DROPPED of HOST that the entry had set. Fixed in release 1.7 in
       the RTL: both flags are cleared only by the host or by RST_N and
       TRST_N low together, so neither reset alone clears the other's flag
       (specification, section 3.2).
     - Release 1.6 and earlier: read STATUS (0x0A02) and HOST after a reset
       that may have met an access and before applying the other reset, or
       repeat the last access once both resets have ended. Release 1.7
       needs no workaround for E9.

8. Spare cells and decap
========================

Both levels carry spare cell groups for metal-only fixes. The channel's
groups are inside its block, so each of the four channel instances has its
own. A group is placed in two abutting rows and contains the cells below.

=================== ===== ===================================================
cell                count use
=================== ===== ===================================================
sg13g2_dfrbpq_1     2     flip-flop with asynchronous reset
sg13g2_nand2_1      3     two-input NAND
sg13g2_nor2_1       3     two-input NOR
sg13g2_inv_1        2     inverter
sg13g2_a21oi_1      1     AND-OR-invert
sg13g2_o21ai_1      1     OR-AND-invert
sg13g2_mux2_1       1     two-input multiplexer
sg13g2_xor2_1       1     two-input XOR
sg13g2_tielo        4     ties the group's inputs low, at most 8 each
sg13g2_tiehi        1     free, for an input that a fix needs high
=================== ===== ===================================================

Every spare input, clock and reset included, is tied low by a tie cell of
its own group, every output is left open, and no spare is on a scan chain, so
the flip-flops are held in reset. The cells are named
``spare_<column>_<row>_<cell>_<index>`` after their grid point, and the tie
nets ``spare_<column>_<row>_tie_<index>``. Every spare instance and tie net
is fixed and dont_touch, so a fix lifts dont_touch on the cells it uses,
disconnects their inputs from the tie net and connects them, then reroutes
the changed nets. The groups lie on a 200 um grid over the rows, with more
groups beside the macros, so that every row site has a group within 150 um.
``scripts/spare_list.py`` lists them by level and region into
``build/handoff/spare_cells.txt`` and fails on a spare whose input, output or
supply is not as described. The groups were sized for a fix of the order of
clearing a 24-bit register at the start of a pass in each channel, such as
the profile ramp register of erratum E3, plus a small counter at the chip.

Release 1.3 used 44 of the channel's spare cells for its metal-only E3 fix,
in the five groups near the profile ramp register, with no spare flip-flop
and no tie-high cell. Release 1.4 is a new layout with the fix in the RTL, so
every spare cell of both levels is free again.

Wherever four sites or more are free, the rows are filled with decap cells
(sg13g2_decap_8 and sg13g2_decap_4), and the rest with plain fill. The decap
cells hold the nominal capacitance given in ``doc/decap_cells.txt``, which
``scripts/decap_cap.py`` measures in ngspice, and ``scripts/decap_report.py``
gives their count and capacitance for a database. The keep-out holds none.
