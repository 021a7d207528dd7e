# ============================================================================
# chip.mk : flow settings of the chip level
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export TOP              := obb_chip
export RTL_FILES        ?= $(filter-out rtl/obb_channel.sv,$(shell python3 -c \
                           'import json; print(" ".join(json.load(open("designs/chip.json"))["files"]))'))
export SDC_FILE         ?= constraints/chip.sdc
export SIGNOFF_MODE     := func

# Flow threads
# The chip's detailed route took two hours on the six threads of the channel.
export THREADS          := 12

# Only SCAN_IN reaches a channel's scan_in, and its paths are false in func
export UNTIMED_FUNC_ENDPOINTS := u_core.g_channel*/scan_in

SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS       := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
               RM_IHPSG13_2P_256x16_c2_bm_bist
CHANNEL_DIR := build/channel/views

export EXTRA_LEFS := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                     $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
                     $(CHANNEL_DIR)/obb_channel.lef
EXTRA_LIBS_SLOW := $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                   $(CHANNEL_DIR)/obb_channel_slow.lib
EXTRA_LIBS_TYP  := $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                   $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
                   $(CHANNEL_DIR)/obb_channel_typ.lib
EXTRA_LIBS_FAST := $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                   $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                   $(CHANNEL_DIR)/obb_channel_fast.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The channel is a black box taken from its own timing view.
export CLOCK_PERIOD_PS  := 7142
export BLACKBOX_LIBS    := $(EXTRA_LIBS_SLOW)
export BLACKBOX_MODULES :=

# Input pads would otherwise serve ABC as buffers.
DONT_USE_CELLS          += sg13g2_IOPad*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is fixed at the RTL freeze (commit 678eee4), where the core was
# sized at 53% of synthesized cells, channel blocks and macros. About 770 nets
# cross the middle band vertically, and the channel blocks close every layer,
# so the column between the two channel stacks is 360 um wide. Those nets and
# the estimator's reach the north through the gap in rows N2 and N1. At
# 120 um the gap overflowed Metal2 and Metal4 (449 global-route overflows).
# At 200 um, 168 overflows were left, all where the 360 um column narrows into
# the gap below row N2, so the gap is 300 um, and the banks keep 62 um to the
# core's east and west edges.
export DIE_AREA         := 0 0 2712.48 2721.60
export CORE_AREA        := 360.00 362.88 2352.48 2358.72
export CENTRE_GAP       := 300
export CENTRE_GAP_MIN   := 80
export BUS_HEIGHT       := 150
export MACRO_HALO       := 10
export CHANNEL_SPACING  := 30
export CHANNEL_COLUMN   := 360
export IO_OFFSET        := 140
export IO_LENGTH        := 180
export IO_BONDPAD_SIZE  := 70
FLOORPLAN_SETTINGS      := CENTRE_GAP CENTRE_GAP_MIN BUS_HEIGHT MACRO_HALO CHANNEL_SPACING \
                           CHANNEL_COLUMN IO_OFFSET IO_LENGTH IO_BONDPAD_SIZE

# Pads in package order, pin 1 at the top of the west side, counter-clockwise
export PADS_WEST  := u_pad_iovss_w1 u_pad_sclk u_pad_vdd_w1 u_pad_si u_pad_iovdd_w1 u_pad_sq \
                     u_pad_vss_w1 u_pad_fe_en u_pad_iovss_w2 u_pad_clk u_pad_vdd_w2 u_pad_rst_n
export PADS_SOUTH := u_pad_iovdd_s1 u_pad_tck u_pad_vss_s1 u_pad_tms u_pad_iovss_s1 u_pad_tdi \
                     u_pad_vdd_s1 u_pad_tdo u_pad_iovdd_s2 u_pad_trst_n u_pad_vss_s2 u_pad_trig
export PADS_EAST  := u_pad_iovss_e1 u_pad_test_mode u_pad_vdd_e1 u_pad_scan_en u_pad_iovdd_e1 \
                     u_pad_scan_in0 u_pad_vss_e1 u_pad_scan_in1 u_pad_iovss_e2 u_pad_scan_in2 \
                     u_pad_vdd_e2 u_pad_scan_in3
export PADS_NORTH := u_pad_iovdd_n1 u_pad_scan_out0 u_pad_vss_n1 u_pad_scan_out1 u_pad_iovss_n1 \
                     u_pad_scan_out2 u_pad_vdd_n1 u_pad_scan_out3 u_pad_iovdd_n2 u_pad_irq \
                     u_pad_vss_n2 u_pad_busy
