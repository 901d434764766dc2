# gbx_top hold repair of the shift paths

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BLOCK_DIR)/channels.tcl
source $::env(FLOW_DIR)/lib/netlist.tcl

# Read the tree with the shift constraints alone. The kit's clock gate arcs
# are read as they stand, so the paths behind the divider gate, which scan_en
# holds open, are left to the ECO's shift rounds, which time them on the
# routed and balanced clocks as sign-off does. In a trial on run 15's
# placement, reading them here added 2,963 shift hold buffers instead of about
# 630, for frm_clk branches that the tree stage's estimate puts 35 ps behind
# the data-path tree and that the ECO's clock round evens out.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(BLOCK_DIR)/critical.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Repair hold at the chain and register ports, which the branches' arrivals in
# shift leave short, and legalize. The func hold repair before this has seen
# the same paths on the func clocks only.
estimate_parasitics -placement
report_worst_slack -min
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# Leave the forwarded tx_frm_clk's path to its pin alone, since a shift hold
# buffer there moves the clock's edge against tx_data in func (about 90 ps at
# SS in run 13).
set forwarded {}
set net [[$block findBTerm tx_frm_clk] getNet]
while { $net ne "NULL" } {
  lappend forwarded [$net getName]
  set driver [net_driver $net]
  if { $driver eq "NULL" || [is_storage [$driver getInst]] } {
    break
  }
  set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
}
set_dont_touch [get_nets $forwarded]
hold_critical_nets $::env(RESULTS_DIR)/4_critical.tcl 1
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
hold_critical_nets $::env(RESULTS_DIR)/4_critical.tcl 0
unset_dont_touch [get_nets $forwarded]

# Put each new buffer in the fence of the cell that it drives. Most of them pad
# the register port's inputs, and outside its fence they crowded the cells
# beside it out of legal sites (DPL-0036).
set joined 0
for { set round 0 } { $round < 8 } { incr round } {
  set moved 0
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL" } {
      continue
    }
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      set group [[$iterm getInst] getGroup]
      if { [$iterm isInputSignal] && $group ne "NULL" } {
        $group addInst $inst
        incr moved
        break
      }
    }
  }
  incr joined $moved
  if { $moved == 0 } {
    break
  }
}
utl::info FLW 963 "Put $joined new hold buffers in the fences of their loads."
gbx::lift_from_channels
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
