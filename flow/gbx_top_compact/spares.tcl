# gbx_top_compact spare gates

namespace eval spares {
  variable keepouts {}
  variable fences {}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set spares::grid [list [$core xMin] [$core yMin] [$site getWidth] [$site getHeight]]

proc spares::um { value } {
  return [format %.2f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

# Round a point in dbu down or up to the site and row grid
proc spares::snap { x y direction } {
  variable grid
  lassign $grid origin_x origin_y step_x step_y
  set columns [expr { ($x - $origin_x) / double($step_x) }]
  set rows [expr { ($y - $origin_y) / double($step_y) }]
  if { $direction eq "up" } {
    set columns [expr { ceil($columns - 1e-6) }]
    set rows [expr { ceil($rows - 1e-6) }]
  } else {
    set columns [expr { floor($columns + 1e-6) }]
    set rows [expr { floor($rows + 1e-6) }]
  }
  return [list [expr { $origin_x + round($columns) * $step_x }] [expr { $origin_y + round($rows) * $step_y }]]
}

proc spares::overlaps { lx ly ux uy box } {
  lassign $box box_lx box_ly box_ux box_uy
  return [expr { $lx < $box_ux && $box_lx < $ux && $ly < $box_uy && $box_ly < $uy }]
}

# Return the nearest grid spot that takes a box of width by height out of an area
proc spares::step_out { lx ly width height area } {
  variable band
  variable keepouts
  lassign $area area_lx area_ly area_ux area_uy
  lassign $band band_lx band_ly band_ux band_uy
  set candidates {}
  lappend candidates [lindex [spares::snap [expr { $area_lx - $width }] $ly down] 0] $ly
  lappend candidates [lindex [spares::snap $area_ux $ly up] 0] $ly
  lappend candidates $lx [lindex [spares::snap $lx [expr { $area_ly - $height }] down] 1]
  lappend candidates $lx [lindex [spares::snap $lx $area_uy up] 1]
  set best {}
  foreach { x y } $candidates {
    if { $x < $band_lx || $x + $width > $band_ux || $y < $band_ly || $y + $height > $band_uy } {
      continue
    }

    # Skip a spot in another macro's halo, since a gap narrower than a cluster
    # between two banks would send the cluster back and forth
    set blocked 0
    foreach keepout $keepouts {
      if { $keepout ne $area && [spares::overlaps $x $y [expr { $x + $width }] [expr { $y + $height }] $keepout] } {
        set blocked 1
        break
      }
    }
    if { $blocked } {
      continue
    }
    set distance [expr { abs($x - $lx) + abs($y - $ly) }]
    if { $best eq {} || $distance < [lindex $best 0] } {
      set best [list $distance $x $y]
    }
  }
  if { $best eq {} } {
    utl::error FLW 1205 "No free spot in the band for a spare cluster near [spares::um $lx] [spares::um $ly] um."
  }
  return [lrange $best 1 2]
}

# Move a cluster box off the macros and their halo, keep it in the band, and
# leave it wholly inside or wholly outside each fence. Return its corner and
# the group of the fence that holds it, or NULL.
proc spares::settle { lx ly width height } {
  variable keepouts
  variable fences
  variable band
  lassign $band band_lx band_ly band_ux band_uy
  for { set pass 0 } { $pass < 16 } { incr pass } {
    set moved 0

    # Clamp to the band
    lassign [spares::snap $band_lx $band_ly up] low_x low_y
    lassign [spares::snap [expr { $band_ux - $width }] [expr { $band_uy - $height }] down] high_x high_y
    set x [expr { min(max($lx, $low_x), $high_x) }]
    set y [expr { min(max($ly, $low_y), $high_y) }]
    if { $x != $lx || $y != $ly } {
      set lx $x
      set ly $y
      set moved 1
    }

    # Step off the macros
    foreach keepout $keepouts {
      if { [spares::overlaps $lx $ly [expr { $lx + $width }] [expr { $ly + $height }] $keepout] } {
        lassign [spares::step_out $lx $ly $width $height $keepout] lx ly
        set moved 1
      }
    }

    # Go wholly into a fence that holds the centre, or wholly out of it
    foreach fence $fences {
      lassign $fence group fence_lx fence_ly fence_ux fence_uy
      set box [lrange $fence 1 4]
      set ux [expr { $lx + $width }]
      set uy [expr { $ly + $height }]
      if { ![spares::overlaps $lx $ly $ux $uy $box] } {
        continue
      }
      if { $lx >= $fence_lx && $ux <= $fence_ux && $ly >= $fence_ly && $uy <= $fence_uy } {
        continue
      }
      set centre_x [expr { ($lx + $ux) / 2 }]
      set centre_y [expr { ($ly + $uy) / 2 }]
      if { $centre_x > $fence_lx && $centre_x < $fence_ux && $centre_y > $fence_ly && $centre_y < $fence_uy } {
        lassign [spares::snap $fence_lx $fence_ly up] low_x low_y
        lassign [spares::snap [expr { $fence_ux - $width }] [expr { $fence_uy - $height }] down] high_x high_y
        set lx [expr { min(max($lx, $low_x), $high_x) }]
        set ly [expr { min(max($ly, $low_y), $high_y) }]
      } else {
        lassign [spares::step_out $lx $ly $width $height $box] lx ly
      }
      set moved 1
    }

    if { !$moved } {
      foreach fence $fences {
        lassign $fence group fence_lx fence_ly fence_ux fence_uy
        if { $lx >= $fence_lx && $lx + $width <= $fence_ux && $ly >= $fence_ly && $ly + $height <= $fence_uy } {
          return [list $lx $ly $group]
        }
      }
      return [list $lx $ly NULL]
    }
  }
  utl::error FLW 1210 "No settled spot for a spare cluster near [spares::um $lx] [spares::um $ly] um."
}

# Add a placed cell, in a fence's group if given, with its supply pins tied
proc spares::add { name master x y group } {
  variable supplies
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if { $group ne "NULL" } {
    $group addInst $inst
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { [dict exists $supplies $type] } {
      $iterm connect [dict get $supplies $type]
    }
  }
  return $inst
}

# Stop on a second run, which would double the spares
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    utl::error FLW 1201 "Spare cells are already in the block ([$inst getName])."
  }
}

# Find the band north of the partitions
# A block without partitions takes the whole core only when SPARES_WHOLE_CORE
# is 1, so that a top that has lost its partitions stops here.
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rx_port" } {
    lappend partitions $inst
  }
}
if { $partitions ne {} } {
  set band_ly [tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] yMax }]]
} elseif { [info exists ::env(SPARES_WHOLE_CORE)] && $::env(SPARES_WHOLE_CORE) == 1 } {
  set band_ly [$core yMin]
} else {
  utl::error FLW 1202 "No rx_port partitions to bound the band."
}
set spares::band [list [$core xMin] $band_ly [$core xMax] [$core yMax]]
lassign $spares::band band_lx band_ly band_ux band_uy
puts "spares: band [spares::um $band_lx] [spares::um $band_ly] to [spares::um $band_ux] [spares::um $band_uy] um,\
  [llength $partitions] partitions below"

