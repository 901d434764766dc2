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
    place_at $buffer {*}[clear_of_banks $x $y]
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

# A clock net whose loads are all buffers or clock gates
proc is_upper_clock { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || ![regexp {^(BUF|ICG)} [$master getName]] } {
      return 0
    }
    incr loads
  }
  return [expr { $loads > 0 }]
}

# Put a clock buffer at a point in um, fed from a net. Returns its output net.
proc add_clock_buffer { input_net master name x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer getFirstOutput] connect $output
  place_at $buffer {*}[clear_of_banks $x $y]
  return $output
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
$root setSigType CLOCK
utl::info FLW 942 "dev_clk root [$root getName] is driven by [$mux getName] ([[$mux getMaster] getName])."

# Stand the scan mux beside the dev_clk pin
lassign [pin_location dev_clk] pin_x pin_y
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]
set edge_x [expr { $core_lx + 2.0 }]
place_at $mux $edge_x $pin_y

# Return the register clock pins on a net, macros left out, with the centre,
# width and height of their box in um
proc register_box { net } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set registers {}
  set low_x 1e9
  set low_y 1e9
  set high_x -1e9
  set high_y -1e9
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
      lappend registers $iterm
      lassign [$iterm getAvgXY] found x y
      set low_x [expr { min($low_x, $x / double($dbu)) }]
      set low_y [expr { min($low_y, $y / double($dbu)) }]
      set high_x [expr { max($high_x, $x / double($dbu)) }]
      set high_y [expr { max($high_y, $y / double($dbu)) }]
    }
  }
  return [list $registers [expr { ($low_x + $high_x) / 2.0 }] [expr { ($low_y + $high_y) / 2.0 }] \
    [expr { $high_x - $low_x }] [expr { $high_y - $low_y }]]
}

# Move a point in um sideways off any bank that it lands on, to the nearer channel
proc clear_of_banks { x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin 3.0
  set halo 1.1
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set left [expr { [$box xMin] / double($dbu) - $margin }]
    set right [expr { [$box xMax] / double($dbu) + $margin }]
    set bottom [expr { [$box yMin] / double($dbu) - $halo }]
    set top [expr { [$box yMax] / double($dbu) + $halo }]
    if { $x > $left && $x < $right && $y > $bottom && $y < $top } {
      set x [expr { $x - $left < $right - $x ? $left : $right }]
    }
  }
  return [list $x $y]
}

# Find the box of the data-path registers. The H-tree's root and the data-path gate stand at its centre.
lassign [register_box [[$datapath findITerm GCLK] getNet]] dp_registers tree_x tree_y tree_width tree_height
lassign [clear_of_banks $tree_x $tree_y] hub_x hub_y
utl::info FLW 955 [format "Hub at %.1f %.1f um for %d data-path registers in %.1f x %.1f um, dev_clk pin at %.1f %.1f um." \
  $hub_x $hub_y [llength $dp_registers] $tree_width $tree_height $pin_x $pin_y]
place_at $datapath $hub_x $hub_y

# Rows for the branches that run west from the hub. In run 15 every branch ran
# on the M6 tracks of the hub's row through the bank field, and the later ones
# detoured (clock_free_net_0, designed 26 um, routed 106 um, by 37 um north).
# A trial on run 15's placement gave each branch a row of its own 2.7 um apart
# inside the field, and global routing still sent them round the field's busy
# M6 to the free M6 above the banks (33 of 82 upper clock nets over 10%). The
# branches now rise from the hub on M7, which the signals hardly use, run west
# on rows of their own in the band above the banks and the fences, and drop to
# their loads on M7.
set north_low -1e9
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "rx_port" } {
    set north_low [expr { max($north_low, [[$inst getBBox] yMax] / double($dbu)) }]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set north_low [expr { max($north_low, [$box yMax] / double($dbu)) }]
  }
}
set row_step $::env(CLOCK_ROW_STEP)
proc north_row { low step count } {
  return [expr { $low + 1.0 + $count * $step }]
}
if { [north_row $north_low $row_step 4] > $core_uy - 0.5 } {
  utl::error FLW 946 [format "The band above the banks and fences, from %.2f to %.2f um, holds no five clock rows." \
    $north_low $core_uy]
}
utl::info FLW 948 [format "West branches on rows from %.2f um, %.2f um apart." [north_row $north_low $row_step 0] $row_step]

# Stand the divider gate beside the data-path gate, so that frm_clk leaves the
# hub one gate after dev_clk, as the data-path clock does
set divider_x [expr { $hub_x + 3.0 }]
set divider_y $hub_y
place_at $divider $divider_x $divider_y

# Sort the root's loads into the gates and the ungated registers
set gate_loads {}
set free_loads {}
foreach iterm [$root getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { $inst eq $divider || $inst eq $datapath } {
    lappend gate_loads $iterm
  } else {
    lappend free_loads $iterm
  }
}

# Lay the trunk east from the pin to the hub, after a buffer beside the scan mux, whose AO21 output is weak
set mux_net [lay_chain $root {} [list [list $edge_x $pin_y] [list [expr { $edge_x + 2.0 }] $pin_y]] \
  $trunk_master $spacing clock_mux dev_clk_mux]

