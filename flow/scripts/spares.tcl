# ============================================================================
# spares.tcl : spare cell groups for metal-only fixes
# ============================================================================

# Row segments by their lower edge
proc spare_rows { block } {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
      [[$row getSite] getWidth] [$box yMax]]
  }
  return $rows
}

proc spare_overlaps { x0 y0 x1 y1 boxes } {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1 } {
      return 1
    }
  }
  return 0
}

# Cell positions of one group with its lower left corner near x y, as
# {master x y orient} in two rows, or {} where the rows, a macro, a blockage
# or another group leave no room
proc spare_fit { x y layout rows row_height blocked } {
  set y0 [expr { $y - $y % $row_height }]
  set cells {}
  foreach line $layout offset {0 1} {
    set row_y [expr { $y0 + $offset * $row_height }]
    if { ![dict exists $rows $row_y] } {
      return {}
    }
    set width [tcl::mathop::+ 0 {*}[lmap master $line { $master getWidth }]]
    set found ""
    foreach segment [dict get $rows $row_y] {
      lassign $segment sx0 sx1 orient site
      set cx [expr { $sx0 + (($x - $sx0) / $site) * $site }]
      if { $cx >= $sx0 && $cx + $width <= $sx1 } {
        set found [list $cx $orient]
      }
    }
    if { $found eq "" } {
      return {}
    }
    lassign $found cx orient
    if { [spare_overlaps $cx $row_y [expr { $cx + $width }] [expr { $row_y + $row_height }] $blocked] } {
      return {}
    }
    foreach master $line {
      lappend cells [list $master $cx $row_y $orient]
      incr cx [$master getWidth]
    }
  }
  return $cells
}

# One group's cells, each input on a tie cell of its own group
proc spare_group { group fit tie_lo tie_hi } {
  set block [ord::get_db_block]
  set instances {}
  set kinds [dict create]
  foreach cell $fit {
    lassign $cell master x y orient
    set kind [regsub {^sg13g2_} [$master getName] {}]
    set index [expr { [dict exists $kinds $kind] ? [dict get $kinds $kind] : 0 }]
    dict set kinds $kind [expr { $index + 1 }]
    set inst [odb::dbInst_create $block $master ${group}_${kind}_$index]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend instances $inst
  }

  # Liberty limits a net to 8 loads, so each tie cell serves at most 8 inputs.
  set ties [lmap inst $instances { expr { [$inst getMaster] eq $tie_lo ? $inst : [continue] } }]
  set load 0
  foreach inst $instances {
    if { [$inst getMaster] eq $tie_lo || [$inst getMaster] eq $tie_hi } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set net_name ${group}_tie_[expr { $load / 8 }]
      set net [$block findNet $net_name]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block $net_name]
        [[lindex $ties [expr { $load / 8 }]] findITerm L_LO] connect $net
        }
      $iterm connect $net
      incr load
    }
  }
}

