# gbx_top after the first repair

source $::env(BLOCK_DIR)/channels.tcl
gbx::lift_from_channels
