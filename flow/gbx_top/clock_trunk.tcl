# gbx_top clock trunk and branch roots

source $::env(FLOW_DIR)/lib/netlist.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_MASTER)]
set spacing $::env(CLOCK_TRUNK_SPACING)

# Place an instance centred on a point in um, out of any fence
proc place_at { inst x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set group [$inst getGroup]
  if { $group ne "NULL" } {
    $group removeInst $inst
  }
  $inst setLocation [expr { round($x * $dbu) - [$master getWidth] / 2 }] \
    [expr { round($y * $dbu) - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 940 "Instance $name not found."
  }
  return $inst
}

proc pin_location { bterm_name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $bterm_name] getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Lay a chain of buffers from a net along a path of corner points, one buffer
# every spacing um and the last at the path's end, and move the loads onto the
# chain's last net, which takes the given name. Returns that net.
proc lay_chain { input_net loads path master spacing prefix last_name } {
  set block [ord::get_db_block]
  set length 0.0
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    set length [expr { $length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1]) }]
  }
  set stages [expr { max(1, int(ceil($length / $spacing))) }]
  set step [expr { $length / $stages }]
  set net $input_net
  for { set index 0 } { $index < $stages } { incr index } {
    # Walk the path to the buffer's point
    set remaining [expr { ($index + 1) * $step }]
    foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
      lassign $start x0 y0
      lassign $end x1 y1
      set segment [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      if { $remaining <= $segment + 1e-6 || $end eq [lindex $path end] } {
        set fraction [expr { $segment > 0 ? min(1.0, $remaining / $segment) : 1.0 }]
        set x [expr { $x0 + ($x1 - $x0) * $fraction }]
        set y [expr { $y0 + ($y1 - $y0) * $fraction }]
        break
      }
      set remaining [expr { $remaining - $segment }]
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer getFirstOutput] connect $output
    place_at $buffer $x $y
    set net $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $net rename $last_name
  utl::info FLW 943 [format "%s: %d %s over %.1f um, %d loads on %s." \
    $prefix $stages [$master getName] $length [llength $loads] $last_name]
  return $net
}

# Lay a balanced binary tree from a point on a net to loads along a row. Each
# half of the loads, ordered by x, gets a chain to the mean x of its half, so
# every load sees the same count of buffers and, for evenly spaced loads, the
# same length of wire.
proc lay_balanced_tree { input_net point loads master spacing prefix } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ordered {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend ordered [list $x $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set half [expr { max(1, [llength $ordered] / 2) }]
  set side 0
  foreach part [list [lrange $ordered 0 [expr { $half - 1 }]] [lrange $ordered $half end]] {
    if { $part == {} } {
      continue
    }
    set total 0.0
    foreach entry $part {
      set total [expr { $total + [lindex $entry 0] }]
    }
    set branch [list [expr { $total / [llength $part] / $dbu }] [lindex $point 1]]
    set members [lmap entry $part { lindex $entry 1 }]
    if { [llength $members] == 1 } {
      lay_chain $input_net $members [list $point $branch] $master $spacing ${prefix}_$side ${prefix}_${side}_net
    } else {
      set net [lay_chain $input_net {} [list $point $branch] $master $spacing ${prefix}_$side ${prefix}_${side}_net]
      lay_balanced_tree $net $branch $members $master $spacing ${prefix}_$side
    }
    incr side
  }
}

# Find the scan mux that drives both dev_clk gates
set divider [find_inst u_top_clocking/u_divider_gate/u_icg]
set datapath [find_inst u_top_clocking/u_datapath_gate/u_icg]
set framer [find_inst u_top_clocking/u_framer_gate/u_icg]
set root [[$divider findITerm CLK] getNet]
if { [[$datapath findITerm CLK] getNet] ne $root } {
  utl::error FLW 941 "The divider and data-path gates are not on one dev_clk net."
}
set mux [[net_driver $root] getInst]
utl::info FLW 942 "dev_clk root [$root getName] is driven by [$mux getName] ([[$mux getMaster] getName])."

# Stand the scan mux beside the dev_clk pin
lassign [pin_location dev_clk] pin_x pin_y
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]
set edge_x [expr { $core_lx + 2.0 }]
place_at $mux $edge_x $pin_y

