# gbx_top after the clock tree

source $::env(FLOW_DIR)/lib/cts.tcl
source $::env(BLOCK_DIR)/clock_taps.tcl
source $::env(BLOCK_DIR)/channels.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Feed the framer gate from frm_clk beside it at the hub
set framer [$block findInst u_top_clocking/u_framer_gate/u_icg]
[$framer findITerm CLK] connect [$block findNet $::framer_root]

# Take out any delay buffers in front of the gates
bypass_delay_buffers u_top_clocking/u_divider_gate/u_icg
bypass_delay_buffers u_top_clocking/u_framer_gate/u_icg
bypass_delay_buffers u_top_clocking/u_datapath_gate/u_icg

# Give the upper levels of the built trees the trunk's rule
set upper 0
foreach name {dev_clk_dp frm_clk_tx cfg_clk_branch} {
  lassign [walk_tree [$block findNet $name]] nets sinks
  foreach net $nets {
    if { [is_upper_clock $net] } {
      $net setSigType CLOCK
      $net setNonDefaultRule $::clock_ndr
      incr upper
    }
  }
}
utl::info FLW 956 "Gave $upper upper tree nets the rule [$::clock_ndr getName]."

# Time from the built tree, with the port budgets moved to the mean arrivals
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
set tree_roots {dev_clk_free dev_clk_dp frm_clk_own frm_clk_tx cfg_clk_branch}
estimate_parasitics -placement
foreach pin {u_top_clocking/u_datapath_gate/u_icg/CLK u_top_clocking/u_divider_gate/u_icg/GCLK
  u_top_clocking/u_framer_gate/u_icg/CLK clock_free_0/A clock_frame_0/A} {
  utl::info FLW 952 [format "%s at %.1f ps." $pin [get_property [get_pins $pin] arrival_max_rise]]
}
report_tree_arrivals $tree_roots

# Clock each bank about 40 ps ahead of its registers. A BUFx12f tap with its
# own delay is about 20 ps, and the wire to it about 0.3 ps an um at SS. Taps
# that still come early are held back by BUFx2 pads.
set ::macro_clocks $::bank_clocks
attach_clock_taps 40 20 0.3 BUFx12f_ASAP7_75t_L 40 BUFx2_ASAP7_75t_L
foreach inst [$block getInsts] {
  if { [string match clock_tap_* [$inst getName]] || [string match clock_pad_* [$inst getName]] } {
    $inst rename bank_[$inst getName]
    [[$inst getFirstOutput] getNet] rename bank_[[[$inst getFirstOutput] getNet] getName]
  }
}

# Feed the partitions' frm_clk pins from the hub by a balanced tree along its
# row in the band above the partitions
set port_pins {}
foreach entry $::port_clocks {
  lappend port_pins [[$block findInst [lindex $entry 0]] findITerm frm_clk]
}
lay_balanced_tree [$block findNet frm_clk] [list [lindex $::clock_hub 0] $::clock_port_row] $port_pins \
  [[ord::get_db] findMaster $::env(CLOCK_TRUNK_MASTER)] $::env(CLOCK_PORT_SPACING) clock_port

# Balance the branches by their first buffers. The ungated registers, frm_clk's
# own registers and the partitions' registers, which sit a partition's gate and
# tree behind their pins, all meet the data-path tree.
proc branch_pins { root_name } {
  lassign [walk_tree [[ord::get_db_block] findNet $root_name]] nets sinks
  return [lmap sink $sinks { tap_pin_name $sink }]
}
estimate_parasitics -placement
set data_mean [mean_arrival [branch_pins dev_clk_dp]]
set framer_mean [mean_arrival [branch_pins frm_clk_tx]]
set frame_target $data_mean
utl::info FLW 954 [format "Data-path registers at %.1f ps, framers at %.1f ps, frm_clk target %.1f ps." \
  $data_mean $framer_mean $frame_target]
set leaf_master $::env(CLOCK_LEAF_MASTER)
balance_branch clock_free_hold [list [[$block findInst clock_free_0] findITerm A]] [branch_pins dev_clk_free] \
  $data_mean $leaf_master
balance_branch clock_frame_hold [list [[$block findInst clock_frame_0] findITerm A]] [branch_pins frm_clk_own] \
  $frame_target $leaf_master
