# ============================================================================
# pin_diodes.tcl : antenna diodes at the pins of macros and hardened blocks
# ============================================================================
#
# check_antennas sees of a macro only what its LEF states, and neither the
# kit's SRAM LEFs nor the channel's abstract give the gate area and the wire
# inside. Measured on the GDS, with the gates and metal inside the blocks, a
# net into a channel input reached 494 on Metal4 against 200, and an SRAM's
# own wire takes up to 41% of the limit. A diode counts only from the metal
# that joins it, so one goes beside each signal input of these masters, and
# beside each gate that an output of a hardened block drives: a new route
# would move the faults to other nets, so every such pin gets one, whatever
# its route is now.
#
# Sourced by droute.tcl before global routing, with the database loaded.
# Settings:
#   PIN_DIODE_MASTERS  masters whose signal inputs get a diode beside them
#   PIN_DIODE_DRIVERS  masters whose outputs get a diode beside each gate
#                      that they drive
#   MACRO_HALO         the rows' distance from a macro, in um
# Clock nets are left out: a diode there is a clock load, past the tree's
# fanout limit of 8, and the clock nets run on the upper layers from buffers
# beside their sinks. Nets driven only by tie cells are left out too, since
# a tie cell's own diffusion joins them on Metal1.

proc pin_diode_match { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc pin_diodes { diode_name } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set diode [$db findMaster $diode_name]
  if { $diode eq "NULL" } {
    utl::error FLW 60 "no master $diode_name for pin diodes"
  }
  set diode_pin ""
  foreach mterm [$diode getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" } {
      set diode_pin [$mterm getName]
    }
  }
  set inputs $::env(PIN_DIODE_MASTERS)
  set drivers $::env(PIN_DIODE_DRIVERS)
  set halo [expr { round(($::env(MACRO_HALO) + 0.5) * $dbu) }]
  set width [$diode getWidth]
  set height [$diode getHeight]

  # Nets on the clock network: the tree's nets, the SRAMs' branch nets
  # among them, carry the CLOCK type.
  set clock_nets [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" } {
      dict set clock_nets [$net getName] 1
    }
  }

  set placed 0
  set skipped_clock 0
  set skipped_tie 0
  set sites {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set at_inputs [pin_diode_match $master_name $inputs]
    set at_loads [pin_diode_match $master_name $drivers]
    if { !$at_inputs && !$at_loads } {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ne "SIGNAL" } {
        continue
      }
      set io [$mterm getIoType]
      if { [dict exists $clock_nets [$net getName]] } {
        incr skipped_clock
        continue
      }

      # Input pin: beside the pin, outside the macro's halo
      if { $at_inputs && $io eq "INPUT" } {
        set tie 1
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]] } {
            set tie 0
          }
        }
        if { [llength [$net getBTerms]] > 0 } {
          set tie 0
        }
        if { $tie } {
          incr skipped_tie
          continue
        }
        set pin [$iterm getBBox]
        set cx [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
        set cy [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
        set gaps [list \
          [expr { $cx - [$box xMin] }] west [expr { [$box xMax] - $cx }] east \
          [expr { $cy - [$box yMin] }] south [expr { [$box yMax] - $cy }] north]
        set nearest [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
        switch $nearest {
          west  { set x [expr { [$box xMin] - $halo - $width }]; set y [expr { $cy - $height / 2 }] }
          east  { set x [expr { [$box xMax] + $halo }];          set y [expr { $cy - $height / 2 }] }
          south { set x [expr { $cx - $width / 2 }];              set y [expr { [$box yMin] - $halo - $height }] }
          north { set x [expr { $cx - $width / 2 }];              set y [expr { [$box yMax] + $halo }] }
        }
        lappend sites [list $net $x $y "[$inst getName]/[$mterm getName]"]
      }

      # Output pin of a hardened block: beside each gate that it drives
      if { $at_loads && $io eq "OUTPUT" } {
        foreach load [$net getITerms] {
          if { ![$load isInputSignal] } {
            continue
          }
          set sink [$load getInst]
          if { $sink eq $inst || ![[$sink getMaster] isCore] } {
            continue
          }
          set sink_box [$sink getBBox]
          lappend sites [list $net [$sink_box xMax] [$sink_box yMin] "[$sink getName]/[[$load getMTerm] getName]"]
        }
      }
    }
  }

  set report [open $::env(BUILD_DIR)/reports/5_pin_diodes.txt w]
  puts $report "# Antenna diodes beside macro pins and the gates that hardened blocks drive"
  puts $report "# written by flow/scripts/pin_diodes.tcl"
  foreach site $sites {
    lassign $site net x y where
    set name "pin_diode_$placed"
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation [expr { round($x) }] [expr { round($y) }]
    $inst setPlacementStatus PLACED
    [$inst findITerm $diode_pin] connect $net
    puts $report "$name [$net getName] $where"
    incr placed
  }
  close $report
  puts "pin diodes: $placed placed, $skipped_clock clock pins and $skipped_tie tie-driven pins left out"
  return $placed
}
