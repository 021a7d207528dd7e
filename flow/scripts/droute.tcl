# ============================================================================
# droute.tcl : global and detailed route, antennas and fill
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
read_db $build/4_hold.odb
read_corners {slow fast}
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

set reports $build/reports
file mkdir $reports

# Layers
set_routing_layers -signal $::env(ROUTING_LAYERS)
routing_adjustments

# Antenna diodes at the pins of macros and hardened blocks, ahead of the
# first route (pin_diodes.tcl)
if { $::env(PIN_DIODE_MASTERS) ne "" || $::env(PIN_DIODE_DRIVERS) ne "" } {
  source $::env(FLOW_SCRIPTS)/pin_diodes.tcl
  pin_diodes sg13g2_antennanp
  global_connect
  detailed_placement
  check_placement -verbose
  # Each diode is a load, and a net at the fanout limit of 8 goes over it:
  # on release 1.5's placement 13 drivers did, up to a fanout of 16.
  estimate_parasitics -placement
  repair_design
  detailed_placement
  check_placement -verbose
  report_check_types -max_fanout -violators
}

# Global route
global_route -verbose -congestion_report_file $reports/5_groute_congestion.rpt {*}$::env(GROUTE_ARGS)
estimate_parasitics -global_routing
puts "Timing on global routes"
foreach {side scene} {max slow min fast} {
  puts [format "worst slack %s %s %.3f" $side $scene [worst_slack -$side -scene $scene]]
}

# Repair on global routes
# The chip's long nets between the centre and the bank rows read slower on
# their routes than on placement estimates.
if { $::env(GROUTE_REPAIR) } {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
  remove_rebuffer_chains
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
  detailed_placement
  check_placement
  global_route -end_incremental -verbose -congestion_report_file $reports/5_groute_congestion.rpt \
    {*}$::env(GROUTE_ARGS)
  estimate_parasitics -global_routing
  puts "Timing on global routes after repair"
  foreach {side scene} {max slow min fast} {
    puts [format "worst slack %s %s %.3f" $side $scene [worst_slack -$side -scene $scene]]
  }
}

# Antennas
# The diode is kept from synthesis and repair, but not from this step.
set diode sg13g2_antennanp
# They are repaired with a ratio margin, so that the detailed routes, which
# differ from the global ones, still meet the rule. Without -allow_congestion
# the chip's repair stopped in the global router's maze stage (GRT-0183,
# heap underflow) after its first round of jumpers and diodes; with it, the
# same database ended with no antenna violation in 36 s.
if { $::env(ANTENNA_ITERATIONS) > 0 } {
  repair_antennas $diode -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN) \
    -allow_congestion
  check_placement -verbose
}
check_antennas -report_file $reports/5_groute_antennas.rpt

# Filler cells
# Placed ahead of detailed routing, so the router sees their pins and rails.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Detailed route
set route_arguments [list -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_arguments

# More antenna rounds on the detailed routes, while any net still breaks the
# rule. The fillers make room for the new diodes and come back afterwards.
# On the chip the first round took 56 nets to 8, and each round's routing
# took about 3 minutes.
set antenna_nets [check_antennas -report_file $reports/5_route_antennas.rpt]
for { set round 0 } { $round < 3 && $antenna_nets > 0 && $::env(ANTENNA_ITERATIONS) > 0 } { incr round } {
  remove_fillers
  repair_antennas $diode -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN) \
    -allow_congestion
  check_placement -verbose
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route {*}$route_arguments
  set antenna_nets [check_antennas -report_file $reports/5_route_antennas.rpt]
}

# Routed database
# Timing, the last repairs and the route checks follow on the extracted
# layout in the ECO stage.
check_supplies
write_db $build/5_route.odb
