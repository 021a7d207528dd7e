# ============================================================================
# channel.toml : sign-off configuration of the channel partition
# ============================================================================

include = "signoff/channel.limits.toml"
design  = "designs/channel.json"
patience = 2

[vars]
layout = "build/channel"

[files]
synth = "$layout/1_synth.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

# ============================================================================
# Corners
# ============================================================================

# The bench is the chip's, so the pad cells need their views too
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ============================================================================
# Memories of the chip bench
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/channel.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/channel.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/channel.sdc"]

# ============================================================================
# Ports
# ============================================================================

# Budgets as a share of the period, derived in constraints/channel.sdc
[[timing.port]]
name     = "*"
driver   = "sg13g2_buf_4"
load_ff  = 50

[[timing.port]]
name      = ["rep_valid", "rep_index*", "rep_word*", "prof_*", "rst_n"]
input_pct = [0.0, 60.0]

[[timing.port]]
name      = ["rep_start", "cfg_*", "res_sel*", "scan_in"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = ["res_data*"]
output_pct = [0.0, 60.0]

[[timing.port]]
name       = ["scan_out"]
output_pct = [0.0, 50.0]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and the chain is stitched after global placement"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's scan interface carries test_mode, which the channel's own logic does not need: its clock gate is opened by scan_en and its flops' resets arrive already bypassed from the chip"

# ============================================================================
# Channel bench
# ============================================================================

# Runs at the channel's own pins for what the chip's pins cannot show: the
# datapath clock stopping at the end of a pass, and reset against an earlier pass
[[extra_bench]]
top       = "obb_channel_tb"
files     = ["tb/obb_channel_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=hold", "+test=restart"]

# Erratum E6 at the pins: SCAN_EN opens the datapath clock for eight edges of a
# TEST_MODE interval while words are on the replay bus, and the next pass
# must match a pass after reset
[[extra_bench]]
top       = "e6_pins_tb"
files     = ["tests/e6/e6_pins_tb.sv"]
inc       = ["tests/e6"]
timescale = "1ns/1ps"
plusargs  = ["+test=e6"]

# ============================================================================
# Errata tests
# ============================================================================

# Both tests load state into the channel during a test mode, which the bench
# must not do, so they are the project's own. Each must fail with its fix
# taken out of the RTL.
[[fault]]
name    = "e3_no_clear"
patch   = "tests/e3/no_clear.patch"
command = "tests/e3/e3_test.sh 1"
says    = "BENCH FAIL  e3_test"

[[fault]]
name    = "e6_no_clear"
patch   = "tests/e6/no_clear.patch"
command = "tests/e6/e6_test.sh 1"
says    = "BENCH FAIL  e6_test"

# ============================================================================
# Committed views
# ============================================================================

# Written by scripts/release.sh into build/release. The final netlists are
# built there too but not committed, as the requirements leave netlists out.
[[rebuilt]]
committed = "views/channel/obb_channel.lef"
built     = "build/release/channel/obb_channel.lef"

[[rebuilt]]
committed = "views/channel/obb_channel_slow.lib"
built     = "build/release/channel/obb_channel_slow.lib"

[[rebuilt]]
committed = "views/channel/obb_channel_typ.lib"
built     = "build/release/channel/obb_channel_typ.lib"

[[rebuilt]]
committed = "views/channel/obb_channel_fast.lib"
built     = "build/release/channel/obb_channel_fast.lib"

[[rebuilt]]
committed = "views/channel/obb_channel_func.sdc"
built     = "build/release/channel/obb_channel_func.sdc"

[[rebuilt]]
committed = "views/channel/obb_channel_shift.sdc"
built     = "build/release/channel/obb_channel_shift.sdc"

[[rebuilt]]
committed = "views/channel/obb_channel_capture.sdc"
built     = "build/release/channel/obb_channel_capture.sdc"

# ============================================================================
# Coverage
# ============================================================================

[[coverage.exclude]]
module = "obb_channel"
text   = ["default: ;"]
reason = "the channel is exercised through the chip, whose host interface raises cfg_we only for configuration offsets 0 to 5, so no write arrives with cfg_addr 6 or 7"
