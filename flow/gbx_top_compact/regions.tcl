# gbx_top_compact unit fences

# Return the leaf instances whose names match one of the patterns and not the exclusion
proc gbx::leaves { patterns { exclude {^$} } } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] || [regexp $exclude [$inst getName]] } {
      continue
    }
    foreach pattern $patterns {
      if { [regexp $pattern [$inst getName]] } {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Fence a unit into a box given in um, and report how full the box is
proc gbx::fence { name patterns lx ly ux uy { exclude {^$} } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members [gbx::leaves $patterns $exclude]
  if { $members == {} } {
    utl::error FLW 921 "Fence $name matches no instance."
  }

  # Snap the box inwards to sites and rows, or cells on its edge fail the region check
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [gbx::um [$site getWidth]]
  set row_height [gbx::um [$site getHeight]]
  set lx [expr { ceil($lx / $site_width - 1e-6) * $site_width }]
  set ux [expr { floor($ux / $site_width + 1e-6) * $site_width }]
  set ly [expr { ceil($ly / $row_height - 1e-6) * $row_height }]
  set uy [expr { floor($uy / $row_height + 1e-6) * $row_height }]

  # Stop on an overlap with a fence made before, which detailed placement would only find at its end
  foreach other [$block getRegions] {
    foreach box [$other getBoundaries] {
      if { $lx < [gbx::um [$box xMax]] && [gbx::um [$box xMin]] < $ux
           && $ly < [gbx::um [$box yMax]] && [gbx::um [$box yMin]] < $uy } {
        utl::error FLW 923 "Fence $name overlaps fence [$other getName]."
      }
    }
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr { round($lx * $dbu) }] [expr { round($ly * $dbu) }] \
    [expr { round($ux * $dbu) }] [expr { round($uy * $dbu) }]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr { $area + [gbx::um [$master getWidth]] * [gbx::um [$master getHeight]] }]
  }
  set fill [expr { 100.0 * $area / (($ux - $lx) * ($uy - $ly)) }]
  puts [format "gbx_top_compact: fence %-14s %5d cells %8.1f um2 in %6.1f x %5.1f um, %4.1f%% full" \
    $name [llength $members] $area [expr { $ux - $lx }] [expr { $uy - $ly }] $fill]
  if { $fill > 60.0 } {
    utl::error FLW 922 "Fence $name is too full for the tree and repair buffers."
  }
}

# gearbox_in has no fence, as in gbx_top, and settles in the strip between
# the partitions and the bank row

# Fence gearbox_out between the bank row and the framers
# Its south edge stands on the row boundary 4.40 um above the bank row, so that
# the crossbar's stage 1, which reads the banks' read data pins at the row's
# north edge, has 12 rows (3.24 um) beside the bank halo. gearbox_out keeps 29
# rows, about 20% full.
gbx::fence gearbox_out {^u_gearbox_out/} \
  [expr { $gbx::field_lx - 2.0 }] [expr { $gbx::field_uy + 4.40 }] \
  $gbx::field_ux [expr { $gbx::framer_ly - 0.54 }]

# Fence frame_timing and top_clocking in the gap between the halves of the bank row
# The divider gate stays out, since the clock tree step moves it to the hub.
set centre_lx [expr { [gbx::pair_x 3] + $gbx::pair_width + 2.16 }]
set centre_ux [expr { [gbx::pair_x 4] - 2.16 }]
gbx::fence field_centre {^u_frame_timing/ ^u_top_clocking/} \
  $centre_lx $gbx::field_ly $centre_ux $gbx::field_uy {u_divider_gate}

# Fence reg_port and the SYSREF capture at the west edge, beside their pins
# Leave a 10.8 um strip along the edge for the port buffers, which join no fence.
gbx::fence west_edge {^u_reg_port/ ^u_sysref_rx/ ^u_sysref_tx/} \
  [expr { $gbx::core_lx + 10.8 }] $gbx::field_ly [expr { $gbx::field_lx - 4.0 }] \
  [expr { $gbx::framer_ly - 0.54 }]
