# ============================================================================
# floorplan_channel.tcl : channel outline, tracks and pins
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

# Netlist
read_views
read_corner slow
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_constraints
check_constraints

# Outline
# The die and core are fixed at the RTL freeze. The utilization of this
# synthesis is only reported.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / 1e6 }]
}
lassign $::env(DIE_AREA) die_x0 die_y0 die_width die_height
lassign $::env(CORE_AREA) margin_x margin_y core_x1 core_y1
set core_width [expr { $core_x1 - $margin_x }]
set core_height [expr { $core_y1 - $margin_y }]
puts [format "Channel cells %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $core_width $core_height [expr { 100 * $cell_area / $core_width / $core_height }]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]] \
  -site CoreSite

# Routing tracks
# The cells sit on a 0.48 um by 0.42 um grid, not on the LEF pitches, so every
# lower layer gets tracks on that grid in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Pins on the centre-facing edge
# Every signal pin is on the east edge, which faces the crossbar centre for a
# block in R0 and, mirrored about the Y axis, for one east of the centre.
# test_mode is among them: release 1.5 left it unconstrained, and the pin
# placer put it on the south edge, where in the upper blocks it faces the
# lower ones.
set edge_low $margin_y
set edge_span $core_height
proc edge_region { low high } {
  set base $::edge_low
  set span $::edge_span
  return [format "right:%.2f-%.2f" [expr { $base + $low * $span }] [expr { $base + $high * $span }]]
}
set_io_pin_constraint -pin_names [get_ports cfg_*] -region [edge_region 0.82 0.98]
set_io_pin_constraint -pin_names [get_ports rep_*] -region [edge_region 0.52 0.80]
set_io_pin_constraint -pin_names [get_ports prof_*] -region [edge_region 0.32 0.48]
set_io_pin_constraint -pin_names [get_ports res_*] -region [edge_region 0.12 0.30]
set_io_pin_constraint -pin_names [get_ports {scan_* rst_n test_mode}] -region [edge_region 0.02 0.10]
place_pin -pin_name clk -layer Metal3 -pin_size {1.0 0.3} \
  -location [list $die_width [expr { $margin_y + round($core_height / 2 / 0.42) * 0.42 }]]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1

write_db $build/2_floorplan.odb
