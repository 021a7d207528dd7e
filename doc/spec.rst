.. ===========================================================================
.. spec.rst : Organdyne-BB functional and physical specification
.. ===========================================================================

====================================
Organdyne-BB correlator specification
====================================

1. Design
=========

Organdyne-BB is a GNSS L1 C/A snapshot correlator in IHP SG13G2. It captures
32 ms of 1-bit I/Q samples at 2.046 Msps from an RF front-end, estimates the
oscillator's phase wander from one strong satellite, and replays the snapshot
through N_CHANNELS correlator channels with that phase removed. The core runs
at 140 MHz. A host reaches every register and every snapshot word through an
IEEE 1149.1 TAP. The die has 48 pads in a QFN-48. Pads, registers and the TAP
are given in the interface specification (doc/interface.rst).

The snapshot is 65,472 samples. Samples pack 32 to a 64-bit word, and bits 2k
and 2k+1 of a word hold the I and Q bits of sample k of that word. The 2,046
words fill banks 0 to 7 in order, 256 words a bank, so bank 7 holds 254 words.
Sample n is bit pair n mod 32 of word n / 32, and word w lies in bank w / 256 at
bank address w mod 256.

N_CHANNELS is a package constant of the chip (obb_pkg), planned at 6 and
accepted from 4 to 8. Pass time does not depend on it.

2. Levels, clocks and modes
===========================

The design is signed off at two levels.

======== ============ ========================================================
level    top module   contents
======== ============ ========================================================
channel  obb_channel  one correlator channel, hardened, placed N_CHANNELS times
chip     obb_chip     pad ring, ten SRAMs, crossbar, estimator, capture, TAP,
                      sequencer, host interface, channel instances
======== ============ ========================================================

Three clocks enter at pads. All three are asynchronous to each other.

====== ===== ======================================= ===========================
clock  pad   period                                  domain
====== ===== ======================================= ===========================
clk    CLK   7.142 ns in func, 40 ns in shift and    everything but sample
             capture                                 packing and the TAP
sclk   SCLK  488.8 ns, or 30.547 ns for factory load sample packing
tck    TCK   100 ns                                  TAP and its data registers
====== ===== ======================================= ===========================

The constraints have three modes.

======== ========= ======= =============================================
mode     TEST_MODE SCAN_EN clocks
======== ========= ======= =============================================
func     0         0       clk, sclk and tck at their own pads
shift    1         1       clk at 25 MHz drives every flip-flop
capture  1         0       clk at 25 MHz drives every flip-flop
======== ========= ======= =============================================

In both test modes a clock mux at the root of the sclk and tck domains selects
clk, so every flip-flop is on clk and on a scan chain. The TAP's falling-edge
flip-flops then run on the falling edge of clk.

2.1 Clock gating
----------------

Release 1.3 drew 45.57 mW on the sign-off workload (test=workload) at 140 MHz
and the typical corner. Of that, the chip's own clock network took 15.05 mW
and its 3,075 flip-flops 14.97 mW, almost all of it internal power at the
clock pins of the 2,620 on clk, while no register group of the chip's own
area loaded a new value in more than 5.2% of the workload's cycles (runs/power_breakdown_1.3.txt and
runs/load_share_1.3.txt, from run S14). From release 1.4 every register
group of eight flip-flops or more that loads under an enable runs on a clock
gate of its own, opened by exactly the condition under which it loads.

Each gate is an obb_clock_gate, which wraps sg13g2_slgcp_1. The cell latches
GATE | SCE while CLK is low and passes the next rising edge only if the latch
holds 1. SCE is SCAN_EN, so every gate is open in shift. The gate of each
channel's datapath clock works the same way. The table gives the gates of
the chip's own area with the share of workload cycles in which each opens,
measured by tests/load_share/run.sh on the release 1.4 RTL. The saving is
what the gated flops and their share of the clock tree drew in release 1.3
(4.87 uW a flop and 3.71 uW a sink with sg13g2_buf_4 leaves, both averaged
over all 3,075 flip-flops), less the share in which the gate is open. It is
an upper estimate, since the trunk above the gates keeps running and the
gates draw power of their own. The measured figure is the sign-off power of
the release run.

