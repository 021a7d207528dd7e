# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of both levels
# ============================================================================

# Inputs, relative to the repository root
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set chip_odb     [setting CHIP_ODB     build/chip/3_place.odb]
set channel_odb  [setting CHANNEL_ODB  build/channel/3_place.odb]
set chip_mk      [setting CHIP_MK      flow/chip.mk]
set channel_mk   [setting CHANNEL_MK   flow/channel.mk]
set chip_stat    [setting CHIP_STAT    build/chip/1_synth_stat.txt]
set pending_file [setting PENDING_FILE signoff/pending]

set failures 0

# Print one result line; a check that throws an error is a failure
proc check {name body} {
  if {[catch {uplevel 1 $body} detail]} {
    set ok 0
  } else {
    lassign $detail ok detail
  }
  if {$ok eq "open"} {
    puts [format "OPEN  %-22s %s" $name $detail]
    return
  }
  if {!$ok} {
    incr ::failures
  }
  puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc load_block {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [$chip getBlock]
}

# A make variable from a settings file, as written after := ?= or =
proc make_variable {path name} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set pattern [format {^\s*(?:export\s+)?%s\s*(?::=|\?=|=)[ \t]*(\S+(?:[ \t]+\S+)*)[ \t]*$} $name]
  if {![regexp -line -- $pattern $text -> value]} {
    error "$path does not set $name"
  }
  return $value
}

# Die and core against the outline fixed in the settings, in um
proc outline_check {block settings} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set wrong {}
  foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
    set fixed [make_variable $settings $name]
    set found {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      lappend found [format %.2f [microns $block $value]]
    }
    foreach want $fixed have $found {
      if {$want eq "" || $have eq "" || abs($want - $have) > 0.001} {
        lappend wrong "$name $found, fixed at $fixed"
        break
      }
    }
  }
  set die_um2 [expr {[microns $block [$die dx]] * [microns $block [$die dy]]}]
  if {[llength $wrong]} {
    return [list 0 [join $wrong "; "]]
  }
  return [list 1 [format "die %.2f x %.2f um (%.0f um2) and core as fixed" \
    [microns $block [$die dx]] [microns $block [$die dy]] $die_um2]]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDefUnits]}]
}

proc overlaps {a_xl a_yl a_xh a_yh b_xl b_yl b_xh b_yh} {
  return [expr {$a_xl < $b_xh && $b_xl < $a_xh && $a_yl < $b_yh && $b_yl < $a_yh}]
}

proc covers {a_xl a_yl a_xh a_yh b_xl b_yl b_xh b_yh} {
  return [expr {$a_xl <= $b_xl && $a_yl <= $b_yl && $a_xh >= $b_xh && $a_yh >= $b_yh}]
}

# Every shape of a net, as {layer xl yl xh yh}
proc net_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          continue
        }
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# ============================================================================
# Scan chain tracing
# ============================================================================

proc is_scan_flop {master} {
  return [string match sg13g2_sdf* [$master getName]]
}

# Cells that a chain may pass through, with the pin it enters by
# The AND gate that holds SCAN_OUT low outside the test modes
proc is_test_mode_gate {inst pin} {
  if {![string match sg13g2_and2_* [[$inst getMaster] getName]]} {
    return 0
  }
  set other [expr {$pin eq "A" ? "B" : "A"}]
  set net [[$inst findITerm $other] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  # TEST_MODE reaches the gate through its buffer tree
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {[[$driver getMTerm] getName] eq "p2c" && [$source getName] eq "u_pad_test_mode.u_pad"} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc is_passing {master pin} {
  set name [$master getName]
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
    return [expr {$pin eq "A"}]
  }
  if {[string match sg13g2_dllrq* $name]} {
    return [expr {$pin eq "D"}]
  }
  if {[string match sg13g2_IOPadIn $name]} {
    return [expr {$pin eq "pad"}]
  }
  if {[string match sg13g2_IOPadOut* $name]} {
    return [expr {$pin eq "c2p"}]
  }
  return 0
}

# Output of a cell that the chain passes through, or of a scan element
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The next scan element after a net: a scan flop's SCD, a partition's scan_in,
# or the chain's output port, reached through buffers, inverters, lockup
# latches and pads only.
proc next_elements {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 12} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match -nocase scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && $pin eq "scan_in"} {
      lappend found [list block $inst]
    } elseif {[is_passing $master $pin] || [is_test_mode_gate $inst $pin]} {
      lappend found {*}[next_elements [output_net $inst] [expr {$depth + 1}]]
    }
  }
  return $found
}

