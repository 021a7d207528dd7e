# ============================================================================
# eco.tcl : extracted timing and repair rounds on the routed database
# ============================================================================

# One session for each step, named by ECO_STEP:
#   check   extract 6_eco.odb and write whether it meets timing
#   repair  repair 6_eco.odb on those parasitics and route the changed nets
#   test    repair hold in a test mode (SIGNOFF_MODE) in the same way
#   final   write 6_final, its parasitics and the reports
# Extraction changes the wires in memory, and the router then reads them as
# broken (DRT-1010), so a session that extracts never routes or writes the
# database it routes.

source $::env(FLOW_SCRIPTS)/common.tcl
read_db $build/6_eco.odb
read_corners {slow fast}
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(ROUTING_LAYERS)

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set diode sg13g2_antennanp
set step $::env(ECO_STEP)

# Extraction
# The kit's rules are nominal, so each corner's capacitance is scaled by the
# spread of the kit's other rule sets, as sign-off does.
proc extract_corners { stem } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $stem.spef
  set handle [open $stem.spef]
  set text [read $handle]
  close $handle
  foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    set handle [open ${stem}_$corner.spef w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $handle
  }
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Clock sinks far from their buffer, and clock nets over the fanout limit
source $::env(FLOW_SCRIPTS)/clock_sinks.tcl

# Pins over their slew or load limit
# repair_design on the routed database sees the extraction on old nets and
# no wire on new ones. It passed over a buffer 1.2 mm from its loads, and in
# S5's first round it left buffers of the smallest size far from their
# drivers (-1.07 ns setup, 77 pins over). Each net that the extraction shows
# over a limit gets a strong buffer beside its driver instead. Pads, macros
# and clock nets are left out.
proc electrical_violator_nets { } {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  set nets {}
  foreach line [split $text "\n"] {
    if { ![string match "*VIOLATED*" $line] } {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if { $pin eq "" } {
      continue
    }
    if { [get_property $pin direction] ne "output" } {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if { [llength $pin] != 1 } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || ![drivable_net $iterm] } {
      continue
    }
    lappend nets [[$iterm getNet] getName]
  }
  return $nets
}

# A net that a strong buffer may drive: not a pad's, a macro's, a block's or
# a clock's
proc drivable_net { iterm } {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  return [expr { $net ne "NULL" && ![string match u_pad_* [$inst getName]] && ![[$inst getMaster] isBlock]
                 && ![[$inst getMaster] isPad] && [$net getSigType] ne "CLOCK" }]
}

# One strong buffer beside the driver of each named net, in the order given
proc drive_nets { nets buffer } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  set index 0
  set done [dict create]
  foreach name $nets {
    if { [dict exists $done $name] } {
      continue
    }
    dict set done $name 1
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      puts "Net $name no longer exists, left"
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      continue
    }
    while { [$block findInst eco_drive_$index] ne "NULL" } {
      incr index
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $buffer -net [get_nets $name] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_drive_$index -net_name eco_drive_net_$index
    incr inserted
  }
  return $inserted
}

