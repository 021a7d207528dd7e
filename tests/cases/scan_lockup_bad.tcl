# ============================================================================
# scan_lockup_bad.tcl : scan capture run on a chip without its lockup latch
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
set work     [setting SCAN_LOCKUP_BAD_WORK build/scan_lockup_bad]
file mkdir $work

if {![file readable $chip_odb]} {
  puts "FAIL  scan_lockup_bad  cannot read $chip_odb"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $chip_odb
set block [[$db getChip] getBlock]

# ============================================================================
# Latch removed
# ============================================================================

# Source of a chain link, back through the buffers and delay cells that
# repair puts on it: a block instance name with a slash, or a flop name
proc link_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return "[string map {\\ {}} [$inst getName]]/"
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return [string map {\\ {}} [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no source found for net [$net getName]"
}

# Every lockup latch is taken out of its chain: the loads on its Q move to
# the net at its D, so its rising-edge source feeds the falling-edge flop
# directly, as a chain stitched without the latch would.
set sources {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_dllrq_* [[$inst getMaster] getName]]} {
    continue
  }
  set d_net [[$inst findITerm D] getNet]
  set q_net [[$inst findITerm Q] getNet]
  lappend sources [link_source $d_net]
  foreach iterm [$q_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $d_net
    }
  }
  set reset_net [[$inst findITerm RESET_B] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $q_net
  if {$reset_net ne "NULL" && [llength [$reset_net getITerms]] == 1} {
    set tie [[lindex [$reset_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $reset_net
    }
  }
}
if {![llength $sources]} {
  puts "FAIL  scan_lockup_bad  $chip_odb holds no lockup latch"
  exit 1
}
odb::write_db $db $work/chip_bad.odb
puts "lockup latches removed: [llength $sources], behind [join $sources {, }]"

# ============================================================================
# Run
# ============================================================================

# The run must fail on one unobserved flop for each latch removed, each the
# latch's own source or the last flop of its block, with the load clean
set ::env(CHIP_ODB) $work/chip_bad.odb
set ::env(SCAN_CAPTURE_WORK) $work/run
set status [catch {exec scripts/scan_capture.sh 2>@1} output]
puts $output

set lost [regexp -all -inline -line {^FAIL  unobserved  \S+} $output]
set wrong {}
foreach line $lost {
  set flop [lindex $line 2]
  set expected 0
  foreach source $sources {
    if {$flop eq $source || ([string match */ $source] && [string first $source $flop] == 0)} {
      set expected 1
    }
  }
  if {!$expected} {
    lappend wrong $flop
  }
}
set load_clean [expr {[regexp -line {^PASS  load } $output] && ![regexp -line {^FAIL  load } $output]}]
if {$status == 0 || [llength $lost] != [llength $sources] || [llength $wrong] || !$load_clean ||
    ![regexp -line {^FAIL  unobserved_flops  } $output] || ![regexp -line {^FAIL  compared  } $output] ||
    ![regexp -line {^FAIL  scan_capture$} $output]} {
  puts "FAIL  scan_lockup_bad  exit status $status, [llength $lost] flops unobserved for\
        [llength $sources] latches removed, unexpected: [join $wrong], load clean $load_clean"
  exit 1
}
puts "PASS  scan_lockup_bad  without its lockup latch the capture check failed on\
      [join [lmap line $lost {lindex $line 2}] {, }]"
exit 0
