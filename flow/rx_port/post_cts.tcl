# rx_port after the clock tree

source $::env(FLOW_DIR)/lib/cts.tcl

# Drive the port gate from the frm_clk pin. The tree builder puts buffers in front
# of it that the frm_clk budget of 80 ps for gate and tree cannot carry.
bypass_gate_buffers frm_clk

# Rebuild the frm_clk trees as one level of leaf buffers. The tree builder gave
# the port gate's 129 registers four levels, 70 ps below the gate.
flatten_tree port_clk BUFx12f_ASAP7_75t_L 30
flatten_tree frm_clk BUFx12f_ASAP7_75t_L 30

# Time from the built tree, with the port budgets moved to the mean arrivals
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# Clock each buffer about 40 ps ahead of the registers that drive its inputs.
# A buffer's clock pin takes 25 fF, so the taps are BUFx16f. The read clocks stay on
# taps because both pins straight on the port gate's output slowed its registers by 38 ps.
attach_macro_clocks 40 BUFx16f_ASAP7_75t_L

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

# Repair hold in shift mode in a session of its own, then replay its buffers here.
# Reading the shift SDC into this session crashes OpenSTA once port delays refer to register pins.
set ::env(SHIFT_HOLD_ODB) $::env(RESULTS_DIR)/4_1_cts_func.odb
set ::env(SHIFT_HOLD_CHANGES) $::env(RESULTS_DIR)/4_1_cts_shift_hold.tcl
write_db $::env(SHIFT_HOLD_ODB)
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(BLOCK_DIR)/shift_hold.tcl >@ stdout 2>@ stderr
source $::env(BLOCK_DIR)/changes.tcl
source $::env(SHIFT_HOLD_CHANGES)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
