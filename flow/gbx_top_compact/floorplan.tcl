# gbx_top_compact floorplan

namespace eval gbx {}

# Return the instances of one master, ordered by the last index in their names
proc gbx::instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
      if { $numbers == {} } {
        utl::error FLW 901 "No index in instance name [$inst getName]."
      }
      lappend found [list [lindex $numbers end] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc gbx::index_of { name } {
  return [lindex [regexp -all -inline {[0-9]+} $name] end]
}

proc gbx::um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Read the die and core
set block [ord::get_db_block]
set core [$block getCoreArea]
set gbx::core_lx [gbx::um [$core xMin]]
set gbx::core_ly [gbx::um [$core yMin]]
set gbx::core_ux [gbx::um [$core xMax]]
set gbx::core_uy [gbx::um [$core yMax]]
set die [$block getDieArea]
set gbx::die_ux [gbx::um [$die xMax]]
set gbx::die_uy [gbx::um [$die yMax]]

# Partition row as in gbx_top, on the M5 pitch, channels at most 12 um
set m5_pitch [gbx::um [[[ord::get_db_tech] findLayer M5] getPitch]]
set gbx::ports [gbx::instances_of rx_port]
if { [llength $gbx::ports] != 8 } {
  utl::error FLW 902 "Expected 8 rx_port instances, found [llength $gbx::ports]."
}
set port_master [[lindex $gbx::ports 0] getMaster]
set gbx::port_width [gbx::um [$port_master getWidth]]
set gbx::port_height [gbx::um [$port_master getHeight]]
set port_pitch [expr { floor(($gbx::port_width + 12.0) / $m5_pitch + 1e-6) * $m5_pitch }]
set gbx::channel [expr { $port_pitch - $gbx::port_width }]
set row_width [expr { 8 * $gbx::port_width + 7 * $gbx::channel }]
set gbx::port_x0 [expr { round(($gbx::die_ux - $row_width) / 2.0 / $m5_pitch) * $m5_pitch }]
if { $gbx::port_x0 < $gbx::core_lx || $gbx::port_x0 + $row_width > $gbx::core_ux } {
  utl::error FLW 905 "The partition row does not fit inside the core."
}
set gbx::south_strip 5.4
set gbx::port_y [expr { $gbx::core_ly + $gbx::south_strip }]
set gbx::band_ly [expr { $gbx::port_y + $gbx::port_height }]
puts "gbx_top_compact: partition row [format %.3f $row_width] um wide from x [format %.3f $gbx::port_x0], channels [format %.3f $gbx::channel] um, band from [format %.2f $gbx::band_ly] to [format %.2f $gbx::core_uy] um"

# Column of partition p, in lane order west to east
proc gbx::column_x { p } {
  return [expr { $gbx::port_x0 + $p * ($gbx::port_width + $gbx::channel) }]
}

# Bank row: eight pairs in lane order, each pair facing a 16 um logic channel
# The row splits after pair 3, and the gap between the halves holds
# frame_timing and top_clocking, where the clock hub stands.
set gbx::bank_channel 16.0
set gbx::pair_gap 4.32
set gbx::centre_gap 30.0
set gbx::east_strip 10.8
set gbx::gearbox_in_height 14.04
set gbx::banks [gbx::instances_of fakeregfile_64x64]
if { [llength $gbx::banks] != 16 } {
  utl::error FLW 903 "Expected 16 fakeregfile_64x64 banks, found [llength $gbx::banks]."
}
set bank_master [[lindex $gbx::banks 0] getMaster]
set gbx::bank_width [gbx::um [$bank_master getWidth]]
set gbx::bank_height [gbx::um [$bank_master getHeight]]
set gbx::pair_width [expr { 2 * $gbx::bank_width + $gbx::bank_channel }]
set gbx::half_width [expr { 4 * $gbx::pair_width + 3 * $gbx::pair_gap }]
set gbx::field_width [expr { 2 * $gbx::half_width + $gbx::centre_gap }]
set gbx::field_ux [expr { floor(($gbx::core_ux - $gbx::east_strip) / $m5_pitch) * $m5_pitch }]
set gbx::field_lx [expr { $gbx::field_ux - $gbx::field_width }]
set gbx::field_ly [expr { $gbx::band_ly + $gbx::gearbox_in_height }]
set gbx::field_uy [expr { $gbx::field_ly + $gbx::bank_height }]
puts "gbx_top_compact: bank row [format %.2f $gbx::field_lx] [format %.2f $gbx::field_ly] [format %.2f $gbx::field_ux] [format %.2f $gbx::field_uy]"

# Lower-left x of pair k
proc gbx::pair_x { k } {
  set x [expr { $gbx::field_lx + $k * ($gbx::pair_width + $gbx::pair_gap) }]
  if { $k >= 4 } {
    set x [expr { $x - $gbx::pair_gap + $gbx::centre_gap }]
  }
  return $x
}

# North rows: gearbox_out above the banks, framers along the edge
set gbx::framer_height 8.1
set gbx::framer_ly [expr { $gbx::core_uy - $gbx::framer_height }]
if { $gbx::framer_ly - $gbx::field_uy < 8.0 } {
  utl::error FLW 904 "No room for gearbox_out between the bank row and the framers."
}

# The fences follow in the post-floorplan step, once the scan flops are swapped in
source $::env(BLOCK_DIR)/macros.tcl
source $::env(BLOCK_DIR)/io.tcl
