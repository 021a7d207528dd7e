# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

# Chain output end
# Where the RTL gates its own chain end in front of the output pin (the chip
# holds SCAN_OUT low outside the test modes), the new chain enters that gate
# at the input the RTL chain end drove, so the gating stays.
proc scan_out_term { pattern segment_masters } {
  set term [scan_end_term $pattern]
  set net [$term getNet]
  if { [string match *dbBTerm $term] || $net eq "NULL" } {
    return $term
  }
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set gate [$driver getInst]
    if { [[$gate getMaster] getName] in $segment_masters } {
      return $term
    }
    foreach input [$gate getITerms] {
      set input_net [$input getNet]
      if { ![$input isInputSignal] || $input_net eq "NULL" } {
        continue
      }
      foreach source [$input_net getITerms] {
        if { [$source isOutputSignal] && [[[$source getInst] getMaster] getName] in $segment_masters } {
          return $input
        }
      }
    }
  }
  return $term
}

# Net at a chain end, given as a port name or an instance pin pattern
proc scan_end_term { pattern } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $pattern]
  if { $bterm ne "NULL" } {
    return $bterm
  }
  set pins [get_pins -quiet $pattern]
  if { [llength $pins] != 1 } {
    utl::error FLW 20 "Scan end $pattern matches [llength $pins] pins"
  }
  return [sta::sta_to_db_pin $pins]
}

proc term_net { term } {
  set net [$term getNet]
  if { $net ne "NULL" } {
    return $net
  }
  set block [ord::get_db_block]
  if { [string match *dbBTerm $term] } {
    set name [$term getName]
  } else {
    set name "[[$term getInst] getName]_[[$term getMTerm] getName]"
  }
  set net [odb::dbNet_create $block "scan_$name"]
  $term connect $net
  return $net
}

# Clock edge of a clock pin
# A clock that comes through an inverter captures on the falling edge.
proc clock_edge { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return rise
  }
  foreach driver [$net getITerms] {
    if { [$driver isOutputSignal] && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]] } {
      return fall
    }
  }
  return rise
}

# Chain elements
# An element is {name x y length input output inner source edge clock}: a
# scan flop (SCD in, Q out) and the clock pin that launches its Q. For a
# synchronizer, inner is the second stage's SCD and source is the first
# stage's Q. Hardened blocks with a chain of their own are chained by the
# RTL and are not elements.
# A synchronizer's first stage and its second stage form one element, so the
# first stage is always followed by its own second stage and never ends a chain.
proc scan_elements { segment_lengths } {
  set block [ord::get_db_block]
  set meta_stages {}
  set flops {}
  set elements {}
  set falling {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [dict exists $segment_lengths $master_name] } {
      continue
    }
    if { ![string match sg13g2_sdfrbpq_* $master_name] } {
      continue
    }
    if { [string match *sync_meta* [$inst getName]] } {
      lappend meta_stages $inst
    } else {
      dict set flops [$inst getName] $inst
    }
  }

  foreach meta $meta_stages {
    set q_net [[$meta findITerm Q] getNet]
    set second ""
    foreach iterm [$q_net getITerms] {
      if { [[$iterm getMTerm] getName] eq "D" && [dict exists $flops [[$iterm getInst] getName]] } {
        set second [$iterm getInst]
      }
    }
    if { $second eq "" || [llength [$q_net getITerms]] != 2 } {
      utl::error FLW 21 "Synchronizer stage [$meta getName] does not feed exactly one flop"
    }
    dict unset flops [$second getName]
    lassign [$meta getLocation] x y
    lappend elements [list [$meta getName] $x $y 2 \
      [$meta findITerm SCD] [$second findITerm Q] [$second findITerm SCD] [$meta findITerm Q] rise \
      [$second findITerm CLK]]
  }

  dict for {name inst} $flops {
    lassign [$inst getLocation] x y
    set clock [$inst findITerm CLK]
    set edge [clock_edge $clock]
    set element [list $name $x $y 1 [$inst findITerm SCD] [$inst findITerm Q] {} {} $edge $clock]
    if { $edge eq "fall" } {
      lappend falling $element
    } else {
      lappend elements $element
    }
  }
  return [list $falling $elements]
}

# Chain head as the RTL connects it
# From the scan input, follow the hardened blocks that the RTL puts on the
# chain, each from its scan_in to its scan_out. Returns the term that the
# first flop of the chain hangs on, the blocks and their flop count.
proc scan_head { in_term segment_lengths } {
  set term $in_term
  set blocks {}
  set length 0
  while { 1 } {
    set net [$term getNet]
    if { $net eq "NULL" } {
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if { [dict exists $segment_lengths $master_name] && [[$iterm getMTerm] getName] eq "scan_in" } {
        set next [$iterm getInst]
      }
    }
    if { $next eq "" || $next in $blocks } {
      break
    }
    lappend blocks $next
    incr length [dict get $segment_lengths [[$next getMaster] getName]]
    set term [$next findITerm scan_out]
  }
  return [list $term $blocks $length]
}

