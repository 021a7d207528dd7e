# ============================================================================
# eco_fix.tcl : diodes, macro input buffers, fanout and channel pin hold on
#               the routed database
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
read_db $build/6_eco.odb
read_corners {slow fast}
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_eco_$corner.spef
}
# The channels' reset pins carry removal checks, as in sign-off
sta::set_recovery_removal_checks_enabled 1
set_routing_layers -signal $::env(ROUTING_LAYERS)

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode sg13g2_antennanp

# Nets that break an antenna rule
# The last ECO step repairs its own antennas and then routes once more, and
# that route can leave a net over its ratio again, as on two nets of delay
# cells in the 1.5 release run (ratios 223 and 206 against 200).
proc antenna_nets { report } {
  check_antennas -report_file $report
  set nets {}
  set name ""
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^Net:\s+(\S+)} $line -> name] } {
      continue
    }
    if { $name ne "" && [string match "*VIOLATED*" $line] } {
      lappend nets $name
      set name ""
    }
  }
  close $handle
  return $nets
}

# Loads of a net, diodes aside
proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::diode } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Driver pins over the fanout limit
# The ECO rounds judge slew and load but not fanout, and in the 1.5 release
# run a hold delay cell left a reset buffer with 9 loads against the limit
# of 8. Pads are left to sign-off, as in the rounds.
proc fanout_pins { } {
  utl::teeStringBegin
  report_check_types -max_fanout -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if { [regexp {^\s*(\S+)\s+(\d+)\s+(\d+)\s+(-?\d+\s+)?\(VIOLATED\)} $line -> pin limit fanout] } {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      if { $iterm eq "NULL" || ![drivable $iterm] } {
        continue
      }
      # Sign-off counts a diode as load but not as fanout
      set diodes 0
      foreach load [[$iterm getNet] getITerms] {
        if { [[[$load getInst] getMaster] getName] eq $::diode } {
          incr diodes
        }
      }
      if { $fanout - $diodes > $limit } {
        lappend pins [list $iterm $limit [expr { $fanout - $diodes }]]
      }
    }
  }
  return $pins
}

proc drivable { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { ![$master isBlock] && ![$master isPad] && ![string match u_pad_* [[$iterm getInst] getName]] }]
}

proc pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Channel input pins under the hold margin
# Timed through the channel's own netlist, hold at these pins reads worse
# than through its Liberty view: in the 1.5 release run, flat timing gave
# -0.010 ns behind channel 1's cfg_wdata[27] and -0.006 ns behind its
# cfg_wdata[16], where the view gave +0.037 and +0.038. Each pin under the
# margin with setup slack to spare gets a short delay cell beside it.
# Removal at the reset pins is judged too. The parasitics are those of the
# last check, so nets that the test steps changed are timed without their
# own.
proc block_hold_pins { margin reserve } {
  set pins [lmap path [sta::find_timing_paths -path_delay min -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $margin -scenes fast] { $path pin }]
  set found {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] ni $::env(ECO_HOLD_BLOCKS) } {
      continue
    }
    set setup [get_property $pin slack_max]
    if { $setup < $reserve } {
      puts "Channel pin [get_full_name $pin] kept: setup slack $setup ns"
      continue
    }
    lappend found [list $pin [get_property $pin slack_min]]
  }

  # Every other channel pin on the net of a listed pin gets a delay cell too.
  # The net is routed again without the listed load, and the wire to the
  # others gets shorter: in S28, channel 3's cfg_wdata[17] lost 0.17 ns of
  # hold when the same net's pins at channels 0 and 1 got their cells.
  set listed [dict create]
  foreach entry $found {
    dict set listed [get_full_name [lindex $entry 0]] 1
  }
  set siblings {}
  foreach entry $found {
    foreach other [get_pins -of_objects [get_nets -of_objects [lindex $entry 0]]] {
      set name [get_full_name $other]
      if { [dict exists $listed $name] } {
        continue
      }
      set iterm [sta::sta_to_db_pin $other]
      if { $iterm eq "NULL" || ![$iterm isInputSignal]
           || [[[$iterm getInst] getMaster] getName] ni $::env(ECO_HOLD_BLOCKS) } {
        continue
      }
      dict set listed $name 1
      set setup [get_property $other slack_max]
      if { $setup < $reserve } {
        puts "Channel pin $name kept: setup slack $setup ns"
        continue
      }
      lappend siblings [list $other [get_property $other slack_min]]
    }
  }
  puts "Channel pins on the same nets: [llength $siblings]"
  return [concat $found $siblings]
}