proc spare_rect { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_centre { box } {
  lassign $box x0 y0 x1 y1
  return [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
}

proc spare_box { fit width row_height } {
  set xs [lmap cell $fit { lindex $cell 1 }]
  set y_low [tcl::mathfunc::min {*}[lmap cell $fit { lindex $cell 2 }]]
  return [list [tcl::mathfunc::min {*}$xs] $y_low [expr { [tcl::mathfunc::max {*}$xs] + $width }] \
    [expr { $y_low + 2 * $row_height }]]
}

# Nearest place with room for a group around a point
proc spare_search { x y offsets width layout rows row_height blocked } {
  foreach offset $offsets {
    lassign $offset distance dx dy
    set fit [spare_fit [expr { $x + $dx - $width / 2 }] [expr { $y + $dy - $row_height }] \
      $layout $rows $row_height $blocked]
    if { $fit ne "" } {
      return $fit
    }
  }
  return {}
}

# Row site farthest from every group, sampled about every 20 um
proc spare_farthest { rows row_height centres blockages step } {
  set worst 0
  set worst_at {}
  dict for {y segments} $rows {
    if { ($y / $row_height) % 5 != 0 } {
      continue
    }
    set sy [expr { $y + $row_height / 2 }]
    foreach segment $segments {
      lassign $segment x0 x1
      for { set sx [expr { $x0 + $step / 2 }] } { $sx < $x1 } { incr sx $step } {
        if { [spare_overlaps $sx $sy [expr { $sx + 1 }] [expr { $sy + 1 }] $blockages] } {
          continue
        }
        set nearest Inf
        foreach centre $centres {
          lassign $centre cx cy
          set nearest [expr { min($nearest, hypot($sx - $cx, $sy - $cy)) }]
        }
        if { $nearest > $worst } {
          set worst $nearest
          set worst_at [list $sx $sy]
        }
      }
    }
  }
  return [list $worst {*}$worst_at]
}

# Groups on a grid over the core
# Each grid point of pitch at most SPARE_PITCH gets one group, moved to the
# nearest place with room within half a pitch, or dropped where the core has
# none (a macro, a channel block or the keep-out).
proc insert_spares { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [spare_rows $block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Two rows of cells, split near half the width
  set masters {}
  foreach name $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if { $master eq "NULL" } {
      utl::error FLW 80 "Spare cell $name not found"
    }
    lappend masters $master
  }
  set inputs 0
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} } {
        incr inputs
      }
    }
  }
  set tie_lo [$db findMaster sg13g2_tielo]
  set tie_hi [$db findMaster sg13g2_tiehi]
  set tie_count [expr { ($inputs + 7) / 8 }]
  set group_masters [concat $masters [lrepeat $tie_count $tie_lo] [list $tie_hi]]
  set total [tcl::mathop::+ 0 {*}[lmap master $group_masters { $master getWidth }]]
  set layout {{} {}}
  set width 0
  foreach master $group_masters {
    set line [expr { $width < $total / 2 ? 0 : 1 }]
    lset layout $line [concat [lindex $layout $line] [list $master]]
    incr width [$master getWidth]
  }
  set group_width [tcl::mathfunc::max {*}[lmap line $layout {
    tcl::mathop::+ 0 {*}[lmap master $line { $master getWidth }] }]]

  # Macros and blocks with their halo, blockages
  set halo [expr { round([expr { [info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 0 }] * $dbu) }]
  set blocked {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend blocked [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
        [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Grid over the core
  set pitch [expr { $::env(SPARE_PITCH) * $dbu }]
  set core_width [expr { [$core xMax] - [$core xMin] }]
  set core_height [expr { [$core yMax] - [$core yMin] }]
  set columns [expr { int(ceil(double($core_width) / $pitch)) }]
  set lines [expr { int(ceil(double($core_height) / $pitch)) }]
  set step_x [expr { double($core_width) / $columns }]
  set step_y [expr { double($core_height) / $lines }]
  set search [expr { round(5 * $dbu) }]
  set offsets {}
  for { set dx [expr { -int($step_x / 2 / $search) }] } { $dx * $search <= $step_x / 2 } { incr dx } {
    for { set dy [expr { -int($step_y / 2 / $search) }] } { $dy * $search <= $step_y / 2 } { incr dy } {
      lappend offsets [list [expr { hypot($dx, $dy) }] [expr { $dx * $search }] [expr { $dy * $search }]]
    }
  }
  set offsets [lsort -real -index 0 $offsets]

  set groups 0
  set dropped 0
  set centres {}
  for { set line 0 } { $line < $lines } { incr line } {
    for { set column 0 } { $column < $columns } { incr column } {
      set centre_x [expr { round([$core xMin] + ($column + 0.5) * $step_x) }]
      set centre_y [expr { round([$core yMin] + ($line + 0.5) * $step_y) }]
      set fit [spare_search $centre_x $centre_y $offsets $group_width $layout $rows $row_height $blocked]
      if { $fit eq "" } {
        incr dropped
        continue
      }

      spare_group [format "spare_%02d_%02d" $column $line] $fit $tie_lo $tie_hi
      lappend blocked [spare_box $fit $group_width $row_height]
      lappend centres [spare_centre [lindex $blocked end]]
      incr groups
    }
  }
  if { $groups == 0 } {
    utl::error FLW 81 "No spare group placed"
  }

  # More groups where a row site is still beyond SPARE_REACH of every group,
  # which happens beside the macros that took a grid point
  set blockages [lmap blockage [$block getBlockages] { spare_rect [$blockage getBBox] }]
  set reach [expr { $::env(SPARE_REACH) * $dbu }]
  set added 0
  while { 1 } {
    lassign [spare_farthest $rows $row_height $centres $blockages [expr { round(20 * $dbu) }]] worst x y
    if { $worst <= $reach } {
      break
    }
    set fit [spare_search $x $y $offsets $group_width $layout $rows $row_height $blocked]
    if { $fit eq "" || $added >= 40 } {
      utl::warn FLW 82 [format "A row site at (%.1f, %.1f) um lies %.0f um from the nearest spare group" \
        [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [expr { $worst / $dbu }]]
      break
    }
    spare_group [format "spare_%02d_%02d" $columns $added] $fit $tie_lo $tie_hi
    lappend blocked [spare_box $fit $group_width $row_height]
    lappend centres [spare_centre [lindex $blocked end]]
    incr added
    incr groups
  }

  # Supplies, then protection from repair and removal
  global_connect
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if { [string match spare_* [$net getName]] } {
      $net setDoNotTouch 1
    }
  }

  set cells [expr { $groups * [llength $group_masters] }]
  set area [expr { $groups * [tcl::mathop::+ 0 {*}[lmap master $group_masters {
    expr { double([$master getWidth]) * [$master getHeight] } }]] / $dbu / $dbu }]
  puts [format "Spare groups: %d, %d on a %d x %d grid (%d points without room) and %d beside macros, %d cells, %.1f um2" \
    $groups [expr { $groups - $added }] $columns $lines $dropped $added $cells $area]
}
