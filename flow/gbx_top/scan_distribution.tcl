# gbx_top scan distribution

namespace eval gbx {
  variable scan_tree_cells {}
  variable scan_tree_nets {}
  variable scan_tree_report {}
  variable keepouts {}
}

proc gbx::dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Return the unit of a scan_en or scan_mode sink, named by its top instance
proc gbx::scan_region { inst } {
  if { [[$inst getMaster] getName] eq "rx_port" } {
    return partitions
  }
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return clock_gates
  }
  switch -regexp -- [$inst getName] {
    {^u_remap/} { return remap }
    {^u_gearbox_in/} { return gearbox_in }
    {^u_gearbox_out/} { return gearbox_out }
    {^u_framer_[0-9]+/} { return framers }
    {^u_(reg_port|sysref_rx|sysref_tx)/} { return west_edge }
    default { return field_west }
  }
}

# Return where a sink pin is reached from the band, in um
# A partition pin sits in the channel at mid-height, so its wire is reached
# from the band at the top of that channel.
proc gbx::sink_point { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    set box [$iterm getBBox]
    return [list [gbx::microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [gbx::microns [[$inst getBBox] yMax]]]
  }
  set box [$inst getBBox]
  return [list [gbx::microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [gbx::microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Collect the macro and partition outlines with their halo, and the channels, in um
proc gbx::collect_keepouts { } {
  variable keepouts
  set halo 1.08
  set keepouts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend keepouts [list block [expr { [gbx::microns [$box xMin]] - $halo }] \
        [expr { [gbx::microns [$box yMin]] - $halo }] [expr { [gbx::microns [$box xMax]] + $halo }] \
        [expr { [gbx::microns [$box yMax]] + $halo }]]
    }
  }
  foreach box [gbx::channel_boxes] {
    lappend keepouts [concat channel [lmap value $box { gbx::microns $value }]]
  }
}

# Return the centre of the bank field in um
proc gbx::bank_field_centre { } {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "fakeregfile_64x64" } {
      set box [$inst getBBox]
      lappend xs [gbx::microns [$box xMin]] [gbx::microns [$box xMax]]
      lappend ys [gbx::microns [$box yMin]] [gbx::microns [$box yMax]]
    }
  }
  return [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 }]]
}

