# Clock tree edits

source $::env(FLOW_DIR)/lib/netlist.tcl

# Disconnect the clock pins of every instance of one master and remember them
# in ::macro_clocks as instance, pin and the net that they were on
proc detach_master_clocks { master_name } {
  set ::macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { ![$iterm isInputSignal] || !([$mterm getSigType] eq "CLOCK" || [string match *clk* [$mterm getName]]) } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      lappend ::macro_clocks [list [$inst getName] [$mterm getName] [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 781 "Detached [llength $::macro_clocks] clock pins of $master_name ahead of the tree."
}

# Walk a built tree down from a root net. Returns its nets, each with the
# driver's location, and the register clock pins below it.
proc walk_tree { root_net } {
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
      if { [is_storage $inst] } {
        if { ![[$inst getMaster] isBlock] } {
          lappend sinks $iterm
        }
      } elseif { [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
        set output [$inst getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $nets $sinks]
}

proc tap_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Give each detached pin a tap buffer of its own beside the pin, fed from the
# tree net whose driver arrival, plus the tap's own delay and wire_ps for every
# um between driver and pin, lands latest while still lead ps ahead of the
# tree's mean register arrival. A pin that no net within reach serves in time
# is served from up to three times as far, or else takes the earliest net.
# One timing update serves every pin, so this stays fast on a tree with
# hundreds of nets. A second round moves the pins that still miss by more than
# 15 ps, and a pin that is still early is then held back by pad buffers in
# front of its tap.
proc attach_clock_taps { lead tap_delay wire_ps tap_master_name { reach 1e9 } { pad_master_name "" } } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tap_master [[ord::get_db] findMaster $tap_master_name]
  if { $tap_master eq "NULL" } {
    utl::error FLW 782 "Tap buffer master $tap_master_name not found."
  }
  estimate_parasitics -placement

  # Read each root's register mean and its nets' driver arrivals once
  set roots {}
  foreach entry $::macro_clocks {
    set root_name [lindex $entry 2]
    if { [dict exists $roots $root_name] } {
      continue
    }
    lassign [walk_tree [$block findNet $root_name]] nets sinks
    if { [llength $sinks] == 0 } {
      utl::error FLW 783 "No registers below $root_name."
    }
    set total 0.0
    foreach sink $sinks {
      set total [expr { $total + [get_property [get_pins [tap_pin_name $sink]] arrival_max_rise] }]
    }
    set mean [expr { $total / [llength $sinks] }]
    set candidates {}
    foreach net $nets {
      set driver [net_driver $net]
      if { $driver eq "NULL" } {
        continue
      }
      set arrival [get_property [get_pins [tap_pin_name $driver]] arrival_max_rise]
      lassign [$driver getAvgXY] found x y
      lappend candidates [list $net $arrival $x $y]
    }
    dict set roots $root_name [list $mean $candidates]
    utl::info FLW 784 [format "Tree %s: %d registers at a mean of %.1f ps, %d nets." \
      $root_name [llength $sinks] $mean [llength $candidates]]
  }

  # Create the taps beside their pins
  set taps {}
  set index 0
  foreach entry $::macro_clocks {
    lassign $entry inst_name pin_name root_name
    set macro [$block findInst $inst_name]
    set iterm [$macro findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set gap [expr { round(1.4 * $dbu) }]
    if { $pin_x < ([$box xMin] + [$box xMax]) / 2 } {
      set tap_x [expr { [$box xMin] - $gap - [$tap_master getWidth] }]
    } else {
      set tap_x [expr { [$box xMax] + $gap }]
    }
    set tap [odb::dbInst_create $block $tap_master clock_tap_$index]
    set tap_net [odb::dbNet_create $block clock_tap_net_$index]
    $tap_net setSigType CLOCK
    $tap setLocation $tap_x [expr { $pin_y - [$tap_master getHeight] / 2 }]
    $tap setPlacementStatus PLACED
    [$tap getFirstOutput] connect $tap_net
    $iterm connect $tap_net
    lappend taps $tap
    incr index
  }

  # Feed each tap from the net that lands it nearest its target, then correct once
  set corrections [lrepeat [llength $taps] 0.0]
  for { set round 0 } { $round < 2 } { incr round } {
    set index 0
    foreach entry $::macro_clocks tap $taps {
      lassign $entry inst_name pin_name root_name
      lassign [dict get $roots $root_name] mean candidates
      set target [expr { $mean - $lead - [lindex $corrections $index] }]
      lassign [[$tap findITerm A] getAvgXY] found tap_x tap_y
      # Look three times as far for a pin that no near net serves in time
      foreach limit [list $reach [expr { 3 * $reach }]] {
        set best ""
        set best_landing 0.0
        set earliest ""
        set earliest_landing 0.0
        foreach candidate $candidates {
          lassign $candidate net arrival x y
          set distance [expr { (abs($x - $tap_x) + abs($y - $tap_y)) / double($dbu) }]
          if { $distance > $limit } {
            continue
          }
          set landing [expr { $arrival + $tap_delay + $wire_ps * $distance }]
          if { $earliest eq "" || $landing < $earliest_landing } {
            set earliest $net
            set earliest_landing $landing
          }
          if { $landing <= $target + 5.0 && ($best eq "" || $landing > $best_landing) } {
            set best $net
            set best_landing $landing
          }
        }
        if { $best ne "" } {
          break
        }
      }
      if { $best eq "" } {
        set best $earliest
      }
      if { $best eq "" } {
        utl::error FLW 791 "No tree net within [expr { 3 * $reach }] um of the tap for $inst_name/$pin_name."
      }
      set input [$tap findITerm A]
      if { [$input getNet] ne $best } {
        $input disconnect
        $input connect $best
      }
      incr index
    }
    estimate_parasitics -placement

    # Report each pin against its registers and keep the misses for the next round
    set index 0
    set late 0
    foreach entry $::macro_clocks {
      lassign $entry inst_name pin_name root_name
      set mean [lindex [dict get $roots $root_name] 0]
      set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
      set miss [expr { $arrival - ($mean - $lead) }]
      if { abs($miss) > 15.0 } {
        incr late
      }
      lset corrections $index [expr { [lindex $corrections $index] + $miss }]
      if { $round == 1 } {
        utl::info FLW 785 [format "%s/%s at %.1f ps, %.1f ps ahead of its registers." \
          $inst_name $pin_name $arrival [expr { $mean - $arrival }]]
      }
      incr index
    }
    utl::info FLW 788 "Round $round: $late of [llength $taps] taps miss their target by more than 15 ps."
  }
  if { $pad_master_name ne "" } {
    pad_early_taps $taps $lead $pad_master_name
  }
}

# Put pad buffers in front of each tap whose pin still comes more than 10 ps
# ahead of its target, one a round for every pin, up to six.
proc pad_early_taps { taps lead pad_master_name } {
  set block [ord::get_db_block]
  set pad_master [[ord::get_db] findMaster $pad_master_name]
  if { $pad_master eq "NULL" } {
    utl::error FLW 792 "Pad buffer master $pad_master_name not found."
  }
  set means {}
  foreach entry $::macro_clocks {
    set root_name [lindex $entry 2]
    if { ![dict exists $means $root_name] } {
      lassign [walk_tree [$block findNet $root_name]] nets sinks
      dict set means $root_name [mean_arrival [lmap sink $sinks { tap_pin_name $sink }]]
    }
  }
  set added 0
  for { set round 0 } { $round < 6 } { incr round } {
    set early 0
    foreach entry $::macro_clocks tap $taps {
      lassign $entry inst_name pin_name root_name
      set target [expr { [dict get $means $root_name] - $lead }]
      set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
      if { $arrival > $target - 10.0 } {
        continue
      }
      set input [$tap findITerm A]
      set source [$input getNet]
      set pad [odb::dbInst_create $block $pad_master clock_pad_$added]
      set pad_net [odb::dbNet_create $block clock_pad_net_$added]
      $pad_net setSigType CLOCK
      [$pad findITerm A] connect $source
      [$pad getFirstOutput] connect $pad_net
      $input disconnect
      $input connect $pad_net
      lassign [$tap getLocation] x y
      $pad setLocation [expr { $x - [$pad_master getWidth] }] $y
      $pad setPlacementStatus PLACED
      incr added
      incr early
    }
    if { $early == 0 } {
      break
    }
    estimate_parasitics -placement
  }
  utl::info FLW 793 "Added $added pad buffers in front of early taps."
  foreach entry $::macro_clocks {
    lassign $entry inst_name pin_name root_name
    set mean [dict get $means $root_name]
    set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
    utl::info FLW 794 [format "%s/%s at %.1f ps, %.1f ps ahead of its registers." \
      $inst_name $pin_name $arrival [expr { $mean - $arrival }]]
  }
}

# Move an instance to a point given in um, out of any fence, and mark it placed
proc move_instance { inst_name x y } {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 786 "Instance $inst_name not found."
  }
  set group [$inst getGroup]
  if { $group ne "NULL" } {
    $group removeInst $inst
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr { round($x * $dbu) - [$master getWidth] / 2 }] \
    [expr { round($y * $dbu) - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  utl::info FLW 787 [format "Moved %s to %.2f %.2f um." $inst_name $x $y]
}

# Remove the delay buffers that the tree builder put in front of a clock
# gate's CLK pin, moving each one's loads to its input net. Returns the number removed.
proc bypass_delay_buffers { gate_name } {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  if { $gate eq "NULL" } {
    utl::error FLW 789 "Clock gate $gate_name not found."
  }
  set removed 0
  set net [[$gate findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set input_net [[$inst findITerm A] getNet]
    if { [string match *delaybuf_* [$inst getName]] } {
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set net $input_net
  }
  utl::info FLW 790 "Removed $removed delay buffers in front of $gate_name."
  return $removed
}

# Mean late arrival at a list of pins, in ps
proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property [get_pins $pin] arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Hold back a branch whose registers arrive early: put buffers one at a time in
# front of the branch's first pins, which share one net, at their centre, until
# the mean arrival at the measured pins reaches the target. Returns the number of buffers.
proc balance_branch { name inputs measured target master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set first [lindex $inputs 0]
  set added 0
  estimate_parasitics -placement
  set arrival [mean_arrival $measured]
  while { $arrival < $target - 12.0 && $added < 8 } {
    set source [$first getNet]
    set buffer [odb::dbInst_create $block $master ${name}_$added]
    set output [odb::dbNet_create $block ${name}_net_$added]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer getFirstOutput] connect $output
    foreach iterm $inputs {
      $iterm disconnect
      $iterm connect $output
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $inputs {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr { $sum_x / [llength $inputs] }]
    set y [expr { $sum_y / [llength $inputs] }]
    $buffer setLocation [expr { $x - [$master getWidth] - 200 }] [expr { $y - [$master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    incr added
    estimate_parasitics -placement
    set arrival [mean_arrival $measured]
  }
  utl::info FLW 953 [format "%s: %d buffers, mean arrival %.1f ps against %.1f ps." $name $added $arrival $target]
  return $added
}
