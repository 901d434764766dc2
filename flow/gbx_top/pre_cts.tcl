# gbx_top ahead of the clock tree

source $::env(FLOW_DIR)/lib/cts.tcl
source $::env(FLOW_DIR)/lib/clock_taps.tcl

# Estimate clock wires on M5, whose resistance is a third of the platform's clock figure
set_wire_rc -clock -layer M5

# Drive each root tree from a stronger gate
size_clock_gates $::env(CLOCK_GATE_MASTER)

# Stand the divider gate in the middle of the die, in the gap between the
# second and third bank groups, so that frm_clk fans out evenly to the
# partitions below and the framers above
set die [[ord::get_db_block] getDieArea]
set middle_x [expr { ([$die xMin] + [$die xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron] }]
set middle_y [expr { ([$die yMin] + [$die yMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron] }]
move_instance u_top_clocking/u_divider_gate/u_icg $middle_x $middle_y
detailed_placement
check_placement -verbose

# Keep the banks off the macro tree. They are hung on early taps after the tree.
detach_master_clocks fakeregfile_64x64