================================== ============================= ===== ====== ======
gate                               enable                        flops open   saving
================================== ============================= ===== ====== ======
u_xbar.u_bank0..7.u_gate_read_data a read of the bank             8x64 0.29%   4.38
u_xbar.u_gate_requests             any port request, or a bank    120  3.33%   1.00
                                   still enabled
u_xbar.u_gate_capture_data         capture request                 64  0.38%   0.55
u_xbar.u_gate_host_data            host request                    64  0.002%  0.55
u_xbar.u_gate_replay_data          replay hit or replay valid      64  2.28%   0.54
u_xbar.u_gate_estimate_data        estimator hit or valid          64  2.28%   0.54
u_xbar.u_gate_host_read_data       host hit or host valid          64  0.004%  0.55
u_capture.u_gate_capture_port      capture start or word_ready     88  0.38%   0.75
u_hostif ... u_gate_request        host request start              81  0.028%  0.69
u_hostif ... u_gate_read_result    host read done                  64  0.018%  0.55
u_estimator.u_gate_host_request    est_host_req                    42  0.004%  0.36
u_estimator.u_gate_config          host write to the estimator    153  0.001%  1.31
u_estimator.u_gate_pass            est_start                       35  0.001%  0.30
u_estimator.u_gate_input           est_rvalid                      75  1.14%   0.64
u_estimator.u_gate_epoch_sums      valid_3                         22  4.56%   0.18
u_estimator.u_gate_epoch_read      host epoch read                 48  0.002%  0.41
u_estimator.u_gate_phase           CORDIC done, profile write or   97  0.14%   0.83
                                   unwrap step
u_estimator.u_gate_host_epoch      host epoch request               8  0.002%  0.07
u_estimator.u_gate_host_read       host read                       49  0.004%  0.42
u_estimator.u_cordic.u_gate_       start, busy or done            109  2.07%   0.92
rotation
u_profile.u_gate_read_data         broadcast or host read          16  1.14%   0.14
u_profile.u_gate_points            broadcast data                  32  1.14%   0.27
u_profile.u_gate_host_read         host data                       16  0.002%  0.14
u_seq.u_gate_probe_addr            host write to PROBE_ADDR        11  0       0.09
u_seq.u_gate_pass_cycle            pass start or pass active       15  5.21%   0.12
u_seq.u_gate_pass_record           pass end                        30  0.001%  0.26
u_seq.u_gate_estimate              pass or probe start, estimate   23  1.14%   0.20
                                   request
u_seq.u_gate_replay                pass start or replay request    22  1.14%   0.19
u_seq.u_gate_probe                 probe active                    16  0       0.14
u_seq.u_gate_host_read             sequencer host request          31  0.002%  0.27
================================== ============================= ===== ====== ======

Savings are in mW. The 37 gates hold 2,035 of the 3,075 clk flip-flops, and
the estimate of their saving is 17.3 mW. Left free are the code and carrier
generators of the estimator (371 flip-flops, which are source files of the
channel too and take no scan enable there), the pipeline registers that load
every cycle, groups of fewer than eight flip-flops, every synchronizer, and the
sclk and tck domains (452 flip-flops at 32.7 MHz and 10 MHz).

A gate is placed by global placement among its registers, since its output
net has all of them as loads, and the flow moves no gate by hand. The rules
below hold for every gate.

* Enable timing. Each enable is a register output or a few gates after one,
  and must settle before the rising edge at the gate's CLK pin, which comes
  one subtree earlier than at its registers. Sign-off times this as a clock
  gating check in every mode.
* Clock tree. The tree builder takes each gate's CLK pin as a sink of the
  clk tree, balanced with the free registers, and builds a subtree below
  the gate, but it does not count that subtree when it balances. A gated
  register is therefore clocked later than a free one, by the gate's delay
  and its subtree. After the clock tree stage of trial run T4 the free
  registers' latency at the slow corner lay between 2.30 and 3.16 ns, the
  gates' CLK pins between 2.19 and 2.83 ns and the gated registers between
  2.77 and 4.09 ns. Setup is timed with that skew in every mode, and hold
  repair at the fast corner, in func and again in shift and capture, covers
  the paths from free into gated registers (575 hold buffers in T4, against
  492 in release 1.3).
