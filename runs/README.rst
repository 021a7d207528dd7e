.. ===========================================================================
.. runs/README.rst : table of implementation runs
.. ===========================================================================

==================
Organdyne-BB runs
==================

1. Runs
=======

Each row below is one flow run of a level, at the slow corner (1.08 V, 125 C)
with 5% OCV and the specification's uncertainty. Slacks are in ns and areas
are the placed standard-cell area without macros and pads. Before the clock
tree, hold is taken with ideal clocks and is not yet repaired. After it, hold
is taken at the fast corner. The channel is routed in detail from R1 on and
the chip from R4 on. The DRC column gives the detailed router's own
violation count for routed runs (marked "router") and the count of the kit's
DRC deck for sign-off runs (marked "deck"). Each decisive run has a record in this
folder.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 9 9 9 9 8 14

   * - run
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - P1
     - chip
     - placement
     - -3.605
     - -11.387
     - -0.728
     - not run
     - not run
     - 329,625
   * - G1
     - chip
     - global route
     - not kept
     - not kept
     - not run
     - 2,637
     - not run
     - not kept
   * - P2
     - channel
     - placement
     - 0.000 (+0.097)
     - 0.000
     - +0.202
     - not run
     - not run
     - 143,797
   * - P3
     - chip
     - placement
     - 0.000 (+0.292)
     - 0.000
     - -0.719
     - not run
     - not run
     - 330,522
   * - G2
     - chip
     - global route
     - -0.038
     - -0.044
     - not run
     - 0
     - not run
     - not kept
   * - G3
     - chip
     - global route
     - -1.689
     - -15.782
     - not run
     - 0
     - not run
     - 330,690
   * - P4
     - chip
     - placement
     - 0.000 (+0.248)
     - 0.000
     - -0.703
     - not run
     - not run
     - 333,855
   * - G4
     - chip
     - global route
     - -0.684
     - -4.274
     - not run
     - 0
     - not run
     - 333,978

   * - P5
     - channel
     - placement
     - -0.066
     - -0.248
     - +0.210
     - not run
     - not run
     - 145,243
   * - C1
     - channel
     - clock tree
     - +0.025
     - 0.000
     - +0.092 fast
     - not run
     - not run
     - 152,413
   * - R1
     - channel
     - routed, extracted
     - -0.018
     - -0.018
     - +0.072 fast
     - 0
     - 0 router
     - 152,413 before fill
   * - P6
     - chip
     - placement
     - 0.000 (+0.264)
     - 0.000
     - -0.731
     - not run
     - not run
     - 333,916
   * - R2
     - channel
     - routed, extracted
     - -0.036
     - not kept
     - +0.067 fast
     - 0
     - 0 router
     - not kept
   * - E1
     - channel
     - ECO round on R2
     - -0.055
     - -0.055
     - +0.075 fast
     - 0
     - 0 router
     - not kept
   * - R3
     - channel
     - routed, extracted
     - +0.161
     - 0.000
     - +0.053 fast
     - 0
     - 0 router
     - 167,509
   * - S1
     - channel
     - sign-off, whole
     - +0.172
     - 0.000
     - +0.053 fast
     - 0
     - 0 (deck)
     - 167,509
   * - T1
     - chip
     - trial, global route
     - not kept
     - not kept
     - not kept
     - 3 after 50 rounds
     - not run
     - not kept
   * - T2
     - chip
     - global route
     - -4.024
     - not kept
     - -0.173 fast
     - 449 after 10 rounds
     - not run
     - not kept
   * - T3
     - chip
     - global route
     - +0.140
     - 0.000
     - -0.142 fast
     - 204 after 10 rounds
     - not run
     - not kept
   * - R4
     - chip
     - routed, extracted
     - -0.734
     - not kept
     - +0.008 fast
     - 168 global
     - 0 router
     - 395,352 with tree and repair
   * - S2
     - chip
     - sign-off, whole
     - -2.321
     - -8.899 (22 endpoints)
     - -0.105 shift
     - 168 global
     - 3 density (deck)
     - 395,352
   * - S3
     - channel
     - sign-off, whole
     - +0.116
     - 0.000
     - +0.083 fast
     - 0 global
     - 0 (deck)
     - 166,259
   * - S4
     - chip
     - sign-off, whole
     - +0.104
     - 0.000
     - -0.019 shift
     - 0 global
     - 0 (deck)
     - 396,051
   * - S5
     - channel
     - sign-off, whole (layout of S3)
     - +0.116
     - 0.000
     - +0.083 fast
     - 0 global
     - 0 (deck)
     - 166,259
   * - S6
     - chip
     - sign-off, whole
     - +0.135
     - 0.000
     - +0.012 shift
     - 0 global
     - 0 (deck)
     - 398,776
   * - S7
     - chip
     - sign-off, whole
     - +0.157
     - 0.000
     - +0.030 fast
     - 0 global
     - 0 (deck)
     - 399,050
   * - S8
     - channel
     - sign-off, whole
     - +0.106
     - 0.000
     - +0.094 fast
     - 0 global
     - 0 (deck)
     - 168,130
   * - S9
     - chip
     - sign-off, whole
     - +0.263
     - 0.000
     - +0.024 capture
     - 0 global
     - 0 (deck)
     - 417,713
   * - S10
     - channel
     - sign-off, whole
     - +0.106
     - 0.000
     - +0.094 fast
     - 0 global
     - 0 (deck)
     - 168,130
   * - S11
     - chip
     - sign-off, whole
     - +0.175
     - 0.000
     - +0.021 capture
     - 0 global
     - 0 (deck)
     - 419,290
   * - S12
     - channel
     - E3 fix, sign-off
     - +0.037
     - 0.000
     - +0.094 fast
     - 0 global
     - 0 (deck)
     - 168,130
   * - S13
     - channel
     - sign-off, whole
     - +0.106
     - 0.000
     - +0.094 fast
     - 0 global
     - 0 (deck)
     - 168,130
   * - S14
     - chip
     - sign-off, whole
     - +0.340
     - 0.000
     - +0.022 capture
     - 0 global
     - 0 (deck)
     - 416,218
   * - S15
     - channel
     - E3 fix, sign-off
     - +0.037
     - 0.000
     - +0.094 fast
     - 0 global
     - 0 (deck)
     - 168,130
   * - S16
     - chip
     - E3 fix, sign-off
     - +0.340
     - 0.000
     - +0.022 capture
     - 0 global
     - 0 (deck)
     - 416,218
   * - T4
     - chip
     - gated, ECO round 2
     - +0.243
     - --
     - -0.116 fast
     - --
     - 0 (router)
     - --
   * - S17
     - channel
     - 1.4, sign-off
     - +0.101
     - 0.000
     - +0.058 fast
     - 0 global
     - 0 (deck)
     - 168,153
   * - S18
     - chip
     - 1.4, sign-off
     - -0.229
     - -0.265
     - +0.040 fast
     - 0 global
     - 0 (deck)
     - 429,162
   * - T5
     - chip
     - S18 ECO again, round 1
     - -0.203
     - --
     - -0.061 fast
     - --
     - --
     - --
   * - T8
     - chip
     - S18 ECO again, round 2
     - +0.161
     - --
     - +0.039 fast
     - --
     - --
     - --
   * - S19
     - channel
     - 1.4, sign-off
     - +0.101
     - 0.000
     - +0.058 fast
     - 0 global
     - 0 (deck)
     - 168,153
   * - S20
     - chip
     - 1.4, sign-off
     - +0.047
     - 0.000
     - +0.025 shift
     - 0 global
     - 0 (deck)
     - 428,712
   * - S21
     - channel
     - 1.4, sign-off
     - +0.101
     - 0.000
     - +0.058 fast
     - 0 global
     - 0 (deck)
     - 168,153
   * - S22
     - chip
     - 1.4, sign-off
     - +0.082
     - 0.000
     - +0.027 shift
     - 0 global
     - 0 (deck)
     - 428,761
   * - S24
     - chip
     - 1.5, ECO rounds
     - -0.352
     - not kept
     - -0.247
     - not kept
     - not run
     - not kept
   * - S25
     - channel
     - 1.5, sign-off
     - +0.101
     - 0.000
     - +0.058 fast
     - 0 global
     - 0 (deck)
     - 168,153
   * - S26
     - chip
     - 1.5, sign-off
     - +0.122
     - 0.000
     - +0.016 fast
     - 0 global
     - 0 (deck)
     - 434,179
   * - S28
     - chip
     - 1.5, sign-off
     - +0.162
     - 0.000
     - -0.071 fast
     - 0 global
     - 0 (deck)
     - 435,356
   * - S29
     - chip
     - 1.5, sign-off
     - +0.273
     - 0.000
     - +0.030 fast
     - 4 global
     - 0 (deck)
     - 435,850
   * - S31
     - chip
     - 1.5, sign-off
     - +0.275
     - 0.000
     - +0.032 fast
     - 4 global
     - 0 (deck)
     - 436,091
   * - S35
     - chip
     - 1.5 with E8's mend, sign-off
     - +0.062
     - 0.000
     - +0.031 fast
     - 91 global
     - 0 (deck)
     - 434,859
   * - S36
     - channel
     - 1.6, sign-off
     - +0.116
     - 0.000
     - +0.058 fast
     - 0 global
     - 0 (deck)
     - 168,153
   * - S37
     - chip
     - 1.6, sign-off
     - +0.421
     - 0.000
     - +0.039 fast
     - 46 global
     - 0 (deck)
     - 438,286
   * - S39
     - chip
     - 1.7, sign-off
     - +0.065
     - 0.000
     - +0.036 fast
     - 101 global
     - 0 (deck)
     - 439,587
   * - S41
     - chip
     - 1.7, sign-off
     - +0.075
     - 0.000
     - +0.035 fast
     - 101 global
     - 0 (deck)
     - 439,567
   * - S42
     - chip
     - 1.7, last ECO stage
     - +0.072
     - 0.000
     - +0.031 fast
     - 101 global
     - 0 (router)
     - 439,657
   * - S44
     - chip
     - 1.7, sign-off
     - +0.072
     - 0.000
     - +0.031 fast
     - 101 global
     - 0 (deck)
     - 439,656
   * - S45
     - chip
     - 1.7, last ECO stage again
     - +0.077
     - 0.000
     - +0.035 fast
     - 101 global
     - 0 (router)
     - 439,991

