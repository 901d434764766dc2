# Layout pictures of a level

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PICTURE_STAGE)
load_design $stage.odb $stage.sdc
set picture_dir $::env(PICTURE_DIR)
set name $::env(PICTURE_NAME)

# Set one display control, and stop the session if its name is unknown
proc show { control visible } {
  if { [catch { gui::set_display_controls $control visible $visible } message] } {
    puts "layout_picture: $message"
    exit 1
  }
}

# Show cells, macros and fences, with wires only once routed
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
show "*" false
show "Layers/*" true
show "Instances/*" true
show "Instances/Physical/*" false
show "Misc/Regions" true
show "Misc/Scale bar" true
show "Misc/Detailed view" true
if { ![string match 6_* $stage] } {
  show "Nets/*" false
}
save_image -area $area -width $::env(PICTURE_WIDTH) $picture_dir/$::env(DESIGN_NAME)_$name.png

# Add the estimated routing congestion before routing, smaller, to keep the file under 300 KB
if { [string match 3_* $stage] } {
  show "Heat Maps/Estimated Congestion (RUDY)" true
  save_image -area $area -width 600 $picture_dir/gbx_top_${name}_rudy.png
}
puts "layout_picture: pictures of $stage written to $picture_dir"
exit