# Collect the macros with their halo
# The band starts at the partitions' top edge, so no spare lands in a channel between them.
set halo [expr { round(1.08 * $dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend spares::keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}

# Collect the fences with their groups
# The fences are EXCLUSIVE, so a spare inside one must join its group, or
# legalization moves it out or fails.
foreach group [$block getGroups] {
  set region [$group getRegion]
  if { $region eq "NULL" } {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend spares::fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Find the supply nets
# Tie the spares' supply pins here, since global_connect skips dont_touch cells (ODB-0383).
set spares::supplies {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type eq "POWER" || $type eq "GROUND" } {
    if { [dict exists $spares::supplies $type] } {
      utl::error FLW 1207 "More than one $type net: [[dict get $spares::supplies $type] getName] and [$net getName]."
    }
    dict set spares::supplies $type $net
  }
}
if { [dict size $spares::supplies] != 2 } {
  utl::error FLW 1208 "The block needs one power and one ground net, found [dict keys $spares::supplies]."
}

# Count the top's own standard cells
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![regexp {^(FILLER|DECAP)} [$master getName]] } {
    lappend logic $inst
  }
}
set spare_count [expr { round(0.01 * [llength $logic]) }]
puts "spares: [llength $logic] standard cells, $spare_count spares planned"

# Choose the mix
# Leave out flops, since a dont_touch flop stops the tree builder (ODB-0370) and a free one would join the scan and clock checks.
# Take LVT, the faster of the two flavours that the flow loads, so that a patched gate adds the least delay.
set flavour _ASAP7_75t_L
set mix {
  INVx1 NAND2x1 NOR2x1 BUFx2 AOI21x1 OAI21x1 AND2x2 OR2x2 MAJx2
  INVx2 NAND2x2 NOR2x2 XOR2x1 XNOR2x1 AOI22x1 OAI22x1
  INVx1 NAND2x1 NOR2x1 BUFx4 AND2x4 OR2x4 XOR2x2 XNOR2x2 MAJx3
}
set tie_name TIELOx1$flavour

# Check each master against the loaded LEF and Liberty and the flow's dont_use list
foreach base [lsort -unique $mix] {
  set name $base$flavour
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" || [get_lib_cells -quiet $name] eq {} } {
    utl::error FLW 1203 "Spare master $name is not in the loaded LEF and Liberty."
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      utl::error FLW 1204 "Spare master $name is on the dont_use list ($pattern)."
    }
  }
  regexp {^(.*?)x[0-9]+$} $base -> kind
  set kind_of($name) [string tolower $kind]
  set width_of($name) [$master getWidth]
}
set tie_master [[ord::get_db] findMaster $tie_name]
if { $tie_master eq "NULL" || [get_lib_cells -quiet $tie_name] eq {} } {
  utl::error FLW 1203 "Tie master $tie_name is not in the loaded LEF and Liberty."
}

