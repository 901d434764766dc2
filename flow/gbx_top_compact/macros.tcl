# gbx_top_compact macro placement

# Place the partitions in lane order along the south edge
foreach port $gbx::ports {
  set p [gbx::index_of [$port getName]]
  place_macro -macro_name [$port getName] -location [list [gbx::column_x $p] $gbx::port_y] -orientation R0
}

# Place the banks as one row of eight pairs, bank n in pair n/2
# Even banks take the west side and are mirrored, so that both banks of a pair face its channel.
# Every bank is also flipped north to south (R180 and MX), so that its read data
# pins, which lie in the bottom 6.2 um of the bank's edge, face gearbox_out, and
# the crossbar's stage 1 settles north of the row instead of in the gearbox_in
# strip. The write data, mask and address pins then lie 3.78 to 20.61 um above the
# row's south edge.
foreach bank $gbx::banks {
  set n [gbx::index_of [$bank getName]]
  set x [gbx::pair_x [expr { $n / 2 }]]
  if { $n % 2 == 0 } {
    set orientation R180
  } else {
    set orientation MX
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
