.. ===========================================================================
.. interface.rst : pads, TAP and register map of Organdyne-BB
.. ===========================================================================

=============================
Organdyne-BB interface
=============================

1. Pads
=======

The die has 48 pads in QFN-48 package order, counter-clockwise from pin 1 at
the top of the west side. Inputs use sg13g2_IOPadIn, outputs
sg13g2_IOPadOut16mA and TDO sg13g2_IOPadTriOut16mA. Every output drives 10 pF.

=== ========= ====== ==== ==================================================
pin name      type   side function
=== ========= ====== ==== ==================================================
1   IOVSS     supply W    I/O ground
2   SCLK      in     W    front-end sample clock
3   VDD       supply W    core supply
4   SI        in     W    I sample, valid at SCLK rising
5   IOVDD     supply W    I/O supply
6   SQ        in     W    Q sample, valid at SCLK rising
7   VSS       supply W    core ground
8   FE_EN     out    W    front-end enable, high during a capture
9   IOVSS     supply W    I/O ground
10  CLK       in     W    core clock, 140 MHz
11  VDD       supply W    core supply
12  RST_N     in     W    core reset, active low
13  IOVDD     supply S    I/O supply
14  TCK       in     S    test clock
15  VSS       supply S    core ground
16  TMS       in     S    test mode select
17  IOVSS     supply S    I/O ground
18  TDI       in     S    test data in
19  VDD       supply S    core supply
20  TDO       tri    S    test data out, driven in Shift-IR and Shift-DR
21  IOVDD     supply S    I/O supply
22  TRST_N    in     S    TAP reset, active low
23  VSS       supply S    core ground
24  TRIG      in     S    capture trigger, asynchronous
25  IOVSS     supply E    I/O ground
26  TEST_MODE in     E    scan test mode
27  VDD       supply E    core supply
28  SCAN_EN   in     E    scan shift enable
29  IOVDD     supply E    I/O supply
30  SCAN_IN0  in     E    scan chain 0 input
31  VSS       supply E    core ground
32  SCAN_IN1  in     E    scan chain 1 input
33  IOVSS     supply E    I/O ground
34  SCAN_IN2  in     E    scan chain 2 input
35  VDD       supply E    core supply
36  SCAN_IN3  in     E    scan chain 3 input
37  IOVDD     supply N    I/O supply
38  SCAN_OUT0 out    N    scan chain 0 output
39  VSS       supply N    core ground
40  SCAN_OUT1 out    N    scan chain 1 output
41  IOVSS     supply N    I/O ground
42  SCAN_OUT2 out    N    scan chain 2 output
43  VDD       supply N    core supply
44  SCAN_OUT3 out    N    scan chain 3 output
45  IOVDD     supply N    I/O supply
46  IRQ       out    N    interrupt, high while an enabled done flag is set
47  VSS       supply N    core ground
48  BUSY      out    N    high during a capture, a pass or a probe
=== ========= ====== ==== ==================================================

IRQ, BUSY and FE_EN are registered on clk. In the RTL the scan buses are
SCAN_IN[3:0] and SCAN_OUT[3:0], and TEST_MODE and SCAN_EN must be 0 in
functional operation.

2. TAP
======

2.1 Controller
--------------

The TAP follows IEEE 1149.1 with the standard 16-state controller. TMS and TDI
are sampled on the rising edge of TCK. TDO changes on the falling edge and is
driven only in Shift-IR and Shift-DR, so that boards can chain it into the
front-end's TAP. Data shifts least significant bit first. TRST_N, or five TCK
cycles with TMS high, puts the controller in Test-Logic-Reset, which loads
IDCODE into the instruction register. Test-Logic-Reset reached by TMS alone
leaves RDATA, PENDING, DROPPED and an access in flight unchanged.

2.2 Instructions
----------------

The instruction register is 4 bits. Capture-IR loads 0001.

====== ======== ====== ===================================================
code   name     length data register
====== ======== ====== ===================================================
0001   IDCODE   32     device identification, 0x10BB1001
0010   HOST     82     host access to registers and memories
0011   STATUS   8      crossing and core status
1111   BYPASS   1      bypass; every other code also selects BYPASS
====== ======== ====== ===================================================

The IDCODE value holds version 1 in bits [31:28], part number 0x0BB1 in bits
[27:12], manufacturer field 0 in bits [11:1] and 1 in bit 0.

2.3 HOST register
-----------------

Update-DR of HOST launches one access when GO is 1.

======= ======== =======================================================
bits    field    at Update-DR
======= ======== =======================================================
[63:0]  WDATA    write data
[79:64] ADDR     word address (section 3)
[80]    WRITE    1 for a write, 0 for a read
[81]    GO       1 launches the access, 0 launches nothing
======= ======== =======================================================

