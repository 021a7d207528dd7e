# ============================================================================
# abstract.tcl : block LEF and one corner's timing model
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
read_db $build/6_final.odb
read_corner $::env(CORNER)

# Routed block with its tree
# The view is written without the SDC's driving cells, because the model
# would count the clock port's driver into every arc. It is written in the
# flow mode, with scan_en free, so that it holds the scan_in checks and the
# scan paths to scan_out beside the functional arcs. In func, case analysis
# at the chip leaves those unused.
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
set ::timing_view 1
read_constraints
read_spef $build/6_final_$::env(CORNER).spef

set views $build/views
file mkdir $views
set top $::env(TOP)

write_timing_model -library_name ${top}_$::env(CORNER) -cell_name $top \
  $views/${top}_$::env(CORNER).lib

# Abstract of the routed block
# The bloated obstruction covers the pins along the edges, and runs 0.5 um
# past the outline, so the chip's router found no access to them (DRT-0073).
# Each layer's obstruction is clipped to the outline and ends where that
# layer's edge pins begin. Only the port nets' own wires lie in that band.
if { $::env(CORNER) eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef.raw
  set handle [open $views/$top.lef.raw]
  set lines [split [read $handle] "\n"]
  close $handle
  regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} [join $lines "\n"] -> width height

  # Edge pins by layer
  set limits [dict create]
  set pin_rects [dict create]
  set in_obs 0
  set layer ""
  foreach line $lines {
    if { [regexp {^\s*OBS} $line] } {
      set in_obs 1
    }
    if { [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
      continue
    }
    if { !$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2] } {
      dict lappend pin_rects $layer [list $x1 $y1 $x2 $y2]
      if { ![dict exists $limits $layer] } {
        dict set limits $layer [list 0.0 0.0 $width $height]
      }
      lassign [dict get $limits $layer] left bottom right upper
      if { $x2 >= $width } { set right [expr { min($right, $x1) }] }
      if { $x1 <= 0 } { set left [expr { max($left, $x2) }] }
      if { $y2 >= $height } { set upper [expr { min($upper, $y1) }] }
      if { $y1 <= 0 } { set bottom [expr { max($bottom, $y2) }] }
      dict set limits $layer [list $left $bottom $right $upper]
    }
  }

  # Routed shapes in the pin bands
  # A port net's wire may jog beside its pin inside the band that the clipped
  # obstruction leaves open, and the chip's router would then touch it. Every
  # routed shape in a band that lies outside the pins is kept as an
  # obstruction of its own.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band_rects [dict create]
  proc band_shape { layer x1 y1 x2 y2 } {
    upvar #0 limits limits pin_rects pin_rects band_rects band_rects width width height height
    if { ![dict exists $limits $layer] } { return }
    lassign [dict get $limits $layer] left bottom right upper
    set bands [list \
      [list $right 0.0 $width $height] [list 0.0 0.0 $left $height] \
      [list 0.0 $upper $width $height] [list 0.0 0.0 $width $bottom]]
    foreach band $bands {
      lassign $band bx1 by1 bx2 by2
      set cx1 [expr { max($x1, $bx1) }]
      set cy1 [expr { max($y1, $by1) }]
      set cx2 [expr { min($x2, $bx2) }]
      set cy2 [expr { min($y2, $by2) }]
      if { $cx2 <= $cx1 || $cy2 <= $cy1 } { continue }
      set inside 0
      if { [dict exists $pin_rects $layer] } {
        foreach rect [dict get $pin_rects $layer] {
          lassign $rect px1 py1 px2 py2
          if { $cx1 >= $px1 - 1e-6 && $cy1 >= $py1 - 1e-6 && $cx2 <= $px2 + 1e-6 && $cy2 <= $py2 + 1e-6 } {
            set inside 1
            break
          }
        }
      }
      if { !$inside } {
        dict lappend band_rects $layer [list $cx1 $cy1 $cx2 $cy2]
      }
    }
  }
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  proc band_box { layer box dx dy } {
    set dbu $::dbu
    band_shape $layer \
      [expr { ($dx + [$box xMin]) / double($dbu) }] [expr { ($dy + [$box yMin]) / double($dbu) }] \
      [expr { ($dx + [$box xMax]) / double($dbu) }] [expr { ($dy + [$box yMax]) / double($dbu) }]
  }
  proc band_object { object block_via } {
    if { [$object isVia] } {
      set via [$object getTechVia]
      if { $via eq "NULL" } { set via [$object $block_via] }
      lassign [$object getViaXY] vx vy
      foreach box [$via getBoxes] {
        band_box [[$box getTechLayer] getName] $box $vx $vy
      }
    } else {
      band_box [[$object getTechLayer] getName] $object 0 0
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      $path_iterator begin $wire
      while { [$path_iterator getNextPath $path] } {
        while { [$path_iterator getNextShape $path_shape] } {
          band_object [$path_shape cget -shape] getVia
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        band_object $sbox getBlockVia
      }
    }
  }
  set band_count 0
  dict for {layer rects} $band_rects {
    incr band_count [llength $rects]
  }
  puts "abstract: $band_count routed shapes in the pin bands kept as obstructions"

  # Obstructions over the whole outline
  # The tool's obstruction is the bloated box of the routed shapes, which
  # left a strip of 4.5 um open along the top edge and 1.8 um along the west
  # edge on every layer. The chip routed through them beside the channel's
  # own fill, 2 um inside the outline, and broke the fill spacing rules
  # (M2Fil.c to TM1Fil.c, 0.42 and 3 um) in release 1.5's GDS. Each
  # occupied layer's obstruction is therefore the outline, less the bands of
  # that layer's edge pins.
  set output {}
  set in_obs 0
  foreach line $lines {
    if { [regexp {^\s*OBS} $line] } {
      set in_obs 1
    }
    if { [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
      lappend output $line
      if { $in_obs } {
        set bounds [expr { [dict exists $limits $layer] ? [dict get $limits $layer] : [list 0.0 0.0 $width $height] }]
        lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$bounds]
      }
      continue
    }
    if { $in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line] } {
      continue
    }
    if { $in_obs && [regexp {^\s*END\s*$} $line] } {
      dict for {band_layer rects} $band_rects {
        lappend output "    LAYER $band_layer ;"
        foreach rect $rects {
          lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
        }
      }
      set in_obs 0
    }
    lappend output $line
  }
  set handle [open $views/$top.lef w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
  file delete $views/$top.lef.raw
}