balance_branch clock_port_hold [list [[$block findInst clock_port_0_0] findITerm A] [[$block findInst clock_port_1_0] findITerm A]] \
  [lmap entry $::port_clocks { format %s/frm_clk [lindex $entry 0] }] [expr { $frame_target - $::env(CLOCK_PORT_INSIDE) }] $leaf_master

# Bring cfg_clk's registers level with the data-path registers in shift. Each
# is counted from its own scan mux, since scan_clk drives both muxes there.
proc mux_output { buffer_name } {
  set driver [net_driver [[[[ord::get_db_block] findInst $buffer_name] findITerm A] getNet]]
  while { [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  return [tap_pin_name $driver]
}
set dev_root [mux_output clock_mux_0]
set cfg_root [mux_output clock_cfg_out_0]
set cfg_target [expr { [get_property [get_pins $cfg_root] arrival_max_rise] + $data_mean \
  - [get_property [get_pins $dev_root] arrival_max_rise] }]
balance_branch clock_cfg_hold [list [[$block findInst clock_cfg_0] findITerm A]] [branch_pins cfg_clk_branch] \
  $cfg_target $leaf_master

# Hang the SYSREF registers on one leaf, level with the mean dev_clk register arrival
set dev_arrivals {}
foreach name {dev_clk_free dev_clk_dp} {
  lassign [walk_tree [$block findNet $name]] nets sinks
  if { $name eq "dev_clk_free" } {
    set free_nets $nets
  }
  foreach sink $sinks {
    lappend dev_arrivals [get_property [get_pins [tap_pin_name $sink]] arrival_max_rise]
  }
}
set dev_mean [expr { [tcl::mathop::+ {*}$dev_arrivals] / [llength $dev_arrivals] }]
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set leaf [odb::dbInst_create $block $leaf_master sysref_leaf]
set leaf_net [odb::dbNet_create $block sysref_leaf_net]
$leaf_net setSigType CLOCK
[$leaf getFirstOutput] connect $leaf_net
set sum_x 0
set sum_y 0
foreach entry $::sysref_clocks {
  set iterm [[$block findInst [lindex $entry 0]] findITerm CLK]
  $iterm connect $leaf_net
  lassign [$iterm getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set leaf_x [expr { $sum_x / [llength $::sysref_clocks] }]
set leaf_y [expr { $sum_y / [llength $::sysref_clocks] }]
$leaf setLocation $leaf_x $leaf_y
$leaf setPlacementStatus PLACED
set target $dev_mean
for { set round 0 } { $round < 2 } { incr round } {
  set best ""
  set best_miss 0.0
  foreach net $free_nets {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr { (abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu) }]
    set arrival [get_property [get_pins [tap_pin_name $driver]] arrival_max_rise]
    set miss [expr { abs($arrival + 18.0 + 0.3 * $distance - $target) }]
    if { $best eq "" || $miss < $best_miss } {
      set best $net
      set best_miss $miss
    }
  }
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  set arrival [get_property [get_pins [lindex $::sysref_clocks 0 0]/CLK] arrival_max_rise]
  set target [expr { $target - ($arrival - $dev_mean) }]
  utl::info FLW 949 [format "SYSREF leaf on %s: registers at %.1f ps, dev_clk mean %.1f ps." \
    [$best getName] $arrival $dev_mean]
}

# Leave scan_en free, so that the shift paths of the chains get hold repair too
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# Report the branches and the partitions' pins
estimate_parasitics -placement
report_tree_arrivals $tree_roots
foreach entry $::port_clocks {
  set pin [get_pins [lindex $entry 0]/frm_clk]
  utl::info FLW 950 [format "%s/frm_clk at %.1f ps." [lindex $entry 0] [get_property $pin arrival_max_rise]]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup. Hold is repaired in a session of its own with the fast corner
# alone, since with both corners loaded frm_clk takes the slow corner's latency
# up to the divider at the fast one too.
repair_timing_helper -setup
gbx::lift_from_channels
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree_arrivals $tree_roots
report_worst_slack -max
report_worst_slack -min

# List the setup-critical nets, which the hold sessions after this leave alone
source $::env(BLOCK_DIR)/critical.tcl
write_critical_nets $::env(RESULTS_DIR)/4_critical.tcl $::env(CRITICAL_SLACK)
