# gbx_top: the routed clock branches at SS and the upper clock nets' lengths

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BLOCK_DIR)/liberty.tcl
source $::env(FLOW_DIR)/lib/netlist.tcl
read_corner_liberty
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] } {
  utl::error FLW 994 "No parasitics for the final database: $spef"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source $::env(BLOCK_DIR)/clock_balance.tcl
report_branches "Clock branches at SS on the final database" [clock_branches]
source $::env(BLOCK_DIR)/clock_lengths.tcl
report_clock_lengths -detailed_route $::env(REPORTS_DIR)/6_clock_lengths.txt