# Slow stages on the failing setup paths
# The extracted paths that failed in S18 each had one or two stages whose
# driver was far too weak for its wire: an sg13g2_a22oi_1 driving 88 fF
# (1.15 ns of slew, 0.96 ns of delay) on the carrier NCO's carry path in
# func, and in the test modes the reset bypass mux (sg13g2_mux2_1, 267 fF,
# 1.69 ns) and the first buffer after it (sg13g2_buf_1, 187 fF, 1.18 ns) on
# the path from RST_N. repair_timing left them, since it judged its moves on
# nets that had lost their parasitics (EST-0027). For each endpoint under the
# margin, the worst path's data stages with a slew over the limit at the slow
# corner are listed; a strong buffer beside each driver then takes the wire.
proc slow_stage_nets { margin slew_limit } {
  set nets {}
  # A path object is freed by the next timing query, so each path's pins are
  # taken before any property is read.
  set ends [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -scenes slow]
  set paths [lmap path_end $ends { [$path_end path] pins }]
  foreach path_pins $paths {
    foreach pin $path_pins {
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" } {
        continue
      }
      # The launching register or latch ends the data part of the path. A
      # delay cell (sg13g2_dlygate*) is a data stage like any other.
      if { [regexp {^sg13g2_(s?df|dl[hl])} [[[$iterm getInst] getMaster] getName]] } {
        break
      }
      if { ![drivable_net $iterm] } {
        continue
      }
      if { [get_property $pin slew_max] > $slew_limit } {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  return [lsort -unique $nets]
}

# Hold endpoints on the extracted parasitics
# repair_timing -hold judges its new nets by estimates and can leave a few
# endpoints in every round (RSZ-0064), as at the channels' replay inputs in
# trial T4 and at the crossbar's request flags in the 1.4 release run. Each
# endpoint under the hold margin whose setup slack exceeds the given reserve
# gets a delay cell directly ahead of it.
proc mend_hold_endpoints { cell reserve } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin $::env(ECO_HOLD_MARGIN)
  set mended 0
  set index 0
  # Path objects do not outlive the next timing query, so the pins are
  # taken first.
  set pins [lmap path [sta::find_timing_paths -path_delay min -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $margin] { $path pin }]
  foreach pin $pins {
    if { [get_property $pin direction] ne "input" || [get_property $pin slack_min] >= $margin } {
      continue
    }
    set setup [get_property $pin slack_max]
    if { $setup < $reserve } {
      puts "Hold endpoint [get_full_name $pin] kept: setup slack $setup ns"
      continue
    }
    while { [$block findInst eco_hold_$index] ne "NULL" } {
      incr index
    }
    # The cell goes beside the pin itself. A channel's origin is its far
    # corner, up to 620 um from its replay and reset inputs, and in S24 the
    # delay cells placed there drove detoured nets of up to 6.9 ns of slew.
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$iterm getInst] getLocation] x y
    }
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr mended
  }
  puts "Delay cells at hold endpoints: $mended"
}

# ============================================================================
# Check
# ============================================================================

if { $step eq "check" } {
  # The func check extracts. The test modes' checks, each in a session of
  # its own, read the same parasitics and judge setup in their mode, which
  # holds the path from RST_N through the reset bypasses to every reset pin.
  set mode $::env(SIGNOFF_MODE)
  if { $mode eq "func" } {
    extract_corners $build/6_eco
    set status_file $build/6_eco.status
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $build/6_eco_$corner.spef
    }
    set status_file $build/6_eco_$mode.status
  }
  set setup [worst_slack -max -scene slow]
  set hold [worst_slack -min -scene fast]
  puts [format "Extracted timing in %s: setup %.3f ns, hold %.3f ns" $mode $setup $hold]

  # Weak stages on the paths that miss, for the next round to drive
  set stages {}
  if { $::env(ECO_STAGE_SLEW) > 0 } {
    set stages [slow_stage_nets 0.0 $::env(ECO_STAGE_SLEW)]
  }
  set handle [open $build/6_eco_stages_$mode.txt w]
  foreach net $stages {
    puts $handle $net
  }
  close $handle
  puts "Slow stages on missing paths in $mode: [llength $stages]"

  if { $mode ne "func" } {
    set handle [open $status_file w]
    puts $handle [expr { $setup < 0 ? "unmet" : "met" }]
    close $handle
    report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 \
      > $reports/6_eco_setup_$mode.rpt
    exit
  }

  # A net that still breaks an antenna rule, a pin over its slew or load
  # limit, or a clock buffer over the fanout limit also asks for a round.
  # Pad pins are left out, since the board's load on an output pad is no
  # repair's to change.
  set antenna_nets [check_antennas]
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set electrical [utl::teeStringEnd]
  set electrical_pins 0
  foreach line [split $electrical "\n"] {
    if { [string match "*VIOLATED*" $line] && ![string match "u_pad_*" [string trim $line]] } {
      incr electrical_pins
    }
  }
  set clock_fanout 0
  if { $::env(ECO_CLOCK_FANOUT) > 0 } {
    foreach inst [$block getInsts] {
      if { ![string match clkbuf_* [$inst getName]] && ![string match sram_clkbuf_* [$inst getName]] } {
        continue
      }
      set net [clock_tree_driver_net $inst]
      if { $net ne "NULL" && [llength [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? 1 : [continue] } }]] > $::env(ECO_CLOCK_FANOUT) } {
        incr clock_fanout
      }
    }
  }
  # Register clock pins over ECO_CLOCK_SLEW at slow, listed for the next
  # round. In S20 a branch buffer of the sclk tree left 181 ps at typ (0.255
  # ns at slow) on a register 156 um from it, which the tree step had found
  # within its 150 um before legalizing.
  set slow_clock_pins {}
  if { $::env(ECO_CLOCK_SLEW) > 0 } {
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if { $slew ne "" && $slew > $::env(ECO_CLOCK_SLEW) } {
        lappend slow_clock_pins [get_full_name $pin]
      }
    }
  }
  set handle [open $build/6_eco_clock_pins.txt w]
  foreach pin [lsort $slow_clock_pins] {
    puts $handle $pin
  }
  close $handle
  puts "Antenna nets: $antenna_nets, pins over slew or load: $electrical_pins, clock buffers over fanout: $clock_fanout,\
    register clock pins over slew: [llength $slow_clock_pins]"
  set handle [open $status_file w]
  puts $handle [expr { $setup < 0 || $hold < 0 || $antenna_nets > 0 || $electrical_pins > 0 || $clock_fanout > 0
                       || [llength $slow_clock_pins] > 0 ? "unmet" : "met" }]
  close $handle
  report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 \
    > $reports/6_eco_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 \
    > $reports/6_eco_hold.rpt
  exit
}

