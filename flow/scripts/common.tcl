# ============================================================================
# common.tcl : kit views, corner, parasitics and flow checks
# ============================================================================

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

# Run a command and stop the flow when its output matches a pattern. OpenSTA
# only warns about an SDC object that matches nothing or an untimed endpoint,
# so the output is scanned instead of the return value.
proc run_checked { pattern message args } {
  utl::teeStringBegin
  set status [catch { uplevel 1 $args } result]
  set output [utl::teeStringEnd]
  if { $status } {
    error $result
  }
  if { [regexp -line -- $pattern $output] } {
    utl::error FLW 1 "$message\n$output"
  }
  return $result
}

# Kit views
proc read_views { } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}

proc read_corner { corner } {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty $lib
  }
}

# Slow and fast views in one session, for the tree and routing stages
proc read_corners { corners } {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

# Constraints and wire model
proc read_constraints { } {
  run_checked {not found|matches nothing|STA-0[0-9]+ .*not defined} \
    "constraint matches nothing" read_sdc $::env(SDC_FILE)

  # The scan flop's Liberty gives the SCD checks no condition on SCE, so with
  # SCE held at 0 the chain links would still be timed, across clocks too.
  # They are only checked in the shift mode.
  if { $::env(SIGNOFF_MODE) eq "func" } {
    set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_1]
  }
  if { $::env(WIRE_MODEL) ne "" } {
    source $::env(WIRE_MODEL)
  } else {
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal4
  }
}

proc load_stage { odb } {
  read_db $::env(BUILD_DIR)/$odb
  read_corner $::env(CORNER)
  read_constraints
}

# Global routing capacity
# Metal2 and Metal3 are derated most, because crowding them slows detailed
# routing. TopMetal1 keeps all its tracks for the long vertical nets over the
# bank rows. With Metal2 at 0.65 and Metal3 at 0.5, and TopMetal1 derated as
# well, the chip's global route overflowed in the column between the channel
# stacks; with these values it has no overflow.
proc routing_adjustments { } {
  set_global_routing_layer_adjustment Metal2 0.50
  set_global_routing_layer_adjustment Metal3 0.40
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# Stage reports
# Setup at the slow scene and hold at the fast one where both are loaded,
# electrical rules, the clock tree once it is built, and the cells.
proc stage_reports { stem { setup_scene "" } { hold_scene "" } } {
  set reports $::env(BUILD_DIR)/reports
  file mkdir $reports
  set setup_args [expr { $setup_scene eq "" ? {} : [list -scenes $setup_scene] }]
  set hold_args [expr { $hold_scene eq "" ? {} : [list -scenes $hold_scene] }]
  report_checks -path_delay max {*}$setup_args -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/${stem}_setup.rpt
  report_checks -path_delay min {*}$hold_args -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/${stem}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stem}_drv.rpt
  if { [info exists ::clock_tree_built] && $::clock_tree_built } {
    utl::redirectFileBegin $reports/${stem}_clock.rpt
    report_clock_latency {*}$setup_args -digits 3
    report_clock_latency {*}$hold_args -digits 3
    report_clock_skew -setup {*}$setup_args -digits 3
    report_clock_skew -hold {*}$hold_args -digits 3
    utl::redirectFileEnd
  }
  utl::redirectFileBegin $reports/${stem}_cells.rpt
  report_design_area
  report_cell_usage
  utl::redirectFileEnd
}

# Timing setup must leave no endpoint untimed
# In func, the pins of UNTIMED_FUNC_ENDPOINTS may stay untimed, because the
# level's SDC makes every path to them false there.
proc check_constraints { } {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set output [utl::teeStringEnd]

  set accepted {}
  if { $::env(SIGNOFF_MODE) eq "func" && [info exists ::env(UNTIMED_FUNC_ENDPOINTS)] } {
    set accepted $::env(UNTIMED_FUNC_ENDPOINTS)
  }
  set count 0
  set untimed {}
  set listing 0
  foreach line [split $output \n] {
    if { [regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count] } {
      set listing 1
    } elseif { $listing && [regexp {^\s+(\S+)\s*$} $line -> pin] } {
      lappend untimed $pin
    } else {
      set listing 0
    }
  }
  if { [llength $untimed] != $count || ($count == 0 && [regexp {unconstrained endpoint} $output]) } {
    utl::error FLW 2 "cannot read the unconstrained endpoints of check_setup\n$output"
  }

  set left {}
  foreach pin $untimed {
    set matched 0
    foreach pattern $accepted {
      if { [string match $pattern $pin] } {
        set matched 1
      }
    }
    if { !$matched } {
      lappend left $pin
    }
  }
  if { [llength $left] } {
    utl::error FLW 1 "untimed endpoint\n$output"
  }
  if { [llength $untimed] } {
    puts "Untimed in func by the SDC: [join $untimed {, }]"
  }
}

# Both supplies must reach every instance pin
proc check_supplies { } {
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(BUILD_DIR)/power_grid_$net.rpt
  }
}

# Rebuffer chains
# Setup repair strings dozens of unit buffers in series on side paths of the
# carry chains, which then miss by over a nanosecond. Each chain is removed
# and the paths repaired again without new buffers. The name list must not
# be empty, since remove_buffers with no argument strips every buffer.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach cell [get_cells -quiet rebuffer*] {
    set name [get_full_name $cell]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/X]] \
      -filter "direction == input"]
    if { [llength $loads] == 1 } {
      set next [get_full_name [get_cells -of_objects $loads]]
      if { [string match rebuffer* $next] } {
        lappend chained $name $next
      }
    }
  }
  set chained [lsort -unique $chained]
  puts "Removing [llength $chained] chained rebuffers"
  if { [llength $chained] > 0 } {
    remove_buffers {*}$chained
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -skip_buffering
  }
}
