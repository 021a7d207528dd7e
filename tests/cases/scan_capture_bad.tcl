# ============================================================================
# scan_capture_bad.tcl : scan capture run on a chip with one gate changed
# ============================================================================

cd [file dirname [file normalize [info script]]]/../..

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set chip_dir [setting CHIP_DIR build/chip]
set chip_odb [setting CHIP_ODB $chip_dir/6_final.odb]
set work     [setting SCAN_CAPTURE_BAD_WORK build/scan_capture_bad]
file mkdir $work

if {![file readable $chip_odb]} {
  puts "FAIL  scan_capture_bad  cannot read $chip_odb"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $chip_odb
set block [[$db getChip] getBlock]

# ============================================================================
# Changed gate
# ============================================================================

# A two-input gate driving a scan flop's D pin takes the opposite function
# (AND to NAND, XOR to XNOR and so on). The flop then captures the inverse of
# its RTL value whatever the loaded state, so the run must fail on that flop.
set complements {
  sg13g2_and2_1  sg13g2_nand2_1  sg13g2_nand2_1 sg13g2_and2_1
  sg13g2_or2_1   sg13g2_nor2_1   sg13g2_nor2_1  sg13g2_or2_1
  sg13g2_xor2_1  sg13g2_xnor2_1  sg13g2_xnor2_1 sg13g2_xor2_1
}

set candidates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $complements [[$gate getMaster] getName]]} {
      lappend candidates [list [$inst getName] [$gate getName]]
    }
  }
}
if {![llength $candidates]} {
  puts "FAIL  scan_capture_bad  no scan flop is fed by a two-input gate"
  exit 1
}
set candidates [lsort -index 0 $candidates]
lassign [lindex $candidates [expr {[llength $candidates] / 2}]] flop_name gate_name

set gate [$block findInst $gate_name]
set old_master [[$gate getMaster] getName]
set new_master [$db findMaster [dict get $complements $old_master]]
set connections {}
foreach iterm [$gate getITerms] {
  if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
    lappend connections [expr {[$iterm isOutputSignal] ? "out" : [[$iterm getMTerm] getName]}] [$iterm getNet]
  }
}
lassign [$gate getLocation] x y
odb::dbInst_destroy $gate

set gate [odb::dbInst_create $block $new_master $gate_name]
$gate setLocation $x $y
$gate setPlacementStatus PLACED
foreach {pin net} $connections {
  if {$pin eq "out"} {
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
  } else {
    [$gate findITerm $pin] connect $net
  }
}

odb::write_db $db $work/chip_bad.odb
set flop [string map {\\ {}} $flop_name]
puts "gate [string map {\\ {}} $gate_name] changed from $old_master to [$new_master getName], feeding $flop"

# ============================================================================
# Run
# ============================================================================

# The run must fail on that flop, with the load clean. A flop behind a clock
# gate keeps its loaded value in a capture whose gate is closed, so it must
# miss in every seed that opens its gate, and in one seed at least.
set ::env(CHIP_ODB) $work/chip_bad.odb
set ::env(SCAN_CAPTURE_WORK) $work/run
set status [catch {exec scripts/scan_capture.sh 2>@1} output]
puts $output

# The simulation logs list every miss, and no other flop may miss
set chain ""
set seeds 0
set missed 0
set others 0
foreach log [glob -nocomplain $work/run/simulation_*.log] {
  incr seeds
  set handle [open $log]
  set found 0
  foreach line [split [read $handle] "\n"] {
    if {[string match "MISS  capture  chain *" $line]} {
      if {[string first "  $flop " $line] >= 0} {
        set chain [lindex $line 3]
        set found 1
      } else {
        incr others
      }
    }
  }
  close $handle
  incr missed $found
}
set load_clean [regexp -line {^PASS  load } $output]
if {$status == 0 || $seeds == 0 || $missed == 0 || $others > 0 || !$load_clean ||
    [regexp -line {^FAIL  load } $output] || ![regexp -line {^FAIL  scan_capture$} $output]} {
  puts "FAIL  scan_capture_bad  exit status $status, $flop missed in $missed of $seeds seeds,\
        $others other misses, load clean $load_clean"
  exit 1
}
puts "PASS  scan_capture_bad  the changed gate failed $flop in chain $chain in $missed of $seeds seeds, and no other flop"
exit 0