* Scan. SCAN_EN opens every gate in shift, so the chains shift as before,
  and hold in shift is repaired in a flow step of its own. In capture
  SCAN_EN is 0, so a gated flip-flop captures only where its enable is true
  in the capture cycle. The capture check compares every scan flip-flop of
  the netlist, gated ones included, with the RTL clocked from the same state.
* Reset. Every register keeps its asynchronous reset, which acts with its
  gate closed.
* Crossings. The clk half's read result (rdata_q) crosses to tck as before,
  qualified by the handshake. It now loads only when a read completes, which
  leaves it stable for longer.
* Read pipeline. The bank output registers load only at edge 2 of a read
  (section 7), from a gate opened by the registered read flag. In every
  other cycle the hit flags mask them, so the 4-cycle latency and every
  port's data are unchanged. The SRAM's own clock must run in cycles when
  that gate is closed, so the flow hangs each SRAM, the epoch and profile
  SRAMs included, on the net that feeds the gate of its output registers.
  Its clock then comes with the gate's CLK pin, up to one subtree ahead of
  its output registers, which only adds to the setup slack of edge 2. At
  edge 1 the bank request register, itself gated, launches up to one
  subtree late into the SRAM, where the address path has several ns to
  spare. ``scripts/clock_report.tcl`` fails an SRAM behind a gate, and
  ``scripts/check_latency.tcl`` times all four edges of every bank.

2.2 Clock tree
--------------

The tree builder clusters leaves of at most eight sinks within 50 um. In
release 1.3 every leaf was sg13g2_buf_8, the largest buffer offered. From
release 1.4 the leaves are sg13g2_buf_4. On release 1.3's placement this took
the chip's clock buffers from 14.58 to 11.45 mW and a channel's from 1.42 to
1.11 mW, while hold still closed after repair. sg13g2_buf_2 leaves gave
10.11 mW at the chip but left hold at -0.161 ns after repair, so they are
not used.

Three steps follow the tree builder at the chip (``flow/scripts/clock_sinks.tcl``,
settings in ``flow/chip.mk``):

- The leaves of the top tree drive no register. They drive the clock gates,
  the channel blocks, the SRAMs' branch buffers and the clock muxes of sclk
  and tck, a few sinks up to 750 um apart. As sg13g2_buf_4 they left up to
  0.69 ns of slew at the gates' clock pins at the slow corner on layout S18,
  which made each gate switch late. They are sg13g2_buf_16
  (CTS_TOP_LEAF_BUFFER), twelve cells in all.
- Registers further than 150 um from their clock buffer get a buffer of their
  own (CTS_SINK_REACH), one for each group of such registers within 150 um of
  each other. On S18 a branch of the sclk tree drove two registers 180 um away,
  with 171 ps of clock slew at typ against the 150 ps limit.
- A clock buffer that drives more than eight loads, the Liberty fanout limit,
  has its loads split among buffers of eight or fewer (CTS_FANOUT_SPLIT). The
  H-tree below the estimator's input gate collapsed on S18, and its root drove
  all sixteen of its level-four buffers.

On S18's placement, these steps leave no register clock pin over 0.15 ns of
slew at the slow corner by the placement estimate (26 pins over, gate pins
included, before), and the gates' clock slew at the slowest falls from 0.54
to 0.26 ns. Setup and hold after the tree's repair are unchanged (+0.369 ns
and +0.073 ns).

Legalization can still move a register beyond that reach. The ECO rounds
therefore give every register clock pin with more than 0.20 ns of slew at the
slow corner a buffer beside its register. Slews at slow run about 1.41 times
those at typ on this chip, so 0.20 ns keeps the 150 ps limit at typ.

3. Resets
=========

3.1 Reset sources
-----------------

RST_N resets the clk and sclk domains. It is asserted asynchronously and
released through a two-stage reset synchronizer in each domain. TRST_N resets
the TAP and the tck half of every crossing, asynchronously, and is released
without a synchronizer because TMS is held high while it is released. The
host crossing's request level is the exception (section 3.2).

The sclk domain is also held in reset whenever no capture is active. Its reset
is asserted asynchronously when the clk domain clears its capture-active flag,
and released through the sclk-domain synchronizer. The first two rising SCLK
edges after FE_EN rises are therefore taken by the synchronizer and dropped,
and sample 0 of a capture is taken on the third rising SCLK edge after FE_EN
rises.

