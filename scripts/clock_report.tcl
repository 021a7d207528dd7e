# ============================================================================
# clock_report.tcl : clock latency at ports, SRAMs and channels
# ============================================================================

# Each SRAM clock pin hangs through a buffer of its own on the net that feeds
# the leaf buffers of some of its output registers. Pin and registers on that
# net are then one buffer stage apart in depth, and such a stage takes 0.11 to
# 0.14 ns (sg13g2_buf_8 at the slow corner), so 150 ps is the limit between
# them. Where the output registers sit behind a clock gate, the SRAM hangs on
# the net that feeds the gate instead, and its registers are clocked later by
# the gate and the tree below it. That offset adds to the read stage's setup
# slack and is taken from the hold slack of the same stage: an output
# register clocked later than the SRAM by more than the SRAM's clock to
# output, early-derated, less the register's hold time and the hold
# uncertainty would take the next word. The limit behind a gate is that
# window, read at this corner from the SRAM's own arcs and its first output
# register's hold check (gated_window below). Output registers on other
# branches are only listed: the bank output stage keeps about 1 ns at the
# slow corner after the SRAM's derated clock to output (5.27 ns x 1.05), the
# setup uncertainty and the register's setup time, and the flat timing run
# judges it.
set skew_limit 0.150
# Early cell derate and hold uncertainty of constraints/chip.sdc
set early_derate 0.95
set hold_uncertainty 0.05
# tests/cases/clock_report_bad.sh closes the window with a larger one
if {[info exists ::env(CLOCK_REPORT_HOLD_UNCERTAINTY)]} {
  set hold_uncertainty $::env(CLOCK_REPORT_HOLD_UNCERTAINTY)
}

set ::env(SIGNOFF_MODE) func
if {![info exists ::env(SIGNOFF_CORNER)] || $::env(SIGNOFF_CORNER) eq ""} {
  set ::env(SIGNOFF_CORNER) slow_1p08V_125C
}
set corner $::env(SIGNOFF_CORNER)
set report_dir [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/flat_timing/clock"}]
set ::env(FLAT_OUT) $report_dir/$corner
set label "clock_report  $corner"
set session_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# ============================================================================
# Clock network
# ============================================================================

proc name {object} {
  get_full_name $object
}

# A register behind an inverted clock sees the source's falling edge as its
# rising one, half a period late, so that half period is taken off.
proc latency {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq ""} {
    fail "no clock arrival at [name $pin]"
    return 0.0
  }
  if {$fall < $rise} {
    set clock [lindex [get_property $pin clocks] 0]
    return [expr {$rise - [get_property $clock period] / 2.0}]
  }
  return $rise
}

proc net_of {pin} {
  get_nets -quiet -of_objects $pin
}

# The cell that drives a clock pin's net, and the net on that cell's own
# clock input
proc clock_driver {pin} {
  set driver [get_pins -quiet -of_objects [net_of $pin] -filter "direction == output && is_hierarchical == 0"]
  if {![llength $driver]} {
    return {}
  }
  set cell [get_cells -of_objects $driver]
  foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $input]} {
      return [list [name $cell] [name [net_of $input]]]
    }
  }
  return [list [name $cell] {}]
}

