# Abstract of a level, one corner

source $::env(SCRIPTS_DIR)/load.tcl

set view_corner $::env(CORNERS)
if { [llength $view_corner] != 1 } {
  utl::error FLW 750 "Write the views one corner a session, not for: $view_corner"
}
set output $::env(ABSTRACT_DIR)
file mkdir $output

# Load the level with one corner's Liberty
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# Read the constraints without drivers. A driving cell on the clock port
# would be counted into every arc of the model.
set ::env(SDC_NO_DRIVERS) 1
set routed [string match 6_* $::env(ABSTRACT_STAGE)]
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)
if { $routed } {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the routed level's extracted parasitics, or estimate them before routing
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
if { $routed } {
  if { ![file exists $spef] } {
    utl::error FLW 752 "No parasitics for the routed level: $spef"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write the views
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner -cell_name $::env(DESIGN_NAME) \
  $output/$::env(DESIGN_NAME)_$view_corner.lib
if { $view_corner eq [lindex $::env(ABSTRACT_LEF_CORNER) 0] } {
  write_abstract_lef -bloat_occupied_layers $output/$::env(DESIGN_NAME).lef
}
utl::info FLW 751 "Wrote the $view_corner view of $::env(DESIGN_NAME) from $::env(ABSTRACT_STAGE)."