In the test modes a mux after each reset synchronizer selects the RST_N pad
instead, so no scan flip-flop drives a reset during shift. The tester holds
RST_N high in shift. The sclk domain is then not reset between captures, so a
capture in a test mode may start up to three words away from the first word
packed after FE_EN rises.

Every flip-flop with an asynchronous reset resets to 0. A register whose reset
value has ones stores the value inverted in those bits.

3.2 Crossings between tck and clk
---------------------------------

Host accesses cross between tck and clk in a four-phase handshake. The tck half
drives a request level (req_level) and the clk half drives an acknowledge level
(ack_level). Each half of the crossing is reset by its own domain's reset.
Two tck flip-flops are the only ones cleared asynchronously by RST_N: the
reset mark, which records RST_N for the tck half, and the request level, which
is cleared at once only when RST_N and TRST_N are low together, as at
power-up. An access passes through the following phases.

===== ====== ==================================================================
phase domain event
===== ====== ==================================================================
1     tck    Update-DR of HOST with GO set stores the access and raises the
             request. PENDING rises with it.
2     clk    The synchronized request is high and the acknowledge is low. The
             clk half carries out the access and raises the acknowledge when
             it completes.
3     tck    The synchronized acknowledge is high. The tck half stores the read
             data and lowers the request. PENDING falls with it.
4     clk    The synchronized request is low, and the clk half lowers the
             acknowledge.
===== ====== ==================================================================

The request falls on the fourth TCK edge after the acknowledge rises. The
acknowledge stays high for up to three more TCK cycles while phase 4 returns to
the tck half, and a launch in that time is dropped and flagged in DROPPED of
HOST even though PENDING reads 0. Two launches of HOST are at least one 82-bit
scan apart, so this can only happen to an access that takes nearly that long.

Each reset lowers only the level driven by its own half, to 0, and a falling
level never starts or completes an access. The two resets are handled as
follows.

* TRST_N clears the rest of the tck half at once and asserts core_in_reset
  through the clear of its synchronizer. core_in_reset lowers the request on
  the next TCK rise, so a request raised just before TRST_N stays high for the
  rest of that TCK period, or until TCK runs again, and the clk half always
  samples it. The clk half synchronizes TRST_N (two stages). While that
  synchronized reset is asserted, and in its reset exit state (below), the
  clk half copies the synchronized request into its acknowledge without
  acting on it. A request that it sees while TRST_N is
  seen is dropped this way, and the clk half sets the sticky DROPPED bit of
  the sequencer status. An access that the clk half has already started is
  finished, and its acknowledge then follows the lowered request.
* RST_N clears the reset mark, a tck flip-flop that every TCK rise sets. The
  tck half synchronizes the mark (two stages) into core_in_reset, so every
  RST_N pulse reaches core_in_reset on the second TCK rise after it begins,
  whatever the TCK rate, and after TCK restarts if it was stopped. That can be
  after RST_N has ended and the clk half has left reset, so the clk half
  synchronizes core_in_reset (two stages) and stays in its reset exit state
  until it has seen core_in_reset rise and fall again. While core_in_reset is
  asserted, Update-DR launches no access, a launch is dropped and flagged in
  the sticky DROPPED bit of the host data register, and the tck half holds the
  request at 0, the value that the acknowledge holds in reset. An access
  pending when RST_N makes core_in_reset rise is dropped and flagged the same
  way, and the clk half has not started it unless it started before RST_N
  began. TRST_N makes no such entry and leaves DROPPED of HOST as it is. A
  request that the clk half holds in its reset exit state when it sees
  TRST_N is therefore flagged in status DROPPED, as in the first item. In the
  test modes the synchronizer samples the RST_N pad instead, and the clk half
  leaves its reset exit state after one cycle.
* RST_N and TRST_N low together clear both levels at once and leave no flag.

Each DROPPED flag lives in the domain that sets it, but neither reset alone
clears it. DROPPED of HOST and status DROPPED are cleared asynchronously only
while RST_N and TRST_N are both low, and otherwise by the host's own clears.
A drop flagged for one reset is therefore still read after the other reset,
in either order and however soon it follows.