# The clock gate that a clock pin sits behind, through buffers and inverters,
# or empty
proc clock_gate_of {pin} {
  set net [net_of $pin]
  for {set depth 0} {$depth < 64 && [llength $net]} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
    if {![llength $driver]} {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_*lgcp_* $master]} {
      return $cell
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return {}
    }
    set net [net_of [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return {}
}

# Branch of a register: the net above its leaf buffer, or for a gated
# register the net on its gate's clock input
proc branch_of {pin} {
  set gate [clock_gate_of $pin]
  if {[llength $gate]} {
    return [name [net_of [get_pins -of_objects $gate -filter "name == CLK"]]]
  }
  lindex [clock_driver $pin] 1
}

proc spread {pins} {
  set times [lmap pin $pins { latency $pin }]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  list $low $high [expr {$high - $low}]
}

set table [open $report_dir/$corner/clock_report.txt w]
proc line {args} {
  puts $::table [format {*}$args]
  puts [format {*}$args]
}
line "Clock latency at %s in func, late arrival of the rising edge, in ns, written by scripts/clock_report.tcl" $corner
line "chip run %s, channel run %s" $chip_run $channel_run
line ""

# Clock pin of each register, by the register's name
# Spare flops have their clock tied low and are left out.
set clock_pin [dict create]
foreach pin [all_registers -clock_pins] {
  set register [name [get_cells -of_objects $pin]]
  if {![string match spare_* [lindex [split $register ./] end]]} {
    dict set clock_pin $register $pin
  }
}

# ============================================================================
# Registers on port paths
# ============================================================================

line "%-34s %6s %8s %8s %8s" group sinks min max skew
set port_registers [dict create]
foreach end [sta::find_timing_paths -path_delay max -from [all_inputs] -group_path_count 1000000 -endpoint_path_count 1] {
  set register [name [get_cells -quiet -of_objects [$end pin]]]
  if {[$end check_role] eq "setup" && [dict exists $clock_pin $register]} {
    dict set port_registers $register [dict get $clock_pin $register]
  }
}
foreach end [sta::find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1] {
  set register [name [get_cells -quiet -of_objects [get_property $end startpoint]]]
  if {[dict exists $clock_pin $register]} {
    dict set port_registers $register [dict get $clock_pin $register]
  }
}
set by_clock [dict create]
foreach pin [dict values $port_registers] {
  foreach clock [get_property $pin clocks] {
    dict lappend by_clock [get_name $clock] $pin
  }
}
foreach clock [lsort [dict keys $by_clock]] {
  set pins [dict get $by_clock $clock]
  lassign [spread $pins] low high skew
  line "%-34s %6d %8.3f %8.3f %8.3f" "port registers on $clock" [llength $pins] $low $high $skew
}
if {![dict exists $by_clock clk]} {
  fail "no register on a port path is clocked by clk"
}

# ============================================================================
# Channels
# ============================================================================

# A channel's clk is a hierarchical pin, so its latency is read at the first
# cell that the pin feeds inside
set channel_pins {}
foreach channel $channels {
  set inside [get_nets -quiet [escaped [name $channel]]/clk]
  set first {}
  foreach pin [get_pins -quiet -of_objects $inside -filter "direction == input && is_hierarchical == 0"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp"} {
      lappend first $pin
    }
  }
  if {![llength $first]} {
    fail "nothing inside [name $channel] is on its clk pin"
    continue
  }
  lappend channel_pins {*}$first
  set registers [dict values [dict filter $clock_pin key "[escaped [name $channel]]/*"]]
  lassign [spread $first] pin_latency
  lassign [spread $registers] low high skew
  line "%-34s %6s %8.3f %8s %8s" "[name $channel]/clk" 1 $pin_latency - -
  line "%-34s %6d %8.3f %8.3f %8.3f" "  its registers" [llength $registers] $low $high $skew
}
if {[llength $channel_pins]} {
  lassign [spread $channel_pins] low high skew
  line "%-34s %6d %8.3f %8.3f %8.3f" "cells on the channels' clk" [llength $channel_pins] $low $high $skew
}

# ============================================================================
# SRAMs against their output registers
# ============================================================================

set register_data [dict create]
foreach pin [all_registers -data_pins] {
  dict set register_data [name $pin] 1
}

