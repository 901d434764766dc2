# gbx_top: designed against routed length of the upper clock nets
#
# In run 15 upper clock nets detoured in detailed routing: clock_port_0_1_net,
# designed about 50 um from its buffer to its two loads, routed 195 um over M5
# to M7. This report gives each net that carries the clock rule its designed
# length, the rectilinear minimum spanning tree over its pins, beside its routed
# length, and counts the nets routed more than 10% longer than designed.

# Rectilinear minimum spanning tree over a net's pins, in um
proc clock_net_design_length { net } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend points [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
        [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
      break
    }
  }
  if { [llength $points] < 2 } {
    return 0.0
  }
  # Prim's algorithm on the Manhattan distance
  set count [llength $points]
  set best [lrepeat $count 1e18]
  set joined [lrepeat $count 0]
  lset best 0 0.0
  set total 0.0
  for { set step 0 } { $step < $count } { incr step } {
    set pick -1
    for { set index 0 } { $index < $count } { incr index } {
      if { ![lindex $joined $index] && ($pick < 0 || [lindex $best $index] < [lindex $best $pick]) } {
        set pick $index
      }
    }
    lset joined $pick 1
    set total [expr { $total + [lindex $best $pick] }]
    lassign [lindex $points $pick] px py
    for { set index 0 } { $index < $count } { incr index } {
      if { [lindex $joined $index] } {
        continue
      }
      lassign [lindex $points $index] x y
      set distance [expr { abs($x - $px) + abs($y - $py) }]
      if { $distance < [lindex $best $index] } {
        lset best $index $distance
      }
    }
  }
  return $total
}

# Write the table of every upper clock net, longest against design first, print
# the ten worst, and return the number over the allowance. route_flag is
# -global_route or -detailed_route.
proc report_clock_lengths { route_flag file_name { allowance 1.10 } } {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL" } {
      lappend nets $net
    }
  }
  if { [llength $nets] == 0 } {
    utl::error FLW 990 "No clock net carries the clock rule."
  }
  set names [lmap net $nets { $net getName }]
  set raw $file_name.raw
  file delete -force $raw
  report_wire_length -net $names $route_flag -file $raw
  set routed {}
  set channel [open $raw r]
  foreach line [split [read $channel] \n] {
    if { [regexp {^(grt|drt): (\S+) (\S+)} $line -> tool name length] } {
      dict set routed $name $length
    }
  }
  close $channel
  set rows {}
  foreach net $nets {
    set name [$net getName]
    if { ![dict exists $routed $name] } {
      utl::error FLW 991 "No routed length for $name."
    }
    set design [clock_net_design_length $net]
    set length [dict get $routed $name]
    set ratio [expr { $design > 0 ? $length / $design : 1.0 }]
    lappend rows [list $name [llength [$net getITerms]] $design $length $ratio]
  }
  set rows [lsort -real -decreasing -index 4 $rows]
  set over 0
  set channel [open $file_name w]
  puts $channel [format "# Upper clock nets, designed (rectilinear spanning tree) against routed length (%s), by report_clock_lengths" $route_flag]
  puts $channel [format "%-40s %5s %10s %10s %7s" net pins design_um routed_um ratio]
  foreach row $rows {
    lassign $row name pins design length ratio
    puts $channel [format "%-40s %5d %10.1f %10.1f %7.2f" $name $pins $design $length $ratio]
    if { $ratio > $allowance } {
      incr over
    }
  }
  close $channel
  foreach row [lrange $rows 0 9] {
    lassign $row name pins design length ratio
    utl::info FLW 992 [format "%-40s %3d pins, designed %7.1f um, routed %7.1f um, ratio %.2f" $name $pins $design $length $ratio]
  }
  utl::info FLW 993 [format "%d of %d upper clock nets routed over %.0f%% of their designed length (%s)." \
    $over [llength $rows] [expr { ($allowance - 1.0) * 100 }] $route_flag]
  return $over
}
