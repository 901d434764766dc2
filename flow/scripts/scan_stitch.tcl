# Scan chain stitching

source $::env(FLOW_DIR)/lib/netlist.tcl

set block [ord::get_db_block]

# Return the centre of an instance or a port in dbu
proc term_location { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Follow a port through the buffers that port buffering put next to it
proc port_side_net { bterm } {
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst getFirstOutput] getNet]
  }
  return $net
}

# Return the input that a scan output takes its value from, behind its buffers
proc output_source_load { bterm } {
  set load $bterm
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  return $load
}

# Remove a tie or buffer left driving nothing
proc remove_dangling { net } {
  if { $net eq "NULL" || [$net getBTermCount] > 0 } {
    return
  }
  set driver [net_driver $net]
  if { [$net getITermCount] > 1 || $driver eq "NULL" } {
    return
  }
  set inst [$driver getInst]
  set upstream {}
  foreach iterm [signal_inputs $inst] {
    lappend upstream [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input_net $upstream {
    remove_dangling $input_net
  }
}

# Put a buffer between an output port and its net, placed in the core next to the port
proc add_port_buffer { bterm master_name index } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 744 "Scan output buffer master $master_name not found."
  }
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer getFirstOutput] connect $port_net

  lassign [term_location $bterm] x y
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 745 "Buffered [$bterm getName] with [$buffer getName]."
}

# Sort the scan flops by clock root
set roots {}
set chain_of_root {}
foreach { index root } $::env(SCAN_CHAINS) {
  lappend roots $root
  dict set chain_of_root $root $index
  dict set members $index {}
}
set root_of_net {}
set unassigned {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if { ![dict exists $root_of_net $key] } {
    dict set root_of_net $key [clock_roots $clock_net $roots]
  }
  set found [dict get $root_of_net $key]
  if { [llength $found] != 1 } {
    lappend unassigned "[$inst getName] ([join $found /])"
    continue
  }
  dict lappend members [dict get $chain_of_root [lindex $found 0]] $inst
}
if { [llength $unassigned] > 0 } {
  utl::error FLW 740 "Scan flops without a single clock root: [join [lrange $unassigned 0 19] {, }]"
}

foreach { index root } $::env(SCAN_CHAINS) {
  set flops [dict get $members $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { [llength $flops] == 0 || $scan_in eq "NULL" || $scan_out eq "NULL" } {
    utl::error FLW 741 "Chain $index ($root) has [llength $flops] flops or lacks its scan ports."
  }

  # End on the flop nearest scan_out that is not a synchronizer's first stage
  lassign [term_location $scan_out] out_x out_y
  set last ""
  set best 0
  foreach inst $flops {
    if { [string match *sync_stage1_q* [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $out_x) + abs($y - $out_y) }]
    if { $last eq "" || $distance < $best } {
      set last $inst
      set best $distance
    }
  }
  if { $last eq "" } {
    utl::error FLW 742 "Chain $index holds only synchronizer first stages."
  }

  # Order the rest by nearest neighbour from scan_in
  set remaining {}
  foreach inst $flops {
    if { $inst ne $last } {
      lassign [$inst getLocation] x y
      lappend remaining [list $inst $x $y]
    }
  }
  lassign [term_location $scan_in] here_x here_y
  set order {}
  while { [llength $remaining] > 0 } {
    set pick 0
    set best -1
    set position 0
    foreach entry $remaining {
      set distance [expr { abs([lindex $entry 1] - $here_x) + abs([lindex $entry 2] - $here_y) }]
      if { $best < 0 || $distance < $best } {
        set best $distance
        set pick $position
      }
      incr position
    }
    set entry [lindex $remaining $pick]
    lappend order [lindex $entry 0]
    set here_x [lindex $entry 1]
    set here_y [lindex $entry 2]
    set remaining [lreplace $remaining $pick $pick]
  }
  lappend order $last

  # Connect scan_in, then each QN to the next SI. SDFH has only QN, so the
  # chain inverts at every flop and the shift test must expect that.
  set previous_net [port_side_net $scan_in]
  if { $previous_net eq "NULL" } {
    set previous_net [odb::dbNet_create $block "scan_in_${index}_net"]
    $scan_in connect $previous_net
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set qn [$inst findITerm QN]
    set previous_net [$qn getNet]
    if { $previous_net eq "NULL" } {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous_net
    }
  }

  # Drive scan_out from the last QN in place of its tie
  set load [output_source_load $scan_out]
  set old_net [$load getNet]
  $load disconnect
  $load connect $previous_net
  remove_dangling $old_net

  # Buffer scan_out if SCAN_OUT_BUFFER names a master. Port buffering ran
  # while the port was tied, and it passes over a tied output.
  if { $load eq $scan_out && [info exists ::env(SCAN_OUT_BUFFER)] } {
    add_port_buffer $scan_out $::env(SCAN_OUT_BUFFER) $index
  }

  utl::info FLW 743 "Chain $index ($root): [llength $order] flops, last [$last getName]."
}
