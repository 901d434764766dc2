# gbx_top slack per clock

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SLACK_STAGE)
# Start from the placed constraints, since reading the project's constraints over
# a later stage's written copy, with its reference pins, crashes OpenSTA.
load_design $stage.odb 3_place.sdc
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 941 "The slack report needs one corner loaded, not: $::env(CORNERS)"
}
set corner $::env(CORNERS)

# Time with the project's constraints, on ideal clocks before the tree
set ::clock_tree_built [expr { ![string match 3_* $stage] }]
read_sdc $::env(LAYOUT_SDC_FILE)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Read extracted wires where the stage has them, else estimate them
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  read_spef $spef
  set wires extracted
} elseif { [string match 5_* $stage] || [string match 6_* $stage] } {
  estimate_parasitics -global_routing
  set wires "from global routing"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "from placement"
}
puts "report_slack: $stage at $corner, wires $wires"

# Sum the failing endpoints of one clock and one check
proc clock_slack { name check } {
  set paths [find_timing_paths -path_group $name -path_delay $check -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
  if { $paths == {} } {
    return [list - - -]
  }
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  return [list [format %.1f [get_property [lindex $paths 0] slack]] [format %.1f $total] $failing]
}

# Write one line for each clock
set path $::env(REPORTS_DIR)/slack_${stage}_$corner.txt
set table [open $path w]
puts $table "# $stage at $corner, wires $wires, in ps"
puts $table [format "%-14s %10s %12s %8s %10s %12s %8s" clock setup_wns setup_tns failing hold_wns hold_tns failing]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  puts $table [format "%-14s %10s %12s %8s %10s %12s %8s" $name {*}[clock_slack $name max] {*}[clock_slack $name min]]
}
close $table
puts [exec cat $path]