Capture-DR of HOST loads the result of the last access.

======= ============= ==================================================
bits    field         at Capture-DR
======= ============= ==================================================
[63:0]  RDATA         read data of the last completed read, 0 after
                      TRST_N
[64]    PENDING       an access is launched and not yet completed
[65]    DROPPED       sticky: a launch was dropped, 0 after RST_N and
                      TRST_N low together
[66]    CORE_IN_RESET the clk domain is held in reset
[81:67] 0
======= ============= ==================================================

A launch while PENDING or CORE_IN_RESET is 1 is dropped and sets DROPPED. An
access completes within 40 CLK cycles of its launch when the core is idle, in
a capture or in a pass, and PENDING falls within four TCK cycles after that.
A read is therefore done in two scans: the first launches it, the second
captures RDATA, with at least 10 TCK cycles between the two Update-DR and
Capture-DR states.

2.4 STATUS register
-------------------

====== =============== ============================================
bit    field           at Capture-DR
====== =============== ============================================
0      PENDING         as in HOST
1      DROPPED         as in HOST
2      CORE_IN_RESET   as in HOST
3      BUSY            sequencer busy, synchronized to TCK
4      IRQ             interrupt, synchronized to TCK
5      CAPTURE_ACTIVE  synchronized to TCK
6      PASS_ACTIVE     synchronized to TCK
7      0
====== =============== ============================================

At Update-DR, a 1 in bit 1 clears DROPPED. Other bits are ignored.

3. Host address map
===================

Addresses are 16-bit word addresses, and each word is 64 bits. Reads of
unmapped addresses return 0, writes to them are ignored, and both complete.

=============== ====== ================================================
address         access contents
=============== ====== ================================================
0x0000-0x07FF   R/W    snapshot word w at address w (bank w/256)
0x0800-0x08FF   R      epoch buffer entry, I in [23:0], Q in [47:24]
0x0900-0x097F   R      profile point, [15:0]
0x0A00-0x0A06   R/W    sequencer registers (section 4)
0x0A10-0x0A15   R/W    reference correlator configuration (section 5)
0x0A18-0x0A19   R      estimator results (section 6)
0x0C00-0x0C7F   R/W    channel ch at 0x0C00 + 16 x ch (section 5)
=============== ====== ================================================

Channel slots from N_CHANNELS to 7 are unmapped. Registers narrower than 64
bits read 0 in the unused bits. Every register resets to 0 on RST_N.

4. Sequencer registers
======================

========= ============= ====== ==================================================
address   name          access fields
========= ============= ====== ==================================================
0x0A00    COMMAND       W      [0] START_CAPTURE, [1] START_PASS, [2] PROBE,
                               [3] CLEAR_DONE, [4] CLEAR_ERRORS; reads 0
0x0A01    CONFIG        R/W    [0] IRQ_CAPTURE, [1] IRQ_PASS, [2] TRIG_ENABLE
0x0A02    STATUS        R      [0] BUSY, [1] CAPTURE_ACTIVE, [2] PASS_ACTIVE,
                               [3] PROBE_ACTIVE, [4] CAPTURE_DONE,
                               [5] PASS_DONE, [6] IRQ, [7] REJECTED,
                               [8] DROPPED, [31:16] PASS_COUNT
0x0A03    PASS_CYCLES   R      [15:0] length of the last pass in CLK cycles
0x0A04    PROBE_ADDR    R/W    [10:0] snapshot word read by PROBE
0x0A05    LATENCY       R      [7:0] cycles measured by the last PROBE
0x0A06    CAPTURE_WORDS R      [11:0] words written by the current or last
                               capture
========= ============= ====== ==================================================

START_CAPTURE, START_PASS and PROBE start their operation when BUSY is 0. A
start while BUSY is 1, or a write with more than one of them set, is rejected
and sets REJECTED, and the operation in progress is not affected. A rising
edge of TRIG, synchronized to CLK, acts as START_CAPTURE when TRIG_ENABLE is 1.
CAPTURE_DONE and PASS_DONE stay set until CLEAR_DONE or RST_N. CLEAR_ERRORS
clears REJECTED and DROPPED, and both clears act whatever else the write
holds. RST_N alone leaves DROPPED set, so that a request dropped for TRST_N
is still flagged after a RST_N that follows. RST_N and TRST_N low together
clear it. IRQ is high while
(CAPTURE_DONE and IRQ_CAPTURE) or (PASS_DONE and IRQ_PASS). DROPPED is set when
the clk half of the host crossing drops a request that is high while it sees
TRST_N and that it has not served (specification section 3.2). A request
lost to RST_N alone is flagged in DROPPED of the HOST register instead, at
any TCK rate, and on the third TCK
rise after TCK restarts if it was stopped. A HOST capture on that rise still
reads DROPPED = 0 with CORE_IN_RESET = 1. PASS_COUNT counts completed passes, and its
bit 0 before a pass selects that pass's half of the epoch buffer.

