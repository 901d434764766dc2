# gbx_top after global routing

source $::env(BLOCK_DIR)/channels.tcl
gbx::check_guides_clear_of_partitions
