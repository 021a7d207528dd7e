# ============================================================================
# scan_capture.tcl : netlist, chains and macros of one routed level
# ============================================================================

# Settings from the calling script
set level      $::env(SCAN_LEVEL)
set odb        $::env(SCAN_ODB)
set netlist    $::env(SCAN_NETLIST)
set chain_file $::env(SCAN_CHAINS)

if {![file readable $odb]} {
  puts "FAIL  cannot read $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
write_verilog $netlist

# ============================================================================
# Tracing
# ============================================================================

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Verilog name of an instance, without the database's escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Cells a chain link or a clock may pass: 0 for a buffer or delay cell,
# 1 for an inverter, empty for anything else
proc link_inversion {master} {
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    return 0
  }
  if {[string match sg13g2_inv_* $master]} {
    return 1
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Inversions from a clock source to a clock pin, through buffers and
# inverters only
proc clock_inversions {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      break
    }
    set inversion [link_inversion [master_of [$driver getInst]]]
    if {$inversion eq ""} {
      break
    }
    incr inversions $inversion
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$inversions % 2}]
}

# Scan inputs and lockup latch inputs reached from a net through buffers,
# delay cells and inverters, each as {iterm inversion}
proc scan_sinks {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry current inversion
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [master_of $inst]
      if {($pin eq "SCD" && [string match sg13g2_sdfrbpq_* $master]) || $pin eq "scan_in"
          || ($pin eq "D" && [string match sg13g2_dllrq_* $master])} {
        lappend found [list $iterm $inversion]
        continue
      }
      set step [link_inversion $master]
      if {$step ne "" && [output_net $inst] ne "NULL"} {
        lappend pending [list [output_net $inst] [expr {($inversion + $step) % 2}]]
      }
    }
  }
  return $found
}

# Inversion from a chain's last net to its output pin, through buffers, delay
# cells, inverters and the AND gate that holds SCAN_OUT low in func
proc end_inversion {net target} {
  set pending [list [list $net 0 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry current inversion gates
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $target} {
        return $inversion
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {"[$inst getName]/[[$iterm getMTerm] getName]" eq $target} {
        return $inversion
      }
      set master [master_of $inst]
      set step [link_inversion $master]
      if {$step eq "" && $gates == 0 && [string match sg13g2_and2_* $master]} {
        lappend pending [list [output_net $inst] $inversion 1]
      } elseif {$step ne "" && [output_net $inst] ne "NULL"} {
        lappend pending [list [output_net $inst] [expr {($inversion + $step) % 2}] $gates]
      }
    }
  }
  return ""
}

# Channel chain as written by the channel's own run: its elements as
# {kind name edge inversion}, and the inversion from scan_in to scan_out
proc read_segment {path} {
  set handle [open $path]
  set elements {}
  set total ""
  foreach line [split [read $handle] "\n"] {
    switch -- [lindex $line 0] {
      chain {
        set total [lindex $line 3]
      }
      element {
        lassign $line tag c index kind name edge inversion
        lappend elements [list $kind $name $edge $inversion]
      }
    }
  }
  close $handle
  if {![llength $elements] || $total eq ""} {
    error "$path lists no complete chain"
  }
  return [list $elements $total]
}

# One chain from its input net to its output pin. Each element is
# {kind name edge inversion}, where inversion counts the inverters from the
# chain's input to the element's scan input. A lockup latch (kind latch) goes
# by the edge that opens it.
proc trace_chain {start_net end_name segment} {
  set elements {}
  set net $start_net
  set inversion 0
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] > 1} {
      error "net [$net getName] feeds [llength $sinks] scan inputs"
    }
    if {![llength $sinks]} {
      break
    }
    lassign [lindex $sinks 0] link step
    set inversion [expr {($inversion + $step) % 2}]
    set inst [$link getInst]
    if {[[$link getMTerm] getName] eq "scan_in"} {
      set block_edge [clock_inversions [$inst findITerm clk]]
      lassign $segment segment_elements segment_inversion
      foreach element $segment_elements {
        lassign $element kind name edge inner
        if {$block_edge} {
          set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        lappend elements [list [expr {$kind eq "latch" ? "latch" : "block"}] \
          "[plain [$inst getName]]/$name" $edge [expr {($inversion + $inner) % 2}]]
      }
      set inversion [expr {($inversion + $segment_inversion) % 2}]
      set output [$inst findITerm scan_out]
    } elseif {[string match sg13g2_dllrq_* [master_of $inst]]} {
      set edge [expr {[clock_inversions [$inst findITerm GATE_N]] ? "rise" : "fall"}]
      lappend elements [list latch [plain [$inst getName]] $edge $inversion]
      set output [$inst findITerm Q]
    } else {
      set edge [expr {[clock_inversions [$inst findITerm CLK]] ? "fall" : "rise"}]
      lappend elements [list flop [plain [$inst getName]] $edge $inversion]
      set output [$inst findITerm Q]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no scan output net"
    }
    if {[llength $elements] > 100000} {
      error "chain from [$start_net getName] loops"
    }
  }
  set tail [end_inversion $net $end_name]
  if {$tail eq ""} {
    error "chain stops at net [$net getName], which does not reach $end_name"
  }
  return [list $elements [expr {($inversion + $tail) % 2}]]
}

# ============================================================================
# Chains of the level
# ============================================================================

if {$level eq "channel"} {
  set starts [list [[$block findBTerm scan_in] getNet]]
  set ends   [list scan_out]
  set segment {{} 0}
} else {
  set starts {}
  set ends {}
  foreach c {0 1 2 3} {
    lappend starts [[[$block findInst u_pad_scan_in$c.u_pad] findITerm p2c] getNet]
    lappend ends   u_pad_scan_out$c.u_pad/c2p
  }
  set segment [read_segment $::env(SCAN_SEGMENT)]
}

set handle [open $chain_file w]
set status 0
foreach start $starts end $ends c [lsearch -all $starts *] {
  if {[catch {trace_chain $start $end $segment} result]} {
    puts "FAIL  chain $c  $result"
    set status 1
    continue
  }
  lassign $result elements tail
  set flops [lsearch -all -inline -not -index 0 $elements latch]
  puts $handle "chain $c [llength $elements] $tail"
  puts "chain $c: [llength $flops] flops, [llength [lsearch -all -index 2 $flops fall]]\
        on the falling edge, lockup latches [expr {[llength $elements] - [llength $flops]}],\
        output inversion $tail"
  foreach element $elements index [lsearch -all $elements *] {
    puts $handle "element $c $index [join $element]"
  }
}

# ============================================================================
# Macros, blocks and sequential cells
# ============================================================================

# The bench copies each SRAM's state into the RTL, and every sequential cell
# must appear in a chain
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if {[string match RM_IHPSG13_* $master]} {
    puts $handle "sram [plain [$inst getName]] $master"
  } elseif {[[$inst getMaster] isBlock]} {
    puts $handle "block [plain [$inst getName]] $master"
  } elseif {[regexp {^sg13g2_(dl|df|sdf|slgcp|lgcp)} $master] && ![string match sg13g2_dlygate* $master]} {
    puts $handle "state [plain [$inst getName]] $master"
  }
}
close $handle
exit $status
