# gbx_top_compact clock trunk

source $::env(FLOW_DIR)/gbx_top/clock_trunk.tcl

# Keep a north row for the partition tree's long legs
# The gearbox_in strip, where gbx_top runs them, holds the crossbar here, and
# global routing sent them up over the banks to free M6 near the die's north
# edge (run 24: 199 um designed, 411 um routed from the root).
set ::clock_port_north_row [north_row $north_low $row_step 2]

# Lay the partition tree from the centre of the partition row
# gbx_top roots this tree at the hub, which stands 11.6 um east of the row's
# centre here, so the west leg took a second buffer and the halves landed
# 31.8 ps apart (run 23). The partitions share one pitch and orientation, so a
# root at the centre of their frm_clk pins gives two mirror-image halves. The
# root and halves stand on the north row, the quarters in the strip beside
# their two pins, which each quarter drives itself.
rename lay_balanced_tree lay_balanced_tree_split

proc lay_balanced_tree { input_net point loads master spacing prefix } {
  if { $prefix ne "clock_port" } {
    return [lay_balanced_tree_split $input_net $point $loads $master $spacing $prefix]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ordered {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend ordered [list [expr { $x / double($dbu) }] $iterm]
  }
  set ordered [lsort -real -index 0 $ordered]
  if { [llength $ordered] != 8 } {
    utl::error FLW 1100 "The partition tree expects 8 frm_clk pins, not [llength $ordered]."
  }
  set row_y $::clock_port_north_row
  set strip_y [lindex $point 1]
  set centre_x [expr { ([lindex $ordered 0 0] + [lindex $ordered end 0]) / 2.0 }]
  set root_net [add_clock_buffer $input_net $master ${prefix}_root $centre_x $row_y]
  utl::info FLW 1101 [format "Partition tree rooted at %.2f %.2f um, between frm_clk pins at %.2f and %.2f um, quarters at %.2f um." \
    $centre_x $row_y [lindex $ordered 0 0] [lindex $ordered end 0] $strip_y]

  # Lay two halves of four pins and four quarters of two
  foreach half {0 1} {
    set half_pins [lrange $ordered [expr { $half * 4 }] [expr { $half * 4 + 3 }]]
    set half_x [expr { ([lindex $half_pins 0 0] + [lindex $half_pins end 0]) / 2.0 }]
    set half_net [add_clock_buffer $root_net $master ${prefix}_${half}_0 $half_x $row_y]
    foreach quarter {0 1} {
      set pins [lrange $half_pins [expr { $quarter * 2 }] [expr { $quarter * 2 + 1 }]]
      set quarter_x [expr { ([lindex $pins 0 0] + [lindex $pins 1 0]) / 2.0 }]
      set quarter_net [add_clock_buffer $half_net $master ${prefix}_${half}_quarter_$quarter $quarter_x $strip_y]
      foreach entry $pins {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $quarter_net
      }
      utl::info FLW 1104 [format "Quarter %d.%d at %.2f um: %s." $half $quarter $quarter_x \
        [lmap entry $pins { [[lindex $entry 1] getInst] getName }]]
    }
  }
}

# Stand the data-path tree's halves and quarters on a north row
# gbx_top lays them on the row through the centre of the data-path registers,
# here the bank row's middle, whose M6 the crossbar fills. In run 25 global
# routing took dev_clk_dp up to the die's north edge and back (190.0 um
# designed, 269.0 um routed), and the halves and quarters 1.14 to 1.30 times
# their design. A row of their own above the gearbox_out fence gives their
# long legs free M6, and the taps drop to the bank row on M7.
set dp_row [north_row $north_low $row_step 5]
if { $dp_row > $core_uy - 0.5 } {
  utl::error FLW 1106 [format "No room for the data-path tree's row at %.2f um under the core's top %.2f um." \
    $dp_row $core_uy]
}
set moved {}
foreach inst [$block getInsts] {
  if { [regexp {^clock_dp_(half|quarter)_[0-9]+$} [$inst getName]] } {
    set box [$inst getBBox]
    place_at $inst [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] $dp_row
    lappend moved [$inst getName]
  }
}
if { [llength $moved] != 6 } {
  utl::error FLW 1107 "Expected 2 halves and 4 quarters of the data-path tree, found: $moved"
}
utl::info FLW 1108 [format "Data-path tree's halves and quarters on the row at %.2f um: %s" $dp_row [lsort $moved]]

# Run scan_clk from the east pin to the west edge on a north row
# gbx_top runs it along the gearbox_in strip, which the crossbar fills here. In
# run 25 its nets there routed up to 2.94 times their design on the strip's M6.
# Only its buffers on the strip's row move. The partitions' scan_clk tree keeps
# its row beside their pins.
set scan_north_row [north_row $north_low $row_step 6]
if { $scan_north_row > $core_uy - 0.5 } {
  utl::error FLW 1109 [format "No room for scan_clk's row at %.2f um under the core's top %.2f um." \
    $scan_north_row $core_uy]
}
set moved 0
foreach inst [$block getInsts] {
  if { [regexp {^clock_scan_[0-9]+$} [$inst getName]] } {
    set box [$inst getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    if { abs($y - $scan_row) < 0.5 } {
      place_at $inst [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] $scan_north_row
      incr moved
    }
  }
}
utl::info FLW 1110 [format "Moved %d scan_clk buffers from the strip's row at %.2f um to the row at %.2f um." \
  $moved $scan_row $scan_north_row]
