# gbx_top after global routing

source $::env(BLOCK_DIR)/channels.tcl
gbx::check_guides_clear_of_partitions

# Table of the upper clock nets' designed against globally routed length
source $::env(BLOCK_DIR)/clock_lengths.tcl
report_clock_lengths -global_route $::env(REPORTS_DIR)/5_1_clock_lengths.txt
