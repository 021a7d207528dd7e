# ============================================================================
# e3_channel.tcl : erratum E3 fix on the routed channel's spare cells
# ============================================================================

# One session for each step, named by ECO_STEP:
#   change  connect the spares, route the changed nets, check, write, extract
#   timing  extracted timing in one mode (SIGNOFF_MODE) of the fix, or of its
#           base with ECO_TIMING=base
#   wires   the wires of a fix (ECO_WIRES_DB) against the base, alone
# ECO_BASE is the released channel build and ECO_BUILD_DIR the fix's own.

set base [expr { [info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/channel" }]
set ::env(BUILD_DIR) [expr { [info exists ::env(ECO_BUILD_DIR)] ? $::env(ECO_BUILD_DIR) : "build/channel-eco" }]
source $::env(FLOW_SCRIPTS)/common.tcl

set reports $build/reports
file mkdir $reports
set step $::env(ECO_STEP)

# ============================================================================
# Wires
# ============================================================================

# Shapes of a net's wire: boxes by layer, vias by name and origin. The path
# iterator skips the router's patches (RECT), so these are read from the
# wire's own opcodes (14, with three operands after it) at the point before.
proc wire_shapes { wire } {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $item] } {
      set shape [$item cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set point [$item cget -point]
        lappend shapes [list via [$via getName] [$point getX] [$point getY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
                          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set patches {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    if { ([$wire getOpcode $index] & 31) == 14 } {
      lappend patches $index
    }
  }
  if { $patches ne {} } {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $opcode <= $odb::dbWireDecoder_VWIRE } {
        set layer [[$decoder getLayer] getName]
      } elseif { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
        lassign [$decoder getPoint] x y
      } elseif { $opcode == $odb::dbWireDecoder_RECT } {
        set patches [lassign $patches index]
        lassign [lmap offset {0 1 2 3} { $wire getData [expr { $index + $offset }] }] x1 y1 x2 y2
        lappend shapes [list $layer [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]]
      }
    }
    rename $decoder ""
  }
  return $shapes
}

# Every shape of a net, its special wires included
proc net_shapes { net } {
  set shapes {}
  if { [$net getWire] ne "NULL" } {
    set shapes [wire_shapes [$net getWire]]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        lappend shapes [list via [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Nets whose shapes differ between two blocks, or that only one holds
proc wire_differences { before after } {
  set shapes [dict create]
  foreach net [$before getNets] {
    dict set shapes [$net getName] [net_shapes $net]
  }
  set differ {}
  foreach net [$after getNets] {
    set name [$net getName]
    if { ![dict exists $shapes $name] || [dict get $shapes $name] ne [net_shapes $net] } {
      lappend differ $name
    }
    dict unset shapes $name
  }
  return [lsort -dictionary [concat $differ [dict keys $shapes]]]
}

# Wires of the release against a fix: the nets that differ must be exactly
# the changed ones. Writes the comparison to a channel and returns the
# number of nets in error.
proc wire_check { channel before after changed } {
  set differ [wire_differences $before $after]
  set others {}
  foreach name $differ {
    if { $name ni $changed } {
      lappend others $name
    }
  }
  set same {}
  foreach name $changed {
    if { $name ni $differ } {
      lappend same $name
    }
  }
  puts $channel "Wires against the release, every net's metal and via shapes"
  puts $channel [format "%-40s %6d" "nets compared" [llength [$after getNets]]]
  puts $channel [format "%-40s %6d" "nets whose wires differ" [llength $differ]]
  puts $channel [format "%-40s %6d" "  of them changed by the fix" [expr { [llength $differ] - [llength $others] }]]
  puts $channel [format "%-40s %6d" "  of them not changed by the fix" [llength $others]]
  puts $channel [format "%-40s %6d" "changed nets with the release's wires" [llength $same]]
  foreach name $others {
    puts $channel "  not changed, wire differs: $name"
  }
  foreach name $same {
    puts $channel "  changed, wire equal: $name"
  }
  puts $channel [expr { [llength $others] + [llength $same] == 0 ? "PASS: exactly the changed nets have new wires"
                                                                    : "FAIL: the nets with new wires are not the changed nets" }]
  return [expr { [llength $others] + [llength $same] }]
}

# The wires of a fix against the release, in a session of their own. The
# changed nets are those that the change step wrote out.
if { $step eq "wires" } {
  set fix_db [expr { [info exists ::env(ECO_WIRES_DB)] ? $::env(ECO_WIRES_DB) : "$build/6_final.odb" }]
  set changed_file [expr { [info exists ::env(ECO_WIRES_CHANGED)] ? $::env(ECO_WIRES_CHANGED) : "$reports/e3_rerouted.txt" }]
  set handle [open $changed_file]
  set changed [split [string trim [read $handle]] "\n"]
  close $handle
  read_db $base/6_final.odb
  set fix [odb::dbDatabase_create]
  odb::read_db $fix $fix_db
  puts "Release $base/6_final.odb, fix $fix_db, [llength $changed] changed nets from $changed_file"
  set errors [wire_check stdout [ord::get_db_block] [[$fix getChip] getBlock] $changed]
  if { $errors > 0 } {
    utl::error FLW 106 "$errors nets break the rule that only the changed nets have new wires"
  }
  exit
}

# ============================================================================
# ============================================================================
# Timing
# ============================================================================

if { $step eq "timing" } {
  set stage [expr { [info exists ::env(ECO_TIMING)] ? $::env(ECO_TIMING) : "fix" }]
  set source_dir [expr { $stage eq "base" ? $base : $build }]
  set mode $::env(SIGNOFF_MODE)
  read_db $source_dir/6_final.odb
  read_corners {slow fast}
  set ::clock_tree_built 1
  read_constraints
  foreach corner {slow fast} {
    read_spef -corner $corner $source_dir/6_final_$corner.spef
  }
  check_constraints

  # Whole block and the ramp's data pins
  set ramp_pins [get_pins {profile_ramp[*]_reg/D}]
  if { [llength $ramp_pins] != 22 } {
    utl::error FLW 90 "[llength $ramp_pins] profile_ramp data pins found, 22 expected"
  }
  set summary [open $reports/e3_timing_${stage}_$mode.rpt w]
  puts $summary "Timing of the $stage database in $mode, extracted parasitics"
  puts $summary [format "%-8s %-7s %-6s %10s %10s" mode stage check slow fast]
  foreach {check side} {setup max hold min} {
    puts -nonewline $summary [format "%-8s %-7s %-6s" $mode $stage $check]
    foreach scene {slow fast} {
      puts -nonewline $summary [format " %10.3f" [worst_slack -$side -scene $scene]]
    }
    puts $summary ""
  }
  puts $summary ""
  puts $summary [format "%-16s %10s %10s %10s %10s" "ramp data pin" setup_slow setup_fast hold_slow hold_fast]
  set slacks [dict create]
  foreach {side scene} {max slow max fast min slow min fast} {
    foreach path_end [find_timing_paths -to $ramp_pins -path_delay $side -scenes $scene \
                        -group_path_count 100 -endpoint_path_count 1] {
      dict set slacks [get_full_name [$path_end pin]] $side $scene [expr { [$path_end slack] * 1e9 }]
    }
  }
  for { set bit 0 } { $bit < 22 } { incr bit } {
    set pin "profile_ramp\[$bit\]_reg/D"
    if { ![dict exists $slacks $pin] } {
      utl::error FLW 91 "$pin has no timed path in $mode"
    }
    puts -nonewline $summary [format "%-16s" "profile_ramp\[$bit\]"]
    foreach {side scene} {max slow max fast min slow min fast} {
      puts -nonewline $summary [format " %10.3f" [dict get $slacks $pin $side $scene]]
    }
    puts $summary ""
  }

  # Electrical rules
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [utl::teeStringEnd]
  set violators 0
  foreach line [split $electrical "\n"] {
    if { [string match "*VIOLATED*" $line] } {
      incr violators
    }
  }
  puts $summary ""
  puts $summary [format "Pins over slew, load or fanout limits: %d" $violators]
  close $summary

  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/e3_${stage}_${mode}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/e3_${stage}_${mode}_hold.rpt
  report_checks -path_delay max -scenes slow -to $ramp_pins -group_path_count 22 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/e3_${stage}_${mode}_ramp.rpt
  puts [exec cat $reports/e3_timing_${stage}_$mode.rpt]
  exit
}

if { $step ne "change" } {
  utl::error FLW 92 "unknown ECO_STEP $step"
}

# ============================================================================
# Fix
# ============================================================================

read_db $base/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_routing_layers -signal $::env(ROUTING_LAYERS)

# Gates of the fix
# Each plain bit's flop takes D & ~pass_load. A first stage gives
# ~(D & clear_n) and an inverter gives the new D, or a group's mux2 does both
# as clear_n ? D : 0. clear_n is ~pass_load from a nor2 of the group. Inputs
# that a function leaves free stay on their tie nets. No tiehi is used: its
# output was open in the release, so sign-off counts a used one as an added
# cell.
#
# In the four groups next to the ramp, the release's Metal2 covers every
# on-track via position of nine outputs (nand2_1_0 of spare_03_00 and
# spare_03_01, for example). Those gates are left out, and a fifth group
# (spare_01_00) takes bits with slack to spare. spare_03_00_nand2_1_1/Y is
# covered only by profile_ramp[21], which the fix routes again. The access
# check below stops the step if a chosen pin has no free position.
#
# Bits 16, 18, 19 and 20 have 0.6 to 0.76 ns of setup slack in 1.2, and only
# spare_03_00 is near enough for them. Its two inverters and its mux2 serve
# 16, 18 and 19. A nor2 as the last stage rises too slowly (in a first trial
# bit 16 missed by 0.069 ns so), so bit 20 is gated at an input of its own
# nor2b instead.
#
# Signals: pass_load, data:N (bit N's old data net), q:N (bit N's own Q),
# input:N:PIN (the net on pin PIN of bit N's old data driver), or a net of
# this table.
#   instance                output  net                   inputs
set gates {
  spare_03_00_nor2_1_0      Y   e3_clear_n_03_00     {A pass_load}
  spare_03_00_mux2_1_0      X   e3_ramp_19           {A1 data:19 S e3_clear_n_03_00}
  spare_03_00_nand2_1_2     Y   e3_ramp_16_n         {A data:16 B e3_clear_n_03_00}
  spare_03_00_inv_1_0       Y   e3_ramp_16           {A e3_ramp_16_n}
  spare_03_00_o21ai_1_0     Y   e3_ramp_18_n         {A1 data:18 B1 e3_clear_n_03_00}
  spare_03_00_inv_1_1       Y   e3_ramp_18           {A e3_ramp_18_n}
  spare_03_00_nand2_1_1     Y   e3_ramp_11_n         {A data:11 B e3_clear_n_03_00}
  spare_03_00_nor2_1_1      Y   e3_ramp_11           {A e3_ramp_11_n}
  spare_03_00_nor2_1_2      Y   e3_ramp_20_a_n       {A input:20:A B pass_load}
  spare_03_00_a21oi_1_0     Y   e3_ramp_20_a         {B1 e3_ramp_20_a_n}

  spare_03_01_mux2_1_0      X   e3_ramp_7            {A1 data:7 S e3_clear_n_03_00}
  spare_03_01_nand2_1_2     Y   e3_ramp_13_n         {A data:13 B e3_clear_n_03_00}
  spare_03_01_inv_1_1       Y   e3_ramp_13           {A e3_ramp_13_n}
  spare_03_01_nor2_1_0      Y   e3_ramp_17_q_n       {A q:17}
  spare_03_01_nor2_1_1      Y   e3_ramp_17_q_and     {A e3_ramp_17_q_n B pass_load}
  spare_03_01_o21ai_1_0     Y   e3_ramp_17_q_or      {A1 e3_ramp_17_q_n B1 e3_clear_n_03_00}
  spare_03_01_nor2_1_2      Y   e3_ramp_21_q_and     {A e3_ramp_21_q_n B pass_load}
  spare_03_01_a21oi_1_0     Y   e3_ramp_21_q_or      {A1 e3_ramp_21_q_n A2 e3_clear_n_03_00}

  spare_02_00_nor2_1_1      Y   e3_clear_n_02_00     {A pass_load}
  spare_02_00_mux2_1_0      X   e3_ramp_9            {A1 data:9 S e3_clear_n_02_00}
  spare_02_00_nand2_1_0     Y   e3_ramp_15_n         {A data:15 B e3_clear_n_02_00}
  spare_02_00_inv_1_0       Y   e3_ramp_15           {A e3_ramp_15_n}
  spare_02_00_nand2_1_2     Y   e3_ramp_14_n         {A data:14 B e3_clear_n_02_00}
  spare_02_00_inv_1_1       Y   e3_ramp_14           {A e3_ramp_14_n}
  spare_02_00_o21ai_1_0     Y   e3_ramp_12_n         {A1 data:12 B1 e3_clear_n_02_00}
  spare_02_00_a21oi_1_0     Y   e3_ramp_12           {B1 e3_ramp_12_n}
  spare_02_00_nor2_1_2      Y   e3_ramp_21_q_n       {A q:21}

  spare_02_01_mux2_1_0      X   e3_ramp_8            {A1 data:8 S e3_clear_n_02_00}
  spare_02_01_nand2_1_1     Y   e3_ramp_1_n          {A data:1 B e3_clear_n_02_00}
  spare_02_01_inv_1_1       Y   e3_ramp_1            {A e3_ramp_1_n}
  spare_02_01_o21ai_1_0     Y   e3_ramp_0_n          {A1 data:0 B1 e3_clear_n_02_00}
  spare_02_01_nor2_1_0      Y   e3_ramp_0            {A e3_ramp_0_n}
  spare_02_01_a21oi_1_0     Y   e3_ramp_2_n          {A1 data:2 A2 e3_clear_n_02_00}
  spare_02_01_nor2_1_1      Y   e3_ramp_2            {A e3_ramp_2_n}

  spare_01_00_nor2_1_0      Y   e3_clear_n_01_00     {A pass_load}
  spare_01_00_mux2_1_0      X   e3_ramp_10           {A1 data:10 S e3_clear_n_01_00}
  spare_01_00_nand2_1_0     Y   e3_ramp_5_n          {A data:5 B e3_clear_n_01_00}
  spare_01_00_inv_1_0       Y   e3_ramp_5            {A e3_ramp_5_n}
  spare_01_00_nand2_1_2     Y   e3_ramp_6_n          {A data:6 B e3_clear_n_01_00}
  spare_01_00_inv_1_1       Y   e3_ramp_6            {A e3_ramp_6_n}
  spare_01_00_o21ai_1_0     Y   e3_ramp_4_n          {A1 data:4 B1 e3_clear_n_01_00}
  spare_01_00_nor2_1_1      Y   e3_ramp_4            {A e3_ramp_4_n}
  spare_01_00_a21oi_1_0     Y   e3_ramp_3_n          {A1 data:3 A2 e3_clear_n_01_00}
  spare_01_00_nor2_1_2      Y   e3_ramp_3            {A e3_ramp_3_n}
}

# Bit 20 gated at its driver
# Bit 20's data comes from nor2b(A, B_N) = ~A & B_N, whose input A takes
# A | pass_load, so that the flop keeps its own driver and B_N, the later
# input, keeps its path. A had 0.675 ns of setup slack in 1.2.
#   bit  pin  net
set driver_inputs {
   20   A    e3_ramp_20_a
}

# Gated bits
# Bits 17 and 21 end in D = a21o(A1 = Q, A2, B1 = nor3(A = Q, B, C)), with Q
# the flop's own output and the adder's carry on A2 and C. In a trial on
# release 1.1's channel, whose database equals 1.2's, two stages after the
# a21o took bit 21 from +0.363 to -0.067 ns at the slow corner. Q is gated
# instead, at those two pins only: A1 takes Q & ~pass_load and the nor3
# takes Q | pass_load, so that
#   D = (Q & ~P & A2) | ~(Q | P | B | C) = ~P & ((Q & A2) | ~(Q | B | C))
# and the carry keeps its path. In 1.2, Q of bits 17 and 21 has 4.4 and
# 5.5 ns of setup slack to every endpoint.
set gated {17 21}

proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

proc cell_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc find_instance { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 93 "instance $name not found"
  }
  return $inst
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc describe { iterm } {
  set inst [$iterm getInst]
  return "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
}

proc group_of { name } {
  return [join [lrange [split $name _] 0 2] _]
}

proc load_count { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# A spare input leaves its own group's tie net for the given net. The tie net
# is dont_touch, and stays so for the spares left on it.
proc spare_input { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 110 "[$inst getName] has no pin $pin"
  }
  set tie [$iterm getNet]
  set group [group_of [$inst getName]]
  if { $tie eq "NULL" || ![string match ${group}_tie_* [$tie getName]] } {
    utl::error FLW 95 "[$inst getName]/$pin is not on a tie net of $group"
  }
  $tie setDoNotTouch 0
  $iterm disconnect
  $tie setDoNotTouch 1
  $iterm connect $net
}

# Database before the change
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
proc connections { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
  }
  return [lsort $pins]
}
set connections_before [dict create]
foreach inst [$block getInsts] {
  dict set connections_before [$inst getName] [connections $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Start state: pass_load from its flop, every spare output open
set pass_load [$block findNet pass_load]
if { $pass_load eq "NULL" || [driver_of $pass_load] ne [[find_instance pass_load_reg] findITerm Q] } {
  utl::error FLW 96 "pass_load is not the net of pass_load_reg/Q"
}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      utl::error FLW 97 "spare output [describe $iterm] is not open"
    }
  }
}

# Data nets before the change, each from one driver to its flop alone
set sources [dict create pass_load $pass_load]
for { set bit 0 } { $bit < 22 } { incr bit } {
  set flop [find_instance "profile_ramp\\\[$bit\\\]_reg"]
  set data [[$flop findITerm D] getNet]
  if { [driver_of $data] eq "NULL" || [llength [$data getITerms]] != 2 } {
    utl::error FLW 98 "[$data getName] is not a net from one driver to [$flop getName] alone"
  }
  dict set sources data:$bit $data
  dict set sources q:$bit [[$flop findITerm Q] getNet]
  foreach iterm [[[driver_of $data] getInst] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      dict set sources input:$bit:[[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
routing_adjustments
global_route -start_incremental

# Outputs first, so that a gate may take a net of a later line
set used {}
foreach {name output net_name inputs} $gates {
  set inst [find_instance $name]
  set iterm [$inst findITerm $output]
  if { [$iterm getNet] ne "NULL" } {
    utl::error FLW 94 "$name/$output already drives [[$iterm getNet] getName]"
  }
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block $net_name]
  $iterm connect $net
  dict set sources $net_name $net
  lappend used $inst
}
foreach {name output net_name inputs} $gates {
  set inst [find_instance $name]
  foreach {pin signal} $inputs {
    if { ![dict exists $sources $signal] } {
      utl::error FLW 111 "$name/$pin: no signal $signal"
    }
    spare_input $inst $pin [dict get $sources $signal]
  }
}

# Flops of the plain bits
set changes {}
for { set bit 0 } { $bit < 22 } { incr bit } {
  if { $bit in $gated || $bit in [lmap {input_bit pin net} $driver_inputs { set input_bit }] } {
    continue
  }
  set data_pin [[find_instance "profile_ramp\\\[$bit\\\]_reg"] findITerm D]
  set old_data [dict get $sources data:$bit]
  set new_data [[ord::get_db_block] findNet e3_ramp_$bit]
  if { $new_data eq "NULL" } {
    utl::error FLW 112 "no gate drives e3_ramp_$bit"
  }
  $data_pin disconnect
  $data_pin connect $new_data
  lappend changes [list $bit [$old_data getName] [describe [driver_of $old_data]] [$new_data getName] \
                     [describe [driver_of $new_data]]]
}

# Inputs of data drivers
foreach {bit pin net_name} $driver_inputs {
  set data [dict get $sources data:$bit]
  set driver [driver_of $data]
  set input [[$driver getInst] findITerm $pin]
  set net [dict get $sources $net_name]
  set old_input [$input getNet]
  $input disconnect
  $input connect $net
  lappend changes [list $bit [$data getName] [describe $driver] [$data getName] \
                     "[describe $driver], $pin on [$net getName] for [$old_input getName]"]
}

# Gated bits' a21o and nor3
foreach bit $gated {
  set own_q [dict get $sources q:$bit]
  set data [dict get $sources data:$bit]
  set driver [driver_of $data]
  set driver_cell [$driver getInst]
  set nor3_output [driver_of [[$driver_cell findITerm B1] getNet]]
  if { [[$driver_cell getMaster] getName] ne "sg13g2_a21o_1"
       || [[$driver_cell findITerm A1] getNet] ne $own_q
       || $nor3_output eq "NULL" || [[[$nor3_output getInst] getMaster] getName] ne "sg13g2_nor3_1"
       || [llength [[$nor3_output getNet] getITerms]] != 2
       || [[[$nor3_output getInst] findITerm A] getNet] ne $own_q } {
    utl::error FLW 99 "the data input of profile_ramp\[$bit\]_reg is not a21o(Q, A2, nor3(Q, B, C))"
  }
  set cleared [dict get $sources e3_ramp_${bit}_q_and]
  set forced [dict get $sources e3_ramp_${bit}_q_or]
  [$driver_cell findITerm A1] disconnect
  [$driver_cell findITerm A1] connect $cleared
  [[$nor3_output getInst] findITerm A] disconnect
  [[$nor3_output getInst] findITerm A] connect $forced
  set old [describe $driver]
  lappend changes [list $bit [$data getName] $old [$data getName] \
    "$old, A1 on [$cleared getName], [[$nor3_output getInst] getName]/A on [$forced getName]"]
}

# ----------------------------------------------------------------------------
# Checks of the change
# ----------------------------------------------------------------------------
# No cell is added, removed, moved or resized, every changed net has a
# driver and a load, and none goes over the kit's fanout limit of 8.
set cell_errors 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst] } {
    puts "Changed cell: $name"
    incr cell_errors
  }
}
if { $cell_errors > 0 || [llength [$block getInsts]] != [dict size $cells_before] } {
  utl::error FLW 100 "the change added, removed, moved or resized cells"
}
foreach inst $used {
  if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
    utl::error FLW 113 "[$inst getName] is a tie cell"
  }
}

set changed_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net] } {
    continue
  }
  lappend changed_nets $net
  if { [load_count $net] > 8 } {
    utl::error FLW 101 "$name has [load_count $net] loads, over the fanout limit of 8"
  }
  if { [load_count $net] == 0 || [driver_of $net] eq "NULL" } {
    utl::error FLW 114 "$name has no driver or no load after the change"
  }
}

set rerouted {}
foreach net $changed_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts "Nets to route: [llength $rerouted]"

# ----------------------------------------------------------------------------
# Pin access over the release's wires
# ----------------------------------------------------------------------------
# Every spare pin on a changed net must have a via position on the Metal2 and
# Metal1 tracks whose Via1, Metal1 and Metal2 shapes keep the layers' spacing
# to the wires that stay. The router finds no other access under a held
# wire: in a trial on 1.2, each of the eight pins that shorted had no such
# position.
set bin 5000
set obstacles [dict create]
proc add_obstacle { net layer x1 y1 x2 y2 } {
  for { set bx [expr { $x1 / $::bin }] } { $bx <= $x2 / $::bin } { incr bx } {
    for { set by [expr { $y1 / $::bin }] } { $by <= $y2 / $::bin } { incr by } {
      dict lappend ::obstacles $layer,$bx,$by [list $net $x1 $y1 $x2 $y2]
    }
  }
}
set access_layers {Metal1 Via1 Metal2}
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    foreach shape [wire_shapes [$net getWire]] {
      if { [lindex $shape 0] eq "via" } {
        lassign $shape - name x y
        set via [$tech findVia $name]
        if { $via eq "NULL" } {
          set via [$block findVia $name]
        }
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if { $layer in $access_layers } {
            add_obstacle $net $layer [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
              [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]
          }
        }
      } elseif { [lindex $shape 0] in $access_layers } {
        add_obstacle $net {*}$shape
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] in $access_layers } {
        add_obstacle $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Distance from a box to the nearest shape of another net
proc clearance { layer own x1 y1 x2 y2 } {
  set best 1000000
  for { set bx [expr { ($x1 - 1000) / $::bin }] } { $bx <= ($x2 + 1000) / $::bin } { incr bx } {
    for { set by [expr { ($y1 - 1000) / $::bin }] } { $by <= ($y2 + 1000) / $::bin } { incr by } {
      if { ![dict exists $::obstacles $layer,$bx,$by] } {
        continue
      }
      foreach entry [dict get $::obstacles $layer,$bx,$by] {
        lassign $entry net a b c d
        if { $net eq $own } {
          continue
        }
        set dx [expr { max(0, $a - $x2, $x1 - $c) }]
        set dy [expr { max(0, $b - $y2, $y1 - $d) }]
        set best [expr { min($best, int(hypot($dx, $dy))) }]
      }
    }
  }
  return $best
}

# A pin shape of a placed cell, in the block's coordinates
proc placed_box { inst x1 y1 x2 y2 } {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0      { return [list [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]] }
    MX      { return [list [expr { $x + $x1 }] [expr { $y + $height - $y2 }] [expr { $x + $x2 }] [expr { $y + $height - $y1 }]] }
    MY      { return [list [expr { $x + $width - $x2 }] [expr { $y + $y1 }] [expr { $x + $width - $x1 }] [expr { $y + $y2 }]] }
    R180    { return [list [expr { $x + $width - $x2 }] [expr { $y + $height - $y2 }] \
                        [expr { $x + $width - $x1 }] [expr { $y + $height - $y1 }]] }
    default { utl::error FLW 115 "[$inst getName] has orientation [$inst getOrient]" }
  }
}

set via_x [[$block findTrackGrid [$tech findLayer Metal2]] getGridPatternX 0]
set via_y [[$block findTrackGrid [$tech findLayer Metal1]] getGridPatternY 0]
set access_vias [lmap name {Via1_XY Via1_YX Via1_XX Via1_YY} { $tech findVia $name }]
set spacing [dict create]
foreach layer $access_layers {
  dict set spacing $layer [[$tech findLayer $layer] getSpacing]
}

# Free via positions on a pin, and positions tried
proc free_positions { iterm } {
  lassign $::via_x x_origin - x_step
  lassign $::via_y y_origin - y_step
  set inst [$iterm getInst]
  set pin_boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1" } {
        lappend pin_boxes [placed_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set own [$iterm getNet]
  set free 0
  set tried {}
  foreach pin_box $pin_boxes {
    lassign $pin_box px1 py1 px2 py2
    set first_x [expr { $x_origin + max(0, ($px1 - $x_origin + $x_step - 1) / $x_step) * $x_step }]
    set first_y [expr { $y_origin + max(0, ($py1 - $y_origin + $y_step - 1) / $y_step) * $y_step }]
    set ys [list [expr { ($py1 + $py2) / 2 }]]
    for { set y $first_y } { $y <= $py2 } { incr y $y_step } {
      lappend ys $y
    }
    for { set x $first_x } { $x <= $px2 } { incr x $x_step } {
      foreach y $ys {
        if { "$x,$y" in $tried } {
          continue
        }
        lappend tried "$x,$y"
        foreach via $::access_vias {
          set shapes [dict create]
          foreach box [$via getBoxes] {
            dict set shapes [[$box getTechLayer] getName] [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
                                                             [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
          }
          lassign [dict get $shapes Metal1] ex1 ey1 ex2 ey2
          set inside 0
          foreach box $pin_boxes {
            lassign $box bx1 by1 bx2 by2
            if { $ex1 >= $bx1 && $ey1 >= $by1 && $ex2 <= $bx2 && $ey2 <= $by2 } {
              set inside 1
            }
          }
          if { !$inside } {
            continue
          }
          set clear 1
          dict for {layer box} $shapes {
            if { [clearance $layer $own {*}$box] < [dict get $::spacing $layer] } {
              set clear 0
            }
          }
          if { $clear } {
            incr free
            break
          }
        }
      }
    }
  }
  return [list $free [llength $tried]]
}

set access {}
set blocked {}
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni $rerouted } {
      continue
    }
    lassign [free_positions $iterm] free tried
    lappend access [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] $free $tried]
    if { $free == 0 } {
      lappend blocked "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { $blocked ne {} } {
  utl::error FLW 116 "no free via position on [join $blocked {, }]"
}
unset obstacles

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
global_route -end_incremental -verbose

# Held wires
# The router moves the wires of untouched neighbours and clock nets where it
# clears its own violations, and neither FIXED wires nor dont_touch stop it.
# So every other net is made special for the routing, with its wire's shapes
# copied as special wires that the router treats as fixed obstacles. The
# router reads no regular wire of a special net, but deletes it when it
# writes its result, so the wire is detached until then. The net's guides are
# set aside as well, since the router has no use for a special net's guides.
# A box with both sides odd is split in two, as the router takes the even
# side of a special box for its width.
proc hold_net { net } {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [$net getWire]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  if { $wire ne "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if { [lindex $shape 0] eq "via" } {
        lassign $shape - name x y
        set via [$tech findVia $name]
        if { $via eq "NULL" } {
          set via [$block findVia $name]
        }
        odb::dbSBox_create $swire $via $x $y COREWIRE
        continue
      }
      lassign $shape name x1 y1 x2 y2
      set layer [$tech findLayer $name]
      if { ($x2 - $x1) % 2 == 1 && ($y2 - $y1) % 2 == 1 } {
        odb::dbSBox_create $swire $layer $x1 $y1 [expr { $x2 - 1 }] $y2 COREWIRE
        odb::dbSBox_create $swire $layer [expr { $x1 + 1 }] $y1 $x2 $y2 COREWIRE
      } else {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
      }
    }
    $wire detach
  }
  $net setSpecial
  return [list $net $wire $guides]
}

