# ============================================================================
# macro_clock.tcl : SRAM clock pins on their output registers' branch
# ============================================================================

# The tree builder gives macros a tree of their own, which clocks an SRAM
# well apart from the registers that sample its output. The SRAM clock pins
# are therefore taken off the clock before the tree is built and hung after
# it, each SRAM through a buffer of its own, on the net that feeds the leaf
# buffer of most of its output registers.

proc sram_instances {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
      lappend srams $inst
    }
  }
  return $srams
}

proc sram_clock_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [lsearch -exact {A_CLK B_CLK} [[$iterm getMTerm] getName]] >= 0 } {
      lappend pins $iterm
    }
  }
  return $pins
}

# Before the tree
proc detach_sram_clocks {} {
  set ::sram_clock_nets {}
  foreach inst [sram_instances] {
    foreach iterm [sram_clock_pins $inst] {
      lappend ::sram_clock_nets [list $inst [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "Detached [llength $::sram_clock_nets] SRAM clock pins"
}

# Registers whose D input an SRAM data output drives, directly or through
# one buffer, in name order. Object handles are sorted by their memory
# address, which differs from one session to the next, so the list is sorted
# by the instances' names to keep the stage repeatable.
proc sram_output_registers { inst } {
  set registers {}
  foreach iterm [$inst getITerms] {
    if { ![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set nets [list [$iterm getNet]]
    foreach load [[$iterm getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if { [string match sg13g2_buf_* [$master getName]] && [$load isInputSignal] } {
        foreach out [[$load getInst] getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
    foreach net $nets {
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if { [$master isSequential] && [[$load getMTerm] getName] eq "D" } {
          lappend registers [$load getInst]
        }
      }
    }
  }
  set by_name [dict create]
  foreach register $registers {
    dict set by_name [$register getName] $register
  }
  return [lmap name [lsort [dict keys $by_name]] { dict get $by_name $name }]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Where the output registers sit behind a clock gate, the SRAM is clocked
# from the net that feeds the gate, since its clock must run in the cycles
# that the gate holds closed.
proc ungated_net { net } {
  set result $net
  set current $net
  while { 1 } {
    set driver [net_driver $current]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_*lgcp_* $master] } {
      set result [[$inst findITerm CLK] getNet]
      set current $result
    } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
      set input "NULL"
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set input [$iterm getNet]
        }
      }
      if { $input eq "NULL" } {
        break
      }
      set current $input
    } else {
      break
    }
  }
  return $result
}

# After the tree
proc attach_sram_clocks {} {
  set block [ord::get_db_block]
  set done {}
  foreach entry $::sram_clock_nets {
    lassign $entry inst pin original
    set name [$inst getName]

    # Leaf nets of the output registers, most used first, and of those with
    # the same count the first by name
    set count [dict create]
    foreach register [sram_output_registers $inst] {
      set net [[$register findITerm CLK] getNet]
      if { $net ne "NULL" } {
        dict incr count [$net getName]
      }
    }
    if { [dict size $count] == 0 } {
      utl::error FLW 60 "$name has no output register on a clock net"
    }
    set count [lsort -stride 2 -index 0 $count]
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    set leaf_net [$block findNet $leaf]
    set leaf_driver [net_driver $leaf_net]
    if { $leaf_driver eq "NULL" } {
      utl::error FLW 61 "leaf clock net $leaf has no driver"
    }
    set leaf_buffer [$leaf_driver getInst]
    set parent "NULL"
    foreach iterm [$leaf_buffer getITerms] {
      if { [$iterm isInputSignal] } {
        set parent [$iterm getNet]
      }
    }
    if { $parent eq "NULL" } {
      utl::error FLW 62 "leaf buffer [$leaf_buffer getName] has no input net"
    }
    set parent [ungated_net $parent]

    # One buffer for each SRAM, beside its first clock pin
    if { ![dict exists $done $name] } {
      set master [$leaf_buffer getMaster]
      set buffer [odb::dbInst_create $block $master "sram_clkbuf_[regsub -all {[^A-Za-z0-9]} $name _]"]
      set net [odb::dbNet_create $block "sram_clk_[regsub -all {[^A-Za-z0-9]} $name _]"]
      $net setSigType CLOCK
      foreach iterm [$buffer getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $parent
        } elseif { [$iterm isOutputSignal] } {
          $iterm connect $net
        }
      }
      # Pins face the logic, on the bottom edge or, mirrored, on the top
      set box [[$inst findITerm $pin] getBBox]
      set outline [$inst getBBox]
      if { [$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax] } {
        set y [expr { [$outline yMin] - 8000 }]
      } else {
        set y [expr { [$outline yMax] + 4000 }]
      }
      $buffer setLocation [$box xMin] $y
      $buffer setPlacementStatus PLACED
      dict set done $name $net
      puts [format "%-40s leaf %-28s parent %-28s original %s" $name $leaf [$parent getName] $original]
    }
    [$inst findITerm $pin] connect [dict get $done $name]
  }
}
