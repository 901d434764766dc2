# gbx_top after the clock tree

source $::env(FLOW_DIR)/lib/cts.tcl
source $::env(FLOW_DIR)/lib/clock_taps.tcl
source $::env(BLOCK_DIR)/channels.tcl

# Take out the delay buffers in front of the divider and framer gates. The tree
# builder's latency balancing put 25 and 6 there, which made frm_clk arrive
# about 600 ps after dev_clk at the gearbox_out crossing.
bypass_delay_buffers u_top_clocking/u_divider_gate/u_icg
bypass_delay_buffers u_top_clocking/u_framer_gate/u_icg

# Time from the built tree, with the port budgets moved to the mean arrivals
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# Clock each bank about 40 ps ahead of its registers. A BUFx12f tap with its
# own delay is about 20 ps, and the wire to it about 0.3 ps an um at SS.
attach_clock_taps 40 20 0.3 BUFx12f_ASAP7_75t_L

# Leave scan_en free, so that the shift paths of the chains get hold repair too
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# Keep hold repair off tx_data. With both corners loaded, tx_frm_clk takes the
# slow corner's latency at the fast one too, which showed 557 ps of hold misses
# at the pins that a session with one corner does not have.
set_false_path -hold -to [get_ports tx_data_*]

# Report the register arrivals below the gated roots that the netlist has
set tree_roots {}
foreach name {dev_clk_dp frm_clk frm_clk_tx} {
  if { [[ord::get_db_block] findNet $name] ne "NULL" } {
    lappend tree_roots $name
  }
}
estimate_parasitics -placement
report_tree_arrivals $tree_roots
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup. Hold is repaired in a session of its own with the fast corner
# alone, since with both corners loaded frm_clk takes the slow corner's latency
# up to the divider at the fast one too, and 2,003 hold misses appeared on
# dev_clk to frm_clk paths that a single corner does not show.
repair_timing_helper -setup
gbx::lift_from_channels
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree_arrivals $tree_roots
report_worst_slack -max
report_worst_slack -min