proc term_location { term } {
  if { [string match *dbBTerm $term] } {
    set box [$term getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  lassign [$term getAvgXY] found x y
  if { !$found } {
    lassign [[$term getInst] getLocation] x y
  }
  return [list $x $y]
}

# Chain end by its output pad
# Global placement puts a gate that the RTL has in front of the output pin
# (the chip's TEST_MODE gating) between the pad and the RTL chain end, a
# channel block. The gate moves to the pad, so the last flop, the gate and
# the pad stand together, and the chain grows from there.
proc scan_out_place { pattern segment_masters } {
  set pad_term [scan_end_term $pattern]
  lassign [term_location $pad_term] x y
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax]) }]
  set out_term [scan_out_term $pattern $segment_masters]
  if { ![string match *dbBTerm $out_term] && $out_term ne $pad_term } {
    [$out_term getInst] setLocation $x $y
  }
  return [list $x $y]
}

# Split the flops into chains of the given flop counts, each one ordered so
# that it ends by its scan output. The chains are grown backwards from their
# outputs in turn, each taking the nearest free flop to its last one, on a
# grid of buckets.
proc scan_grow { elements quotas ends bucket } {
  set buckets [dict create]
  set index 0
  foreach element $elements {
    lassign $element name x y
    dict lappend buckets [list [expr { $x / $bucket }] [expr { $y / $bucket }]] $index
    incr index
  }
  set free [llength $elements]
  set taken [lrepeat [llength $elements] 0]
  set chains [lrepeat [llength $quotas] {}]
  set positions $ends
  set active 1
  while { $active && $free > 0 } {
    set active 0
    for { set chain 0 } { $chain < [llength $quotas] && $free > 0 } { incr chain } {
      if { [lindex $quotas $chain] <= 0 } {
        continue
      }
      set active 1
      lassign [lindex $positions $chain] px py
      set bx [expr { $px / $bucket }]
      set by [expr { $py / $bucket }]
      set best -1
      set best_distance 0
      for { set ring 0 } { $best < 0 || $ring * $bucket <= $best_distance + $bucket } { incr ring } {
        for { set ix [expr { $bx - $ring }] } { $ix <= $bx + $ring } { incr ix } {
          for { set iy [expr { $by - $ring }] } { $iy <= $by + $ring } { incr iy } {
            if { max(abs($ix - $bx), abs($iy - $by)) != $ring || ![dict exists $buckets [list $ix $iy]] } {
              continue
            }
            foreach candidate [dict get $buckets [list $ix $iy]] {
              if { [lindex $taken $candidate] } {
                continue
              }
              lassign [lindex $elements $candidate] name x y
              set distance [expr { abs($x - $px) + abs($y - $py) }]
              if { $best < 0 || $distance < $best_distance } {
                set best $candidate
                set best_distance $distance
              }
            }
          }
        }
        if { $ring > 100000 } {
          break
        }
      }
      lset taken $best 1
      incr free -1
      set element [lindex $elements $best]
      lset chains $chain [linsert [lindex $chains $chain] 0 $element]
      lset positions $chain [lrange $element 1 2]
      lset quotas $chain [expr { [lindex $quotas $chain] - [lindex $element 3] }]
    }
  }
  return $chains
}

# Lockup latch
# A latch open while the clock is low, on the launching flop's own clock,
# holds the launched bit through the high phase. Its reset is tied off.
proc scan_lockup { name clock_net d_net x y } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set reset_net [odb::dbNet_create $block ${name}_reset]
  [$tie findITerm L_HI] connect $reset_net
  [$latch findITerm RESET_B] connect $reset_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm D] connect $d_net
  set q_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $q_net
  return $q_net
}

# Launching clock pin of a chain head: a hardened block's own clock, or none
# at a scan input port. A block's segment ends on a rising-edge flop of its
# clock, because every level puts its falling-edge flops at its chain heads.
proc head_clock { in_term } {
  if { [string match *dbBTerm $in_term] || ![[[$in_term getInst] getMaster] isBlock] } {
    return ""
  }
  set clock [[$in_term getInst] findITerm clk]
  if { $clock eq "NULL" } {
    return ""
  }
  return $clock
}

set scan_lockups 0

# Connect one chain from its input net through every element to its output.
# A rising-edge element directly ahead of a falling-edge flop would lose its
# captured bit at the first unload edge, so a lockup latch goes between them,
# next to the falling-edge flop. A tie cell left driving nothing at the
# output is removed.
proc scan_connect { chain in_term out_term } {
  set net [term_net $in_term]
  set clock [head_clock $in_term]
  set last_edge [expr { $clock eq "" ? "" : [clock_edge $clock] }]
  foreach element $chain {
    lassign $element name x y length input output inner source edge element_clock
    if { $last_edge eq "rise" && $edge eq "fall" } {
      set net [scan_lockup scan_lockup_$::scan_lockups [$clock getNet] $net $x $y]
      incr ::scan_lockups
    }
    set clock $element_clock
    set last_edge $edge
    $input disconnect
    $input connect $net
    if { $inner ne "" } {
      $inner disconnect
      $inner connect [term_net $source]
    }
    set net [term_net $output]
  }
  set old_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $net
  if { $old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1 } {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if { [string match sg13g2_tie* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
}
