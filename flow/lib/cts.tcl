# Clock tree procedures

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

# A cell whose outputs drive nothing, as the tree builder leaves to balance a level
proc is_dummy_load { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return 0
    }
  }
  return 1
}

proc late_arrival { iterm } {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# Rebuild the tree below a root net as one level of leaf buffers. The sinks are
# split into groups of at most size by k-means on their positions, and each
# group gets a buffer of master at its centre. Returns the number of buffers.
proc flatten_tree { root_name master_name size } {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  if { $root eq "NULL" } {
    utl::error FLW 774 "Clock net $root_name not found."
  }
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 775 "Leaf buffer master $master_name not found."
  }
  lassign [tree_below $root] nets sinks
  if { [llength $sinks] == 0 } {
    utl::error FLW 776 "No registers below $root_name."
  }

  # Remove the buffers that the tree builder put below the root, and the
  # dummy loads that balanced them. A dummy load left behind has no driver.
  set dummies 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && ![is_storage $inst] && [is_dummy_load $inst] } {
        odb::dbInst_destroy $inst
        incr dummies
      }
    }
  }
  foreach net [lrange $nets 1 end] {
    odb::dbInst_destroy [[net_driver $net] getInst]
    odb::dbNet_destroy $net
  }
  utl::info FLW 778 "Removed [expr { [llength $nets] - 1 }] buffers and $dummies dummy loads below $root_name."

  # Seed the groups along the longer side of the sinks' box, then refine
  set points {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend points [list $x $y]
  }
  set count [expr { int(ceil([llength $sinks] / double($size))) }]
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for { set group 0 } { $group < $count } { incr group } {
    lappend centres [lindex $sorted [expr { int(($group + 0.5) * [llength $sorted] / $count) }]]
  }
  for { set round 0 } { $round < 20 } { incr round } {
    set members [lrepeat $count {}]
    set index 0
    foreach point $points {
      set best 0
      set best_distance -1
      for { set group 0 } { $group < $count } { incr group } {
        lassign [lindex $centres $group] centre_x centre_y
        set distance [expr { abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $group
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    for { set group 0 } { $group < $count } { incr group } {
      set group_members [lindex $members $group]
      if { [llength $group_members] == 0 } {
        continue
      }
      set total_x 0
      set total_y 0
      foreach member $group_members {
        incr total_x [lindex $points $member 0]
        incr total_y [lindex $points $member 1]
      }
      lset centres $group [list [expr { $total_x / [llength $group_members] }] \
        [expr { $total_y / [llength $group_members] }]]
    }
  }

  # Drive each group from a leaf buffer at its centre
  set built 0
  for { set group 0 } { $group < $count } { incr group } {
    set group_members [lindex $members $group]
    if { [llength $group_members] == 0 } {
      continue
    }
    lassign [lindex $centres $group] centre_x centre_y
    set leaf [odb::dbInst_create $block $master clock_leaf_${root_name}_$group]
    set leaf_net [odb::dbNet_create $block clock_leaf_net_${root_name}_$group]
    $leaf_net setSigType CLOCK
    $leaf setLocation [expr { $centre_x - [$master getWidth] / 2 }] [expr { $centre_y - [$master getHeight] / 2 }]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $root
    [$leaf getFirstOutput] connect $leaf_net
    foreach member $group_members {
      set sink [lindex $sinks $member]
      $sink disconnect
      $sink connect $leaf_net
    }
    incr built
  }
  utl::info FLW 777 "Rebuilt $root_name as $built leaf buffers over [llength $sinks] registers."
  return $built
}

# Feed a clock gate straight from its port, past the buffers that the tree
# builder puts in front of a gate, and remove the buffers that are left
# without a load. Returns the number of buffers removed.
proc bypass_gate_buffers { port_name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if { $port eq "NULL" } {
    utl::error FLW 770 "Clock port $port_name not found."
  }
  set port_net [$port getNet]
  set removed 0
  foreach inst [$block getInsts] {
    if { ![is_clock_gate [[$inst getMaster] getName]] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set chain {}
    set net [$clock_pin getNet]
    while { $net ne "NULL" && $net ne $port_net } {
      set driver [net_driver $net]
      if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      lappend chain [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if { $net ne $port_net || [llength $chain] == 0 } {
      continue
    }
    $clock_pin connect $port_net
    foreach buffer $chain {
      set output [[$buffer getFirstOutput] getNet]
      set loads 0
      foreach iterm [$output getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      if { $loads > 0 } {
        break
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
    utl::info FLW 771 "[$inst getName]/CLK fed from $port_name, [llength $chain] buffers in front of it."
  }
  utl::info FLW 772 "Removed $removed buffers between $port_name and its clock gates."
  return $removed
}

# Give each detached macro clock pin a tap buffer of its own beside the pin,
# fed from the net of its tree that puts the pin closest to lead ps ahead of
# the tree's mean register arrival. Every net of the tree is tried in turn.
proc attach_macro_clocks { lead tap_master_name } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tap_master [[ord::get_db] findMaster $tap_master_name]
  if { $tap_master eq "NULL" } {
    utl::error FLW 763 "Tap buffer master $tap_master_name not found."
  }
  estimate_parasitics -placement
  set index 0
  foreach entry $::macro_clocks {
    lassign $entry inst_name pin_name root_name
    set macro [$block findInst $inst_name]
    set iterm [$macro findITerm $pin_name]
    lassign [tree_below [$block findNet $root_name]] nets sinks
    if { [llength $sinks] == 0 } {
      utl::error FLW 773 "No registers below $root_name for $inst_name/$pin_name."
    }
    set total 0.0
    foreach sink $sinks {
      set total [expr { $total + [late_arrival $sink] }]
    }
    set mean [expr { $total / [llength $sinks] }]
    set target [expr { $mean - $lead }]

    # Stand the tap outside the keep-out, level with the pin, on the side the pins face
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
    set tap_input [$tap findITerm A]
    incr index

    # Try each net of the tree as the tap's source
    set best ""
    set best_miss 0.0
    foreach net $nets {
      if { [net_driver $net] eq "NULL" } {
        continue
      }
      $tap_input disconnect
      $tap_input connect $net
      estimate_parasitics -placement
      set miss [expr { abs([late_arrival $iterm] - $target) }]
      if { $best eq "" || $miss < $best_miss } {
        set best $net
        set best_miss $miss
      }
    }
    $tap_input disconnect
    $tap_input connect $best
    estimate_parasitics -placement
    utl::info FLW 764 [format "%s/%s on %s through %s: registers at %.1f ps, pin at %.1f ps." \
      $inst_name $pin_name [$best getName] [$tap getName] $mean [late_arrival $iterm]]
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
