# Floorplan procedures

# Return the block's ports that match a glob, bus bits in index order
proc ports_matching { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] && [[$bterm getNet] getSigType] ne "POWER"
         && [[$bterm getNet] getSigType] ne "GROUND" } {
      lappend names $name
    }
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits { left right } {
  set left_base $left
  set right_base $right
  set left_index -1
  set right_index -1
  regexp {^(.*)\[(\d+)\]$} $left -> left_base left_index
  regexp {^(.*)\[(\d+)\]$} $right -> right_base right_index
  set order [string compare $left_base $right_base]
  if { $order != 0 } {
    return $order
  }
  return [expr { $left_index - $right_index }]
}

# Keep a group of ports together and in order on one stretch of an edge
proc constrain_edge { side from to names } {
  if { [llength $names] == 0 } {
    utl::error FLW 710 "No ports for the $side edge between $from and $to um."
  }
  set_io_pin_constraint -group -order -pin_names $names \
    -region [format "%s:%.3f-%.3f" $side $from $to]
}

# Fail when a port was left without an edge
proc check_all_ports_constrained { constrained } {
  set missing {}
  foreach name [ports_matching *] {
    if { [lsearch -exact $constrained $name] < 0 } {
      lappend missing $name
    }
  }
  if { [llength $missing] > 0 } {
    utl::error FLW 711 "Ports without an edge: [join $missing { }]"
  }
}

# Return the instances of a master, sorted by name
proc instances_of_master { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names { left right } {
  return [string compare [$left getName] [$right getName]]
}

# Place a macro with its lower left corner at x y (um) and fix it
proc place_macro_at { inst x y orientation } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set x_dbu [expr { round($x * $dbu / $grid) * $grid }]
  set y_dbu [expr { round($y * $dbu / $grid) * $grid }]
  $inst setOrient $orientation
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  utl::info FLW 712 [format "Placed %s (%s) at %.3f %.3f %s" [$inst getName] \
    [$master getName] [expr { $x_dbu / double($dbu) }] [expr { $y_dbu / double($dbu) }] $orientation]
}

# Keep standard cells a distance (um) away from a placed macro
proc add_macro_keepout { inst distance } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set margin [expr { round($distance * $dbu) }]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  return $blockage
}