FLOORPLAN_SETTINGS      += PADS_WEST PADS_SOUTH PADS_EAST PADS_NORTH

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Ring width and spacing, strap width, pitch and offset, in um. The Metal5
# straps lie over the SRAMs only.
export PDN_RING         := 10.0 5.0
export PDN_METAL5       := 2.20 20.00 5.00
export PDN_TOPMETAL1    := 6.00 75.00 20.00
export PDN_TOPMETAL2    := 6.00 75.00 20.00
PDN_SETTINGS            := PDN_RING PDN_METAL5 PDN_TOPMETAL1 PDN_TOPMETAL2 MACRO_HALO

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_ENABLE_PINS   := u_pad_scan_en.u_pad/p2c
export STATIC_PORTS       := SCAN_EN TEST_MODE
export SCAN_IN_PINS       := $(foreach c,0 1 2 3,u_pad_scan_in$(c).u_pad/p2c)
export SCAN_OUT_PINS      := $(foreach c,0 1 2 3,u_pad_scan_out$(c).u_pad/c2p)
export SCAN_SEGMENT_FILES := $(CHANNEL_DIR)/obb_channel_scan.txt
export SCAN_BUCKET        := 50

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export SETUP_MARGIN     := 0.30
export WIRE_MODEL       := $(PLATFORM_DIR)/setRC.tcl
export BUFFER_PORTS     := 0
export PLACE_DENSITY    := 0.60
export ROUTING_LAYERS   := Metal2-TopMetal1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The chip's own logic needs room for a small counter (four flops and their
# gates) anywhere around the centre and the bank rows. The 200 um grid puts a
# group within about 140 um of every point with rows, and drops the points
# that fall on a channel block, an SRAM or the keep-out.
export SPARE_PITCH := 200
export SPARE_REACH := 140
export SPARE_CELLS := sg13g2_dfrbpq_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 \
                      sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_dfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 \
                      sg13g2_nor2_1 sg13g2_inv_1 sg13g2_o21ai_1 sg13g2_xor2_1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_BUFFERS         := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUFFER     := sg13g2_buf_16
