# gbx_top after the floorplan

# Swap in the scan flops first. The swap recreates each flop, which would drop
# it from any fence made before.
source $::env(FLOW_DIR)/scripts/scan_swap.tcl
source $::env(BLOCK_DIR)/regions.tcl