proc release_net { net wire guides } {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if { $wire ne "NULL" } {
    $wire attach $net
  }
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
    set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $to_term
  }
}

set held {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getName] ni $rerouted } {
    lappend held [hold_net $net]
  }
}
puts "Nets held as special wires: [llength $held]"

# The router takes the pins' access points stored in the release. Left to
# compute them again with the other nets held, it routed clean and then
# crashed while writing them back (signal 11 in
# drt::io::Writer::updateDbAccessPoints). Every pin used here has a stored
# access point, which a tiehi output lacks (DRT-0218).
set route_args [list -no_pin_access -output_drc $reports/e3_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# Antennas
# A net over the kit's ratio gets its wire destroyed and is routed again,
# since a diode would change the base layers.
set antenna_nets [check_antennas -report_file $reports/e3_antennas.rpt]
set antenna_first $antenna_nets
set antenna_rerouted {}
for { set round 1 } { $round <= 3 && $antenna_nets > 0 } { incr round } {
  file copy -force $reports/e3_antennas.rpt $reports/e3_antennas_$round.rpt
  set handle [open $reports/e3_antennas.rpt]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^Net: (\S+)} $line -> name] } {
      set net [$block findNet $name]
      if { $name ni $rerouted } {
        utl::error FLW 107 "antenna violation on $name, which the fix does not change"
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      lappend antenna_rerouted $name
    }
  }
  close $handle
  puts "Antenna round $round, nets routed again: [lsort -unique $antenna_rerouted]"
  detailed_route {*}$route_args
  set antenna_nets [check_antennas -report_file $reports/e3_antennas.rpt]
}

