# rx_port after the clock tree

source $::env(FLOW_DIR)/lib/cts.tcl

# Clock each buffer about 40 ps ahead of the registers that drive its inputs
attach_macro_clocks 40 10

# Time from the built tree, with the port budgets moved to the mean arrivals
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# Leave scan_en free, so that the shift paths of the chains get hold repair too
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

estimate_parasitics -placement
report_tree_arrivals {lane_root_0 lane_clk_0 lane_root_1 lane_clk_1 frm_clk port_clk}

# Repair setup and hold on the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree_arrivals {lane_root_0 lane_clk_0 lane_root_1 lane_clk_1 frm_clk port_clk}
report_worst_slack -max
report_worst_slack -min
