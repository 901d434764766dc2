# gbx_top after global placement

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(BLOCK_DIR)/channels.tcl
gbx::lift_from_channels