# ============================================================================
# Repair round
# ============================================================================

if { $step in {repair test} } {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_eco_$corner.spef
  }

  # Cells and nets before the repair
  proc net_pins { net } {
    return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }
  proc cell_state { inst } {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # Repair on the extracted parasitics
  # New and changed nets have no parasitics of their own until the next
  # extraction (EST-0027), which the next round's check then judges.
  # A test step repairs hold in the mode of the session (shift or capture),
  # on the parasitics of the last check, and ends without a change when
  # that mode meets it.
  if { $step eq "test" } {
    set hold [worst_slack -min -scene fast]
    puts [format "Hold in %s: %.3f ns" $::env(SIGNOFF_MODE) $hold]
    if { $hold >= 0 } {
      exit
    }
  }
  remove_fillers
  routing_adjustments
  global_route -start_incremental
  if { $step eq "repair" } {
    # Nets over their limits first, then the slow stages that the checks of
    # all three modes listed
    set nets [electrical_violator_nets]
    puts "Nets over slew or load: [llength $nets]"
    foreach mode {func shift capture} {
      set file $build/6_eco_stages_$mode.txt
      if { [file exists $file] } {
        set handle [open $file]
        set listed [split [string trim [read $handle]] "\n"]
        close $handle
        puts "Slow stages listed in $mode: [llength $listed]"
        lappend nets {*}$listed
      }
    }
    puts "Buffers for electrical misses and slow stages: [drive_nets $nets sg13g2_buf_8]"
    buffer_far_clock_sinks $::env(CLOCK_SINK_REACH) [lindex $::env(CTS_BUFFERS) end] clkload
    # A register clock pin over the slew limit gets a buffer of its own
    # beside it, driven from its old net
    set file $build/6_eco_clock_pins.txt
    set buffered 0
    if { [file exists $file] } {
      set handle [open $file]
      set listed [split [string trim [read $handle]] "\n"]
      close $handle
      foreach name $listed {
        set pin [get_pins -quiet $name]
        if { $pin eq "" } {
          puts "Clock pin $name no longer exists, left"
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        if { !$found } {
          lassign [[$iterm getInst] getLocation] x y
        }
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $::env(CTS_SINK_BUFFER) -load_pins [list $pin] \
          -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
          -buffer_name clkslew_[[$iterm getInst] getName] -net_name clkslew_net
        incr buffered
      }
    }
    puts "Buffers for register clock pins over slew: $buffered"
    if { $::env(ECO_CLOCK_FANOUT) > 0 } {
      split_clock_fanout $::env(ECO_CLOCK_FANOUT) [lindex $::env(CTS_BUFFERS) end] clkbuf_ecosplit
    }
    # Rebuffering on the incremental global routes can stop with RSZ-0074
    # (no tree from the routes), as in round 3 of the 1.4 release run. The
    # repair is then tried again with sizing and pin swaps alone.
    if { [catch { repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp } error] } {
      puts "Setup repair stopped ($error), repeated without buffering"
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffering \
        -skip_gate_cloning
    }
  }
  # Delay cells go in first, while every net still has extracted parasitics
  mend_hold_endpoints sg13g2_dlygate4sd3_1 $::env(ECO_MEND_SETUP)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0

  # Only new and resized cells move in legalizing
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
         && [dict get $before $name] eq [cell_state $inst] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the changed nets only
  # A net is routed again when its pins changed or one of its cells was
  # resized or moved. The other wires stay, and the router mends what the
  # new cells crowd. On run S2 this took 14 minutes against 35 for a whole
  # detailed route, with 0 violations left.
  set changed_nets 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$net getName]
    set changed [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] }]
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if { ![dict exists $before $inst_name] || [dict get $before $inst_name] ne [cell_state [$iterm getInst]] } {
        set changed 1
      }
    }
    if { $changed && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr changed_nets
    }
  }
  puts "Nets routed again: $changed_nets"
  global_route -end_incremental -verbose {*}$::env(GROUTE_ARGS)
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  detailed_route -output_drc $reports/6_eco_drc.rpt -drc_report_iter_step 10 -verbose 1

  # Antennas on the new routes
  set antenna_nets [check_antennas -report_file $reports/6_eco_antennas.rpt]
  if { $antenna_nets > 0 && $::env(ANTENNA_ITERATIONS) > 0 } {
    remove_fillers
    repair_antennas $diode -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN) \
    -allow_congestion
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    detailed_route -output_drc $reports/6_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
  }
  write_db $build/6_eco.odb
  file copy -force $reports/6_eco_drc.rpt $reports/6_route_drc.rpt
  exit
}