5. Correlator configuration and results
=======================================

Each channel, and the reference correlator at 0x0A10, has the same six
configuration registers. They take effect at the next START_PASS. A write
during a pass is stored and does not affect the pass in progress. Each reads
back as written. The reference correlator has no ENABLE bit, so bit 8 of its
CTRL reads 0, and no results at these addresses.

====== =========== ======================================================
offset name        fields
====== =========== ======================================================
0      CTRL        [4:0] PRN minus 1, [8] ENABLE
1      CODE_PHASE  [31:22] chip0, [21:0] frac0, in 2^-22 chip
2      CODE_RATE   [31:0] code phase step a sample, 2^-22 chip, below
                   0x0028_0000
3      CARR_PHASE  [31:0] carrier phase at sample 0, 2^-32 turn
4      CARR_FREQ   [31:0] carrier phase step a sample, 2^-32 turn
5      DATA        [16:0] first boundary sample B, [24] d0, [25] d1, [26] d2
8      EI          early I sum, 24 bits, sign-extended to 64
9      EQ          early Q sum
10     PI          prompt I sum
11     PQ          prompt Q sum
12     LI          late I sum
13     LQ          late Q sum
====== =========== ======================================================

Results are cleared at the start of a pass and hold their final values from
the end of the pass until the next one starts. Read during a pass, a result
returns its partial sum so far. The arithmetic is given in the specification,
section 5.

6. Estimator results
====================

======= ======= ==========================================================
address name    fields
======= ======= ==========================================================
0x0A18  WANDER  [23:0] unwrapped wander u(127) of the last pass, 2^-16
                turn, sign-extended to 64
0x0A19  PHASE0  [15:0] phase a(0) of epoch 0 of the last pass
======= ======= ==========================================================

7. Requests that meet
=====================

The outcome where two requests meet on one bank, address or resource is given
below.

=========================================== ==================================================
case                                        outcome
=========================================== ==================================================
capture and host on one bank in one cycle   capture first, host one cycle later; a host read
                                            of the same word returns the captured word, a
                                            host write overwrites it
replay or estimate and host on one bank     replay or estimate first; the host waits
replay and estimate on one bank             never happens in a pass (section 6 of the
                                            specification); the estimate request would be
                                            denied
host write to the snapshot during a pass    carried out; whether the pass reads the old or
or a capture                                new word is not specified
host read of profile point e in the cycle   the read is held one cycle and returns the new
the estimator writes point e                point; port B never reads the address that port A
                                            writes in the same cycle
host read of the epoch buffer while the     the estimator's write goes first; the host waits
estimator writes it
profile broadcast and host on port B        broadcast first; the host waits
start command while BUSY                    rejected, REJECTED set, running operation goes on
two start bits in one COMMAND write         rejected, REJECTED set
CLEAR_DONE in the cycle in which            the flag stays set
CAPTURE_DONE or PASS_DONE is set
CLEAR_ERRORS in the cycle in which REJECTED the flag stays set
or DROPPED is set, a rejected start in the
same COMMAND write included
channel configuration write during a pass   stored, used from the next pass
HOST launch while PENDING                   dropped, DROPPED set
HOST launch while CORE_IN_RESET             dropped, DROPPED set
RST_N during a host access                  an access not finished in the clk half is dropped;
                                            DROPPED of HOST is set whenever RST_N makes
                                            core_in_reset rise while the request is high, at
                                            any TCK rate and with TCK stopped, so an access
                                            that finished just before may also be flagged
HOST launch after RST_N, up to the third    dropped, DROPPED set; never carried out, even
TCK rise after it ends                      where core_in_reset rises after the launch
TRST_N during a host access                 the tck half clears and lowers the request on the
                                            next TCK rise; the clk half finishes an access
                                            already started and drops one not yet started,
                                            setting status DROPPED, however soon after the
                                            launch TRST_N falls; a read so finished returns
                                            no word, since RDATA clears with the tck half,
                                            and the host repeats it
DROPPED set, then the other reset alone     the flag is kept: TRST_N alone leaves DROPPED of
                                            HOST, and RST_N alone leaves status DROPPED, until
                                            the host clears it
RST_N and TRST_N together                   both halves clear; an access not finished is lost
                                            and no flag is left, and both DROPPED flags clear
=========================================== ==================================================
