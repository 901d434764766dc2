# gbx_top floorplan

namespace eval gbx {}

# Return the instances of one master, ordered by the last index in their names
proc gbx::instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [list [gbx::index_of [$inst getName]] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc gbx::index_of { name } {
  set numbers [regexp -all -inline {[0-9]+} $name]
  if { $numbers == {} } {
    utl::error FLW 901 "No index in instance name $name."
  }
  return [lindex $numbers end]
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

# Partition row: eight rx_port along the south edge, 12 um channels at most
# Keep the partition pitch on the M5 track pitch, so that every copy has its
# pins on the top's tracks.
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
# Leave a strip of rows under the partitions for the RX port buffers. With the
# partitions on the core edge, every RX wire had to run sideways to a buffer in
# a channel through the 1 um under them, and global routing overflowed there.
set gbx::south_strip 5.4
set gbx::port_y [expr { $gbx::core_ly + $gbx::south_strip }]
set gbx::band_ly [expr { $gbx::port_y + $gbx::port_height }]
puts "gbx_top: partition row [format %.3f $row_width] um wide, channels [format %.3f $gbx::channel] um, band from [format %.2f $gbx::band_ly] to [format %.2f $gbx::core_uy] um"

# Column of partition p, in lane order west to east
proc gbx::column_x { p } {
  return [expr { $gbx::port_x0 + $p * ($gbx::port_width + $gbx::channel) }]
}

# Bank field: four groups of four banks, 24 um channels, in the middle of the band
set gbx::bank_channel 24.0
set gbx::group_gap 12.0
set gbx::row_gap 2.16
set gbx::gearbox_in_height 14.04
set gbx::banks [gbx::instances_of fakeregfile_64x64]
if { [llength $gbx::banks] != 16 } {
  utl::error FLW 903 "Expected 16 fakeregfile_64x64 banks, found [llength $gbx::banks]."
}
set bank_master [[lindex $gbx::banks 0] getMaster]
set gbx::bank_width [gbx::um [$bank_master getWidth]]
set gbx::bank_height [gbx::um [$bank_master getHeight]]
set gbx::group_width [expr { 2 * $gbx::bank_width + $gbx::bank_channel }]
set gbx::field_width [expr { 4 * $gbx::group_width + 3 * $gbx::group_gap }]
set gbx::field_lx [expr { ($gbx::die_ux - $gbx::field_width) / 2.0 }]
set gbx::field_ux [expr { $gbx::field_lx + $gbx::field_width }]
set gbx::field_ly [expr { $gbx::band_ly + $gbx::gearbox_in_height }]
set gbx::field_uy [expr { $gbx::field_ly + 2 * $gbx::bank_height + $gbx::row_gap }]
puts "gbx_top: bank field [format %.2f $gbx::field_lx] [format %.2f $gbx::field_ly] [format %.2f $gbx::field_ux] [format %.2f $gbx::field_uy]"

# North rows: gearbox_out above the field, framers along the edge
set gbx::framer_height 8.1
set gbx::framer_ly [expr { $gbx::core_uy - $gbx::framer_height }]
if { $gbx::framer_ly - $gbx::field_uy < 5.0 } {
  utl::error FLW 904 "No room for gearbox_out between the bank field and the framers."
}

# The fences follow in the post-floorplan step, once the scan flops are swapped in
set block_dir $::env(BLOCK_DIR)
source $block_dir/macros.tcl
source $block_dir/io.tcl