# ============================================================================
# Final database
# ============================================================================

if { $step ne "final" } {
  utl::error FLW 70 "unknown ECO_STEP $step"
}

# Router and antenna results, before the extraction
set violations 0
set handle [open $reports/6_route_drc.rpt]
foreach line [split [read $handle] "\n"] {
  if { [string match "violation type:*" [string trim $line]] } {
    incr violations
  }
}
close $handle
set antenna_nets [check_antennas -report_file $reports/6_final_antennas.rpt]
set diodes 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $diode } {
    incr diodes
  }
}
check_supplies
write_db $build/6_final.odb
write_def $build/6_final.def
extract_corners $build/6_final

# Checks and reports
check_constraints
stage_reports 6_final slow fast

# Summary
set rounds [expr { [file exists $build/6_eco.rounds] ? [string trim [exec cat $build/6_eco.rounds]] : 0 }]
set summary [open $reports/6_final_summary.rpt w]
foreach {label side scene} {setup max slow hold min fast hold_slow min slow} {
  puts $summary [format "%-18s %-5s %8.3f ns" $label $scene [worst_slack -$side -scene $scene]]
}
puts $summary [format "%-18s %14d" eco_rounds $rounds]
puts $summary [format "%-18s %14d" router_violations $violations]
puts $summary [format "%-18s %14d" antenna_nets $antenna_nets]
puts $summary [format "%-18s %14d" antenna_diodes $diodes]
close $summary
puts "Extracted timing and route checks"
puts [exec cat $reports/6_final_summary.rpt]

# A routed level must have no router violation. Antenna nets are left to
# sign-off's antenna check, which lists them.
if { $violations > 0 } {
  utl::error FLW 50 "$violations router violations remain"
}
