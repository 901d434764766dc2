# gbx_top clock trial: feed the partitions and the late banks from earlier points
#
# The ECO's clock round aims every branch at the latest one, and in release
# 1.2 the latest were the partitions' frm_clk pins. The tree stage lays their
# tree from the hub's x along the partition row, with a BUFx24 every
# CLOCK_PORT_SPACING on each leg and one beside every pin. The hub stood at
# x = 176.9 um and the row's centre at 200.1 um, so the east leg (122.8 um)
# took two buffers and the west leg (76.3 um) one. On the routed wires at SS
# u_port_4 to u_port_7 came at 395 to 399 ps and u_port_0 to u_port_3 at 359
# to 366 ps, and the round aimed at the latest pin plus CLOCK_PORT_MEAN,
# 476.2 ps, where the latest register branch was at 428.7 ps.
#
# This step takes out the partition tree, with the clock round's steps in
# front of its pin buffers, and lays it again: two BUFx24 leg buffers beside
# the divider on the partition row, each driving the two quarter buffers of
# its half, and each quarter buffer driving the frm_clk pins of its two
# partitions. The divider gate then drives a few um of the tree instead of
# both legs.
#
# It also moves every bank tap that hangs on a register tap's net (banks 6 and
# 7, since release 1.2's close stage) to the net in front of that tap, with
# the steps in front of it. Such a bank comes with the register leaves, not
# CLOCK_BANK_LEAD ahead of them.
#
# The change is written as a replay script for the ECO route, with the clock
# rule for the new nets that drive only buffers. The next step
# (clock_retarget.tcl) reads the routed result and aims every branch at a
# lower target.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/rx_port/changes.tcl
source $::env(FLOW_DIR)/lib/netlist.tcl
source $::env(BLOCK_DIR)/liberty.tcl

if { $::env(CORNERS) ne "slow" } {
  utl::error FLW 1321 "The clock feeds are read at the slow corner alone, not: $::env(CORNERS)"
}
set changes $::env(RESULTS_DIR)/eco_$::env(ECO_STEP).tcl
file delete $changes
read_corner_liberty
read_db $::env(RESULTS_DIR)/5_route_pre_eco.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract the routed wires, with the platform's via resistance, which the tech
# LEF leaves out
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] \n] {
  if { [regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms] } {
    [[ord::get_db_tech] findLayer $via] setResistance [expr { $kohms * 1000.0 }]
  }
}
close $channel
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(ECO_STEP)_slow.spef
write_spef $spef
read_spef $spef
set before [netlist_state]

# Find the partitions' frm_clk pins and the divider gate that feeds them
set divider [$block findInst u_top_clocking/u_divider_gate/u_icg]
if { $divider eq "NULL" } {
  utl::error FLW 1322 "No divider gate u_top_clocking/u_divider_gate/u_icg."
}
set frame_net [[$divider findITerm GCLK] getNet]
set pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rx_port" } {
    lappend pins [$inst findITerm frm_clk]
  }
}
foreach pin $pins {
  set name [[$pin getInst] getName]/frm_clk
  utl::info FLW 1323 [format "%s at %.1f ps before." $name [get_property [get_pins $name] arrival_max_rise]]
}