# Channel outputs over slew or load
# The ECO rounds buffer nets of standard cells alone, beside the driver's
# origin, so a channel output on a long wire stays over its limit: in S29,
# channel 1's scan_out reached the estimator's first scan flop over 1.6 mm
# with 2.58 ns of slew at slow against 2.51. Such a net gets a buffer beside
# the channel's pin.
proc block_output_nets { } {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::teeStringEnd]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if { ![string match "*VIOLATED*" $line] } {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if { [llength $pin] != 1 } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if { [$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in $::env(ECO_HOLD_BLOCKS) } {
        dict set nets [[$iterm getNet] getName] $driver
      }
    }
  }
  return $nets
}

# Instances of the masters that match any of the patterns
proc listed_instances { patterns } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    foreach pattern $patterns {
      if { [string match $pattern $master_name] } {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Lower left corner for a cell of this size beside a macro pin, outside the
# macro's halo on the macro's edge nearest the pin
proc beside_macro_pin { iterm width height } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [expr { round(($::env(MACRO_HALO) + 0.5) * $dbu) }]
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set cx [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set cy [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set gaps [list \
    [expr { $cx - [$box xMin] }] west [expr { [$box xMax] - $cx }] east \
    [expr { $cy - [$box yMin] }] south [expr { [$box yMax] - $cy }] north]
  switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
    west  { return [list [expr { [$box xMin] - $halo - $width }] [expr { $cy - $height / 2 }]] }
    east  { return [list [expr { [$box xMax] + $halo }]          [expr { $cy - $height / 2 }]] }
    south { return [list [expr { $cx - $width / 2 }]             [expr { [$box yMin] - $halo - $height }]] }
    north { return [list [expr { $cx - $width / 2 }]             [expr { [$box yMax] + $halo }]] }
  }
}

# Macro clock pins without a diode
# The detailed route stage's pin diodes leave clock nets out, but a macro's
# clock pin joins a gate inside the macro that check_antennas does not see.
# The SRAMs' clock branch nets drive two pins at most, so the diode is a
# light load there.
proc macro_clock_pins { masters diode } {
  set pins {}
  foreach inst [listed_instances $masters] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set mterm [$iterm getMTerm]
      if { $net eq "NULL" || [$mterm getSigType] ne "CLOCK" || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      set driven 0
      set protected 0
      foreach other [$net getITerms] {
        set other_master [[$other getInst] getMaster]
        if { [$other isOutputSignal] && ![string match sg13g2_tie* [$other_master getName]] } {
          set driven 1
        }
        if { [$other_master getName] eq $diode } {
          set protected 1
        }
      }
      if { $driven && !$protected } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Macro inputs near their antenna limit without a diode
# A pin diode counts only from the metal that joins it, and the router may
# join it through the layer above the pin, so that the pin's wire on its own
# layer has no diode while it is etched. check_antennas judges that wire
# against the limit without a diode, but with the LEF's gate area and less
# wire than the GDS holds: in S41 it read 189.6 on Metal2 against 200 at the
# profile SRAM's B_ADDR[0], where antenna_gds.sh read 234 on the GDS. Each
# signal input of a listed master whose cumulative ratio, where the limit is
# the one without a diode, is over that limit less the margin is returned
# with its layer and ratio, and gets a buffer beside it: its own net is then
# only the short wire from the buffer's output, whose diffusion joins it on
# Metal1.
proc macro_antenna_pins { masters margin } {
  set iterms [dict create]
  set nets [dict create]
  foreach inst [listed_instances $masters] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        continue
      }
      dict set iterms "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
      dict set nets [$net getName] 1
    }
  }
  set found {}
  foreach name [lsort [dict keys $nets]] {
    utl::redirectStringBegin
    check_antennas -net $name -verbose
    set report [utl::redirectStringEnd]
    set pin ""
    set layer ""
    set ratio ""
    set worst ""
    foreach line [split $report "\n"] {
      if { [regexp {^\s*Pin:\s+(\S+)} $line -> pin] } {
        if { ![dict exists $iterms $pin] } {
          set pin ""
        }
      } elseif { [regexp {^\s*Layer:\s+(\S+)} $line -> layer] } {
      } elseif { [regexp {^\s*Cumulative area ratio:\s+(\S+)} $line -> ratio] } {
      } elseif { $pin ne "" && [regexp {^\s*Required ratio:\s+(\S+)\s+\(Cumulative area\)} $line -> required] } {
        if { $required > 0 && $ratio > $required * (1.0 - $margin / 100.0) } {
          dict set worst $pin [list [dict get $iterms $pin] $layer $ratio $required]
        }
      }
    }
    if { $worst ne "" } {
      lappend found {*}[dict values $worst]
    }
  }
  return $found
}

set antenna [antenna_nets $reports/6_fix_antenna_before.rpt]
set fanout [fanout_pins]
set hold_pins [block_hold_pins $::env(ECO_BLOCK_HOLD_MARGIN) $::env(ECO_MEND_SETUP)]
set block_outputs [block_output_nets]
set clock_pins [macro_clock_pins $::env(ECO_CLOCK_DIODE_MASTERS) $diode]
set macro_pins [macro_antenna_pins $::env(ECO_MACRO_ANTENNA_MASTERS) $::env(ECO_MACRO_ANTENNA_MARGIN)]
puts "Antenna nets after the ECO rounds: [llength $antenna], pins over fanout: [llength $fanout],\
  channel pins under the hold margin: [llength $hold_pins], channel outputs over slew or load: [dict size $block_outputs],\
  macro clock pins without a diode: [llength $clock_pins], macro inputs near their antenna limit: [llength $macro_pins]"
foreach entry $macro_pins {
  lassign $entry iterm layer ratio required
  puts "Macro input [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $ratio on $layer without a diode, limit $required"
}
if { [llength $antenna] == 0 && [llength $fanout] == 0 && [llength $hold_pins] == 0 && [dict size $block_outputs] == 0
     && [llength $clock_pins] == 0 && [llength $macro_pins] == 0 } {
  exit
}

remove_fillers
routing_adjustments
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set touched {}

# Delay cells at the channel pins
set index 0
foreach entry $hold_pins {
  lassign $entry pin hold
  set iterm [sta::sta_to_db_pin $pin]
  lappend touched [[$iterm getNet] getName]
  while { [$block findInst eco_pin_hold_$index] ne "NULL" } {
    incr index
  }
  lassign [pin_xy $iterm] x y
  insert_buffer -buffer_cell $::env(ECO_BLOCK_HOLD_CELL) -load_pins [list $pin] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name eco_pin_hold_$index -net_name eco_pin_hold_net_$index
  puts "Delay cell eco_pin_hold_$index at [get_full_name $pin]: hold [format %.3f $hold] ns before"
  incr index
}

# Buffers beside channel outputs
set index 0
dict for {name driver} $block_outputs {
  while { [$block findInst eco_block_drive_$index] ne "NULL" } {
    incr index
  }
  lassign [pin_xy $driver] x y
  insert_buffer -buffer_cell $::env(ECO_FANOUT_BUFFER) -net [get_nets $name] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name eco_block_drive_$index -net_name eco_block_drive_net_$index
  puts "Buffer eco_block_drive_$index beside [[$driver getInst] getName]/[[$driver getMTerm] getName] on $name"
  lappend touched $name eco_block_drive_net_$index
  incr index
}

# The delay cells can load a driver that fed only channel pins before, which
# carry no fanout, so the fanout is read again after them
set fanout [fanout_pins]
puts "Pins over fanout after the delay cells: [llength $fanout]"

# Fanout splits
# The cell load furthest from the driver and its nearest neighbours move to
# one new buffer among them, just enough to bring the driver to its limit.
set index 0
foreach entry $fanout {
  lassign $entry driver limit count
  set net [$driver getNet]
  set name [$net getName]
  set loads [lmap iterm [net_loads $net] { expr { [drivable $iterm] ? $iterm : [continue] } }]
  set moved [expr { $count - $limit + 1 }]
  lassign [pin_xy $driver] driver_x driver_y
  set far ""
  set far_distance -1
  foreach iterm $loads {
    lassign [pin_xy $iterm] x y
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { $distance > $far_distance } {
      set far $iterm
      set far_distance $distance
    }
  }
  lassign [pin_xy $far] far_x far_y
  set ranked [lsort -integer -index 0 [lmap iterm $loads {
    lassign [pin_xy $iterm] x y
    list [expr { abs($x - $far_x) + abs($y - $far_y) }] $iterm
  }]]
  set group [lmap entry [lrange $ranked 0 [expr { $moved - 1 }]] { lindex $entry 1 }]
  set sum_x 0
  set sum_y 0
  foreach iterm $group {
    lassign [pin_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  while { [$block findInst eco_fanout_$index] ne "NULL" } {
    incr index
  }
  set sta_pins [dict create]
  foreach pin [get_pins -of_objects [get_nets $name]] {
    dict set sta_pins [sta::sta_to_db_pin $pin] $pin
  }
  set pins [lmap iterm $group { dict get $sta_pins $iterm }]
  insert_buffer -buffer_cell $::env(ECO_FANOUT_BUFFER) -load_pins $pins \
    -location [list [expr { double($sum_x) / [llength $group] / $dbu }] [expr { double($sum_y) / [llength $group] / $dbu }]] \
    -buffer_name eco_fanout_$index -net_name eco_fanout_net_$index
  puts "Buffer eco_fanout_$index on $name for [llength $group] of its $count loads:\
    [join [lmap iterm $group { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] {, }]"
  lappend touched $name
  incr index
}

# Diode beside each gate pin
set master [[ord::get_db] findMaster $diode]
set index 0
foreach name $antenna {
  set net [$block findNet $name]
  foreach iterm [net_loads $net] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    while { [$block findInst eco_antenna_$index] ne "NULL" } {
      incr index
    }
    lassign [pin_xy $iterm] x y
    set inst [odb::dbInst_create $block $master eco_antenna_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    puts "Diode eco_antenna_$index at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name"
  }
  lappend touched $name
}

# Diode beside each macro clock pin, outside the macro's halo on its
# nearest edge
set index 0
foreach iterm $clock_pins {
  set net [$iterm getNet]
  lassign [beside_macro_pin $iterm [$master getWidth] [$master getHeight]] x y
  while { [$block findInst eco_clock_diode_$index] ne "NULL" } {
    incr index
  }
  set inst [odb::dbInst_create $block $master eco_clock_diode_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  puts "Diode eco_clock_diode_$index at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
  lappend touched [$net getName]
}

# Buffer beside each macro input near its antenna limit, outside the
# macro's halo on its nearest edge
set buffer [[ord::get_db] findMaster $::env(ECO_FANOUT_BUFFER)]
set index 0
foreach entry $macro_pins {
  lassign $entry iterm layer ratio required
  set net [$iterm getNet]
  set name [$net getName]
  set sta_pins [dict create]
  foreach pin [get_pins -of_objects [get_nets $name]] {
    dict set sta_pins [sta::sta_to_db_pin $pin] $pin
  }
  lassign [beside_macro_pin $iterm [$buffer getWidth] [$buffer getHeight]] x y
  while { [$block findInst eco_macro_antenna_$index] ne "NULL" } {
    incr index
  }
  insert_buffer -buffer_cell $::env(ECO_FANOUT_BUFFER) -load_pins [list [dict get $sta_pins $iterm]] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name eco_macro_antenna_$index -net_name eco_macro_antenna_net_$index
  puts "Buffer eco_macro_antenna_$index at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name:\
    $ratio on $layer before, setup slack [format %.3f [get_property [dict get $sta_pins $iterm] slack_max]] ns"
  lappend touched $name eco_macro_antenna_net_$index
  incr index
}

# Only the new cells move in legalizing
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose {*}$::env(GROUTE_ARGS)
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
detailed_route -output_drc $reports/6_eco_drc.rpt -drc_report_iter_step 10 -verbose 1

# Antennas on the new routes, repaired as in the ECO rounds
set antenna [antenna_nets $reports/6_fix_antenna_routed.rpt]
for { set pass 1 } { [llength $antenna] > 0 && $pass <= 3 } { incr pass } {
  puts "Antenna nets after route $pass: [llength $antenna]"
  remove_fillers
  repair_antennas $diode -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN) \
    -allow_congestion
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  detailed_route -output_drc $reports/6_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
  set antenna [antenna_nets $reports/6_fix_antenna_routed.rpt]
}

set antenna [antenna_nets $reports/6_fix_antenna_after.rpt]
set fanout [fanout_pins]
set macro_pins [macro_antenna_pins $::env(ECO_MACRO_ANTENNA_MASTERS) $::env(ECO_MACRO_ANTENNA_MARGIN)]
puts "After the fixes: antenna nets [llength $antenna], pins over fanout: [llength $fanout],\
  macro inputs near their antenna limit: [llength $macro_pins]"
foreach entry $macro_pins {
  lassign $entry iterm layer ratio required
  puts "Macro input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] still near its limit: $ratio on $layer, limit $required"
}
write_db $build/6_eco.odb
file copy -force $reports/6_eco_drc.rpt $reports/6_route_drc.rpt