# Put the hub in the middle of the die, in the strip above the partitions
set die [$block getDieArea]
set hub_x [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set hub_y [expr { ([$die yMin] + [$die yMax]) / 2.0 / $dbu }]
place_at $divider $hub_x $hub_y
place_at $datapath [expr { $hub_x - 3.0 }] $hub_y

# Sort the root's loads into the gates and the ungated registers
set gate_loads {}
set free_loads {}
set tx_register ""
set tx_driver [net_driver [[$block findBTerm tx_frm_clk] getNet]]
set tx_buffers {}
while { $tx_driver ne "NULL" && ![is_storage [$tx_driver getInst]] } {
  lappend tx_buffers [$tx_driver getInst]
  set tx_driver [net_driver [[lindex [signal_inputs [$tx_driver getInst]] 0] getNet]]
}
if { $tx_driver eq "NULL" } {
  utl::error FLW 944 "No register drives tx_frm_clk."
}
set tx_register [$tx_driver getInst]
foreach iterm [$root getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { $inst eq $divider || $inst eq $datapath } {
    lappend gate_loads $iterm
  } elseif { $inst ne $tx_register } {
    lappend free_loads $iterm
  }
}

# Lay the trunk down the west edge to the strip and along the strip to the hub
set hub_net [lay_chain $root $gate_loads [list [list $edge_x $pin_y] [list $edge_x $hub_y] [list $hub_x $hub_y]] \
  $trunk_master $spacing clock_trunk dev_clk_hub]

# Run the ungated branch from the hub back west to its registers, which stand
# in the fences beside the west pins, and hang them on leaf buffers there
set sum_x 0.0
set sum_y 0.0
foreach iterm $free_loads {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr { $sum_x + $x / double($dbu) }]
  set sum_y [expr { $sum_y + $y / double($dbu) }]
}
set free_x [expr { $sum_x / [llength $free_loads] }]
set free_y [expr { $sum_y / [llength $free_loads] }]
# The branch's buffers stand closer than the trunk's, so that it lands with the data-path tree.
lay_chain $hub_net $free_loads [list [list $hub_x $hub_y] [list $free_x $hub_y] [list $free_x $free_y]] \
  $trunk_master $::env(CLOCK_BRANCH_SPACING) clock_free dev_clk_free
flatten_tree dev_clk_free $::env(CLOCK_LEAF_MASTER) 20

# Run frm_clk's own registers, which also stand in the west fences, the same way from the divider gate
set frame_net [[$divider findITerm GCLK] getNet]
set frame_loads {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$frame_net getITerms] {
  if { [$iterm isInputSignal] && [is_storage [$iterm getInst]] && ![[[$iterm getInst] getMaster] isBlock] } {
    lappend frame_loads $iterm
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr { $sum_x + $x / double($dbu) }]
    set sum_y [expr { $sum_y + $y / double($dbu) }]
  }
}
set frame_x [expr { $sum_x / [llength $frame_loads] }]
set frame_y [expr { $sum_y / [llength $frame_loads] }]
lay_chain $frame_net $frame_loads [list [list $hub_x $hub_y] [list $frame_x $hub_y] [list $frame_x $frame_y]] \
  $trunk_master $::env(CLOCK_BRANCH_SPACING) clock_frame frm_clk_own
flatten_tree frm_clk_own $::env(CLOCK_LEAF_MASTER) 20

# Stand the tx_frm_clk register beside its north pin, on a chain of its own from the hub
# The chain's last buffer stands beside the register, which keeps its clock pin's slew under the limit.
lassign [pin_location tx_frm_clk] tx_x tx_y
set tx_row_y [expr { $core_uy - 1.0 }]
place_at $tx_register $tx_x $tx_row_y
foreach buffer $tx_buffers {
  place_at $buffer [expr { $tx_x + 2.0 }] $tx_row_y
}
lay_chain $hub_net [list [$tx_register findITerm CLK]] \
  [list [list $hub_x $hub_y] [list $tx_x $hub_y] [list [expr { $tx_x - 2.0 }] $tx_row_y]] \
  $trunk_master $spacing clock_tx dev_clk_tx