# Cut the band into tiles of about 25 um, and sum up the logic in each
set tile_size [expr { 25.0 * $dbu }]
set columns [expr { max(1, round(($band_ux - $band_lx) / $tile_size)) }]
set rows [expr { max(1, round(($band_uy - $band_ly) / $tile_size)) }]
set tile_width [expr { double($band_ux - $band_lx) / $columns }]
set tile_height [expr { double($band_uy - $band_ly) / $rows }]
set band_logic 0
foreach inst $logic {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  if { $y < $band_ly || $y > $band_uy || $x < $band_lx || $x > $band_ux } {
    continue
  }
  set column [expr { min($columns - 1, int(($x - $band_lx) / $tile_width)) }]
  set row [expr { min($rows - 1, int(($y - $band_ly) / $tile_height)) }]
  set tile [format %02d_%02d $column $row]
  if { ![info exists cells($tile)] } {
    lassign {0 0.0 0.0} cells($tile) sum_x($tile) sum_y($tile)
  }
  incr cells($tile)
  set sum_x($tile) [expr { $sum_x($tile) + $x }]
  set sum_y($tile) [expr { $sum_y($tile) + $y }]
  incr band_logic
}
set tiles [lsort [array names cells]]
if { $tiles eq {} } {
  utl::error FLW 1206 "No standard cells in the band."
}