# Return a legal spot near a point: out of macros, partitions and channels
proc gbx::free_point { x y } {
  variable keepouts
  set block [ord::get_db_block]
  foreach keepout $keepouts {
    lassign $keepout kind lx ly ux uy
    if { $x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy } {
      continue
    }
    if { $kind eq "channel" } {
      set y $uy
    } else {
      set moves [list [list [expr { $x - $lx }] $lx $y] [list [expr { $ux - $x }] $ux $y] \
        [list [expr { $y - $ly }] $x $ly] [list [expr { $uy - $y }] $x $uy]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  set core [$block getCoreArea]
  set x [expr { min(max($x, [gbx::microns [$core xMin]] + 1.0), [gbx::microns [$core xMax]] - 1.0) }]
  set y [expr { min(max($y, [gbx::microns [$core yMin]] + 0.5), [gbx::microns [$core yMax]] - 0.5) }]
  return [list $x $y]
}

# Place a new buffer centred on a point, in the fence that holds the point if any
proc gbx::place_buffer { name master_name x y } {
  variable scan_tree_cells
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 951 "Buffer master $master_name not found."
  }
  lassign [gbx::free_point $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { [gbx::dbu $x] - [$master getWidth] / 2 }] \
    [expr { [gbx::dbu $y] - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { [gbx::dbu $x] > [$box xMin] && [gbx::dbu $x] < [$box xMax]
           && [gbx::dbu $y] > [$box yMin] && [gbx::dbu $y] < [$box yMax] } {
        [$block findGroup [$region getName]] addInst $inst
      }
    }
  }
  lappend scan_tree_cells $inst
  return $inst
}

# Create the output net of a new buffer
proc gbx::buffer_net { inst } {
  variable scan_tree_nets
  set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_net"]
  [$inst findITerm Y] connect $net
  lappend scan_tree_nets $net
  return $net
}

# Split nodes {item x y} into groups of at most limit items spanning at most span um
proc gbx::bisect { nodes limit span } {
  set xs [lmap node $nodes { lindex $node 1 }]
  set ys [lmap node $nodes { lindex $node 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set count [llength $nodes]
  if { $count == 1 || ($count <= $limit && max($width, $height) <= $span) } {
    return [list $nodes]
  }

  # Cut across the longer side, so that the first part holds whole groups
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -real -index $axis $nodes]
  set groups [expr { ($count + $limit - 1) / $limit }]
  set cut [expr { $groups > 1 ? (($groups + 1) / 2) * $limit : ($count + 1) / 2 }]
  if { $cut >= $count } {
    set cut [expr { ($count + 1) / 2 }]
  }
  return [concat [gbx::bisect [lrange $sorted 0 [expr { $cut - 1 }]] $limit $span] \
    [gbx::bisect [lrange $sorted $cut end] $limit $span]]
}

# Connect an input pin at a point to a driver's net at another point, through
# repeaters spaced at most reach um apart on the L-shaped path between them
proc gbx::connect_far { net from_x from_y iterm to_x to_y reach master prefix } {
  set length [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]
  set repeaters [expr { int(ceil($length / $reach)) - 1 }]
  set added 0
  for { set i 1 } { $i <= $repeaters } { incr i } {
    set along [expr { $length * $i / ($repeaters + 1) }]
    set run [expr { abs($to_x - $from_x) }]
    if { $along <= $run } {
      set x [expr { $from_x + ($to_x >= $from_x ? $along : -$along) }]
      set y $from_y
    } else {
      set x $to_x
      set y [expr { $from_y + ($to_y >= $from_y ? 1 : -1) * ($along - $run) }]
    }
    set repeater [gbx::place_buffer "${prefix}_repeater_$i" $master $x $y]
    [$repeater findITerm A] connect $net
    set net [gbx::buffer_net $repeater]
    incr added
  }
  $iterm connect $net
  return $added
}

# Build the buffered tree of one constant scan net
# Leaves take at most 16 pins within 20 um. Each region level takes at most 8
# buffers within 50 um, then at most 6, until one buffer drives the region.
# A branch longer than 60 um gets BUFx12f repeaters, as the scan ports do below.
proc gbx::build_scan_tree { port_name } {
  variable scan_tree_report
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set reach 60.0
  set leaf_master BUFx4f_ASAP7_75t_L
  set region_master BUFx8_ASAP7_75t_L
  set trunk_master BUFx12f_ASAP7_75t_L
  set port_master BUFx16f_ASAP7_75t_L

  # Sort the sinks by region
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [gbx::sink_point $iterm] x y
      dict lappend sinks [gbx::scan_region [$iterm getInst]] [list $iterm $x $y]
    }
  }

  set roots {}
  set repeaters 0
  dict for { region nodes } $sinks {
    set level 1
    set counts {}
    while { 1 } {
      if { $level == 1 } {
        set groups [gbx::bisect $nodes 16 20.0]
        set master $leaf_master
      } elseif { $level == 2 } {
        set groups [gbx::bisect $nodes 8 50.0]
        set master $region_master
      } else {
        set groups [gbx::bisect $nodes 6 1e9]
        set master $trunk_master
      }

      # Place a buffer at each group's centroid and hang the group on it
      # The clock tree step moves the root clock gates to its hub at the middle
      # of the bank field, so their leaf waits there and takes no repeaters.
      set parents {}
      set index 0
      foreach group $groups {
        set x [expr { [tcl::mathop::+ {*}[lmap node $group { lindex $node 1 }]] / [llength $group] }]
        set y [expr { [tcl::mathop::+ {*}[lmap node $group { lindex $node 2 }]] / [llength $group] }]
        set group_reach $reach
        if { $region eq "clock_gates" } {
          lassign [gbx::bank_field_centre] x y
          set group_reach 1e9
        }
        set name "${port_name}_${region}_level${level}_$index"
        set buffer [gbx::place_buffer $name $master $x $y]
        set net [gbx::buffer_net $buffer]
        lassign [gbx::sink_point [$buffer findITerm A]] buffer_x buffer_y
        set child 0
        foreach node $group {
          lassign $node iterm child_x child_y
          $iterm disconnect
          incr repeaters [gbx::connect_far $net $buffer_x $buffer_y $iterm $child_x $child_y \
            $group_reach $trunk_master "${name}_$child"]
          incr child
        }
        lappend parents [list [$buffer findITerm A] $buffer_x $buffer_y]
        incr index
      }
      lappend counts [llength $parents]
      set nodes $parents
      if { [llength $nodes] == 1 } {
        break
      }
      incr level
    }
    lappend roots [lindex $nodes 0]
    dict set scan_tree_report $port_name $region \
      [list [llength [dict get $sinks $region]] [lreverse $counts]]
  }

  # Drive the region roots from a buffer at the port
  set pin [$bterm getBBox]
  set pin_x [gbx::microns [expr { ([$pin xMin] + [$pin xMax]) / 2 }]]
  set pin_y [gbx::microns [expr { ([$pin yMin] + [$pin yMax]) / 2 }]]
  set buffer [gbx::place_buffer "${port_name}_port_buffer" $port_master $pin_x $pin_y]
  set net [gbx::buffer_net $buffer]
  lassign [gbx::sink_point [$buffer findITerm A]] buffer_x buffer_y
  set child 0
  foreach root $roots {
    lassign $root iterm x y
    $iterm disconnect
    incr repeaters [gbx::connect_far $net $buffer_x $buffer_y $iterm $x $y $reach $trunk_master \
      "${port_name}_trunk_$child"]
    incr child
  }
  [$buffer findITerm A] connect $port_net
  dict set scan_tree_report $port_name trunk_repeaters $repeaters
}

# Keep the scan trees as built
# The ports are held constant by case analysis in each mode, so repair_design
# passed these nets over. Every net and buffer of the trees is marked dont_touch
# here, so that no later repair or ECO round resizes, rebuffers or removes them.
proc gbx::freeze_scan_trees { port_names } {
  variable scan_tree_cells
  variable scan_tree_nets
  set block [ord::get_db_block]
  foreach port_name $port_names {
    [[$block findBTerm $port_name] getNet] setDoNotTouch 1
  }
  foreach net $scan_tree_nets {
    $net setDoNotTouch 1
  }
  foreach inst $scan_tree_cells {
    $inst setDoNotTouch 1
  }
}

# Print each tree's regions: sinks, then buffers per level from the root down
proc gbx::report_scan_trees { } {
  variable scan_tree_report
  dict for { port_name regions } $scan_tree_report {
    dict for { region figures } $regions {
      if { $region eq "trunk_repeaters" } {
        utl::info FLW 952 "$port_name: $figures repeaters on branches longer than reach."
        continue
      }
      lassign $figures sink_count counts
      utl::info FLW 953 [format "%s: region %-11s %5d sinks, %d levels, buffers per level %s" \
        $port_name $region $sink_count [llength $counts] [join $counts /]]
    }
  }
}

# Put each scan port's buffer at its pin, and repeat the wire to the chain's far end
# Segments are at most 60 um. On the placement estimate (32 ohm and 0.17 fF per
# um) the port's BUFx2 drives that length, 11 fF, at 93 ps at SS, of which the
# wire's own RC is about 10 ps, so the heavier routed wire stays well under 0.32 ns.
proc gbx::shorten_scan_ports { } {
  set block [ord::get_db_block]
  set reach 60.0
  set repeater_master BUFx4f_ASAP7_75t_L
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction index] } {
      continue
    }
    set port_net [$bterm getNet]
    set pin [$bterm getBBox]
    set pin_x [gbx::microns [expr { ([$pin xMin] + [$pin xMax]) / 2 }]]
    set pin_y [gbx::microns [expr { ([$pin yMin] + [$pin yMax]) / 2 }]]

    # Find the port buffer, or add one where the chain meets the port directly
    set buffer NULL
    foreach iterm [$port_net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if { [string match BUF* $master_name] && [$port_net getITermCount] == 1 } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer eq "NULL" } {
      if { $direction eq "out" } {
        utl::warn FLW 954 "[$bterm getName] has no port buffer, left as it is."
        continue
      }
      set buffer [gbx::place_buffer "scan_in_${index}_port_buffer" $repeater_master $pin_x $pin_y]
      set far_net [odb::dbNet_create $block "scan_in_${index}_port_net"]
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $far_net
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $far_net
    }

    # Move the buffer to the pin
    lassign [gbx::free_point $pin_x $pin_y] x y
    set master [$buffer getMaster]
    $buffer setLocation [expr { [gbx::dbu $x] - [$master getWidth] / 2 }] \
      [expr { [gbx::dbu $y] - [$master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED

    # Repeat the far wire when the chain's end is out of the buffer's reach
    # A partition's scan pin drives or takes its wire through a repeater at the
    # top of its channel, since some of the partition's own scan outputs are
    # weak and reach 0.4 ns at SS on 17 fF.
    if { $direction eq "in" } {
      set far_net [[$buffer findITerm Y] getNet]
      set loads {}
      foreach iterm [$far_net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      if { [llength $loads] != 1 } {
        continue
      }
      set far [lindex $loads 0]
      lassign [gbx::sink_point $far] far_x far_y
      set length [expr { abs($far_x - $x) + abs($far_y - $y) }]
      $far disconnect
      set added 0
      if { [[[$far getInst] getMaster] isBlock] } {
        set last [gbx::place_buffer "scan_in_${index}_channel_repeater" $repeater_master $far_x $far_y]
        incr added [gbx::connect_far $far_net $x $y [$last findITerm A] $far_x $far_y $reach \
          $repeater_master "scan_in_${index}"]
        $far connect [gbx::buffer_net $last]
        incr added
      } else {
        incr added [gbx::connect_far $far_net $x $y $far $far_x $far_y $reach $repeater_master \
          "scan_in_${index}"]
      }
    } else {
      set far_net [[$buffer findITerm A] getNet]
      set driver NULL
      foreach iterm [$far_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver eq "NULL" } {
        continue
      }
      lassign [gbx::sink_point $driver] far_x far_y
      set length [expr { abs($far_x - $x) + abs($far_y - $y) }]
      set input [$buffer findITerm A]
      $input disconnect
      set added 0
      if { [[[$driver getInst] getMaster] isBlock] } {
        set first [gbx::place_buffer "scan_out_${index}_channel_repeater" $repeater_master $far_x $far_y]
        [$first findITerm A] connect $far_net
        set far_net [gbx::buffer_net $first]
        incr added
      }
      incr added [gbx::connect_far $far_net $far_x $far_y $input $x $y $reach $repeater_master \
        "scan_out_${index}"]
    }
    utl::info FLW 955 [format "%s: buffer %s at the pin, far end %.1f um away, %d repeaters." \
      [$bterm getName] [$buffer getName] $length $added]
  }
}
