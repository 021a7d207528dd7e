# ============================================================================
# chip.toml : sign-off configuration of the chip level
# ============================================================================

include  = "signoff/chip.limits.toml"
design   = "designs/chip.json"
patience = 4

[vars]
channel = "build/channel"
layout  = "build/chip"

[files]
synth = "build/chip/1_synth.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

# ============================================================================
# Corners
# ============================================================================

# Pad cells, at the core supply of each corner and a 3.3 V ring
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
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/chip.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chip.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/chip.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "obb_channel"
lef  = "$channel/views/obb_channel.lef"
gds  = "$channel/6_final.gds"
lib  = { slow = "$channel/views/obb_channel_slow.lib", typical = "$channel/views/obb_channel_typ.lib", fast = "$channel/views/obb_channel_fast.lib" }
# The channel's whole sign-off run on the same GDS, which make signoff runs
# first; S37's first chip run found an earlier channel run without it.
report = "build/signoff/channel-full/report.json"

# ============================================================================
# Ports
# ============================================================================

# SCAN_OUT is held low by TEST_MODE in func and gets a whole period. SCAN_IN
# carries nothing that a register reads in func, where its paths are false.
[[timing.port]]
name      = ["SCAN_OUT*"]
modes     = ["func"]
output_ns = [0.0, 0.0]

# ============================================================================
# Output pads
# ============================================================================

[[timing.macro_pin]]
name   = ["u_pad_fe_en.u_pad/pad", "u_pad_tdo.u_pad/pad", "u_pad_irq.u_pad/pad", "u_pad_busy.u_pad/pad", "u_pad_scan_out*.u_pad/pad"]
reason = "the board's 10 pF lies above the pads' Liberty limit of 2.1 to 2.2 pF, inside their delay tables"

# ============================================================================
# Crossings
# ============================================================================

# Registers go by the names they have in their own modules. Synthesis merges
# the FE_EN register with capture_active, which has the same next state, so
# u_core.u_seq.capture_active_reg stands for both.

# Test modes
[[crossing]]
scheme = "other"
from   = ["RST_N"]
modes  = ["shift", "capture"]
reason = "the reset bypass takes the RST_N pad to every flop's reset in the test modes, and the tester holds RST_N high in shift"

# Scan data
[[crossing]]
scheme = "other"
from   = ["SCAN_IN*"]
to     = ["u_core.g_channel[*].u_channel.scan_in"]
modes  = ["func"]
reason = "scan data reaches only each chain head's first scan flop, which takes it only while SCAN_EN is 1; in func SCAN_EN is 0, equiv and rtl prove the netlist equal to the RTL without scan, and the SDC makes these paths false. In shift and capture SCAN_IN is timed on CLK within the tester's budget"

# Resets
[[crossing]]
scheme = "reset"
from   = ["RST_N"]
to     = ["u_core.u_hostif.u_tck_half.reset_mark_n*"]
modes  = ["func"]
reason = "core reset state into the tck half. RST_N clears the reset mark, which the next TCK rise sets, and u_reset_sync takes the mark to core_in_reset"

[[crossing]]
scheme = "other"
from   = ["RST_N", "TRST_N"]
to     = ["u_core.u_hostif.u_tck_half.req_level*"]
modes  = ["func"]
reason = "the request level is cleared asynchronously only when RST_N and TRST_N are both low, as at power-up. TRST_N alone asserts core_in_reset, which lowers the request on the next TCK rise, so the clk half sees a request raised just before TRST_N together with its synchronized TRST_N"

[[crossing]]
scheme = "other"
from   = ["RST_N", "TRST_N"]
to     = ["u_core.u_hostif.u_tck_half.dropped*", "u_core.u_seq.dropped*"]
modes  = ["func"]
reason = "the two DROPPED flags are cleared asynchronously only when RST_N and TRST_N are both low, as at power-up, so that a drop flagged for one reset is kept through the other. Each clear is released while the flag's own domain is still in reset or has nothing to set: u_seq.dropped's set input comes from a register that RST_N clears and u_rst_clk releases after the pad, and the TAP, which TRST_N clears, launches no access before TMS has moved it out of Test-Logic-Reset"