# Collect the buffers between the divider's net and the pins. Every one of them
# must drive only buffers of the tree or the pins, since its net goes with it.
set tree {}
foreach pin $pins {
  set net [$pin getNet]
  while { $net ne $frame_net } {
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      utl::error FLW 1324 "The frm_clk path of [[$pin getInst] getName] meets [$net getName], which no buffer drives, before the divider."
    }
    dict set tree [[$driver getInst] getName] 1
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
dict for { name value } $tree {
  foreach iterm [[[[$block findInst $name] getFirstOutput] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { ![dict exists $tree [$load getName]] && [[$load getMaster] getName] ne "rx_port" } {
      utl::error FLW 1325 "Tree buffer $name also drives [$load getName]."
    }
  }
}
utl::info FLW 1326 "Partition tree: [dict size $tree] buffers between [$frame_net getName] and [llength $pins] frm_clk pins."

# Take out the tree's buffers and their nets
dict for { name value } $tree {
  set inst [$block findInst $name]
  set output [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $output
}

# Find the partition row, midway between the partitions' north edge and the banks' south edge
set port_top -1e9
set bank_bottom 1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "rx_port" } {
    set port_top [expr { max($port_top, [[$inst getBBox] yMax] / double($dbu)) }]
  } elseif { [$master isBlock] } {
    set bank_bottom [expr { min($bank_bottom, [[$inst getBBox] yMin] / double($dbu)) }]
  }
}
set row [expr { ($port_top + $bank_bottom) / 2.0 }]
set box [$divider getBBox]
set divider_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
set divider_y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
utl::info FLW 1327 [format "Divider at %.1f %.1f um, partition row at %.2f um." $divider_x $divider_y $row]

# Put a clock buffer centred on a point in um, fed from a net, and return its output net
proc put_buffer { input_net name x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_MASTER)]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer getFirstOutput] connect $output
  $buffer setLocation [expr { round($x * $dbu) - [$master getWidth] / 2 }] [expr { round($y * $dbu) - [$master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  return $output
}

# Split pins, ordered by x, into two halves, each with the mean x of its pins in um
proc split_pins { pins } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ordered {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend ordered [list [expr { $x / double($dbu) }] $pin]
  }
  set ordered [lsort -real -index 0 $ordered]
  set half [expr { [llength $ordered] / 2 }]
  set parts {}
  foreach part [list [lrange $ordered 0 [expr { $half - 1 }]] [lrange $ordered $half end]] {
    set total 0.0
    foreach entry $part {
      set total [expr { $total + [lindex $entry 0] }]
    }
    lappend parts [list [expr { $total / [llength $part] }] [lmap entry $part { lindex $entry 1 }]]
  }
  return $parts
}

# Lay the legs beside the divider and the quarters at the centres of their pairs
set width [expr { [[[ord::get_db] findMaster $::env(CLOCK_TRUNK_MASTER)] getWidth] / double($dbu) }]
set rule [$block findNonDefaultRule clock_spaced]
set upper [list $frame_net]
set side 0
foreach half [split_pins $pins] {
  lassign $half half_x half_pins
  set leg_x [expr { $divider_x + ($side == 0 ? -1 : 1) * ($width / 2.0 + 0.5) }]
  set leg_net [put_buffer $frame_net port_tree_leg_$side $leg_x $row]
  lappend upper $leg_net
  set quarter_index 0
  foreach quarter [split_pins $half_pins] {
    lassign $quarter quarter_x quarter_pins
    set quarter_name port_tree_quarter_[expr { 2 * $side + $quarter_index }]
    set quarter_net [put_buffer $leg_net $quarter_name $quarter_x $row]
    foreach pin $quarter_pins {
      $pin connect $quarter_net
    }
    utl::info FLW 1328 [format "%s at %.1f um, %.1f um from its leg, drives %s." $quarter_name $quarter_x \
      [expr { abs($quarter_x - $leg_x) }] [join [lmap pin $quarter_pins { [$pin getInst] getName }] ", "]]
    incr quarter_index
  }
  incr side
}

# Give the nets that drive only buffers the trunk's rule, as the tree stage does
foreach net $upper {
  $net setNonDefaultRule $rule
}
utl::info FLW 1329 "Took out [dict size $tree] buffers, laid 2 leg and 4 quarter buffers; rule [$rule getName] on [llength $upper] nets."

# A register tap's net: one of its loads, after the clock round's steps, is a
# leaf buffer that drives registers
proc feeds_leaves { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    while { [regexp {^clock_(even|close)_[0-9]+$} [$inst getName]] } {
      set loads [lmap load [[[$inst getFirstOutput] getNet] getITerms] { expr { [$load isInputSignal] ? $load : [continue] } }]
      if { [llength $loads] != 1 } {
        break
      }
      set inst [[lindex $loads 0] getInst]
    }
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    foreach load [[[$inst getFirstOutput] getNet] getITerms] {
      if { [$load isInputSignal] && [is_storage [$load getInst]] && ![[[$load getInst] getMaster] isBlock] } {
        return 1
      }
    }
  }
  return 0
}

# Move each bank tap that hangs on a register tap's net, with the steps and
# pads in front of it, to the net in front of that tap and its steps
set moved 0
foreach inst [$block getInsts] {
  if { ![string match fakeregfile* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK" } {
      continue
    }
    set tap [net_driver [$iterm getNet]]
    if { $tap eq "NULL" || ![string match BUF* [[[$tap getInst] getMaster] getName]] } {
      continue
    }
    set top [[$tap getInst] findITerm A]
    while { 1 } {
      set driver [net_driver [$top getNet]]
      if { $driver eq "NULL" || ![regexp {^(clock_even|clock_close|bank_clock_pad)_[0-9]+$} [[$driver getInst] getName]] } {
        break
      }
      set top [[$driver getInst] findITerm A]
    }
    set above [$top getNet]
    set register_tap [net_driver $above]
    if { $register_tap eq "NULL" || ![feeds_leaves $above] || [[$register_tap getInst] findITerm A] eq "NULL" } {
      continue
    }
    # Climb above the register tap and the clock round's steps in front of it
    set feed [[[$register_tap getInst] findITerm A] getNet]
    while { 1 } {
      set driver [net_driver $feed]
      if { $driver eq "NULL" || ![regexp {^clock_(even|close)_[0-9]+$} [[$driver getInst] getName]] } {
        break
      }
      set feed [[[$driver getInst] findITerm A] getNet]
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    utl::info FLW 1330 [format "%s at %.1f ps hangs on %s: moved with %s in front of its tap to %s (%.1f ps at %s)." \
      $name [get_property [get_pins $name] arrival_max_rise] [$above getName] [[$top getInst] getName] [$feed getName] \
      [get_property [get_pins [[$register_tap getInst] getName]/A] arrival_max_rise] [[$register_tap getInst] getName]]
    $top disconnect
    $top connect $feed
    incr moved
  }
}
utl::info FLW 1331 "$moved bank clock pins moved off register taps."

# Write the change, and have the route give the same nets the rule
write_changes $before $changes
set channel [open $changes a]
puts $channel "set feeds_rule \[\[ord::get_db_block\] findNonDefaultRule [$rule getName]\]"
foreach net $upper {
  puts $channel "\[\[ord::get_db_block\] findNet [$net getName]\] setNonDefaultRule \$feeds_rule"
}
close $channel
