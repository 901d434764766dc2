# gbx_top channels beside the partitions

namespace eval gbx {}

proc gbx::microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Return the partition instances ordered west to east
proc gbx::partitions { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "rx_port" } {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  if { [llength $found] != 8 } {
    utl::error FLW 931 "Expected 8 rx_port instances, found [llength $found]."
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Return the free columns beside the partitions as boxes in database units,
# as tall as the partitions. The strip below them holds the RX port buffers.
proc gbx::channel_boxes { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set ports [gbx::partitions]
  set bottom [[[lindex $ports 0] getBBox] yMin]
  set top [[[lindex $ports 0] getBBox] yMax]
  set boxes {}
  set west [$core xMin]
  foreach port $ports {
    set box [$port getBBox]
    if { [$box xMin] > $west } {
      lappend boxes [list $west $bottom [$box xMin] $top]
    }
    set west [$box xMax]
  }
  if { [$core xMax] > $west } {
    lappend boxes [list $west $bottom [$core xMax] $top]
  }
  return $boxes
}

# Move every movable cell that stands in a channel up to the band at the same
# x, for detailed placement to legalize. Buffers left at mid-height were joined
# across the partitions, where M2 to M6 are blocked and M7 runs north to south,
# and global routing overflowed. Placement blockages don't serve: the channel
# rows hold fixed taps and end caps, which then fail check_placement
# (DPL-0033), and in global placement they stopped the fenced regions (GPL-0305).
proc gbx::lift_from_channels { } {
  set block [ord::get_db_block]
  set boxes [gbx::channel_boxes]
  set lifted 0
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
      continue
    }
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box lx ly ux uy
      if { [$cell xMax] > $lx && [$cell xMin] < $ux && [$cell yMax] > $ly && [$cell yMin] < $uy } {
        set x [expr { min(max([$cell xMin], $lx), $ux - [$cell getDX]) }]
        $inst setLocation $x $uy
        incr lifted
        break
      }
    }
  }
  utl::info FLW 933 "Lifted $lifted cells from the channels to the band."
  return $lifted
}

# Stop if any routing guide on M1 to M6 runs through a partition. Those layers
# are blocked there, so such a guide is either overflow or a detour that
# detailed routing can't follow. A guide may reach two GCells into the
# outline, as the pin access at the edge does.
proc gbx::check_guides_clear_of_partitions { } {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if { $grid eq "NULL" } {
    utl::error FLW 939 "No global routing grid to check against the partitions."
  }
  set grid_x [$grid getGridX]
  set margin [expr { 2 * ([lindex $grid_x 1] - [lindex $grid_x 0]) }]
  set inner {}
  foreach port [gbx::partitions] {
    set box [$port getBBox]
    lappend inner [list [$port getName] [expr { [$box xMin] + $margin }] [expr { [$box yMin] + $margin }] \
      [expr { [$box xMax] - $margin }] [expr { [$box yMax] - $margin }]]
  }
  set crossings 0
  set checked 0
  foreach net [$block getNets] {
    if { [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND" } {
      continue
    }
    foreach guide [$net getGuides] {
      incr checked
      set layer [[$guide getLayer] getName]
      if { [lsearch -exact {M1 M2 M3 M4 M5 M6} $layer] < 0 } {
        continue
      }
      set box [$guide getBox]
      foreach entry $inner {
        lassign $entry name lx ly ux uy
        if { [$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy } {
          if { $crossings < 20 } {
            utl::warn FLW 935 [format "Net %s runs on %s through %s at %.2f %.2f to %.2f %.2f um." \
              [$net getName] $layer $name [gbx::microns [$box xMin]] [gbx::microns [$box yMin]] \
              [gbx::microns [$box xMax]] [gbx::microns [$box yMax]]]
          }
          incr crossings
        }
      }
    }
  }
  if { $checked == 0 } {
    utl::error FLW 936 "No routing guides to check."
  }
  if { $crossings > 0 } {
    utl::error FLW 937 "$crossings routing guides run through a partition."
  }
  utl::info FLW 938 "None of $checked routing guides runs through a partition."
}
