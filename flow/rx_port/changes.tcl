# Netlist changes between sessions

# Return the instances, nets and signal connections of the block as a dict
proc netlist_state { } {
  set block [ord::get_db_block]
  set insts {}
  set pins {}
  set nets {}
  set ports {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set insts $name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      dict set pins [list $name [[$iterm getMTerm] getName]] [$net getName]
    }
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set nets [$net getName] [$net getSigType]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set ports [$bterm getName] [$net getName]
    }
  }
  return [dict create insts $insts pins $pins nets $nets ports $ports]
}

# Write the changes since the state before as a script of replay_* commands
proc write_changes { before file_name } {
  set block [ord::get_db_block]
  set after [netlist_state]
  set lines {}
  set counts [dict create nets 0 insts 0 resized 0 pins 0 ports 0]

  # Add nets and instances
  dict for { name type } [dict get $after nets] {
    if { ![dict exists $before nets $name] } {
      lappend lines [list replay_net $name $type]
      dict incr counts nets
    }
  }
  dict for { name master } [dict get $after insts] {
    if { ![dict exists $before insts $name] } {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      lappend lines [list replay_inst $name $master $x $y [$inst getOrient]]
      dict incr counts insts
    } elseif { [dict get $before insts $name] ne $master } {
      lappend lines [list replay_master $name $master]
      dict incr counts resized
    }
  }

  # Move connections
  dict for { key net } [dict get $before pins] {
    if { [dict exists $after insts [lindex $key 0]] && ![dict exists $after pins $key] } {
      lappend lines [list replay_pin {*}$key {}]
      dict incr counts pins
    }
  }
  dict for { key net } [dict get $after pins] {
    if { ![dict exists $before pins $key] || [dict get $before pins $key] ne $net } {
      lappend lines [list replay_pin {*}$key $net]
      dict incr counts pins
    }
  }
  dict for { name net } [dict get $after ports] {
    if { ![dict exists $before ports $name] || [dict get $before ports $name] ne $net } {
      lappend lines [list replay_port $name $net]
      dict incr counts ports
    }
  }

  # Remove what is gone
  dict for { name master } [dict get $before insts] {
    if { ![dict exists $after insts $name] } {
      lappend lines [list replay_remove_inst $name]
    }
  }
  dict for { name type } [dict get $before nets] {
    if { ![dict exists $after nets $name] } {
      lappend lines [list replay_remove_net $name]
    }
  }

  set channel [open $file_name w]
  puts $channel [join $lines \n]
  close $channel
  utl::info FLW 750 "Wrote [llength $lines] changes to $file_name: $counts."
}

proc replay_find { kind name } {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if { $object eq "NULL" } {
    utl::error FLW 751 "Replay: $kind $name not found."
  }
  return $object
}

proc replay_net { name type } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType $type
}

proc replay_inst { name master_name x y orient } {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc replay_master { name master_name } {
  [replay_find Inst $name] swapMaster [[ord::get_db] findMaster $master_name]
}

proc replay_pin { inst_name pin_name net_name } {
  set iterm [[replay_find Inst $inst_name] findITerm $pin_name]
  $iterm disconnect
  if { $net_name ne "" } {
    $iterm connect [replay_find Net $net_name]
  }
}

proc replay_port { port_name net_name } {
  set bterm [replay_find BTerm $port_name]
  $bterm disconnect
  $bterm connect [replay_find Net $net_name]
}

proc replay_remove_inst { name } {
  odb::dbInst_destroy [replay_find Inst $name]
}

proc replay_remove_net { name } {
  odb::dbNet_destroy [replay_find Net $name]
}