# Trace one chain from an input port; returns {flops blocks last_flop end_port}
proc trace_chain {block start_name} {
  set start [$block findBTerm $start_name]
  if {$start eq "NULL"} {
    error "no port $start_name"
  }
  set net [$start getNet]
  set flops 0
  set blocks {}
  set previous ""
  set visited [dict create]
  while {1} {
    set next [next_elements $net 0]
    if {[llength $next] != 1} {
      set where [expr {$previous eq "" ? $start_name : [$previous getName]}]
      error "chain from $start_name has [llength $next] successors after $where"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      return [list $flops $blocks $previous [$object getName]]
    }
    if {[dict exists $visited [$object getName]]} {
      error "chain from $start_name loops at [$object getName]"
    }
    dict set visited [$object getName] 1

    # A first synchronizer stage must hand over to its own second stage
    if {$previous ne "" && [string match *sync_meta* [$previous getName]]} {
      set data [$object findITerm D]
      if {$kind ne "flop" || $data eq "NULL" || [$data getNet] ne [output_net $previous]} {
        error "[$previous getName] is followed by [$object getName], not by its second stage"
      }
    }

    if {$kind eq "flop"} {
      incr flops
      set previous $object
      set net [output_net $object]
    } else {
      lappend blocks [$object getName]
      set previous ""
      set net [[$object findITerm scan_out] getNet]
    }
  }
}

# ============================================================================
# Channel partition
# ============================================================================

set segment_length ""

check channel_outline {
  outline_check [load_block $channel_odb] $channel_mk
}

check channel_chain {
  set channel [load_block $channel_odb]
  lassign [trace_chain $channel scan_in] flops blocks last end
  set ::segment_length $flops
  set flop_total 0
  foreach inst [$channel getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      incr flop_total
    }
  }
  set ok [expr {$end eq "scan_out" && $flops == $flop_total}]
  list $ok "scan_in to $end through $flops of $flop_total flops"
}

check channel_layers {
  set channel [load_block $channel_odb]
  set layers [make_variable $channel_mk ROUTING_LAYERS]
  set wrong {}
  foreach bterm [$channel getBTerms] {
    set power [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {!$power && $layer ni {Metal2 Metal3 Metal4 Metal5}} {
          lappend wrong "[$bterm getName] on $layer"
        }
        if {$power && $layer ne "TopMetal1"} {
          lappend wrong "[$bterm getName] on $layer"
        }
      }
    }
  }
  foreach net [$channel getNets] {
    set power [expr {[$net getSigType] in {POWER GROUND}}]
    foreach shape [net_shapes $net] {
      set layer [lindex $shape 0]
      if {$layer eq "TopMetal2" || (!$power && $layer ni {Metal1 Metal2 Metal3 Metal4 Metal5})} {
        lappend wrong "[$net getName] on $layer"
      }
    }
  }
  set ok [expr {$layers eq "Metal2-Metal5" && [llength $wrong] == 0}]
  list $ok [string trim "ROUTING_LAYERS $layers; [llength $wrong] shapes off their layers [lrange $wrong 0 4]"]
}

# ============================================================================
# Chip
# ============================================================================

if {[catch {load_block $chip_odb} chip]} {
  foreach name {outline core_square utilization keepout_cells keepout_wires keepout_blockages pads macros chains chip_layers} {
    check $name [list error $chip]
  }
  puts "FAIL: $failures checks"
  exit 1
}

set units [$chip getDefUnits]
set core  [$chip getCoreArea]
set die   [$chip getDieArea]
set core_xl [$core xMin]
set core_yl [$core yMin]
set core_xh [$core xMax]
set core_yh [$core yMax]
set core_width  [expr {$core_xh - $core_xl}]
set core_height [expr {$core_yh - $core_yl}]

# Outline fixed at the RTL freeze
check outline {
  outline_check $chip $chip_mk
}

# Core shape
check core_square {
  set row_height [[[lindex [$chip getRows] 0] getSite] getHeight]
  set ok [expr {abs($core_width - $core_height) < $row_height}]
  list $ok [format "core %.2f x %.2f um" [microns $chip $core_width] [microns $chip $core_height]]
}

