# gbx_top_compact ECO routing

# Route at the flow's global-route adjustment
# gbx_top's ECO route takes ROUTING_LAYER_ADJUSTMENT, 0.5 by default, where the
# flow's global route used the platform's 0.25. At half the capacity the
# derivative's routed strip overflows, and the incremental route of run 22 ran
# 1 h 36 min and dropped the clock rule of 11 tap nets (GRT-0273).
set ::env(ROUTING_LAYER_ADJUSTMENT) 0.25

# Route every signal net again from its guide
# On a routed database the router's search and repair rips up nets that the ECO
# left alone, and it stopped twice in run 25 with DRT-1231 on the pin of such a
# net (u_framer_3/_1442_/A, then a gearbox_in register's SI), although its pin
# access step had found a point for every pin (stdCellPinNoAp = 0). The wires
# are therefore taken out after the incremental global route, which keeps every
# guide, so that the detailed route starts from guides alone, as the flow's own
# route does.
rename detailed_route detailed_route_tool

proc detailed_route { args } {
  set cleared 0
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [llength [$net getGuides]] == 0 } {
      lappend unguided [$net getName]
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if { $unguided ne {} } {
    utl::error FLW 1122 "[llength $unguided] nets have no route guide, first [lindex $unguided 0]."
  }
  utl::info FLW 1121 "Cleared the wires of $cleared nets for a detailed route from the guides."
  detailed_route_tool {*}$args
}

source $::env(FLOW_DIR)/gbx_top/eco_route.tcl