Records:

* 001-first-synthesis.rst: cell counts, N_CHANNELS and the core size (runs
  before P1).
* 002-scan-out-budget.rst: P1 to P3, the SCAN_OUT paths.
* 003-middle-band-route.rst: G1 to G4, overflow between the channel stacks
  and the setup paths on global routes.
* 004-channel-wire-model.rst: C1 and R1, the channel's wire model, clock tree
  and routing, and P5, the placement under the same model.
* 005-channel-signoff.rst: R2, E1, R3 and S1, the delay mapping, the ECO
  stage and the channel's whole sign-off run.
* 006-chip-first-pass.rst: T1 to T3, R4 and S2, the chip's routing trials,
  its routed database, its whole sign-off run and the project checks on it.
* 007-closure.rst: S3 and S4, the closure of S2's misses by class.
* 008-release.rst: S5 to S7, the misses of S4, the ECO's electrical repair,
  the SRAM clock branches and release 1.0.
* 009-release-1.1.rst: S8 and S9, the SRAM clock branches, the lockup latch,
  spare cells, decap and release 1.1.
* 010-release-1.2.rst: S10 and S11, scan data in func and the run for
  release 1.2, and S12, a trial of the E3 fix on S10's channel.
* 011-release-1.3.rst: S13 to S16, the run for releases 1.2 and 1.3 with the
  E3 fix, its spares, E3 runs and base-layer XOR.