# Held nets back to their own wires, then every net's antennas
foreach entry $held {
  release_net {*}$entry
}
set antenna_nets [check_antennas -report_file $reports/e3_antennas.rpt]

# Router violations
if { ![file exists $reports/e3_drc.rpt] } {
  utl::error FLW 102 "no router violation report"
}
set violations 0
set handle [open $reports/e3_drc.rpt]
foreach line [split [read $handle] "\n"] {
  if { [string match "violation type:*" [string trim $line]] } {
    incr violations
  }
}
close $handle

# Placement once more, after routing
set diodes 0
foreach inst [$block getInsts] {
  if { ![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [cell_state $inst] } {
    utl::error FLW 103 "[$inst getName] was added or changed in routing"
  }
  if { [[$inst getMaster] getName] eq "sg13g2_antennanp" } {
    incr diodes
  }
}
if { [llength [$block getInsts]] != [dict size $cells_before] } {
  utl::error FLW 105 "routing removed cells"
}

# ============================================================================
# Database and views
# ============================================================================

check_supplies
write_db $build/6_final.odb
write_def $build/6_final.def

# Wires against the release
set handle [open $reports/e3_rerouted.txt w]
puts $handle [join [lsort -dictionary $rerouted] "\n"]
close $handle
set release [odb::dbDatabase_create]
odb::read_db $release $base/6_final.odb
set handle [open $reports/e3_wires.rpt w]
set wire_errors [wire_check $handle [[$release getChip] getBlock] $block $rerouted]
close $handle
odb::dbDatabase_destroy $release

# Netlist without the cells that have no signal pin, and without diodes
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if { [$pin getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 || [$master getType] eq "CORE_ANTENNACELL" } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# Extraction
# As in the flow's ECO stage, each corner's capacitance is scaled by the
# spread of the kit's other rule sets.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $build/6_final.spef
set handle [open $build/6_final.spef]
set text [read $handle]
close $handle
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  set handle [open $build/6_final_$corner.spef w]
  puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $handle
}

# ============================================================================
# Report of the change
# ============================================================================

set report [open $reports/e3_change.rpt w]
puts $report "Erratum E3 on $base/6_final.odb, written to $build/6_final.odb"
puts $report ""
set groups [lsort -unique [lmap inst $used { group_of [$inst getName] }]]
puts $report "Spare cells used ([llength $used], in [llength $groups] groups: [join $groups {, }])"
puts $report [format "%-12s %-16s %-24s %s" group cell instance connections]
foreach name [lsort -dictionary [lmap inst $used { $inst getName }]] {
  set inst [$block findInst $name]
  puts $report [format "%-12s %-16s %-24s %s" [group_of $name] [[$inst getMaster] getName] $name \
    [join [connections $inst] " "]]
}
puts $report ""
puts $report "Other cells with changed connections"
puts $report [format "%-24s %-16s %s" instance cell "connections after the change"]
set others 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] && [dict get $connections_before $name] ne [connections $inst] } {
    puts $report [format "%-24s %-16s %s" $name [[$inst getMaster] getName] [join [connections $inst] " "]]
    incr others
  }
}
puts $report ""
puts $report "Data input of each ramp flop"
puts $report [format "%-5s %-10s %-32s %-14s %s" bit "old net" "old driver" "new net" "new driver"]
foreach entry [lsort -integer -index 0 $changes] {
  puts $report [format "%-5s %-10s %-32s %-14s %s" {*}$entry]
}
puts $report ""
puts $report "Via positions over the spare pins on changed nets, free of the wires that stay"
puts $report [format "%-24s %-4s %-20s %5s %6s" instance pin net free tried]
foreach entry [lsort -dictionary -index 0 $access] {
  puts $report [format "%-24s %-4s %-20s %5d %6d" {*}$entry]
}
puts $report ""
puts $report "Nets connected or routed again ([llength $rerouted])"
foreach name [lsort -dictionary $rerouted] {
  puts $report "  $name"
}
puts $report ""
set handle [open $reports/e3_wires.rpt]
puts -nonewline $report [read $handle]
close $handle
puts $report ""
puts $report "Loads of the fix's shared nets, against the kit's limit of 8"
foreach net [$block getNets] {
  if { [regexp {^(pass_load|e3_clear_n_.*)$} [$net getName]] } {
    puts $report [format "  %-20s %3d" [$net getName] [load_count $net]]
  }
}
puts $report ""
puts $report [format "%-40s %6d" "cells added, removed, moved or resized" $cell_errors]
puts $report [format "%-40s %6d" "tie cells used" \
  [llength [lsearch -all [lmap inst $used { [$inst getMaster] getName }] sg13g2_tie*]]]
puts $report [format "%-40s %6d" "other cells with changed connections" $others]
puts $report [format "%-40s %6d" "router violations" $violations]
puts $report [format "%-40s %6d" "antenna nets after the first route" $antenna_first]
puts $report [format "%-40s %6s" "antenna nets routed again" [join [lsort -unique $antenna_rerouted] " "]]
puts $report [format "%-40s %6d" "antenna nets" $antenna_nets]
puts $report [format "%-40s %6d" "antenna diodes, as in the release" $diodes]
puts $report [format "%-40s %6d" "nets whose wires break the rule" $wire_errors]
close $report
puts [exec cat $reports/e3_change.rpt]

if { $violations > 0 } {
  utl::error FLW 104 "$violations router violations remain"
}
if { $antenna_nets > 0 } {
  utl::error FLW 108 "$antenna_nets nets over the antenna ratio remain"
}
if { $wire_errors > 0 } {
  utl::error FLW 106 "$wire_errors nets break the rule that only the changed nets have new wires"
}
