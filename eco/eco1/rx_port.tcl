# rx_port ECO 1: port gate open during frm_rst_n
#
# The patch adds !frm_rst_n_q to port_active in port_clocking, so that the
# port gate passes frm_clk while frm_rst_n is asserted and the settle register
# holds it open for four cycles after. On the routed database this is one new
# OR2 between the old port_active net and the loads of that net (the settle
# register's D pin and the gate's enable OR). Its second input is the QN net
# of the frm_rst_n_q register, which synthesis names port_rst_n. The cell takes
# the place of one fill or decap cell beside the loads, so no other cell moves.
# This step makes the edit and writes the database without the fill and with
# the three nets unrouted; route_held.py routes them and puts the fill back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) 5_route.sdc
set block [ord::get_db_block]

proc eco_fail { message } {
  utl::error FLW 1101 "ECO 1: $message"
}

# Return the net on an instance pin, or fail
proc pin_net { inst_name pin_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    eco_fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    eco_fail "no net on $inst_name/$pin_name"
  }
  return [$iterm getNet]
}

# Find the nets of the change
set gate u_clocking/u_port_gate/u_icg
set settle_first {u_clocking/port_settle_q\[0\]$_DFF_P_}
set reset_register {u_clocking/port_rst_n$_DFF_P_}
set enable_net [pin_net $gate ENA]
set active_net [pin_net $settle_first D]
set reset_low_net [pin_net $reset_register QN]
utl::info FLW 1102 "ECO 1: port_active is [$active_net getName], !frm_rst_n_q is [$reset_low_net getName], the enable is [$enable_net getName]."

# Check that port_active reaches the enable through one OR of the gate's enable
set enable_driver ""
foreach iterm [$enable_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set enable_driver [$iterm getInst]
  }
}
if { $enable_driver eq "" } {
  eco_fail "the enable net has no driver"
}
set moved_loads {}
foreach iterm [$active_net getITerms] {
  if { [$iterm isInputSignal] } {
    set inst [$iterm getInst]
    if { [$inst getName] ne $settle_first && $inst ne $enable_driver } {
      eco_fail "port_active drives [$inst getName], which the patch does not change"
    }
    lappend moved_loads $iterm
  }
}
if { [llength $moved_loads] != 2 } {
  eco_fail "port_active has [llength $moved_loads] loads, expected the settle register and the enable OR"
}

# Keep the fill and decap cells aside, as the release routed before fill
set fill_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [$inst getSourceType]]
  }
}

# Add the OR and move the loads to its output
set master [[ord::get_db] findMaster $::env(ECO_OR_MASTER)]
if { $master eq "NULL" } {
  eco_fail "no master $::env(ECO_OR_MASTER)"
}
set open_net [odb::dbNet_create $block u_clocking/port_open]
set or_inst [odb::dbInst_create $block $master u_clocking/eco1_port_open]
[$or_inst findITerm A] connect $active_net
[$or_inst findITerm B] connect $reset_low_net
[$or_inst findITerm Y] connect $open_net
foreach iterm $moved_loads {
  $iterm disconnect
  $iterm connect $open_net
}

# Take the fill or decap cell of the cell's width closest to the pins it joins
set pin_x 0
set pin_y 0
set pins 0
foreach net [list $active_net $reset_low_net $open_net] {
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] eq $or_inst } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set pin_x [expr { $pin_x + ([$box xMin] + [$box xMax]) / 2 }]
    set pin_y [expr { $pin_y + ([$box yMin] + [$box yMax]) / 2 }]
    incr pins
  }
}
set pin_x [expr { $pin_x / $pins }]
set pin_y [expr { $pin_y / $pins }]
set width [$master getWidth]
set best ""
set best_distance 0
foreach inst [$block getInsts] {
  set spacer [$inst getMaster]
  if { [$spacer getType] ne "CORE_SPACER" || [$spacer getWidth] != $width } {
    continue
  }
  set location [$inst getLocation]
  set distance [expr { abs([lindex $location 0] + $width / 2 - $pin_x) + abs([lindex $location 1] - $pin_y) }]
  if { $best eq "" || $distance < $best_distance } {
    set best $inst
    set best_distance $distance
  }
}
if { $best eq "" } {
  eco_fail "no fill or decap cell of width $width"
}
set location [$best getLocation]
set orient [$best getOrient]
set replaced [$best getName]
utl::info FLW 1103 "ECO 1: [$or_inst getName] takes the place of $replaced ([[$best getMaster] getName]) at $location, [expr { $best_distance / 1000.0 }] um from its pins."
foreach fill $fill_cells {
  odb::dbInst_destroy [$block findInst [lindex $fill 0]]
}
$or_inst setOrient $orient
$or_inst setLocation {*}$location
$or_inst setPlacementStatus PLACED
global_connect

# Write the fill list and the nets to route for the routing step
set fill_file [open $::env(RESULTS_DIR)/eco1_fill.tsv w]
foreach fill $fill_cells {
  lassign $fill name master_name location orient status source
  if { $name ne $replaced } {
    puts $fill_file [join [list $name $master_name {*}$location $orient $status $source] "\t"]
  }
}
close $fill_file
set nets_file [open $::env(RESULTS_DIR)/eco1_nets.txt w]
foreach net [list $active_net $reset_low_net $open_net] {
  puts $nets_file [$net getName]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
close $nets_file
utl::info FLW 1104 "ECO 1: 1 cell added, [llength $fill_cells] fill and decap cells set aside, 3 nets to route."
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route_edit.odb
