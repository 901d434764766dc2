# gbx_top supply pins of the routed layout, ahead of the final stage
#
# The scan_en and scan_mode trees (scan_distribution.tcl) make their buffers at
# placement with dbInst_create and mark them dont_touch, and global_connect
# skips a dont_touch instance (ODB-0383). Their VDD and VSS pins lie on the
# rails, but stay on no net, which sign-off's grid check fails (run 17: 876
# pins on 438 buffers). This step ties every supply pin that is on no net by
# the level's global connection rules, lifting dont_touch for the call and
# setting it again, and stops if any pin stays open. It changes no shape, so
# the routing and the extracted wires stay as the mend stage left them.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

# Return the instances that have a supply pin on no net
proc open_supply_insts { block } {
  set insts {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
        lappend insts $inst
        break
      }
    }
  }
  return $insts
}

set open [open_supply_insts $block]
set held {}
foreach inst $open {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
utl::info FLW 990 "[llength $open] cells have a supply pin on no net, [llength $held] of them dont_touch."
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set left [open_supply_insts $block]
if { [llength $left] > 0 } {
  set names {}
  foreach inst [lrange $left 0 9] {
    lappend names [$inst getName]
  }
  utl::error FLW 991 "[llength $left] cells still have a supply pin on no net: [join $names {, }]"
}
utl::info FLW 992 "Every supply pin is on its net; [llength $held] cells are dont_touch again."
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
