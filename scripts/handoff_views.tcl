# Hand-off netlists and shift constraints

source $::env(SCRIPTS_DIR)/load.tcl

set level $::env(DESIGN_NAME)
set output $::env(HANDOFF_DIR)
set source $::env(RESULTS_DIR)
file mkdir $output

# Load the routed level at one corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
read_spef $source/6_final.spef

# Write the netlists
# The plain netlist leaves out fill, taps and decaps as the flow's own does.
# The one with supplies keeps every instance, since it is the view for LVS.
write_verilog -remove_cells [find_physical_only_masters] $output/$level.v
write_verilog -include_pwr_gnd $output/$level.pg.v

# Write the chain list
source [file join [file dirname [info script]] scan_chains.tcl]

# Write the shift constraints as the tool reads them
# The chain budgets are set against the routed clock arrival, so the SDC is
# read with the tree marked as built and written with the chosen reference pins.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SHIFT_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $output/$level.shift.sdc

utl::info FLW 795 "Wrote the netlists, chain list and shift constraints of $level from $source."