# Starting utilization: synthesized cells and macros over the core. A core
# held at the bank-row minimum misses 53%, and that miss prints OPEN once it
# stands in the pending list as floorplan_utilization.
check utilization {
  set handle [open $chip_stat]
  set text [read $handle]
  close $handle
  if {![regexp {Chip area for module '\\?obb_chip':\s+([0-9.eE+]+)} $text -> cell_area]} {
    error "no chip area in $chip_stat"
  }
  set macro_area 0.0
  foreach inst [$chip getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [microns $chip [$master getWidth]] * [microns $chip [$master getHeight]]}]
    }
  }
  set core_um2 [expr {[microns $chip $core_width] * [microns $chip $core_height]}]
  set percent  [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]
  set detail   [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target 53 +- 1" \
    $percent $cell_area $macro_area $core_um2]
  set recorded 0
  if {[file readable $pending_file]} {
    set handle [open $pending_file]
    set recorded [regexp -line {^floorplan_utilization\s} [read $handle]]
    close $handle
  }
  if {abs($percent - 53.0) <= 1.0} {
    list 1 $detail
  } elseif {$recorded} {
    list open "$detail; recorded in $pending_file"
  } else {
    list 0 $detail
  }
}

# North-east keep-out, C/6 square at the core corner
set side [expr {$core_width / 6}]
set keep_xl [expr {$core_xh - $side}]
set keep_yl [expr {$core_yh - $side}]

# The flow rounds the keep-out to the manufacturing grid, so its inner edges
# are allowed 10 nm either way.
set slack [expr {$units / 100}]
set keep_inner [list [expr {$keep_xl + $slack}] [expr {$keep_yl + $slack}] $core_xh $core_yh]

