# gbx_top_compact ECO routing

# Route at the flow's global-route adjustment
# gbx_top's ECO route takes ROUTING_LAYER_ADJUSTMENT, 0.5 by default, where the
# flow's global route used the platform's 0.25. At half the capacity the
# derivative's routed strip overflows, and the incremental route of run 22 ran
# 1 h 36 min and dropped the clock rule of 11 tap nets (GRT-0273).
set ::env(ROUTING_LAYER_ADJUSTMENT) 0.25

# Reroute the nets of cells whose pins lose their access points
# The detailed route can stop with DRT-1231 on a pin of a cell that the ECO left
# alone, next to the new cells (u_framer_3/_1442_/A in run 25, 2 iterations in).
# The cells already seen so are rerouted from the start. Any other such cell's
# nets lose their wires, and the route starts again from where it stopped, at
# most three times.
set ::eco_reroute_cells {u_framer_3/_1442_}
rename detailed_route detailed_route_tool

proc destroy_cell_wires { inst_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 1120 "No cell $inst_name to reroute."
  }
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 1121 "Rerouting $count nets of $inst_name."
}

proc detailed_route { args } {
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  foreach cell $::eco_reroute_cells {
    destroy_cell_wires $cell
  }
  foreach attempt {1 2 3 4} {
    if { ![catch { detailed_route_tool {*}$args } message] } {
      return
    }
    if { $attempt == 4 || ![string match *DRT-1231* $message] } {
      error $message
    }
    set channel [open $log_file r]
    set found [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    set cells {}
    foreach { match pin } $found {
      lappend cells [file dirname $pin]
    }
    if { $cells eq {} } {
      error "DRT-1231 without a pin in $log_file"
    }
    foreach cell [lsort -unique $cells] {
      destroy_cell_wires $cell
    }
  }
}

source $::env(FLOW_DIR)/gbx_top/eco_route.tcl