# Registers whose D an SRAM output drives, directly or through one buffer
proc output_registers {sram} {
  set found [dict create]
  foreach output [get_pins -quiet -of_objects $sram -filter "direction == output"] {
    if {![string match *_DOUT* [get_name $output]] || ![llength [net_of $output]]} {
      continue
    }
    set nets [list [net_of $output]]
    foreach load [get_pins -quiet -of_objects [net_of $output] -filter "direction == input && is_hierarchical == 0"] {
      set cell [get_cells -of_objects $load]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend nets [net_of [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    foreach net $nets {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"] {
        set register [name [get_cells -of_objects $load]]
        if {[dict exists $::register_data [name $load]] && [dict exists $::clock_pin $register]} {
          dict set found $register [dict get $::clock_pin $register]
        }
      }
    }
  }
  dict values $found
}

# Hold window behind a gate: the smallest clock to output of the SRAM port
# whose clock pin is given, early-derated, less the largest hold check of
# its first output register and the hold uncertainty
proc gated_window {pin registers} {
  set sram [get_cells -of_objects $pin]
  set port [string index [get_name $pin] 0]
  set delays {}
  foreach output [get_pins -quiet -of_objects $sram -filter "direction == output"] {
    if {![string match ${port}_DOUT* [get_name $output]]} {
      continue
    }
    foreach edge [get_timing_edges -from $pin -to $output] {
      lappend delays [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]
    }
  }
  set delays [lsearch -all -inline -not -exact $delays ""]
  if {![llength $delays]} {
    fail "no clock to output arc from [name $pin]"
    return 0.0
  }
  set register_clock [lindex [lsort [lmap register $registers { name $register }]] 0]
  set cell [get_cells -of_objects [get_pins $register_clock]]
  set holds {}
  foreach data [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    foreach edge [get_timing_edges -from [get_pins $register_clock] -to $data] {
      if {[string match "*hold*" [get_full_name $edge]]} {
        lappend holds [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]
      }
    }
  }
  set holds [lsearch -all -inline -not -exact $holds ""]
  if {![llength $holds]} {
    fail "no hold check at [name $cell]"
    return 0.0
  }
  expr {[tcl::mathfunc::min {*}$delays] * $::early_derate - [tcl::mathfunc::max {*}$holds] - $::hold_uncertainty}
}

line ""
line "%-42s %-6s %8s %4s %8s %8s  %-28s %4s %8s %8s  %s" sram pin latency regs reg_min reg_max branch regs skew limit verdict
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
if {![llength $srams]} {
  fail "no SRAM in the chip netlist"
}
set sram_pins {}
foreach sram $srams {
  set registers [output_registers $sram]
  if {![llength $registers]} {
    fail "[name $sram] drives no register"
    continue
  }

  # Output registers by the net above their leaf buffer
  set branches [dict create]
  foreach register $registers {
    dict lappend branches [branch_of $register] $register
  }

  foreach pin [get_pins -quiet -of_objects $sram -filter "name == A_CLK || name == B_CLK"] {
    lappend sram_pins $pin
    lassign [clock_driver $pin] buffer branch
    set sram_latency [latency $pin]
    set offsets [lmap register $registers { expr {[latency $register] - $sram_latency} }]
    set low  [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set shared {}
    if {[dict exists $branches $branch]} {
      set shared [dict get $branches $branch]
    }
    set skew [tcl::mathfunc::max 0.0 {*}[lmap register $shared { expr {abs([latency $register] - $sram_latency)} }]]
    set gated [llength [lmap register $shared { expr {[llength [clock_gate_of $register]] ? 1 : [continue]} }]]
    set limit [expr {$gated ? [gated_window $pin $registers] : $skew_limit}]
    set verdict [expr {$gated ? "ok, gated" : "ok"}]
    if {![llength $shared]} {
      set verdict "off branch"
      fail "[name $pin] hangs on $branch, which clocks none of its output registers"
    } elseif {$skew > $limit} {
      set verdict skew
      fail [format "%s is %.3f ns from its output registers on %s (limit %.3f)" [name $pin] $skew $branch $limit]
    }
    line "%-42s %-6s %8.3f %4d %8.3f %8.3f  %-28s %4d %8.3f %8.3f  %s" [name $sram] [get_name $pin] $sram_latency \
      [llength $registers] $low $high $branch [llength $shared] $skew $limit $verdict
  }
}
line ""
line "reg_min and reg_max are the output registers' latency less the SRAM pin's."
line "branch is the net above the SRAM's clock buffer, regs the output registers whose"
line "leaf buffer or clock gate hangs on it too, and skew the largest difference to those"
line "%s" [format "registers (limit %.3f ns, or behind a clock gate the SRAM's clock to output x %.2f" $skew_limit $early_derate]
line "%s" [format "less the register's hold time and %.3f ns of hold uncertainty, in column limit)." $hold_uncertainty]
if {[llength $sram_pins]} {
  lassign [spread $sram_pins] low high skew
  line "%-34s %6d %8.3f %8.3f %8.3f" "SRAM clock pins" [llength $sram_pins] $low $high $skew
}

# ============================================================================
# Clock gates
# ============================================================================

set gate_registers [dict create]
set gated_count 0
foreach register [dict keys $clock_pin] {
  set gate [clock_gate_of [dict get $clock_pin $register]]
  if {[llength $gate]} {
    dict lappend gate_registers [name $gate] [dict get $clock_pin $register]
    incr gated_count
  }
}
line ""
line "%-56s %6s %8s %8s %8s %8s %8s" gate sinks gate_clk min max skew enable
set gate_cells [dict create]
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"] {
  dict set gate_cells [name $cell] $cell
}
set gates [lsort [dict keys $gate_cells]]
foreach gate $gates {
  set cell [dict get $gate_cells $gate]
  set clock_input [get_pins -of_objects $cell -filter "name == CLK"]
  set gate_latency [latency $clock_input]

  # No gate in series: a gate's own clock comes from the free tree
  set upstream [clock_gate_of $clock_input]
  if {[llength $upstream]} {
    fail "clock gate $gate is clocked through clock gate [name $upstream]"
  }

  # Setup of the enable at the gate, the clock gating check
  set enable_slack -
  set paths [sta::find_timing_paths -path_delay max -to [get_pins -of_objects $cell -filter "name == GATE"] \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths]} {
    set enable_slack [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]]
  }

  if {![dict exists $gate_registers $gate]} {
    fail "clock gate $gate clocks no register"
    line "%-56s %6d %8.3f %8s %8s %8s %8s" $gate 0 $gate_latency - - - $enable_slack
    continue
  }
  set pins [dict get $gate_registers $gate]
  lassign [spread $pins] low high skew
  line "%-56s %6d %8.3f %8.3f %8.3f %8.3f %8s" $gate [llength $pins] $gate_latency $low $high $skew $enable_slack
}
line "gate_clk is the latency at the gate's clock input, min and max those of its registers,"
line "and enable the setup slack of the gate's enable at its GATE pin (clock gating check)."

