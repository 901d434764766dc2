# gbx_top_compact pin placement

# Return the port names of a bus in bit order, or the scalar port itself
proc gbx::bus { name } {
  set block [ord::get_db_block]
  if { [$block findBTerm $name] != "NULL" } {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${name}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit] } {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  if { $bits == {} } {
    utl::error FLW 911 "No port $name."
  }
  set names {}
  foreach entry [lsort -integer -index 0 $bits] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# Place a list of ports along the west or east edge, centred on y
proc gbx::place_side { names side center_y pitch } {
  if { $side == "west" } {
    set x 0.0
  } else {
    set x $gbx::die_ux
  }
  set y [expr { $center_y + ($pitch * ([llength $names] - 1)) / 2.0 }]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} \
      -force_to_die_boundary
    set y [expr { $y - $pitch }]
  }
}

set block [ord::get_db_block]
set band_center [expr { ($gbx::band_ly + $gbx::core_uy) / 2.0 }]

# Put each RX pin right below the partition pin that it feeds
set south_count 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^rx_(data|lclk|rst_n)_[0-9]+} [$bterm getName]] } {
    continue
  }
  set target NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "rx_port" } {
      set target $iterm
    }
  }
  if { $target == "NULL" } {
    utl::error FLW 912 "Port [$bterm getName] reaches no rx_port pin."
  }
  set mpin [lindex [[$target getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  set box [$target getBBox]
  set x [gbx::um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0.0] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  incr south_count
}
puts "gbx_top_compact: $south_count RX pins placed under their partition pins"

# Put each TX lane over its own column, with tx_frm_clk at the centre
# At gbx_top's 0.672 um, lane 0's 66 pins would start off the die, since
# the row now starts 1.2 um from the west edge.
set tx_pitch 0.576
for { set lane 0 } { $lane < 8 } { incr lane } {
  set names [gbx::bus tx_data_$lane]
  set center [expr { [gbx::column_x $lane] + $gbx::port_width / 2.0 }]
  set x [expr { $center - $tx_pitch * ([llength $names] - 1) / 2.0 }]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $gbx::die_uy] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    set x [expr { $x + $tx_pitch }]
  }
}
place_pin -pin_name tx_frm_clk -layer M5 -location [list [expr { $gbx::die_ux / 2.0 }] $gbx::die_uy] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# Put the clock, SYSREF, SYNC~ and register pins on the west edge, dev_clk mid-band
# The 93 pins span 53 um at 0.576 um, inside the 62.9 um band.
set west {}
foreach name {sync_n reg_ack reg_rdata sysref_tx dev_clk sysref_rx dev_rst_n cfg_clk cfg_rst_n
  reg_req reg_write reg_addr reg_wdata} {
  lappend west {*}[gbx::bus $name]
}
gbx::place_side $west west $band_center 0.576

# Put the scan pins on the east edge
set east {}
foreach name {scan_clk scan_mode scan_en scan_in scan_out} {
  lappend east {*}[gbx::bus $name]
}
gbx::place_side $east east $band_center 0.768

# Stop on any port left without a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" && [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { $unplaced != {} } {
  utl::error FLW 913 "Ports without a place: [lrange $unplaced 0 9]"
}
puts "gbx_top_compact: [llength [$block getBTerms]] ports placed"
