# ============================================================================
# chip.sdc : obb_chip constraints for func, shift and capture
# ============================================================================

# Mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::mode]} {
  set mode $::mode
} elseif {![info exists mode]} {
  set mode func
}
if {$mode ni {func shift capture}} {
  error "chip.sdc: unknown mode '$mode'"
}
set functional [expr {$mode eq "func"}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Test controls
# ============================================================================

if {$mode eq "func"} {
  # Clock muxes pass SCLK and TCK, reset bypasses pass the synchronizers
  set_case_analysis 0 [get_ports TEST_MODE]
  # Scan muxes pass functional data and clock gates follow their enables
  set_case_analysis 0 [get_ports SCAN_EN]
}

if {$mode eq "shift"} {
  # Clock muxes put every flop on clk and the RST_N pad drives every reset
  set_case_analysis 1 [get_ports TEST_MODE]
  # Scan muxes select the chains and clock gates are held open
  set_case_analysis 1 [get_ports SCAN_EN]
}

if {$mode eq "capture"} {
  # Clock muxes put every flop on clk and the RST_N pad drives every reset
  set_case_analysis 1 [get_ports TEST_MODE]
  # One functional cycle from the loaded chains
  set_case_analysis 0 [get_ports SCAN_EN]
}

# ============================================================================
# Clocks
# ============================================================================

if {$functional} {
  create_clock -name clk  -period 7.142  [get_ports CLK]
  create_clock -name sclk -period 30.547 [get_ports SCLK]
  create_clock -name tck  -period 100.0  [get_ports TCK]
} else {
  create_clock -name clk  -period 40.0   [get_ports CLK]
}

set_clock_uncertainty -setup 0.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Board drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Port budgets below count from the clock edge at the pad, since every limit
# of this level is a pin budget.

if {$functional} {

  # ==========================================================================
  # clk: sequencer outputs
  # ==========================================================================

  # 12 ns from the CLK pad edge to the pad, 4.858 ns past the next edge
  set status_outputs [get_ports {IRQ BUSY FE_EN}]
  set_output_delay -clock clk -max -4.858 $status_outputs
  set_output_delay -clock clk -min 0.0    $status_outputs

  # ==========================================================================
  # clk: scan output outside the test modes
  # ==========================================================================

  # TEST_MODE gates SCAN_OUT low in func, so a whole period holds trivially.
  set_output_delay -clock clk -max 0.0 [get_ports SCAN_OUT*]
  set_output_delay -clock clk -min 0.0 [get_ports SCAN_OUT*]

  # ==========================================================================
  # sclk: front-end samples
  # ==========================================================================

  set_input_delay -clock sclk -max 14.0 [get_ports {SI SQ}]
  set_input_delay -clock sclk -min 2.0  [get_ports {SI SQ}]

  # ==========================================================================
  # tck: TAP
  # ==========================================================================

  set_input_delay -clock tck -max 40.0 [get_ports {TMS TDI}]
  set_input_delay -clock tck -min 5.0  [get_ports {TMS TDI}]

  # TDO leaves on the falling edge and is valid 25 ns later, so 25 ns before
  # the next rising edge.
  set_output_delay -clock tck -max 25.0 [get_ports TDO]
  set_output_delay -clock tck -min 0.0  [get_ports TDO]

} else {

  # ==========================================================================
  # clk: tester timing on every pin
  # ==========================================================================

  # SCLK and TCK reach only the clock muxes, which TEST_MODE holds on clk.
  set tester_inputs [get_ports {SCLK SI SQ TCK TMS TDI SCAN_IN*}]
  set_input_delay -clock clk -max 16.0 $tester_inputs
  set_input_delay -clock clk -min 0.0  $tester_inputs

  set tester_outputs [get_ports {FE_EN IRQ BUSY SCAN_OUT*}]
  set_output_delay -clock clk -max 28.0 $tester_outputs
  set_output_delay -clock clk -min 0.0  $tester_outputs

  # The TAP launches TDO on the falling edge in every mode, so the tester
  # strobes it 12 ns after CLK falls.
  set_output_delay -clock clk -clock_fall -max 28.0 [get_ports TDO]
  set_output_delay -clock clk -clock_fall -min 0.0  [get_ports TDO]
}

# ============================================================================
# Asynchronous inputs
# ============================================================================

# OpenSTA counts a register input as unconstrained when only unclocked paths
# reach it, so the asynchronous inputs launch on a virtual clock of their own.
# The set_max_delay below sets every bound from these ports.
create_clock -name async -period 7.142
set_clock_uncertainty -setup 0.2  [get_clocks async]
set_clock_uncertainty -hold  0.05 [get_clocks async]
set_input_delay 0.0 -clock async [get_ports {RST_N TRST_N TRIG}]

# In func, SCAN_IN carries nothing that a register reads (see scan data in
# func below), so it has no budget of its own and launches on the virtual
# clock. Its paths are false in func.
if {$functional} {
  set_input_delay 0.0 -clock async [get_ports SCAN_IN*]
}

# RST_N asserts asynchronously and is released through a synchronizer in each
# domain, or drives every reset directly in the test modes. Bound its spread
# to the reset pins and leave hold to the synchronizers.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports RST_N]
set_false_path -hold -from [get_ports RST_N]

# TRST_N clears the TAP directly and reaches clk through a synchronizer. It is
# released with TMS high, so the controller stays in Test-Logic-Reset whichever
# edge sees the release first.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports TRST_N]
set_false_path -hold -from [get_ports TRST_N]

# TRIG is an outside pin, synchronized on clk by the sequencer
set_max_delay 7.0 -ignore_clock_latency -from [get_ports TRIG]
set_false_path -hold -from [get_ports TRIG]

# ============================================================================
# Scan data in func
# ============================================================================

# The chains are stitched by placement and run through flops of all three
# clocks, and the kit's scan flop checks SCD whatever SCE holds. SCAN_EN is 0
# in func, so every scan flop takes D and no value at SCD or at a partition's
# scan_in reaches a register. The equiv and rtl checks prove this netlist,
# with SCAN_EN held at 0, equal to the RTL, which has no scan data path.
if {$functional} {
  set scan_data [get_pins -quiet {*/SCD u_core.g_channel*/scan_in}]
  if {[llength $scan_data]} {
    # Chain links between clocks are bounded like any crossing
    set_max_delay 7.0 -ignore_clock_latency -to $scan_data
    # Scan data is dead while SCAN_EN is 0 (proof above), so hold is not checked
    set_false_path -hold -to $scan_data
  }
  # SCAN_IN reaches nothing but SCD pins and the channels' scan_in pins, so by
  # the same proof no value on it reaches a register in func. Its paths are not
  # timed in func; they keep the tester's budget in shift and capture. Chain
  # links from flops inside the die keep the bound above.
  set_false_path -from [get_ports SCAN_IN*]
}

# ============================================================================
# Crossings between clocks
# ============================================================================

if {$functional} {

  # Synchronizer first stages and held-data sources
  set request_sync [get_pins {
    u_core.u_hostif.u_clk_half.u_req_sync.sync_meta*/D
    u_core.u_hostif.u_clk_half.u_tck_reset_sync.sync_meta*/D
  }]
  set request_data [get_cells {
    u_core.u_hostif*host_write_q*
    u_core.u_hostif*host_addr_q*
    u_core.u_hostif*host_wdata_q*
  }]
  set tck_syncs    [get_pins u_core.u_hostif.u_tck_half.u_*_sync.sync_meta*/D]
  set read_data    [get_cells u_core.u_hostif.u_clk_half.rdata_q*]
  set word_sync    [get_pins u_core.u_capture.u_toggle_sync.sync_meta*/D]
  set word_slots   [get_cells {u_core.u_capture.slot0* u_core.u_capture.slot1*}]
  set sclk_reset   [get_pins u_core.u_capture.u_rst_sclk.release_*/RESET_B]

  # tck to clk: the request level and the tck half's core reset state enter
  # the clk half through synchronizers
  set_max_delay 7.0 -ignore_clock_latency -from [get_clocks tck] -to $request_sync
  set_false_path -hold -from [get_clocks tck] -to $request_sync

  # tck to clk: access data stays in tck registers from the request until
  # the acknowledge, and the clk half samples it after the synchronized request
  set_max_delay 7.0 -ignore_clock_latency -from $request_data -to [get_clocks clk]
  set_false_path -hold -from $request_data -to [get_clocks clk]

  # clk to tck: acknowledge level, core reset state and status bits enter the
  # tck half through synchronizers
  set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to $tck_syncs
  set_false_path -hold -from [get_clocks clk] -to $tck_syncs

  # clk to tck: read data stays in clk registers from the acknowledge until the
  # next request, and the tck half samples it after the synchronized acknowledge
  set_max_delay 7.0 -ignore_clock_latency -from $read_data -to [get_clocks tck]
  set_false_path -hold -from $read_data -to [get_clocks tck]

  # sclk to clk: the word toggle enters clk through its synchronizer
  set_max_delay 7.0 -ignore_clock_latency -from [get_clocks sclk] -to $word_sync
  set_false_path -hold -from [get_clocks sclk] -to $word_sync

  # sclk to clk: a buffer slot is read in clk only after its toggle, and is
  # rewritten 64 SCLK periods later
  set_max_delay 7.0 -ignore_clock_latency -from $word_slots -to [get_clocks clk]
  set_false_path -hold -from $word_slots -to [get_clocks clk]

  # clk to sclk: the end of a capture asserts the sclk reset asynchronously,
  # and u_rst_sclk releases it on SCLK
  set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to $sclk_reset
  set_false_path -hold -from [get_clocks clk] -to $sclk_reset
}
