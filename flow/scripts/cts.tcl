# ============================================================================
# cts.tcl : clock tree, port budgets, setup and hold repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
read_db $build/3_place.odb
read_corners {slow fast}
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(ROUTING_LAYERS)

# Leaf buffers by their sinks
# The tree builder places its leaves on an even grid over the sinks' region
# and shares the sinks out to them by count. Where sinks stand in a few
# clusters, as the sclk domain does between the west pads and the north strip,
# a leaf can drive its sinks from over a millimetre away (553 ps of clock
# slew in run S2). Each such leaf is moved to the centre of its sinks, and
# repair_clock_nets then buffers the longer wire from its parent.
proc relocate_clock_leaves { reach } {
  set block [ord::get_db_block]
  set limit [expr { round($reach * [$block getDbUnitsPerMicron]) }]
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] || [$inst isFixed] } {
      continue
    }
    set output [$inst findITerm X]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    set leaf 1
    foreach iterm [[$output getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set sink [$iterm getInst]
      if { [string match clkbuf_* [$sink getName]] } {
        set leaf 0
        break
      }
      lassign [$sink getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if { !$leaf || $count == 0 } {
      continue
    }
    set centre_x [expr { $sum_x / $count }]
    set centre_y [expr { $sum_y / $count }]
    lassign [$inst getLocation] x y
    if { abs($x - $centre_x) + abs($y - $centre_y) > $limit } {
      $inst setLocation $centre_x $centre_y
      incr moved
    }
  }
  puts "Clock leaves moved to their sinks: $moved"
}

# Clock tree
# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters
# stay at 8 sinks or fewer. The gated branch below the clock gate gets a tree
# of its own from the same call. Dummy loads are left out because, with two
# corners loaded, the tree builder stops on them (CTS-0118).
estimate_parasitics -placement
if { $::env(SRAM_CLOCK_BRANCH) } {
  source $::env(FLOW_SCRIPTS)/macro_clock.tcl
  detach_sram_clocks
}
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -dont_use_dummy_load \
  -repair_clock_nets
relocate_clock_leaves $::env(CTS_LEAF_REACH)
if { $::env(SRAM_CLOCK_BRANCH) } {
  attach_sram_clocks
}

# Weak and wide clock nets (clock_sinks.tcl), each step only where its
# setting is given: leaves that drive gates, blocks, muxes or SRAM branch
# buffers take a strong cell, registers far from their buffer get one of
# their own, and a buffer over the fanout limit has its loads split.
source $::env(FLOW_SCRIPTS)/clock_sinks.tcl
if { $::env(CTS_TOP_LEAF_BUFFER) ne "" } {
  strengthen_top_leaves $::env(CTS_TOP_LEAF_BUFFER)
}
if { $::env(CTS_SINK_REACH) > 0 } {
  buffer_far_clock_sinks $::env(CTS_SINK_REACH) $::env(CTS_SINK_BUFFER) clkbuf_far
}
if { $::env(CTS_FANOUT_SPLIT) > 0 } {
  split_clock_fanout $::env(CTS_FANOUT_SPLIT) [lindex $::env(CTS_BUFFERS) end] clkbuf_split
}
repair_clock_nets
detailed_placement

# Port budgets on the built tree
# The SDC counts every port delay from the mean clock arrival, which exists
# only once the tree is built, so it is read again before repair.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

puts "Timing after the tree, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair
# Both corners are loaded, so setup is repaired at the slow one and hold at
# the fast one. Hold gets a margin because the extracted routes and the
# sign-off extraction differ from the placement estimate.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp

# Rebuffer chains
remove_rebuffer_chains

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Checks and reports
estimate_parasitics -placement
check_constraints
check_supplies

set reports $build/reports
file mkdir $reports
stage_reports 4_cts slow fast

# Summary
set summary [open $reports/4_cts_summary.rpt w]
foreach {label side scene} {setup max slow hold min fast hold_slow min slow} {
  puts $summary [format "%-10s %-5s %8.3f ns" $label $scene [worst_slack -$side -scene $scene]]
}
close $summary
puts "Timing after the tree and repair"
puts [exec cat $reports/4_cts_summary.rpt]
report_design_area

write_db $build/4_cts.odb