Each level and each reset state crosses through the stages given below, so a
change of a level caused by one reset reaches the other half no earlier than
that reset's synchronized state.

=============== ======== ====================================================
signal          stages   made of
=============== ======== ====================================================
req_level       4 clk    two-stage synchronizer and two delay stages
TRST_N          2 clk    two-stage synchronizer
ack_level       3 tck    two-stage synchronizer and one delay stage, with the
                         request register acting on the delayed value
RST_N state     2 tck    reset mark, cleared at once, and two-stage
                         synchronizer (core_in_reset)
core_in_reset   2 clk    two-stage synchronizer, read by the clk half's
                         reset exit
=============== ======== ====================================================

The data of an access (write flag, address, write data) is held stable in
tck-domain registers from the rising request until the acknowledge, and is
sampled in the clk domain only when the synchronized request rises. Read data
is held in clk-domain registers from the rising acknowledge until the next
access completes, and is sampled in the tck domain only after the synchronized
acknowledge.

3.3 What each reset alone does
------------------------------

========== ========================================= ==========================================
reset      domain in reset                           what the other domains show
========== ========================================= ==========================================
RST_N      clk and sclk: sequencer idle, channel and  TAP keeps running. The STATUS and HOST
           reference configuration 0, accumulators 0, registers capture core_in_reset = 1.
           FE_EN, BUSY and IRQ low. SRAM contents    Update-DR of HOST is dropped and sets
           and status DROPPED are kept.              DROPPED. A pending access is dropped
                                                     and sets DROPPED, at any TCK rate.
                                                     An access dropped so is never carried
                                                     out after RST_N ends.
TRST_N     tck: TAP in Test-Logic-Reset, IR holds    clk domain keeps running. A pass or
           IDCODE, TDO disabled, host request state  capture in progress completes. An access
           cleared, the request on the next TCK      not yet started in the clk half is
           rise. DROPPED of HOST is kept.            dropped and sets status DROPPED.
========== ========================================= ==========================================

3.4 Minimum reset lengths
-------------------------

Each length covers the synchronizers that must see the reset.

======= ======== =========================================================
reset   minimum  derivation
======= ======== =========================================================
RST_N   400 ns   six CLK periods (43 ns) for the clk half's four request
                 stages and its two-stage reset synchronizer, with margin.
                 The tck half's reset mark takes a pulse of any length
                 without a TCK edge, and the clk half serves no request
                 after reset until core_in_reset has risen and fallen, so
                 no TCK period enters the minimum. It holds at every TCK
                 rate up to 10 MHz and with TCK stopped. The sclk domain is
                 held in reset by its own clear
TRST_N  50 ns    three CLK periods (21.4 ns) for the clk-half synchronizer,
                 with margin
======= ======== =========================================================

After TRST_N ends, core_in_reset falls on the second TCK rise, long before a
scan can reach Update-DR. After RST_N ends, it falls on the third TCK rise,
and an Update-DR of HOST up to that rise is dropped and flagged, and is not
carried out. When the pulse holds fewer than two TCK rises, core_in_reset rises
only after RST_N ends, on the first or second rise. Software polls STATUS
until core_in_reset reads 0.

4. Units and data flow
======================

============== ========== =====================================================
unit           clock      function
============== ========== =====================================================
obb_capture    sclk, clk  samples SI and SQ on SCLK, packs 32 samples a word,
                          passes each word to clk through a two-word buffer
                          with a toggle synchronizer, writes it to the banks
obb_xbar       clk        four-port crossbar over eight banks, fixed-priority
                          arbitration per bank, bank output registers
obb_estimator  clk        reference correlator (prompt only), epoch buffer,
                          CORDIC, unwrap, residual write to the profile memory
obb_profile    clk        profile memory, broadcast of the two enclosing points
obb_channel    clk        C/A generator, code and carrier NCOs, interpolation,
                          data-bit wipe-off, early, prompt and late
                          accumulators, 8 samples a cycle
obb_seq        clk        capture and pass sequencing, FE_EN, BUSY, IRQ, TRIG,
                          latency probe
obb_tap        tck        16-state controller, 4-bit IR, data registers
obb_hostif     tck, clk   host access crossing and register decode
============== ========== =====================================================

