# gbx_top macro placement

# Place the partitions in lane order along the south edge
foreach port $gbx::ports {
  set p [gbx::index_of [$port getName]]
  place_macro -macro_name [$port getName] -location [list [gbx::column_x $p] $gbx::port_y] -orientation R0
}

# Place the banks as two rows of eight, four to a group around its channel
# Group g holds banks 4g to 4g+3, the first two in the south row. Even banks
# take the west side and are mirrored, so that both banks of a pair face the channel.
foreach bank $gbx::banks {
  set n [gbx::index_of [$bank getName]]
  set group [expr { $n / 4 }]
  set row [expr { ($n % 4) / 2 }]
  set side [expr { $n % 2 }]
  set group_x [expr { $gbx::field_lx + $group * ($gbx::group_width + $gbx::group_gap) }]
  set y [expr { $gbx::field_ly + $row * ($gbx::bank_height + $gbx::row_gap) }]
  if { $side == 0 } {
    set orientation MY
    set x $group_x
  } else {
    set orientation R0
    set x [expr { $group_x + $gbx::bank_width + $gbx::bank_channel }]
  }
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
}

# Report where the macros went
foreach inst [concat $gbx::ports $gbx::banks] {
  set box [$inst getBBox]
  puts [format "gbx_top: %-36s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [gbx::um [$box xMin]] [gbx::um [$box yMin]]]
}