# Leaves drive eight sinks or fewer within 50 um, where sg13g2_buf_4 is
# enough. The tree builder otherwise takes its largest buffer for every
# leaf. On release 1.3's placement, buf_4 leaves took the chip's clock
# buffers from 14.58 to 11.45 mW at typ, and hold still closed after
# repair (+0.063 ns). buf_2 leaves gave 10.11 mW but left hold at -0.161 ns.
export CTS_SINK_BUFFER     := sg13g2_buf_4
export CTS_CLUSTER_SIZE    := 8
export CTS_BUFFER_DISTANCE := 100
export CTS_LEAF_REACH      := 100
export SRAM_CLOCK_BRANCH   := 1
# The top tree's leaves drive gates, channel blocks, SRAM branch buffers and
# the clock muxes, up to 750 um apart: sg13g2_buf_4 left up to 0.69 ns of
# slew at the gates' clock pins at slow in S18.
export CTS_TOP_LEAF_BUFFER := sg13g2_buf_16
# Registers further than this from their buffer get a buffer of their own.
# In S18 a branch of the sclk tree drove two registers 180 um away, with
# 171 ps of clock slew at typ against sign-off's 150.
export CTS_SINK_REACH      := 150
# Clock buffers drive at most this many loads (the Liberty fanout limit).
# The estimator's input gate had its tree's root drive 16 in S18.
export CTS_FANOUT_SPLIT    := 8
export HOLD_MARGIN         := 0.08

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Decap cells go wherever four sites or more are free, plain fill elsewhere.
export FILL_CELLS          := sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
# Antenna diodes ahead of the first route (pin_diodes.tcl): beside every
# signal input of the channel blocks and the SRAMs, and beside every gate
# that a channel output drives. check_antennas sees of these blocks only
# what their LEFs state, and measured on the GDS of release 1.5, with the
# blocks' own gates and metal, 39 nets into them broke the kit's limit of
# 200, up to 494 on Metal4.
export PIN_DIODE_MASTERS   := obb_channel RM_IHPSG13_*
export PIN_DIODE_DRIVERS   := obb_channel
# The last ECO stage puts a diode beside each SRAM clock pin, which the pin
# diodes leave out with the clock nets (eco_fix.tcl).
export ECO_CLOCK_DIODE_MASTERS := RM_IHPSG13_*
# A signal input of these masters whose ratio without a diode, as
# check_antennas reads it, is over the limit less this margin (in %) gets a
# buffer beside the pin in the last ECO stage (eco_fix.tcl). A pin diode
# counts only from the metal that joins it, and the router may join it
# through the layer above: in S41 the profile SRAM's B_ADDR[0] had its diode
# on Metal3, check_antennas read 189.6 on Metal2 against 200, and the GDS,
# with the SRAM's own wire, read 234 (antenna_gds.sh). The next macro pin
# read 119 in check_antennas.
export ECO_MACRO_ANTENNA_MASTERS := RM_IHPSG13_*
export ECO_MACRO_ANTENNA_MARGIN  := 30
# Repair rounds of the last ECO stage after its own route, while a check
# misses. In S42 the one repair round there mended two loads at 0.30 pF with
# two buffers, and hold at fast then read -0.015 ns after their route.
export ECO_FIX_ROUNDS            := 2
# In run S2 antenna repair stopped on global-route congestion (GRT-0232).
# With the wider gap and the column's capacity it repairs at global route.
export ANTENNA_ITERATIONS  := 3
export ANTENNA_MARGIN      := 20
# The global route has no overflow with the 300 um gap. Congestion is still
# allowed, so that a run reaches the detailed router and its report, and
# 5_groute_congestion.rpt lists any overflow left.
# The sclk tree's branch nets cross the middle band from the column, and
# with the column full they run round the channel stacks. In S33 two of them
# took 4 mm of Metal2 and Metal3 for 1 mm of span, and hold at fast read
# -1.185 ns on global routes. Resistance-aware routing puts such nets on the
# upper layers: the same placement then read -0.048 ns.
export GROUTE_ARGS         := -allow_congestion -congestion_iterations 10 -resistance_aware
# Repair on global routes found nothing in 25 minutes of repair_design, and
# global-route estimates read 0.7 ns below the tree's, so the chip relies on
# the margin of its repair after the tree.
export GROUTE_REPAIR       := 0

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Repair rounds on the extracted, routed database, for the last misses
# A round routes only the nets that it changed.
export ECO_ROUNDS          := 3
export ECO_SETUP_MARGIN    := 0.03
export ECO_HOLD_MARGIN     := 0.03
# Setup slack an endpoint keeps for a delay cell ahead of it (dlygate4sd3_1)
export ECO_MEND_SETUP      := 1.0
export CLOCK_SINK_REACH    := 300
# A stage on a path that misses, whose slew at the slow corner exceeds this,
# gets a strong buffer beside its driver (eco.tcl, slow_stage_nets).
export ECO_STAGE_SLEW      := 0.6
# A clock buffer over the Liberty fanout limit asks for a round.
export ECO_CLOCK_FANOUT    := 8
# A register clock pin over this slew at slow gets a buffer beside it. At
# slow the chip's clock slews run 1.41 times those at typ (S18), so 0.20 ns
# keeps sign-off's 150 ps at typ with 8 ps to spare.
export ECO_CLOCK_SLEW      := 0.20
# A cell output over its fanout limit after the last round gets a buffer
# for its furthest loads (eco_fix.tcl).
export ECO_FANOUT_BUFFER   := sg13g2_buf_4
# A channel input pin under this hold or removal slack at fast after the last round
# gets a short delay cell beside it (eco_fix.tcl).
export ECO_BLOCK_HOLD_MARGIN := 0.10
export ECO_BLOCK_HOLD_CELL   := sg13g2_dlygate4sd1_1
export ECO_HOLD_BLOCKS       := obb_channel

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Kit cells, then the hardened channel with its own fill. The seal ring comes
# from the kit's script and lies between the die edge and the bond pads.
export CELL_GDS         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export MACRO_GDS        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
                           $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) \
                           $(PLATFORM_DIR)/gds/bondpad_70x70.gds
export BLOCK_GDS        ?= build/channel/6_final.gds
export SEAL_RING_SCRIPT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py
export FILL_LAYERS      := Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
export FILL_SEAL_SPACE  := 10.0
export FILL_DENSE_REACH := 400
STREAM_SCRIPT           := flow/scripts/stream_chip.py
STREAM_SETTINGS         := CELL_GDS MACRO_GDS BLOCK_GDS SEAL_RING_SCRIPT FILL_LAYERS FILL_SEAL_SPACE FILL_DENSE_REACH