* 012-release-1.4.rst: T4 to T9 and S17 to S22, the power recovery respin
  with clock gating, errata E3 and E6 in the RTL, the closure of S18's
  misses, the two builds' checksums and the release run of 1.4.
* 013-release-1.5.rst: S23 to S28 and T10 to T14, errata E1 and E7 in the
  RTL of the host crossing, the release runs, the ECO's delay cell placement,
  its last stage and the host reset cases on more inputs.
* 014-release-1.5-layout.rst: S29 to S32, the clk half's wait after RST_N,
  case g, the chip laid out again and its sign-off.
* 015-release-1.5-trst.rst: S33 to S35, erratum E8 in the clk half's reset
  exit state, cases h and i, erratum E9, the resistance-aware global route
  and the chip laid out again from an empty build.
* 016-release-1.6-fill-antenna.rst: S36 and S37, the channel's abstract over
  its whole outline, antenna diodes at the blocks' and SRAMs' pins, the
  kit's extra rules at the chip, and the GDS checks antenna_gds and edge_drc.
* 017-release-1.7-e9-ring.rst: S38 to S45, erratum E9 in the host
  crossing's DROPPED flags, the core ring on TopMetal2 5.0 um apart for
  TM2.bR, ``make signoff`` from an empty build, diodes at the SRAM clock
  pins, and buffers at SRAM inputs whose pin diode joins through the layer
  above.

