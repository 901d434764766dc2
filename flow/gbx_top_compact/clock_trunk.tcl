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