utl::info FLW 945 "Moved [$tx_register getName] and [llength $tx_buffers] buffers beside tx_frm_clk."

# Stand the framer gate at the middle of the framer rows. It is fed from the hub after the tree.
set ::clock_hub [list $hub_x $hub_y]
set ::framer_point [list $hub_x [expr { $core_uy - 6.0 }]]
place_at $framer {*}$::framer_point

# Carry scan_clk from the east pin along the strip to both scan muxes at the west edge
set scan_net [[$block findBTerm scan_clk] getNet]
while { [llength [$scan_net getITerms]] == 1 } {
  set scan_net [[[[lindex [$scan_net getITerms] 0] getInst] getFirstOutput] getNet]
}
set scan_loads {}
foreach iterm [$scan_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend scan_loads $iterm
  }
}
lassign [pin_location scan_clk] scan_x scan_y
set scan_west [lay_chain $scan_net $scan_loads [list [list [expr { $core_ux - 2.0 }] $scan_y] \
  [list [expr { $core_ux - 2.0 }] $hub_y] [list $edge_x $hub_y] [list $edge_x $pin_y]] $trunk_master 60 clock_scan scan_clk_west]

# Carry scan_clk from the chain's west end back to the hub, as the dev_clk trunk
# runs, and down a balanced tree to the partitions' scan_clk pins, as frm_clk
# runs. In shift the partitions' lane registers then land near the top's
# registers, rather than some 700 ps ahead of them.
set scan_port_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rx_port" } {
    lappend scan_port_pins [$inst findITerm scan_clk]
  }
}
set scan_hub [lay_chain $scan_west {} [list [list $edge_x $hub_y] [list $hub_x $hub_y]] $trunk_master $spacing \
  clock_scan_hub scan_clk_hub]
lay_balanced_tree $scan_hub $::clock_hub $scan_port_pins $trunk_master $::env(CLOCK_PORT_SPACING) clock_scan_port

# Give the tree builder the gated nets and cfg_clk's root, so that the trunk and branches are not buffered again
set tree_nets {dev_clk_dp frm_clk_tx}
foreach name $tree_nets {
  if { [$block findNet $name] eq "NULL" } {
    utl::error FLW 946 "Clock net $name not found."
  }
}
set cfg_net [[$block findBTerm cfg_clk] getNet]
while { [llength [$cfg_net getITerms]] == 1 } {
  set cfg_net [[[[lindex [$cfg_net getITerms] 0] getInst] getFirstOutput] getNet]
}

# Run cfg_clk's root out to the hub and back to its registers, the way the
# ungated dev_clk branch goes. In shift, scan_clk drives both roots from the
# west edge, and the register port's outputs would otherwise change some 300 ps
# ahead of the dev_clk registers that set the port budgets.
set cfg_loads {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$cfg_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend cfg_loads $iterm
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr { $sum_x + $x / double($dbu) }]
    set sum_y [expr { $sum_y + $y / double($dbu) }]
  }
}
set cfg_x [expr { $sum_x / [llength $cfg_loads] }]
set cfg_y [expr { $sum_y / [llength $cfg_loads] }]
lassign [[net_driver $cfg_net] getAvgXY] found root_x root_y
set root_x [expr { $root_x / double($dbu) }]
set root_y [expr { $root_y / double($dbu) }]
set cfg_hub [lay_chain $cfg_net {} [list [list $root_x $root_y] [list $root_x $hub_y] [list $hub_x $hub_y]] \
  $trunk_master $spacing clock_cfg_out cfg_clk_hub]
set cfg_net [lay_chain $cfg_hub $cfg_loads [list [list $hub_x $hub_y] [list $cfg_x $hub_y] [list $cfg_x $cfg_y]] \
  $trunk_master $::env(CLOCK_BRANCH_SPACING) clock_cfg cfg_clk_branch]
lappend tree_nets [$cfg_net getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
utl::info FLW 947 "Trees below the trunk: $tree_nets"