[[crossing]]
scheme = "reset"
from   = ["RST_N"]
modes  = ["func"]
reason = "asserts the clk domain asynchronously and is released through u_rst_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["TRST_N"]
to     = ["u_core.u_hostif.u_clk_half.u_trst_sync.sync_meta*"]
reason = "TAP reset state into the clk half of the host crossing"

[[crossing]]
scheme = "other"
from   = ["TRST_N"]
reason = "clears the TAP and the tck half directly. It is released while TMS is high, so the controller stays in Test-Logic-Reset whichever TCK edge sees the release first"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_seq.capture_active_reg"]
to     = ["u_core.u_capture.u_rst_sclk.release_*"]
modes  = ["func"]
reason = "the end of a capture asserts the sclk reset asynchronously, and u_rst_sclk releases it on SCLK"

# Outside pins
[[crossing]]
scheme = "synchroniser"
from   = ["TRIG"]
reason = "capture trigger from the board, synchronized on clk by the sequencer"

# Host access, tck to clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_hostif.u_tck_half.req_level*"]
reason = "request level of the four-phase host handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_hostif.u_tck_half.host_write_q*", "u_core.u_hostif.u_tck_half.host_addr_q*", "u_core.u_hostif.u_tck_half.host_wdata_q*"]
reason = "access data held in tck registers from the request until the acknowledge, sampled after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_hostif.u_tck_half.u_reset_sync.sync_q*"]
to     = ["u_core.u_hostif.u_clk_half.u_tck_reset_sync.sync_meta*"]
reason = "core reset state of the tck half. The clk half leaves RESET_EXIT only after it has seen this state rise and fall, so a request that the tck half drops at its reset entry is never carried out"

# Host access, clk to tck
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_hostif.u_clk_half.ack_level*"]
reason = "acknowledge level of the four-phase host handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_hostif.u_clk_half.rdata_q*"]
reason = "read data held in clk registers from the acknowledge until the next request, sampled after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_seq.busy_reg", "u_core.u_seq.irq_reg", "u_core.u_seq.capture_active_reg", "u_core.u_seq.pass_active_reg"]
to     = ["u_core.u_hostif.u_tck_half.u_*_sync.sync_meta*"]
reason = "sequencer status bits read through the STATUS register"