Shared datapath units (obb_code_gen, obb_carrier_gen, obb_mixer) serve both the
channels and the estimator's reference correlator. SRAMs, clock gates, clock
muxes, synchronizers and pads sit behind wrappers (obb_sram_bank,
obb_sram_epoch, obb_sram_profile, obb_clock_gate, obb_clock_mux, obb_sync,
obb_reset_sync, obb_pad_*).

5. Correlator arithmetic
========================

This section defines every result bit. The channels and the estimator's
reference correlator use the same arithmetic, except that the reference has no
profile correction and computes the prompt only.

5.1 Samples
-----------

A sample bit b stands for the value 2b - 1, so 1 is +1 and 0 is -1. The I and
Q values of sample n are written sI(n) and sQ(n).

5.2 C/A code
------------

The code of PRN p (1 to 32) is the standard GPS C/A Gold code. G1 has the
polynomial 1 + x^3 + x^10 and G2 has 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10.
Both start at all ones. The chip is G1 stage 10 XOR the XOR of the two G2
stages of the PRN's tap pair.

The tap pairs are:

==== ===== ==== ===== ==== ===== ==== =====
PRN  taps  PRN  taps  PRN  taps  PRN  taps
==== ===== ==== ===== ==== ===== ==== =====
1    2,6   9    3,10  17   1,4   25   5,7
2    3,7   10   2,3   18   2,5   26   6,8
3    4,8   11   3,4   19   3,6   27   7,9
4    5,9   12   5,6   20   4,7   28   8,10
5    1,9   13   6,7   21   5,8   29   1,6
6    2,10  14   7,8   22   6,9   30   2,7
7    1,8   15   8,9   23   1,3   31   3,8
8    2,9   16   9,10  24   4,6   32   4,9
==== ===== ==== ===== ==== ===== ==== =====

Chip k (0 to 1022) is the chip after k shifts from the initial state, so chip
0 is the first chip of the code epoch, and the first ten chips of PRN 1 are
1100100000. A chip bit c stands for the value 1 - 2c.

5.3 Code NCO
------------

The code phase is counted in units of 2^-22 chip, modulo 1023 x 2^22. With
CODE_PHASE = {chip0[9:0], frac0[21:0]} and CODE_RATE = R (unsigned, below
0x0028_0000, which is 0.625 chip a sample), the phase of sample n is

    P(n) = (chip0 x 2^22 + frac0 + n x R) mod (1023 x 2^22)

A chip0 of 1023 acts as chip 0. The prompt, early and late chips of sample n
are code chips

    kP(n) = floor(P(n) / 2^22)
    kE(n) = floor((P(n) + 2^21) / 2^22) mod 1023
    kL(n) = floor((P(n) - 2^21) / 2^22) mod 1023

where the early and late replicas stand half a chip either side of the prompt,
and P(n) - 2^21 below zero wraps to chip 1022.

5.4 Carrier NCO
---------------

The carrier phase is counted in units of 2^-32 turn. With CARR_PHASE = C0 and
CARR_FREQ = F, both taken modulo 2^32,

    theta(n) = (C0 + n x F) mod 2^32

5.5 Profile correction
----------------------

The profile holds one 16-bit point per epoch, in units of 2^-16 turn, stored
modulo one turn. Point e stands for the centre of epoch e, sample 512e + 256.
The correction is computed once for each group of eight samples, at the
group's first sample n0 = 8 x floor(n / 8):

* n0 < 256: corr = p(0).
* n0 >= 65,280 (the centre of epoch 127): corr = p(127).
* Otherwise, with e = floor((n0 - 256) / 512) and off = (n0 - 256) mod 512:
  d = p(e+1) - p(e) taken as a signed 16-bit number (the modular difference),
  and corr = (p(e) + floor(d x off / 512)) mod 2^16.

Because d is the modular difference, a profile that wraps past half a turn
between two points is interpolated the short way round. The reference
correlator uses corr = 0.

The correction depends only on the profile points and n0. The channel keeps
the interpolated offset as a running ramp, which the start of every pass
clears, so nothing that a test mode or an earlier pass left in it reaches the
first group (release 1.3; release 1.2 parts need the RST_N pulse of erratum
E3 in the integration notes).

5.6 Replica and mixing
----------------------

