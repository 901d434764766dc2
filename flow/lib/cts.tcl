# Clock tree helpers

source $::env(FLOW_DIR)/lib/netlist.tcl

# Return the clock input iterms of a macro instance
proc macro_clock_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$iterm isInputSignal] && ([$mterm getSigType] eq "CLOCK" || [string match *clk* [$mterm getName]]) } {
      lappend pins $iterm
    }
  }
  return $pins
}

# Move the registers of a clock net that stand in the wrong half across the
# middle of the die, mirrored, so that the tree stays in its own column.
# side is west or east. Returns the number of cells moved.
proc keep_sinks_in_half { net_name side } {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    utl::error FLW 760 "Clock net $net_name not found."
  }
  set die [$block getDieArea]
  set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [$inst isFixed] } {
      continue
    }
    set box [$inst getBBox]
    set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { ($side eq "west" && $centre <= $middle) || ($side eq "east" && $centre >= $middle) } {
      continue
    }
    set x [expr { 2 * $middle - [$box xMax] }]
    $inst setLocation $x [$box yMin]
    incr moved
  }
  utl::info FLW 761 "Moved $moved cells of $net_name into the $side half."
  return $moved
}

# Swap every root clock gate for a stronger one of the same function. The
# RTL instantiates ICGx1, whose weak output would cost a tree level.
proc size_clock_gates { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 768 "Clock gate master $master_name not found."
  }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      $inst swapMaster $master
      incr swapped
    }
  }
  utl::info FLW 769 "Swapped $swapped clock gates to $master_name."
}

# Disconnect the clock pins of every macro and remember them in ::macro_clocks
proc detach_macro_clocks { } {
  set ::macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [macro_clock_pins $inst] {
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      lappend ::macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 762 "Detached [llength $::macro_clocks] macro clock pins ahead of the tree."
}

# Collect the nets and register clock pins of a built tree below a root net
proc tree_below { root_net } {
  set nets [list $root_net]
  set sinks {}
  set index 0
  while { $index < [llength $nets] } {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [is_storage $inst] } {
        lappend sinks $iterm
      } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
        set output [$inst getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $nets $sinks]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival { iterm } {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# Manhattan distance in um between two iterms or an iterm and a point
proc iterm_distance { first second } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$first getAvgXY] found first_x first_y
  lassign [$second getAvgXY] found second_x second_y
  return [expr { (abs($first_x - $second_x) + abs($first_y - $second_y)) / double($dbu) }]
}

# Hang each detached macro clock pin on the net of its own tree whose driver
# is closest to lead ps ahead of the tree's mean register arrival. Among
# drivers within window ps of that target, the nearest one is taken.
proc attach_macro_clocks { lead window } {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  foreach entry $::macro_clocks {
    lassign $entry inst_name pin_name root_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [tree_below [$block findNet $root_name]] nets sinks
    if { [llength $sinks] == 0 } {
      utl::error FLW 763 "No registers below $root_name for $inst_name/$pin_name."
    }
    set total 0.0
    foreach sink $sinks {
      set total [expr { $total + [late_arrival $sink] }]
    }
    set mean [expr { $total / [llength $sinks] }]
    set target [expr { $mean - $lead }]

    # Rank the tree nets by their driver's arrival, then by distance
    set best ""
    set best_key {}
    foreach net $nets {
      set driver [net_driver $net]
      if { $driver eq "NULL" } {
        continue
      }
      set miss [expr { abs([late_arrival $driver] - $target) }]
      set far [iterm_distance $driver $iterm]
      set key [list [expr { $miss > $window }] [expr { $miss > $window ? $miss : $far }]]
      if { $best eq "" || [lindex $key 0] < [lindex $best_key 0]
           || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1]) } {
        set best $net
        set best_key $key
      }
    }
    $iterm connect $best
    utl::info FLW 764 [format "%s/%s on %s: registers at %.1f ps, driver at %.1f ps, %.1f um away." \
      $inst_name $pin_name [$best getName] $mean [late_arrival [net_driver $best]] \
      [iterm_distance [net_driver $best] $iterm]]
  }
  estimate_parasitics -placement
  foreach entry $::macro_clocks {
    lassign $entry inst_name pin_name
    utl::info FLW 765 [format "%s/%s clock arrives at %.1f ps." $inst_name $pin_name \
      [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]]
  }
}

# Print the register arrivals below each root net, late and early, in ps
proc report_tree_arrivals { root_names } {
  set block [ord::get_db_block]
  foreach root_name $root_names {
    lassign [tree_below [$block findNet $root_name]] nets sinks
    set late {}
    set early {}
    foreach sink $sinks {
      set pin [get_pins [pin_name $sink]]
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    if { [llength $late] == 0 } {
      utl::warn FLW 766 "No registers below $root_name."
      continue
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    set total 0.0
    foreach value $late {
      set total [expr { $total + $value }]
    }
    utl::info FLW 767 [format "Tree %s: %d registers, %d nets, late %.1f to %.1f (mean %.1f) ps, early from %.1f ps." \
      $root_name [llength $sinks] [llength $nets] [lindex $late 0] [lindex $late end] \
      [expr { $total / [llength $late] }] [lindex $early 0]]
  }
}
