# gbx_top after global placement

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(BLOCK_DIR)/channels.tcl
gbx::lift_from_channels

# Build the scan enable and mode trees on the placed sinks
source $::env(BLOCK_DIR)/scan_distribution.tcl
gbx::collect_keepouts
gbx::build_scan_tree scan_en
gbx::build_scan_tree scan_mode
gbx::freeze_scan_trees {scan_en scan_mode}
gbx::report_scan_trees

# Bring the scan port buffers to their pins
gbx::shorten_scan_ports
