# gbx_top ECO repair at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/rx_port/changes.tcl
source $::env(FLOW_DIR)/lib/netlist.tcl
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 960 "An ECO repair needs one corner loaded, not: $::env(CORNERS)"
}

# Read the routed layout with the project's constraints alone, not the flow's written copy
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route_pre_eco.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Give repair_design the platform's wire estimate for the nets that it buffers.
# Without it the setup round stopped with RSZ-0089 in run 15.
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires, then replay the earlier rounds
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_$::env(ECO_STEP).spef
write_spef $spef
foreach changes $::env(ECO_REPLAY) {
  source $changes
}
read_spef $spef

report_worst_slack -max
report_worst_slack -min
report_tns

# Repair and hand the changes to the routing session
set before [netlist_state]
if { $::env(ECO_STEP) eq "setup" } {
  # Keep the hold buffer out of the wire and setup repairs. In run 11 repair_design
  # chose HB1xp67 for long wires, which then took 120 to 175 ps each on setup paths.
  set_dont_use [get_lib_cells */HB*]
  # Free the scan ports, which the func constraints hold constant, so that their
  # nets are repaired too. The clock structure moved the gates that scan_en
  # reaches after the first repair.
  foreach name {scan_en scan_mode scan_clk} {
    unset_case_analysis [get_ports $name]
  }

  # Drive the forwarded clock's pin from a strong buffer. repair_design takes the
  # net for part of tx_frm_clk's source path and leaves it alone, and the port
  # buffer from placement gave the pin 109 ps of slew at SS against the 60 ps
  # limit (run 15, tree stage estimate), over 56 um of wire to the north edge.
  set port_driver [net_driver [[[ord::get_db_block] findBTerm tx_frm_clk] getNet]]
  if { $port_driver eq "NULL" || ![string match BUF* [[[$port_driver getInst] getMaster] getName]] } {
    utl::error FLW 961 "tx_frm_clk is not driven by a port buffer."
  }
  replace_cell [[$port_driver getInst] getName] BUFx16f_ASAP7_75t_L
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 10 -repair_tns 100
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
}
report_worst_slack -max
report_worst_slack -min
write_changes $before $::env(RESULTS_DIR)/eco_$::env(ECO_STEP).tcl
