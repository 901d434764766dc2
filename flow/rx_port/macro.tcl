# rx_port buffer placement

source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/lib/netlist.tcl

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# Find the two buffers and tell the lanes apart by the clock on their write port
set buffers [instances_of_master fakeregfile_32x46]
if { [llength $buffers] != 2 } {
  utl::error FLW 720 "Expected two fakeregfile_32x46, found [llength $buffers]."
}
set lane_buffers {}
foreach lane {0 1} {
  set match {}
  foreach inst $buffers {
    set roots [clock_roots [[$inst findITerm wclk] getNet] {rx_lclk_0 rx_lclk_1}]
    if { $roots eq [list rx_lclk_$lane] } {
      lappend match $inst
    }
  }
  if { [llength $match] != 1 } {
    utl::error FLW 721 "No single buffer written on rx_lclk_$lane."
  }
  lappend lane_buffers [lindex $match 0]
}

# Stand both buffers 20 rows below the north edge, against the west and east edges.
# Flush edges leave no short rows outside them, and the pins face the read logic in between.
set setback 5.4
set keepout 1.08
set macro_width [expr { [[[lindex $lane_buffers 0] getMaster] getWidth] / double($dbu) }]
set macro_height [expr { [[[lindex $lane_buffers 0] getMaster] getHeight] / double($dbu) }]
set bottom [expr { $core_top - $setback - $macro_height }]

place_macro_at [lindex $lane_buffers 0] $core_left $bottom MY
place_macro_at [lindex $lane_buffers 1] [expr { $core_right - $macro_width }] $bottom R0

foreach inst $lane_buffers {
  add_macro_keepout $inst $keepout
}
