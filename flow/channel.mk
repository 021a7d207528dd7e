# ============================================================================
# channel.mk : flow settings of the correlator channel
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export TOP              := obb_channel
export RTL_FILES        ?= $(shell python3 -c \
                           'import json; print(" ".join(json.load(open("designs/channel.json"))["files"]))')
export SDC_FILE         ?= constraints/channel.sdc
export SIGNOFF_MODE     := func

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CLOCK_PERIOD_PS  := 7142
export BLACKBOX_LIBS    :=
export BLACKBOX_MODULES :=

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is fixed at the RTL freeze (commit 678eee4), where the core was
# sized at 60% utilization and a height of 0.6 times the width, so that two
# blocks stack between the chip's bank rows S2 and N2.
export DIE_AREA         := 0 0 622.08 385.56
export CORE_AREA        := 4.80 7.56 617.28 378.00

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# width pitch offset, in um
export PDN_METAL4       := 2.20 50.40 12.00
export PDN_METAL5       := 2.20 50.40 12.00
export PDN_TOPMETAL1    := 5.00 50.16 24.00
PDN_SETTINGS            := PDN_METAL4 PDN_METAL5 PDN_TOPMETAL1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_ENABLE_PINS   := scan_en
export STATIC_PORTS       := scan_en
export SCAN_IN_PINS       := scan_in
export SCAN_OUT_PINS      := scan_out
export SCAN_SEGMENT_FILES :=
export SCAN_BUCKET        := 20

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Extracted setup, with the sign-off corner spread, read 0.23 ns worse than
# the estimate after the tree, so placement and the tree repair with margin.
export SETUP_MARGIN     := 0.30

# Wire estimates from the kit's correlated layer values. The plain Metal3
# model has about half their capacitance, and read the carry chains 0.8 ns
# faster than the extracted routes.
export WIRE_MODEL       := $(PLATFORM_DIR)/setRC.tcl
export BUFFER_PORTS     := 1
export PLACE_DENSITY    := 0.90
export ROUTING_LAYERS   := Metal2-Metal5

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A fix of the order of clearing a 24-bit register at the start of a pass
# takes about 24 two-input gates, their inverters and a flop or two. Eight
# groups of twelve gates and two flops hold twice that, and a grid pitch of
# 200 um leaves no point of the core more than 120 um from a group.
export SPARE_PITCH := 200
export SPARE_REACH := 140
export SPARE_CELLS := sg13g2_dfrbpq_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 \
                      sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_dfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 \
                      sg13g2_nor2_1 sg13g2_inv_1 sg13g2_o21ai_1 sg13g2_xor2_1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit has no clock buffers of its own, so the tree uses the plain ones.
export CTS_BUFFERS         := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUFFER     := sg13g2_buf_16
# Leaves drive eight sinks or fewer, so sg13g2_buf_4 is enough (chip.mk)
export CTS_SINK_BUFFER     := sg13g2_buf_4
export CTS_CLUSTER_SIZE    := 8
export CTS_BUFFER_DISTANCE := 100
export CTS_LEAF_REACH      := 100
export SRAM_CLOCK_BRANCH   := 0
export HOLD_MARGIN         := 0.08

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Decap cells go wherever four sites or more are free, plain fill elsewhere.
export FILL_CELLS          := sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
# The channel holds no macro: its inputs are judged with its gates at the chip.
export PIN_DIODE_MASTERS   :=
export PIN_DIODE_DRIVERS   :=
export ECO_CLOCK_DIODE_MASTERS :=
export ECO_MACRO_ANTENNA_MASTERS :=
export ECO_MACRO_ANTENNA_MARGIN  := 30
# Repair rounds of the last ECO stage after its own route, while a check
# misses (as at the chip)
export ECO_FIX_ROUNDS            := 2
export ANTENNA_ITERATIONS  := 5
export ANTENNA_MARGIN      := 20
export GROUTE_ARGS         := 
export GROUTE_REPAIR       := 0

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Repair rounds on the extracted, routed database, for the last misses
export ECO_ROUNDS          := 2
export ECO_SETUP_MARGIN    := 0.03
export ECO_HOLD_MARGIN     := 0.03
# Setup slack an endpoint keeps for a delay cell ahead of it (dlygate4sd3_1)
export ECO_MEND_SETUP      := 1.0
export CLOCK_SINK_REACH    := 300
# The chip's clock and stage repairs (chip.mk) are not used here: the
# channel's tree and paths meet their limits without them (S17R).
export CTS_TOP_LEAF_BUFFER :=
export CTS_SINK_REACH      := 0
export CTS_FANOUT_SPLIT    := 0
export ECO_STAGE_SLEW      := 0
export ECO_CLOCK_FANOUT    := 0
export ECO_CLOCK_SLEW      := 0
# A cell output over its fanout limit after the last round gets a buffer
# for its furthest loads (eco_fix.tcl).
export ECO_FANOUT_BUFFER   := sg13g2_buf_4
# A channel input pin under this hold or removal slack at fast after the last round
# gets a short delay cell beside it (eco_fix.tcl).
export ECO_BLOCK_HOLD_MARGIN := 0.10
export ECO_BLOCK_HOLD_CELL   := sg13g2_dlygate4sd1_1
export ECO_HOLD_BLOCKS       := obb_channel
export CELL_GDS            := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The chip's fill keeps off the block, so the channel fills its own cell.
# TopMetal2 stays free for the chip's straps.
export FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
# Small boxes are tried on 4 x 4 grid origins, which took Metal2 from 23.4%
# to 25.8% and Metal3 from 25.3% to 26.9%, over the kit's 25% for a window.
export FILL_ORIGIN_STEPS := 4
export FILL_EDGE   := 2.0