# Sample capture, sclk to clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_capture.word_toggle_reg"]
reason = "word toggle of the two-word capture buffer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_capture.slot0*", "u_core.u_capture.slot1*"]
reason = "a buffer slot is read only after its word toggle and rewritten 64 SCLK periods later"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { SCAN_EN = 0, TEST_MODE = 0 }
ports  = ["SCAN_IN*", "SCAN_OUT*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and the four chains are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch of chain 0, open while CLK is low, between channel 0's scan_out and the TAP's falling-edge flops, so that the captured bit of the segment's last flop reaches SCAN_OUT[0]"

# ============================================================================
# Errata tests
# ============================================================================

# The host reset test times RST_N and TRST_N against the launch of a host
# access at a slow or stopped TCK, which the bench's reset runs do not reach,
# so it is the project's own. Each fault takes one part of the fix out of
# either half of the crossing.
[[fault]]
name    = "host_reset_no_mark"
patch   = "tests/host_reset/no_mark.patch"
command = "tests/host_reset/host_reset_test.sh"
says    = "BENCH FAIL  host_reset"

[[fault]]
name    = "host_reset_trst_clear"
patch   = "tests/host_reset/trst_clear.patch"
command = "tests/host_reset/host_reset_test.sh"
says    = "BENCH FAIL  host_reset"

[[fault]]
name    = "host_reset_exit_wait"
patch   = "tests/host_reset/exit_wait.patch"
command = "tests/host_reset/host_reset_test.sh"
says    = "BENCH FAIL  host_reset"

[[fault]]
name    = "host_reset_exit_trst_flag"
patch   = "tests/host_reset/exit_trst_flag.patch"
command = "tests/host_reset/host_reset_test.sh"
says    = "BENCH FAIL  host_reset"

[[fault]]
name    = "host_reset_status_keep"
patch   = "tests/host_reset/status_keep.patch"
command = "tests/host_reset/host_reset_test.sh"
says    = "BENCH FAIL  host_reset"

[[fault]]
name    = "host_reset_host_keep"
patch   = "tests/host_reset/host_keep.patch"
command = "tests/host_reset/host_reset_test.sh"
says    = "BENCH FAIL  host_reset"

# ============================================================================
# Committed views
# ============================================================================

# Written by scripts/release.sh into build/release. The final netlists are
# built there too but not committed, as the requirements leave netlists out.
[[rebuilt]]
committed = "views/chip/obb_chip_func.sdc"
built     = "build/release/chip/obb_chip_func.sdc"

[[rebuilt]]
committed = "views/chip/obb_chip_shift.sdc"
built     = "build/release/chip/obb_chip_shift.sdc"

[[rebuilt]]
committed = "views/chip/obb_chip_capture.sdc"
built     = "build/release/chip/obb_chip_capture.sdc"

# ============================================================================
# Coverage
# ============================================================================

[[coverage.exclude]]
module = "obb_channel"
text   = ["default: ;"]
reason = "the host interface raises cfg_we only for configuration offsets 0 to 5, so no write arrives with cfg_addr 6 or 7"

[[coverage.exclude]]
module = "obb_estimator"
text   = ["default: est_host_rdata <= '0;"]
reason = "the host interface sets bit 8 of the estimator address only for register offsets 0 to 5, 8 and 9, which all have their own arms"

[[coverage.exclude]]
module = "obb_capture"
text   = ["end else if (word_ready) begin"]
reason = "each of these registers runs on a clock gate that opens exactly when a condition of its if chain holds, so the arm that would hold it never gets a clock edge"

[[coverage.exclude]]
module = "obb_estimator"
text   = ["if (est_host_req) begin", "end else if (host_req_q && host_we_q && host_addr_q[8]) begin", "end else if (est_start) begin", "if (est_rvalid) begin", "end else if (valid_3) begin", "end else if (host_req_q && !host_addr_q[8]) begin", "end else if (host_req_q && host_addr_q[8]) begin"]
reason = "each of these registers runs on a clock gate that opens exactly when a condition of its if chain holds, so the arm that would hold it never gets a clock edge"

[[coverage.exclude]]
module = "obb_hostif_clk"
text   = ["end else if (start) begin", "if (done && !write_q) begin"]
reason = "each of these registers runs on a clock gate that opens exactly when a condition of its if chain holds, so the arm that would hold it never gets a clock edge"

[[coverage.exclude]]
module = "obb_profile"
text   = ["end else if (bcast_data_q) begin", "if (host_data_q) begin"]
reason = "each of these registers runs on a clock gate that opens exactly when a condition of its if chain holds, so the arm that would hold it never gets a clock edge"

[[coverage.exclude]]
module = "obb_seq"
text   = ["end else if (host_write && (seq_host_addr == ADDR_PROBE_ADDR)) begin", "end else if (pass_active) begin", "if (pass_end) begin", "end else if (rep_req) begin", "end else if (probe_active) begin", "if (seq_host_req) begin"]
reason = "each of these registers runs on a clock gate that opens exactly when a condition of its if chain holds, so the arm that would hold it never gets a clock edge"

# ============================================================================
# Decks
# ============================================================================

# The kit's extra rules run on the chip too, as at a release. Without them
# the chip's run leaves out the fill spacing rules (M2Fil.c to TM1Fil.c),
# which release 1.5's GDS broke. They add about an hour to the run.
[decks]
extra_rules = true
