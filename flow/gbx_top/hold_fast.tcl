# gbx_top hold repair at the fast corner alone

source $::env(SCRIPTS_DIR)/load.tcl
# Start from the placed constraints. Over the tree step's written copy, whose
# port delays name reference pins, reading the project's constraints again
# crashed OpenSTA (enqueueRefPinInputDelays).
load_design 4_cts.odb 3_place.sdc
source $::env(BLOCK_DIR)/channels.tcl
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 791 "Hold repair needs one corner loaded, not: $::env(CORNERS)"
}

# Time from the built tree with the project's constraints
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# Repair hold and legalize
estimate_parasitics -placement
report_worst_slack -min
source $::env(BLOCK_DIR)/critical.tcl
hold_critical_nets $::env(RESULTS_DIR)/4_critical.tcl 1
repair_timing_helper -hold
hold_critical_nets $::env(RESULTS_DIR)/4_critical.tcl 0
gbx::lift_from_channels
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