# The trunk's last buffer stands one step short of the hub and drives the hub's
# loads over that step, since a buffer at the hub itself would add a stage for a few um of wire.
set trunk_start [expr { $edge_x + 2.0 }]
set trunk_length [expr { abs($hub_x - $trunk_start) + abs($hub_y - $pin_y) }]
set trunk_steps [expr { int(ceil($trunk_length / $spacing)) }]
if { $trunk_steps > 1 } {
  set trunk_end [expr { $trunk_start + ($hub_x - $trunk_start) * ($trunk_steps - 1) / double($trunk_steps) }]
  set hub_net [lay_chain $mux_net [list [$datapath findITerm CLK]] [list [list $trunk_start $pin_y] [list $trunk_end $pin_y]] \
    $trunk_master [expr { $trunk_length / $trunk_steps + 1.0 }] clock_trunk dev_clk_hub]
} else {
  [$datapath findITerm CLK] disconnect
  [$datapath findITerm CLK] connect $mux_net
  $mux_net rename dev_clk_hub
  set hub_net $mux_net
}

# Feed the divider straight from the hub
[$divider findITerm CLK] disconnect
[$divider findITerm CLK] connect $hub_net

# Lay an H-tree from a gate to taps over the box of its registers. Two halves,
# then two quarters, each quarter feeding four taps at equal distance, so every
# tap has the same wire and buffers from the gate. With halves set to 0 the gate
# drives the four quarters itself, which saves a stage for a tree that comes
# a gate later than the others.
proc lay_h_tree { gate prefix tap_stem { halves 1 } } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_MASTER)]
  set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_MASTER)]
  set gate_net [[$gate findITerm GCLK] getNet]

  # Find the box of the registers
  lassign [register_box $gate_net] registers tree_x tree_y tree_width tree_height
  utl::info FLW 958 [format "H-tree %s: %d registers in %.1f x %.1f um centred at %.1f %.1f um." \
    $prefix [llength $registers] $tree_width $tree_height $tree_x $tree_y]

  # Lay the halves, quarters and tap points
  set taps {}
  set half_index 0
  set quarter_index 0
  foreach half {-1 1} {
    set half_x [expr { $tree_x + $half * $tree_width / 4.0 }]
    if { $halves } {
      set half_net [add_clock_buffer $gate_net $trunk_master clock_${prefix}_half_$half_index $half_x $tree_y]
      incr half_index
    } else {
      set half_net $gate_net
    }
    foreach quarter {-1 1} {
      set quarter_x [expr { $half_x + $quarter * $tree_width / 8.0 }]
      set quarter_net [add_clock_buffer $half_net $trunk_master clock_${prefix}_quarter_$quarter_index $quarter_x $tree_y]
      incr quarter_index
      foreach column {-1 1} {
        foreach row {-1 1} {
          set tap_x [expr { $quarter_x + $column * $tree_width / 16.0 }]
          set tap_y [expr { $tree_y + $row * $tree_height / 4.0 }]
          lappend taps [list $tap_x $tap_y $quarter_net]
        }
      }
    }
  }

  # Give each register to its nearest tap. A tap that would get less than one
  # leaf's worth gives its registers to the next nearest, since its lighter load
  # would bring them early.
  set counts [lrepeat [llength $taps] 0]
  foreach iterm $registers {
    set index [nearest_tap $iterm $taps [lrepeat [llength $taps] 1]]
    lset counts $index [expr { [lindex $counts $index] + 1 }]
  }
  set allowed [lmap count $counts { expr { $count >= $::env(CLOCK_LEAF_SIZE) } }]
  set members [lrepeat [llength $taps] {}]
  foreach iterm $registers {
    set index [nearest_tap $iterm $taps $allowed]
    lset members $index [concat [lindex $members $index] [list $iterm]]
  }
  set tap_nets {}
  set index 0
  foreach tap $taps group $members {
    lassign $tap tap_x tap_y quarter_net
    if { [llength $group] > 0 } {
      set tap_net [add_clock_buffer $quarter_net $tap_master clock_${prefix}_tap_$index $tap_x $tap_y]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $tap_net
      }
      $tap_net rename ${tap_stem}_tap_$index
      lappend tap_nets ${tap_stem}_tap_$index
      utl::info FLW 957 [format "Tap %s %d at %.1f %.1f um: %d registers." $prefix $index $tap_x $tap_y [llength $group]]
    }
    incr index
  }

  # Drive each tap's registers from one level of leaf buffers
  foreach name $tap_nets {
    flatten_tree $name $::env(CLOCK_LEAF_MASTER) $::env(CLOCK_LEAF_SIZE)
  }
}