# Share the spares out in proportion to each tile's logic, at least two where there is any
set minimum 2
set left [expr { max(0, $spare_count - $minimum * [llength $tiles]) }]
set given_total 0
set remainders {}
foreach tile $tiles {
  set share [expr { double($left) * $cells($tile) / $band_logic }]
  set given($tile) [expr { $minimum + int($share) }]
  incr given_total $given($tile)
  lappend remainders [list $tile [expr { $share - int($share) }]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if { $given_total >= $spare_count } {
    break
  }
  incr given([lindex $entry 0])
  incr given_total
}

# Place each tile's spares at its cell centroid, in clusters of at most eight
# beside one tie cell. The clusters of a tile take every other row up and
# down from the centroid.
set cluster_limit 8
set row_height [lindex $spares::grid 3]
set cursor 0
set tie_index 0
set made {}
set tie_nets {}
set master_count {}
array set kind_count {}
array set fence_count {}
puts [format "spares: %-6s %9s %6s %8s %8s" tile cells spares x_um y_um]
foreach tile $tiles {
  set centre_x [expr { $sum_x($tile) / $cells($tile) }]
  set centre_y [expr { $sum_y($tile) / $cells($tile) }]
  puts [format "spares: %-6s %9d %6d %8.2f %8.2f" $tile $cells($tile) $given($tile) \
    [spares::um $centre_x] [spares::um $centre_y]]
  set clusters [expr { ($given($tile) + $cluster_limit - 1) / $cluster_limit }]
  for { set cluster 0 } { $cluster < $clusters } { incr cluster } {
    set size [expr { $given($tile) / $clusters + ($cluster < $given($tile) % $clusters ? 1 : 0) }]

    # Take the next masters of the mix
    set masters {}
    set width [$tie_master getWidth]
    for { set i 0 } { $i < $size } { incr i } {
      set name [lindex $mix [expr { $cursor % [llength $mix] }]]$flavour
      lappend masters $name
      incr width $width_of($name)
      incr cursor
    }

    # Find the cluster's spot
    set step [expr { 2 * (($cluster + 1) / 2) * ($cluster % 2 ? 1 : -1) }]
    lassign [spares::snap [expr { $centre_x - $width / 2.0 }] [expr { $centre_y + $step * $row_height }] down] lx ly
    lassign [spares::settle $lx $ly $width $row_height] lx ly group
    set fence [expr { $group eq "NULL" ? "unfenced" : [$group getName] }]

    # Add the tie cell in the middle of the row, with the spares on both sides
    set tie_net [odb::dbNet_create $block spare_tie_${tie_index}_net]
    lappend tie_nets $tie_net
    set half [expr { $size / 2 }]
    set x $lx
    set order [concat [lrange $masters 0 [expr { $half - 1 }]] [list $tie_name] [lrange $masters $half end]]
    foreach name $order {
      set master [[ord::get_db] findMaster $name]
      if { $name eq $tie_name } {
        set inst [spares::add spare_tie_$tie_index $master $x $ly $group]
        [$inst getFirstOutput] connect $tie_net
      } else {
        set kind $kind_of($name)
        if { ![info exists kind_count($kind)] } {
          set kind_count($kind) 0
        }
        set inst [spares::add spare_${kind}_$kind_count($kind) $master $x $ly $group]
        incr kind_count($kind)
        dict incr master_count $name
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm connect $tie_net
          }
        }
        if { ![info exists fence_count($fence)] } {
          set fence_count($fence) 0
        }
        incr fence_count($fence)
      }
      lappend made $inst
      incr x [$master getWidth]
    }
    incr tie_index
  }
}

# Hold the spares, their tie cells and tie nets against repair and buffer removal
foreach inst $made {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Report the kinds and where they went
puts [format "spares: %-8s %-24s %5s" kind master count]
foreach name [lsort [dict keys $master_count]] {
  puts [format "spares: %-8s %-24s %5d" $kind_of($name) $name [dict get $master_count $name]]
}
foreach fence [lsort [array names fence_count]] {
  puts [format "spares: fence %-14s %5d" $fence $fence_count($fence)]
}
utl::info FLW 1209 "[expr { [llength $made] - $tie_index }] spare gates of [array size kind_count] kinds\
  and $tie_index tie cells in [llength $tiles] tiles, for [llength $logic] standard cells."
