# ============================================================================
# power_stage.tcl : workload power estimate of a chip stage database
# ============================================================================

proc stage_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc stage_fail {message} {
  puts "FAIL  power_stage  $message"
  exit 1
}

set platform [stage_env PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2]
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set database [stage_env STAGE_ODB build/chip/3_place.odb]
set spef     [stage_env STAGE_SPEF ""]
set activity [stage_env STAGE_ACTIVITY ""]
set duties   [stage_env STAGE_GATE_DUTY ""]

# Libraries
set libraries [stage_env STAGE_LIBS [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
  [stage_env STAGE_CHANNEL_LIB build/channel/views/obb_channel_typ.lib]]]
foreach library $libraries {
  if {![file exists $library]} { stage_fail "missing Liberty $library" }
  read_liberty $library
}

# Database and parasitics
if {![file exists $database]} { stage_fail "missing database $database" }
read_db $database
set mode func
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
source constraints/chip.sdc
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {$spef ne ""} {
  if {![file exists $spef]} { stage_fail "missing SPEF $spef" }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set wires "SPEF [file tail $spef]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimate"
}

# Workload activity
# Pins are matched by name with the hierarchy divider written as a dot.
set matched 0
set pins 0
if {$activity ne ""} {
  if {![file exists $activity]} { stage_fail "missing activity $activity" }
  namespace eval ::so {}
  set handle [open $activity]
  while {[gets $handle line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} { eval $line }
  }
  close $handle
  if {![array exists ::so::activity]} { stage_fail "no activity lines in $activity" }
  foreach pin [get_pins -hierarchical *] {
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
      sta::set_power_pin_activity $pin {*}$::so::activity($name)
      incr matched
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists ::so::activity($name)]} {
      sta::set_power_input_port_activity $port {*}$::so::activity($name)
    }
  }
}

# Gated clocks
# A gate's duty is the share of clk cycles in which it opens, from the RTL run
# of tests/load_share/run.sh. Its output and every pin of the subtree below
# it, through buffers and inverters down to the register clock pins, toggle
# at that share of the clock's rate. Gates inside the channels belong to the
# channels' own run.
proc gated_pins {pin} {
  set pins {}
  set pending [list $pin]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend pins $current
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $current] -filter "direction == input"] {
      lappend pins $load
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return $pins
}

set gates 0
if {$duties ne ""} {
  if {![file exists $duties]} { stage_fail "missing gate duty file $duties" }
  set clock [lindex [get_clocks -quiet clk] 0]
  if {$clock eq ""} { stage_fail "no clock clk" }
  set rate [expr {2.0 / ([get_property $clock period] * 1e-9)}]
  set handle [open $duties]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} { stage_fail "bad duty line '$line'" }
    lassign $line gate duty
    regsub {^[^.]+[.]dut[.]} $gate {} gate
    if {[string match u_core.g_channel* $gate]} continue
    set cell [get_cells -quiet $gate.u_cell]
    if {$cell eq ""} { stage_fail "no clock gate $gate.u_cell in the database" }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin [gated_pins $output] {
      sta::set_power_pin_activity $pin [expr {$rate * $duty}] [expr {0.5 * $duty}]
    }
    incr gates
  }
  close $handle
}

# Power by group
set clock_rates {}
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]]} { lappend clock_rates [expr {2.0 / ([get_property $clock period] * 1e-9)}] }
}
proc clock_rate {pin} {
  set rate [lindex [get_property $pin activity] 0]
  if {![string is double -strict $rate]} { return 0 }
  foreach clock $::clock_rates {
    if {abs($rate - $clock) <= 1e-3 * $clock} { return 1 }
  }
  return 0
}

set groups {clock registers combinational memories pads channels}
foreach group $groups { set power($group) {0.0 0.0 0.0 0.0} }
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match RM_IHPSG13_* $cell]} {
    set group memories
  } elseif {[regexp {^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)} $cell]} {
    set group pads
  } elseif {$cell eq "obb_channel"} {
    set group channels
  } elseif {[regexp {lgcp} $cell] || [regexp {^(clkbuf_|sram_clkbuf_|clkload)} $name]} {
    set group clock
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $cell]} {
    set group registers
  } else {
    set group combinational
    set signals [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {$signals eq ""} { set signals [get_pins -quiet -of_objects $inst -filter "direction == input"] }
    foreach pin $signals {
      if {[clock_rate $pin]} { set group clock; break }
    }
  }
  set values [sta::instance_power $inst [sta::cmd_scene]]
  set sum {}
  foreach old $power($group) new $values { lappend sum [expr {$old + $new}] }
  set power($group) $sum
}

# Channel copies
set copies [llength [get_cells -quiet -hierarchical -filter "ref_name == obb_channel"]]
set channel_mw [stage_env STAGE_CHANNEL_MW 0.0]

puts ""
puts "power_stage  [file tail $database]  wires $wires"
puts "activity     $matched of $pins pins matched in [file tail $activity], $gates clock gates from duties"
puts ""
puts [format "%-16s %10s %10s %10s %10s" group internal switching leakage total]
puts [format "%-16s %10s %10s %10s %10s" [string repeat - 16] ---------- ---------- ---------- ----------]
set top 0.0
foreach group $groups {
  lassign $power($group) internal switching leakage total
  if {$group eq "channels" && $channel_mw > 0} {
    set total [expr {$total + $copies * $channel_mw * 1e-3}]
  } else {
    set top [expr {$top + $total}]
  }
  puts [format "%-16s %10.3f %10.3f %10.3f %10.3f" $group [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
    [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
puts ""
puts [format "top cells     %8.3f mW" [expr {$top * 1e3}]]
puts [format "with channels %8.3f mW  (%d copies at %.4f mW)" [expr {$top * 1e3 + $copies * $channel_mw}] $copies $channel_mw]
