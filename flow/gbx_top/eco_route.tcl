# gbx_top ECO routing

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/rx_port/changes.tcl
source $::env(BLOCK_DIR)/channels.tcl
load_design $::env(ECO_ROUTE_BASE) 3_place.sdc
set block [ord::get_db_block]

# Take out the fill and open the routed design for incremental routing on the flow's layers
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Replay every repair round
set before [netlist_state]
foreach changes $::env(ECO_REPLAY) {
  source $changes
}
set after [netlist_state]

# Free the new and resized cells, and collect the nets on them and on every changed pin
set moving {}
set touched {}
dict for { name master } [dict get $after insts] {
  if { ![dict exists $before insts $name] || [dict get $before insts $name] ne $master } {
    dict set moving $name 1
    foreach iterm [[$block findInst $name] getITerms] {
      if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
dict for { key net } [dict get $after pins] {
  if { ![dict exists $before pins $key] || [dict get $before pins $key] ne $net } {
    dict set touched $net 1
  }
}
dict for { key net } [dict get $before pins] {
  if { ![dict exists $after pins $key] || [dict get $after pins $key] ne $net } {
    dict set touched $net 1
  }
}
foreach inst [$block getInsts] {
  if { ![$inst isFixed] && ![dict exists $moving [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Reroute every net whose pins changed or moved
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 961 "ECO: [dict size $moving] new or resized cells, $rerouted nets rerouted."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_$::env(ECO_ROUTE_STEP)_drc.rpt -verbose 1

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