The replica phase is phi(n) = (theta(n)[31:16] + corr(n)) mod 2^16. The
residual is added because the estimator's prompt angle is the signal's phase
relative to the replica, so a replica advanced by it cancels the wander.
Its top three bits ph = phi(n)[15:13] select a two-level cosine and sine:

==== ==== ==== ==== ==== ==== ==== ==== ====
ph   0    1    2    3    4    5    6    7
==== ==== ==== ==== ==== ==== ==== ==== ====
cos  2    1    -1   -2   -2   -1   1    2
sin  1    2    2    1    -1   -2   -2   -1
==== ==== ==== ==== ==== ==== ==== ==== ====

The sample is multiplied by the conjugate of the replica:

    mI(n) = sI(n) x cos + sQ(n) x sin
    mQ(n) = sQ(n) x cos - sI(n) x sin

so mI and mQ lie in {-3, -1, 1, 3}.

5.7 Data-bit wipe-off
---------------------

The host gives three data bits d0, d1 and d2 and the sample B (17 bits) of the
first 20 ms boundary. A 20 ms bit lasts 40,920 samples. Sample n takes d0 for
n < B, d1 for B <= n < B + 40,920, and d2 for n >= B + 40,920. A data bit b
stands for the sign 1 - 2b. A boundary at or after sample 65,472 never occurs
in the snapshot.

5.8 Accumulation
----------------

For each of E, P and L, with the data sign s(n) and the code chip value
c_X(n):

    X_I = sum over n of mI(n) x s(n) x c_X(n)
    X_Q = sum over n of mQ(n) x s(n) x c_X(n)

Each sum runs over samples 0 to 65,471 of one pass and is held in a 24-bit
two's complement register (the largest magnitude is 196,416). A channel whose
ENABLE bit was 0 at the start of the pass holds all six results at 0.

5.9 Estimator
-------------

The reference correlator computes the prompt sums over each epoch, where epoch
e (0 to 127) holds samples 512e to 512e + 511, and epoch 127 only samples
65,024 to 65,471. The epoch sums PI(e) and PQ(e) are written, as 24-bit values,
to epoch buffer entry 128 x (pass number mod 2) + e, with I in bits [23:0] and
Q in bits [47:24]. The pass number counts passes since RST_N, from 0.

The phase of epoch e is a(e) = CORDIC(PI(e), PQ(e)), defined bit for bit as
follows, with x, y and z as 32-bit, 32-bit and 16-bit two's complement
registers:

1. x = 16 x PI(e), y = 16 x PQ(e), z = 0.
2. If x < 0: x = -x, y = -y, z = 0x8000.
3. For i = 0 to 13, with A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41,
   20, 10, 5, 3, 1: if y < 0, x = x - (y >>> i), y = y + (x >>> i),
   z = z - A[i]; otherwise x = x + (y >>> i), y = y - (x >>> i), z = z + A[i].
   Both updates use the x and y from before the step, and >>> is an
   arithmetic shift.
4. a(e) = z mod 2^16, in units of 2^-16 turn.

The profile point is p(e) = (a(e) - a(0)) mod 2^16, written to profile address
e. The unwrapped wander is u(0) = 0 and u(e) = u(e-1) + d(e), where d(e) is
a(e) - a(e-1) taken as a signed 16-bit number, held in 24 bits. WANDER reads
u(127) after a pass, and PHASE0 reads a(0).

6. Pass schedule
================

A pass starts when the sequencer accepts START_PASS, in cycle 0. BUSY is high
in cycles 1 to 9,359 and low from cycle 9,360. In cycle 0 every channel and
the reference correlator load their configuration, clear their accumulators
and begin to seek their code generators to chip0, up to eight chips a cycle,
which takes at most 128 cycles.

Reads then run in slots of four cycles. Slot j starts in cycle 128 + 4j, for j
= 0 to 2,301. In its first cycle the estimator requests word j (for j <= 2,045)
and replay requests word j - 256 (for j >= 256). The estimator therefore reads
bank 0 alone, then bank k+1 while replay reads bank k, and replay reads bank 7
alone at the end. Replay and the estimator never address the same bank in one
cycle. The estimator writes profile point e within 40 cycles after the last
word of epoch e arrives, and replay reaches the first sample that needs point e
at least 200 cycles later, so no channel reads a point before it is written.

