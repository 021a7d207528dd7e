# ============================================================================
# scan_shift.tcl : netlist and traced scan chains of one placed level
# ============================================================================

# Settings from the calling script
set level       $::env(SCAN_LEVEL)
set odb         $::env(SCAN_ODB)
set netlist     $::env(SCAN_NETLIST)
set chain_file  $::env(SCAN_CHAINS)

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

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# Drive edge of a flop: inverters between its clock pin and the clock's
# source, through buffers only
proc clock_edge {inst {pin CLK}} {
  set net [[$inst findITerm $pin] getNet]
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [master_of $driver]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$inversions % 2 ? "fall" : "rise"}]
}

# Next link of a chain: the one scan input or lockup latch input on a net,
# looked for through buffers and hold delay cells. Returns the term, empty at
# the chain's end.
proc next_link {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set master [master_of $iterm]
      if {($pin eq "SCD" && [string match sg13g2_sdfrbpq_* $master]) || $pin eq "scan_in"
          || ($pin eq "D" && [string match sg13g2_dllrq_* $master])} {
        lappend found $iterm
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set output [[$iterm getInst] findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "net [$net getName] feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# Whether a net reaches a given pin directly, through buffers or through one
# gate (the test-mode gating in front of a scan output)
proc reaches {net target_name depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$name eq $target_name} {
      return 1
    }
    if {$depth > 0} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
            [reaches [$output getNet] $target_name [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $target_name} {
      return 1
    }
  }
  return 0
}

# Channel chain, as read back by the chip's run
proc read_segment {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set handle [open $path]
  set elements {}
  foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "element"} {
      lappend elements [lrange $line 3 4]
    }
  }
  close $handle
  if {![llength $elements]} {
    error "$path lists no chain element"
  }
  return $elements
}

# One chain from its input net to its output pin, as a list of
# {name master edge}. A lockup latch's edge is the one that opens it, and a
# block's flops go by the block's master.
proc trace_chain {start_net end_name segment} {
  set elements {}
  set net $start_net
  while {1} {
    set link [next_link $net]
    if {$link eq ""} {
      break
    }
    set inst [$link getInst]
    set master [[$inst getMaster] getName]
    if {[[$link getMTerm] getName] eq "scan_in"} {
      foreach element $segment {
        lassign $element inner_master edge
        if {![string match sg13g2_dl* $inner_master]} {
          set inner_master $master
        }
        lappend elements [list [$inst getName] $inner_master $edge]
      }
      set output [$inst findITerm scan_out]
    } elseif {[string match sg13g2_dllrq_* $master]} {
      set edge [expr {[clock_edge $inst GATE_N] eq "rise" ? "fall" : "rise"}]
      lappend elements [list [$inst getName] $master $edge]
      set output [$inst findITerm Q]
    } else {
      lappend elements [list [$inst getName] $master [clock_edge $inst]]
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
  set complete [reaches $net $end_name 3]
  return [list $elements $complete [$net getName]]
}

# Shift cycles from scan input to scan output, with the input changed after
# a rising edge and the output sampled before the next one. A latch passes
# its input on in the half period that opens it, so it takes no half period
# of its own.
proc shift_cycles {elements} {
  set half 0
  foreach element $elements {
    lassign $element name master edge
    set wanted [expr {$edge eq "rise" ? 0 : 1}]
    if {![string match sg13g2_dl* $master]} {
      incr half
    }
    if {$half % 2 != $wanted} {
      incr half
    }
  }
  return [expr {$half / 2}]
}

# ============================================================================
# Chains of the level
# ============================================================================

if {$level eq "channel"} {
  set starts [list [[$block findBTerm scan_in] getNet]]
  set ends   [list scan_out]
  set segment {}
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
    puts $handle "chain $c broken 0 0 $result"
    puts "chain $c: $result"
    set status 1
    continue
  }
  lassign $result elements complete last_net
  set flops [lsearch -all -inline -not -index 1 $elements sg13g2_dl*]
  set fall_count [llength [lsearch -all -index 2 $flops fall]]
  set latch_count [expr {[llength $elements] - [llength $flops]}]
  set state [expr {$complete ? "complete" : "broken"}]
  puts $handle "chain $c $state [llength $flops] [shift_cycles $elements] $fall_count $last_net"
  puts "chain $c: $state, [llength $flops] flops ($fall_count on the falling edge),\
        lockup latches $latch_count, [shift_cycles $elements] shift cycles, last net $last_net"
  foreach element $elements {
    puts $handle "element $c $element"
  }
}
close $handle
exit 0
