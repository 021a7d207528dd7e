# ============================================================================
# clock_sinks.tcl : clock nets that the tree builder leaves weak or wide
# ============================================================================

# Sourced by cts.tcl after the tree is built and by eco.tcl in each repair
# round. Every procedure walks the instances in database order and names its
# new cells from the driver's name, so that a stage repeats exactly.

proc clock_sink_is_register { iterm } {
  return [regexp {^sg13g2_(s?df|dl)} [[[$iterm getInst] getMaster] getName]]
}

proc clock_tree_driver_net { inst } {
  set output [$inst findITerm X]
  if { $output eq "NULL" } {
    return NULL
  }
  return [$output getNet]
}

# Registers far from their clock buffer
# The tree builder hangs a few registers straight on a branch buffer that
# drives leaf buffers, up to 800 um away (220 ps of clock slew at typ in S4),
# and a branch of the sclk tree drove two registers 180 um from it (171 ps at
# typ in S18). Those further than reach um from their buffer get one buffer
# of their own at their centre. Only flops and latches move. The tree's own
# buffers and inverters stay, and so do the SRAMs, which must stay on the
# branch of their output registers where the tree put them. In S7 the SRAM
# branch buffers (sram_clkbuf_*) were taken for far sinks.
proc buffer_far_clock_sinks { reach buffer prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { round($reach * $dbu) }]
  set inserted 0
  set sinks 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set net [clock_tree_driver_net $inst]
    if { $net eq "NULL" } {
      continue
    }
    lassign [$inst getLocation] x y
    # Far registers in groups: each joins the first group whose first
    # member lies within reach of it, so that no new buffer drives registers
    # further apart than the old one did (four crossbar registers 270 um
    # apart shared one buffer in the first trial of this step).
    set groups {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || ![clock_sink_is_register $iterm] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      if { abs($sink_x - $x) + abs($sink_y - $y) <= $limit } {
        continue
      }
      set placed 0
      for { set index 0 } { $index < [llength $groups] } { incr index } {
        lassign [lindex $groups $index 0] first_x first_y
        if { abs($sink_x - $first_x) + abs($sink_y - $first_y) <= $limit } {
          lset groups $index [linsert [lindex $groups $index] end [list $sink_x $sink_y $iterm]]
          set placed 1
          break
        }
      }
      if { !$placed } {
        lappend groups [list [list $sink_x $sink_y $iterm]]
      }
    }
    if { [llength $groups] == 0 } {
      continue
    }
    set sta_pins [dict create]
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      dict set sta_pins [sta::sta_to_db_pin $pin] $pin
    }
    set index 0
    foreach group $groups {
      set loads {}
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member sink_x sink_y iterm
        lappend loads [dict get $sta_pins $iterm]
        incr sum_x $sink_x
        incr sum_y $sink_y
      }
      set count [llength $group]
      set centre [list [expr { double($sum_x) / $count / $dbu }] [expr { double($sum_y) / $count / $dbu }]]
      insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] \
        -load_pins $loads -location $centre -buffer_name ${prefix}_${index}_[$inst getName] \
        -net_name ${prefix}_${index}_[$net getName]
      incr index
      incr inserted
      incr sinks $count
    }
  }
  puts "Buffers for far clock sinks: $inserted, for $sinks registers"
}

# Leaves of the top tree
# The leaves of the clock's top tree drive no register: they drive the clock
# gates, the channel blocks, the SRAMs' branch buffers and the clock muxes of
# sclk and tck, a few sinks up to 750 um apart. The tree builder gives them
# CTS_SINK_BUFFER (sg13g2_buf_4), sized for eight registers within 50 um.
# On S18 the gates' clock pins saw up to 0.69 ns of slew at the slow corner,
# each gate then switched late, and the SRAMs' gated output registers were
# clocked 0.63 to 0.85 ns after the SRAM at the slow corner. Such a leaf
# takes the given cell instead (the root buffer), without a move.
proc strengthen_top_leaves { cell } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if { $master eq "NULL" } {
    utl::error FLW 71 "no master $cell"
  }
  set resized {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] eq $cell } {
      continue
    }
    set net [clock_tree_driver_net $inst]
    if { $net eq "NULL" } {
      continue
    }
    set top_sinks 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set sink [$iterm getInst]
      if { [string match clkbuf_* [$sink getName]] } {
        set leaf 0
        break
      }
      if { ![clock_sink_is_register $iterm] } {
        incr top_sinks
      }
    }
    if { $leaf && $top_sinks > 0 } {
      $inst swapMaster $master
      lappend resized [$inst getName]
    }
  }
  puts "Top-tree leaves resized to $cell: [llength $resized] ([join $resized {, }])"
}

# Clock buffers over the fanout limit
# The Liberty fanout limit of 8 holds on clock nets too. Where the H-tree of
# a small gated branch collapses, its root drives all of its level-four
# buffers (16 at the estimator's input gate in S18). The loads of such a
# net are cut into groups of at most limit, in order of x and then y, and
# each group gets a buffer of the given cell at its centre. Up to limit
# squared loads are served.
proc split_clock_fanout { limit buffer prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { !([string match clkbuf_* $name] || [string match sram_clkbuf_* $name]) } {
      continue
    }
    set net [clock_tree_driver_net $inst]
    if { $net eq "NULL" } {
      continue
    }
    set sta_pins [dict create]
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      dict set sta_pins [sta::sta_to_db_pin $pin] $pin
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y [dict get $sta_pins $iterm]]
      }
    }
    set count [llength $loads]
    if { $count <= $limit } {
      continue
    }
    set groups [expr { ($count + $limit - 1) / $limit }]
    if { $groups > $limit } {
      utl::error FLW 72 "$name drives $count clock loads, more than $limit groups of $limit"
    }
    set size [expr { ($count + $groups - 1) / $groups }]
    # Tcl's lsort is stable: by x, and by y where x is equal
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    for { set group 0 } { $group < $groups } { incr group } {
      set members [lrange $loads [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y pin
        lappend pins $pin
        incr sum_x $x
        incr sum_y $y
      }
      set n [llength $members]
      set centre [list [expr { double($sum_x) / $n / $dbu }] [expr { double($sum_y) / $n / $dbu }]]
      insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $pins \
        -location $centre -buffer_name ${prefix}_${group}_$name -net_name ${prefix}_${group}_[$net getName]
    }
    puts "Clock net [$net getName] of $count loads split into $groups buffers"
    incr split
  }
  puts "Clock nets split for fanout: $split"
}
