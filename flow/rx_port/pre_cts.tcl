# rx_port ahead of the clock tree

source $::env(FLOW_DIR)/lib/cts.tcl

# Estimate clock wires on M5, whose resistance is a third of the platform's clock figure
set_wire_rc -clock -layer M5

# Drive each root tree from a stronger gate
size_clock_gates $::env(CLOCK_GATE_MASTER)

# Bring each lane's stray registers into its own column, then legalize
keep_sinks_in_half lane_root_0 west
keep_sinks_in_half lane_clk_0 west
keep_sinks_in_half lane_root_1 east
keep_sinks_in_half lane_clk_1 east
detailed_placement
check_placement -verbose

# Keep the buffers off the macro tree. They are hung on an early tap of the register tree after CTS.
detach_macro_clocks
