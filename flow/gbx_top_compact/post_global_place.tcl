# gbx_top_compact after global placement

source $::env(FLOW_DIR)/gbx_top/post_global_place.tcl

# Add the spare gates once the logic has its place
source $::env(BLOCK_DIR)/spares.tcl