The last replay request is in cycle 9,332. The pass ends in cycle 9,360, when
every accumulator holds its final value, PASS_DONE is set and IRQ rises if
enabled. PASS_CYCLES then reads 9,360, against the limit of 9,600.

7. Read pipeline
================

The read latency is 4 cycles for every bank and every read port.

===== ================================================ =====================
edge  register                                         located
===== ================================================ =====================
0     bank request register (arbitrated port request)  crossbar centre
1     SRAM samples the address                         bank pins
2     bank output register samples A_DOUT               beside the bank pins
3     port output register after the 8:1 port mux      crossbar centre
4     channel input register, or estimator input       channel pins
===== ================================================ =====================

A port's request is the value on its request inputs at edge 0. Arbitration is
done before edge 0, from the request inputs, with fixed priority per bank:
capture, replay, estimate, host. A denied request is not carried out and
returns no read data. In a pass only the host can be denied, since capture is
active only between passes and replay and the estimator use different banks.
The host port holds its request until granted.

The latency probe measures the estimator port: the sequencer issues one
estimate request for PROBE_ADDR, counts the cycles from the edge that samples
it to the edge at which the estimator's input register loads the word, and
stores the count in LATENCY (4 in this design).

8. Sample capture
=================

START_CAPTURE, or a rising edge of TRIG when TRIG_ENABLE is set, starts a
capture when the sequencer is idle. FE_EN and BUSY rise together at the start
of a capture, and fall together in the cycle in which CAPTURE_DONE is set. The
sclk domain leaves reset as given in section 3.1, and each rising SCLK edge
then samples SI and SQ into the next bit pair of the packing register. After
32 samples the word is written to one of two buffer slots, and a toggle
passes it to the clk domain, where it is written to the next snapshot word
through the capture port. After word 2,045 is written, CAPTURE_DONE is set,
IRQ rises in the same cycle if enabled, and the sclk domain returns to reset.
Samples after sample 65,471 are not taken.

9. Floorplan
============

The core is square. Its starting utilization is the standard-cell area of the
synthesized netlist plus the macro area, over the core area, and is 53%. The
north-east corner of the core, C/6 on each side, is a hard placement and
routing blockage on every layer.

The eight banks stand in four rows of two, every one in R0 or MX, facing two
horizontal crossbar buses. From south to north: row S1 (u_bank0, u_bank1,
flush with the south edge, pins north), bus S, row S2 (u_bank2, u_bank3, pins
south), the middle band with the crossbar centre and the channels, row N2
(u_bank4, u_bank5, pins north), bus N, row N1 (u_bank6, u_bank7, pins south,
top edge on the keep-out's lower edge), and the north strip, C/6 high, with
capture, the estimator with u_epoch and u_profile, and the keep-out at its
east end. Each row leaves a gap at the core's centre line for the crossbar's
vertical bar. The channel blocks count as macros at the chip. The outline
below is fixed at RTL freeze. Synthesis gave 270,445 um2 of standard cells
at the chip then, and 1,833,211 um2 of macros (ten SRAMs and four channel
blocks of 622.08 x 385.56 um), so the 53% core side is 1,992.30 um, rounded
to 1,992.48 x 1,995.84 um on the site grid (52.9%). In release 1.1
synthesis gives 270,417 um2, still 52.9%. That is above the bank-row
minimum of 2 x 784.48 um plus the gap. The gap is 300 um. About 770 nets
cross the middle band vertically and reach the north through the gaps of rows
N2 and N1. At 120 um the global route had 449 overflows on Metal2 and Metal4,
and at 200 um it still had 168, all where the 360 um column between the
channel stacks narrows into the gap below row N2. At 300 um it has none, and
the banks keep 62 um to the core's east and west edges. The die is
2,712.48 x 2,721.60 um (7.38 mm2), and the keep-out is a 332 um square.

Both levels carry spare cell groups for metal-only fixes, on a 200 um grid
over the rows with more groups beside the macros, so that every row site has
a group within 150 um. The channel has 8 groups and the chip's own area 80.
Every gap of four sites or more in the rows holds a decap cell, and the
keep-out holds no cell. The integration notes (section 8) describe both.
