# ============================================================================
# place.tcl : global placement, scan chains, repair, legal placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl
load_stage 2_pdn.odb
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(ROUTING_LAYERS)

# Global placement
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 \
  -timing_driven

# Tie cells
# Synthesis leaves one tie cell of each kind, so each load now gets its own.
repair_tie_fanout -separation 20 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 20 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Spare cells
# Placed after the tie repair, which would give every spare input a tie cell
# of its own, and ahead of the scan chains, which take scan flops only.
insert_spares

# Scan chains
set segment_lengths {}
foreach file $::env(SCAN_SEGMENT_FILES) {
  set handle [open $file]
  set segment_lengths [dict merge $segment_lengths [read $handle]]
  close $handle
}
# Each chain starts with the blocks that the RTL puts on it, so the RTL and
# the netlist agree on every block's scan_in. The flops follow, shared out so
# that the chains are as long as each other. Flops on the falling edge go
# first, behind the first chain's blocks, and scan_connect puts a lockup
# latch in front of them.
lassign [scan_elements $segment_lengths] falling elements
set heads {}
set quotas {}
set ends {}
set total 0
foreach element [concat $falling $elements] {
  incr total [lindex $element 3]
}
foreach in_pin $::env(SCAN_IN_PINS) out_pin $::env(SCAN_OUT_PINS) {
  set head [scan_head [scan_end_term $in_pin] $segment_lengths]
  lappend heads $head
  incr total [lindex $head 2]
  lappend ends [scan_out_place $out_pin [dict keys $segment_lengths]]
}
set chain_count [llength $heads]
set falling_length [tcl::mathop::+ 0 {*}[lmap element $falling { lindex $element 3 }]]
set target [expr { double($total) / $chain_count }]
set assigned 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set share [expr { round($target * ($chain + 1)) - round($target * $chain) - [lindex $heads $chain 2] }]
  if { $chain == 0 } {
    set share [expr { $share - $falling_length }]
  }
  lappend quotas $share
}
set chains [scan_grow $elements $quotas $ends [expr { round($::env(SCAN_BUCKET) * 1000) }]]
lset chains 0 [concat $falling [lindex $chains 0]]

set report [open $build/3_scan_chains.txt w]
set lengths {}
foreach chain $chains head $heads in_pin $::env(SCAN_IN_PINS) out_pin $::env(SCAN_OUT_PINS) {
  lassign $head head_term blocks length
  set out_term [scan_out_term $out_pin [dict keys $segment_lengths]]
  scan_connect $chain $head_term $out_term
  foreach element $chain {
    incr length [lindex $element 3]
  }
  lappend lengths $length
  set names [concat [lmap block $blocks { $block getName }] [lmap element $chain { lindex $element 0 }]]
  puts $report [format "%-24s %-24s %6d  %s .. %s" $in_pin $out_pin $length \
    [lindex $names 0] [lindex $names end]]
}
close $report
puts "Scan chains stitched, $total flops, lockup latches $scan_lockups"

# Chains must be balanced to within one block segment
set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
set segment_max [tcl::mathfunc::max 1 {*}[dict values $segment_lengths]]
if { $spread > $segment_max } {
  utl::error FLW 40 "Scan chains differ by $spread flops, more than one segment ($segment_max)"
}

# Chain length of this block as seen by a level above
set views $build/views
file mkdir $views
set segment [open $views/$::env(TOP)_scan.txt w]
puts $segment "$::env(TOP) $total"
close $segment

# Port buffers
# A partition's pins each get a buffer, so that the chip sees one known load
# and drive. Inputs held by case analysis are skipped, since they never switch.
if { $::env(BUFFER_PORTS) } {
  buffer_ports -inputs -outputs
}

# Repair
# The functional constraints hold the static test inputs at 0, and repair
# leaves a constant net alone. They are freed for repair_design so that their
# loads (every flop, clock mux, reset bypass and scan output gate) get buffer
# trees, and then held at 0 again.
set static_ports [get_ports $::env(STATIC_PORTS)]
unset_case_analysis $static_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $static_ports

# Placement estimates read shorter than global routes, so setup is repaired
# with a margin.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
remove_rebuffer_chains

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Checks and reports
estimate_parasitics -placement
check_constraints
check_supplies

set reports $build/reports
file delete -force $reports
file mkdir $reports
stage_reports 3_place

# Bank paths
# For each bank: the SRAM read into its output register, the request from
# the centre to the macro pins (edge 0 to 1) and the output register back to
# the port registers at the centre (edge 2 to 3).
set bank_report [open $reports/3_place_banks.rpt w]
puts $bank_report [format "%-36s %10s %10s %10s" bank read_slack edge_0_1 edge_2_3]
foreach inst [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_1P_256x64*" *] {
  set sram [get_full_name $inst]
  regsub {\.u_ram\.u_sram$} $sram {} bank
  set groups [list \
    [list -through [get_pins $sram/A_DOUT*]] \
    [list -to [get_pins -quiet [lmap pin {A_ADDR* A_DIN* A_MEN A_WEN A_REN} { string cat $sram / $pin }]]] \
    [list -from [get_cells $bank.bank_dout_q*]]]
  set slacks {}
  foreach group $groups {
    set path [lindex [find_timing_paths -path_delay max {*}$group -sort_by_slack -group_path_count 1] 0]
    if { $path eq "" } {
      lappend slacks none
    } else {
      lappend slacks [format %.3f [get_property $path slack]]
    }
    report_checks -path_delay max {*}$group -format full -fields {cap slew fanout} -digits 3 \
      >> $reports/3_place_bank_paths.rpt
  }
  puts $bank_report [format "%-36s %10s %10s %10s" $bank {*}$slacks]
}
close $bank_report

puts "Placed timing at the $::env(CORNER) corner"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $build/3_place.odb