proc nearest_tap { iterm taps allowed } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set best -1
  set best_distance 1e9
  set index 0
  foreach tap $taps {
    set distance [expr { abs($x / double($dbu) - [lindex $tap 0]) + abs($y / double($dbu) - [lindex $tap 1]) }]
    if { [lindex $allowed $index] && $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Give the data-path registers and the framer registers one H-tree each. The
# framer gate stands behind the divider, so its tree is one stage shorter.
lay_h_tree $datapath dp dev_clk_dp
place_at $framer [expr { $hub_x - 3.0 }] $hub_y
lay_h_tree $framer tx frm_clk_tx 0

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
set free_row [north_row $north_low $row_step 0]
lay_chain $hub_net $free_loads [list [list $hub_x $hub_y] [list $hub_x $free_row] [list $free_x $free_row] \
  [list $free_x $free_y]] \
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
set frame_row [north_row $north_low $row_step 1]
lay_chain $frame_net $frame_loads [list [list $divider_x $divider_y] [list $divider_x $frame_row] \
  [list $frame_x $frame_row] [list $frame_x $frame_y]] \
  $trunk_master $::env(CLOCK_BRANCH_SPACING) clock_frame frm_clk_own
flatten_tree frm_clk_own $::env(CLOCK_LEAF_MASTER) 20

# The framer gate, at the hub, is fed from frm_clk after the tree
set ::clock_hub [list $divider_x $divider_y]

# Rows for the long runs to and along the partitions. In run 15 every upper
# clock net ran on the M6 tracks of the strip at the hub's row, and the later
# ones detoured (a 50 um quarter net of the partition tree routed 195 um). The
# partition tree, the scan_clk tree to the partitions and scan_clk's run from
# the east pin take rows of their own in the band between the partitions'
# north edge and the banks' south edge, where no other clock net runs.
set port_top -1e9
set bank_bottom 1e9
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "rx_port" } {
    set port_top [expr { max($port_top, [[$inst getBBox] yMax] / double($dbu)) }]
  } elseif { [[$inst getMaster] isBlock] } {
    set bank_bottom [expr { min($bank_bottom, [[$inst getBBox] yMin] / double($dbu)) }]
  }
}
if { $bank_bottom - $port_top < 8.0 } {
  utl::error FLW 944 [format "The band between the partitions and the banks is %.1f um, too narrow for the clock rows." \
    [expr { $bank_bottom - $port_top }]]
}
proc band_row { fraction } {
  return [expr { $::clock_band_low + $fraction * ($::clock_band_high - $::clock_band_low) }]
}
set ::clock_band_low $port_top
set ::clock_band_high $bank_bottom
set ::clock_port_row [band_row 0.5]
set scan_port_row [band_row 0.3]
set scan_row [band_row 0.7]
utl::info FLW 945 [format "Clock rows: partition tree %.2f um, scan_clk to the partitions %.2f um, scan_clk run %.2f um." \
  $::clock_port_row $scan_port_row $scan_row]

# Carry scan_clk from the east pin along its row to both scan muxes at the west edge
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
  [list [expr { $core_ux - 2.0 }] $scan_row] [list $edge_x $scan_row] [list $edge_x $pin_y]] $trunk_master 60 clock_scan scan_clk_west]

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
set scan_hub_row [north_row $north_low $row_step 2]
set scan_hub [lay_chain $scan_west {} [list [list $edge_x $scan_hub_row] [list $hub_x $scan_hub_row]] $trunk_master $spacing \
  clock_scan_hub scan_clk_hub]
lay_balanced_tree $scan_hub [list $hub_x $scan_port_row] $scan_port_pins $trunk_master $::env(CLOCK_PORT_SPACING) \
  clock_scan_port

# Give the tree builder cfg_clk's root only. The register trees are laid
# above, and the trunk and branches must not be buffered again.
set tree_nets {}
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
set cfg_out_row [north_row $north_low $row_step 3]
set cfg_branch_row [north_row $north_low $row_step 4]
set cfg_hub [lay_chain $cfg_net {} [list [list $root_x $root_y] [list $root_x $cfg_out_row] [list $hub_x $cfg_out_row]] \
  $trunk_master $spacing clock_cfg_out cfg_clk_hub]
set cfg_net [lay_chain $cfg_hub $cfg_loads [list [list $hub_x $cfg_out_row] [list $hub_x $cfg_branch_row] \
  [list $cfg_x $cfg_branch_row] [list $cfg_x $cfg_y]] \
  $trunk_master $::env(CLOCK_BRANCH_SPACING) clock_cfg cfg_clk_branch]
lappend tree_nets [$cfg_net getName]

# Keep every clock net that drives no register on the upper layers, at the
# minimum width and double spacing. Run 15's rule doubled the width too: the
# deck forbids a width at an even multiple of the minimum on M6 and M7 (270
# M6.W.3 and 63 M7.W.3 markers at sign-off), and the wider wires needed more
# spacing than the router gave them (7 M6 spacings in sign-off's routing check).
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
set ndr_layers [string map {- :} $::env(CLOCK_TRUNK_LAYERS)]
create_ndr -name clock_spaced -spacing "$ndr_layers *2"
set ::clock_ndr [$block findNonDefaultRule clock_spaced]
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [is_upper_clock $net] } {
    $net setNonDefaultRule $::clock_ndr
  }
}

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
utl::info FLW 947 "Trees below the trunk: $tree_nets"
