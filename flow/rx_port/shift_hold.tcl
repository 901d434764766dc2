# rx_port hold repair in shift mode

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BLOCK_DIR)/changes.tcl
source $::env(FLOW_DIR)/lib/netlist.tcl

# Read the layout with the shift constraints as built
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)

# Free scan_en and the gates' enables, which scan_mode holds at 1. OpenSTA passes
# no clock edge through a gate whose ENA or SE is held at 1, and the port registers
# and the lane_data outputs would go untimed.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
set enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [is_clock_gate [[$inst getMaster] getName]] } {
    lappend enables "[$inst getName]/ENA"
  }
}
set_logic_dc [get_pins $enables]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -min

# Repair hold and hand the buffers back
set before [netlist_state]
repair_timing_helper -hold
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_changes $before $::env(SHIFT_HOLD_CHANGES)
