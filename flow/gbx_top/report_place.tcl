# gbx_top placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set report_dir $::env(REPORTS_DIR)
puts "report_place: placed database loaded"

# Read the project's constraints again. The scan swap recreated every flop,
# which dropped the exceptions on flop pins from the flow's own copy.
read_sdc $::env(SDC_FILE)

# Estimate wires from the placement
estimate_parasitics -placement

# Report setup slack and its total for every clock at the slow corner
set summary [open $report_dir/place_slack.txt w]
puts $summary [format "%-12s %10s %12s %10s" clock wns_ps tns_ps failing]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e30]
  if { $paths == {} } {
    puts $summary [format "%-12s %10s %12s %10s" $name - - -]
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  puts $summary [format "%-12s %10.1f %12.1f %10d" $name $worst $total $failing]
}
close $summary
puts [exec cat $report_dir/place_slack.txt]

# Keep the worst path of every clock
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/place_worst_paths.txt

# List the worst dev_clk endpoints with their start, logic depth and largest fanout
set table [open $report_dir/place_worst_dev_clk.txt w]
puts $table [format "%8s %6s %7s  %s" slack_ps levels fanout "start -> end"]
foreach path [find_timing_paths -path_group dev_clk -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
  set levels 0
  set fanout 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    incr levels
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      set fanout [expr { max($fanout, $loads) }]
    }
  }
  puts $table [format "%8.1f %6d %7d  %s -> %s" [get_property $path slack] $levels $fanout \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table
puts [exec cat $report_dir/place_worst_dev_clk.txt]

# Check the legality of the placement
check_placement -verbose
puts "report_place: placement is legal"