# No SRAM clock pin behind a gate, since an SRAM must be clocked in cycles
# when its output registers' gate is closed
foreach pin $sram_pins {
  set gate [clock_gate_of $pin]
  if {[llength $gate]} {
    fail "[name $pin] is clocked through clock gate [name $gate]"
  }
}

# Tree summary: insertion delay and skew over every clk register, and the
# tree's buffers by cell
set clk_pins [lmap pin [dict values $clock_pin] { expr {[lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] clk] >= 0 ? $pin : [continue]} }]
if {[llength $clk_pins]} {
  lassign [spread $clk_pins] low high skew
  line "%-34s %6d %8.3f %8.3f %8.3f" "registers on clk" [llength $clk_pins] $low $high $skew
}
set buffers [dict create]
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_buf_*"] {
  if {[regexp {^(clkbuf_|sram_clkbuf_)} [lindex [split [name $cell] ./] end]]} {
    dict incr buffers [get_property $cell ref_name]
  }
}
line "%s" "clock tree buffers: [join [lmap {master count} [lsort -stride 2 -index 0 $buffers] { expr {"$count $master"} }] {, }]"
line "%s" [format "%d clock gates, %d of %d registers gated (%.1f%%)" [llength $gates] $gated_count \
  [dict size $clock_pin] [expr {100.0 * $gated_count / max(1, [dict size $clock_pin])}]]

# Setup of the read stage itself
set stage [sta::find_timing_paths -path_delay max -from $srams -group_path_count 1 -endpoint_path_count 1]
if {[llength $stage]} {
  line "worst setup slack from an SRAM output: %.3f ns" [expr {[[lindex $stage 0] slack] * 1e9}]
}
close $table

# Tree of one bank
# The read path from the first bank's SRAM into one of its output registers
# on the SRAM's own branch, with both clock paths from the root
set banks [lsort [lmap cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_1P_256x64*" *] { name $cell }]]
if {[llength $banks]} {
  set bank [get_cells [lindex $banks 0]]
  set branch [lindex [clock_driver [get_pins -of_objects $bank -filter "name == A_CLK"]] 1]
  set registers [lsort [lmap pin [output_registers $bank] {
    expr {[lindex [clock_driver $pin] 1] eq $branch ? [name [get_cells -of_objects $pin]] : [continue]}
  }]]
  if {[llength $registers]} {
    report_checks -path_delay max -from $bank -to [get_cells [lindex $registers 0]] \
      -format full_clock_expanded -fields {fanout} -digits 3 > $report_dir/$corner/bank_tree.txt
  }
}

if {[llength $failures]} {
  stop
}
puts "PASS  $label  every SRAM clock pin is on its output registers' branch within [format %.3f $skew_limit] ns"
exit 0
