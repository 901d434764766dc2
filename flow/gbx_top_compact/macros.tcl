# gbx_top_compact macro placement

# Place the partitions in lane order along the south edge
foreach port $gbx::ports {
  set p [gbx::index_of [$port getName]]
  place_macro -macro_name [$port getName] -location [list [gbx::column_x $p] $gbx::port_y] -orientation R0
}

# Place the banks as one row of eight pairs, bank n in pair n/2
# Even banks take the west side and are mirrored, so that both banks of a pair face its channel.
foreach bank $gbx::banks {
  set n [gbx::index_of [$bank getName]]
  set x [gbx::pair_x [expr { $n / 2 }]]
  if { $n % 2 == 0 } {
    set orientation MY
  } else {
    set orientation R0
    set x [expr { $x + $gbx::bank_width + $gbx::bank_channel }]
  }
  place_macro -macro_name [$bank getName] -location [list $x $gbx::field_ly] -orientation $orientation
}

# Report where the macros went
foreach inst [concat $gbx::ports $gbx::banks] {
  set box [$inst getBBox]
  puts [format "gbx_top_compact: %-36s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [gbx::um [$box xMin]] [gbx::um [$box yMin]]]
}