R2 and E1 ran at commit 0bb09e5 with the earlier synthesis, R3 and S1 at
7428dd6 with the delay mapping of run 005. T1 used views of R2, T2 and T3
the views of R3; T2 had a 120 um centre gap and T3 has 200 um. R4 and S2
ran at 35b9de6, S3 and S4 at 4ae3800, S5 and S6 at a757511 (their
sign-off again at 6eb5c33, with the pending rows they closed removed) and S7
at 1133b6b. S5 reused S3's routed channel, and S6 and S7 its views. S8 and
S9 ran together at aed93d4 from an empty build in 214 minutes, and S10 and
S11 at 6451dbd from an empty build in 209 minutes. S12 is the E3 fix made on
a copy of S10's channel in the working build at 23af0ff, with its own
sign-off configuration. S13 to S16 ran together at 8341a75 from an empty
build in 228 minutes: S13 and S14 are release 1.2's channel and chip, S15
the E3 fix on S13's channel and S16 the chip with it. T4 ran at b5c392a in an own build,
from synthesis, with release 1.3's channel views. S17 and S18 ran at
622a60e from an empty build through detailed route and went on at 304f651
from their own routed databases (run 012), and T5 is S18's ECO stage again
at 21db485. T6 and T7 ran at b189c27 from the tree stage and were stopped
in routing, and T8 is S18's ECO stage again at b189c27. S19 and S20 ran at
96189f4 from an empty build, and T9 is S20's ECO stage again at d0417c9.
S21 and S22 ran at 9c5f0be from an empty build, and S23 and S24 beside them at
fc1c95f; S23 (the channel, the same as S21) has no row, and S24 stopped after
its ECO rounds, at its last check. T10 is S24's ECO repair again at c7ff9ef,
from its database after round 2. S25 and S26 ran at 029731a in a copy of
S23 and S24's build, from the ECO stage on, and S27 and S28 at 13943a0 in
the same build, from the last ECO stage on; S27 equals S25 and has no row.
T11, T12 and T14 ran on copies of S26's and S28's ECO databases. S29 ran
from synthesis in a fresh clone with S27's channel build copied in, at
303c28d to the routed database, at 8551eb0 through the ECO rounds and at
c5efa3a from the last stage on, with make signoff; S30 is the channel's
part of that make signoff, equal to S27, and has no row. T15 ran the last
stage of a0bd191 on a copy of S29's rounds database. S31 is S29's last
stage again at f50b3b8 in the same build, with make signoff at e368401,
and S32 the channel's part of it, equal to S27, with no row. S33 placed
and routed the chip of 82f34e2 on a machine that was shut down in its last
stage; its build and logs were lost, and it has no row. S34 and S35 ran
``make signoff`` at ae1fa5e from an empty build in a fresh clone on a new
machine; S34, the channel, has release 1.4's stage checksums (equal to S21)
and no row. S36 and S37 ran in the working build of a new machine, the
channel from its floorplan and the chip from synthesis, after release 1.5's
channel had been built there again from an empty build with release 1.4's
checksums. S38 and S39 ran ``make signoff`` at 605bf93 from an empty build in
a fresh clone; S38, the channel, has S36's stage checksums and no row. S40,
``make signoff`` again at 4e6a11f in a copy of that build, which redid no
stage, was stopped in its chip sign-off and has no row. S41 is ``make
signoff`` at 5073c71 in another copy of that build, which redid the chip's
last ECO stage, final check and GDS from S39's ECO rounds. S42 is ``make
chip-final`` at b22eb15 in a copy of S41's build, which redid the chip's
last ECO stage and GDS from S39's ECO rounds; its figures are the stage's
final check. S43 and S44 ran ``make signoff`` at 0c941ff from an empty
build in a fresh clone; S43, the channel, has S38's stage checksums and no
row, and S44's chip stages equal S39's through the ECO rounds. S45 is
flow/scripts/eco_fix.tcl once more, with the stage's checks and final step,
on a copy of S44's build at 0c941ff, outside make's stages (run 017,
section 6). From R2 on,
slacks are extracted with the sign-off corner spread (capacitance 1.12 at
slow, 0.88 at fast).

P1, G1 and G2 ran before the host crossing became a four-phase handshake
(commit b93cf1f), P2, P3 and G3 at that commit, and P4 and G4 at commit
678eee4, C1 and R1 at 7f11895, and P5 and P6 with the wire model and buffer
chain removal of run 004 at placement. Areas are the placed design area less the macros, from the run's own
report. The layout pictures chip_final.png (S22), chip_final_s28.png (S28), chip_final_s29.png (S29), chip_final_s31.png (S31), chip_final_s35.png (S35), chip_final_s37.png (S37), chip_final_s41.png (S41), chip_final_s44.png (S44) and channel_final.png (S21)
are drawn by the GDS stage, and chip_place.png is of P4, drawn by
flow/scripts/image.py from the placed DEF and copied here.
