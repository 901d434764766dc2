# gbx_top placement pictures

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set picture_dir $::env(PICTURE_DIR)

# Set one display control, and stop the session if its name is unknown
proc show { control visible } {
  if { [catch { gui::set_display_controls $control visible $visible } message] } {
    puts "place_picture: $message"
    exit 1
  }
}

# Show cells, macros and fences without wires
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
show "*" false
show "Layers/*" true
show "Instances/*" true
show "Instances/Physical/*" false
show "Misc/Regions" true
show "Misc/Scale bar" true
show "Misc/Detailed view" true
save_image -area $area -width 1600 $picture_dir/gbx_top_placed.png

# Add the estimated routing congestion
show "Heat Maps/Estimated Congestion (RUDY)" true
save_image -area $area -width 1600 $picture_dir/gbx_top_rudy.png
puts "place_picture: pictures written to $picture_dir"
exit