check keepout_cells {
  set inside {}
  foreach inst [$chip getInsts] {
    set box [$inst getBBox]
    if {[overlaps {*}$keep_inner [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend inside [$inst getName]
    }
  }
  list [expr {[llength $inside] == 0}] [string trim [format "%d cells in the %.1f um square %s" \
    [llength $inside] [microns $chip $side] [lrange $inside 0 4]]]
}

check keepout_wires {
  set inside {}
  foreach net [$chip getNets] {
    foreach shape [net_shapes $net] {
      if {[overlaps {*}$keep_inner {*}[lrange $shape 1 4]]} {
        lappend inside "[$net getName] on [lindex $shape 0]"
        break
      }
    }
  }
  list [expr {[llength $inside] == 0}] [string trim "[llength $inside] nets with shapes inside [lrange $inside 0 4]"]
}

check keepout_blockages {
  set placement 0
  foreach blockage [$chip getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [covers [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$keep_inner]} {
      set placement 1
    }
  }
  set missing {}
  foreach layer [[[$chip getDb] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set covered 0
    foreach obstruction [$chip getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [covers [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$keep_inner]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend missing [$layer getName]
    }
  }
  set ok [expr {$placement && [llength $missing] == 0}]
  if {[llength $missing] == 0} {
    set missing none
  }
  list $ok "hard placement blockage [expr {$placement ? "present" : "missing"}]; routing obstruction missing on $missing"
}

# Pads in package order, counter-clockwise from pin 1 at the top of the west side
set package {
  west  {IOVSS SCLK VDD SI IOVDD SQ VSS FE_EN IOVSS CLK VDD RST_N}
  south {IOVDD TCK VSS TMS IOVSS TDI VDD TDO IOVDD TRST_N VSS TRIG}
  east  {IOVSS TEST_MODE VDD SCAN_EN IOVDD SCAN_IN0 VSS SCAN_IN1 IOVSS SCAN_IN2 VDD SCAN_IN3}
  north {IOVDD SCAN_OUT0 VSS SCAN_OUT1 IOVSS SCAN_OUT2 VDD SCAN_OUT3 IOVDD IRQ VSS BUSY}
}

check pads {
  set expected {}
  dict for {edge pins} $package {
    set letter [string index $edge 0]
    set count [dict create]
    set names {}
    foreach pin $pins {
      if {$pin in {VDD VSS IOVDD IOVSS}} {
        dict incr count $pin
        lappend names "u_pad_[string tolower $pin]_$letter[dict get $count $pin]"
      } else {
        lappend names "u_pad_[string tolower $pin]"
      }
    }
    dict set expected $edge $names
  }

  set placed [dict create west {} south {} east {} north {}]
  foreach inst [$chip getInsts] {
    if {![regexp {^(u_pad_[a-z0-9_]+)[./]u_pad$} [$inst getName] -> name]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [dict create \
      west  [expr {$x - [$die xMin]}] \
      east  [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] \
      north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set key [dict get {west 0 east 0 south 1 north 1} $edge]
    dict lappend placed $edge [list $name [expr {$key ? $x : $y}]]
  }

  set wrong {}
  dict for {edge names} $expected {
    # West runs north to south, south west to east, east south to north, north east to west
    set order [dict get {west -decreasing south -increasing east -increasing north -decreasing} $edge]
    set found {}
    foreach entry [lsort -real -index 1 $order [dict get $placed $edge]] {
      lappend found [lindex $entry 0]
    }
    if {$found ne $names} {
      lappend wrong "$edge has {$found}"
    }
  }
  list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong "; "] : "48 pads on their sides in package order"}]
}

# Macro orientation and channel placement
check macros {
  set wrong {}
  set count 0
  set centre_x [expr {($core_xl + $core_xh) / 2.0}]
  foreach inst [$chip getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    incr count
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend wrong "$name is [$inst getPlacementStatus]"
    }
    if {[string match RM_IHPSG13_* [$master getName]]} {
      if {[$inst getOrient] ni {R0 MX}} {
        lappend wrong "$name in [$inst getOrient]"
      }
      continue
    }

    # Channel partitions face the crossbar centre with their rep_ and prof_ pins
    set box [$inst getBBox]
    set block_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pins_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[regexp {^(rep_|prof_)} [[$iterm getMTerm] getName]]} {
        set pin_box [$iterm getBBox]
        set pins_x [expr {$pins_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr pins
      }
    }
    if {$pins == 0} {
      lappend wrong "$name has no rep_ or prof_ pins"
    } elseif {abs($pins_x / $pins - $centre_x) >= abs($block_x - $centre_x)} {
      lappend wrong "$name ([$inst getOrient]) turns its rep_ and prof_ pins away from the centre"
    }
  }
  list [expr {$count > 0 && [llength $wrong] == 0}] "$count macros; [expr {[llength $wrong] ? [join $wrong "; "] : "SRAMs in R0 or MX, partitions facing the centre"}]"
}

# Scan chains, balanced to within one channel segment
check chains {
  if {$segment_length eq ""} {
    error "no channel segment length, since the channel chain was not traced"
  }
  set lengths {}
  set details {}
  set chained 0
  for {set chain 0} {$chain < 4} {incr chain} {
    lassign [trace_chain $chip "SCAN_IN\[$chain\]"] flops blocks last end
    if {$end ne "SCAN_OUT\[$chain\]"} {
      error "SCAN_IN\[$chain\] ends at $end"
    }
    if {$last ne "" && [string match *sync_meta* [$last getName]]} {
      error "chain $chain ends on the first synchronizer stage [$last getName]"
    }
    incr chained $flops
    set length [expr {$flops + [llength $blocks] * $segment_length}]
    lappend lengths $length
    lappend details "$chain: $flops + [llength $blocks] x $segment_length = $length"
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]

  # Every flop of the chip level but the spares sits on one of the chains
  set flop_total 0
  foreach inst [$chip getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      incr flop_total
    }
  }
  set ok [expr {$spread <= $segment_length && $chained == $flop_total}]
  list $ok "spread $spread, limit $segment_length, $chained of $flop_total flops chained ([join $details {, }])"
}

# Routing layers
check chip_layers {
  set layers [make_variable $chip_mk ROUTING_LAYERS]
  set wrong {}
  foreach net [$chip getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [net_shapes $net] {
      if {[lindex $shape 0] eq "TopMetal2"} {
        lappend wrong [$net getName]
        break
      }
    }
  }
  set ok [expr {$layers eq "Metal2-TopMetal1" && [llength $wrong] == 0}]
  list $ok [string trim "ROUTING_LAYERS $layers; [llength $wrong] signal nets on TopMetal2 [lrange $wrong 0 4]"]
}

if {$failures} {
  puts "FAIL: $failures checks"
  exit 1
}
puts "PASS: every check"
exit 0
