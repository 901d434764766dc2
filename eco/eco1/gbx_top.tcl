# gbx_top ECO 1: partition views of the patched rx_port
#
# The patch changes only rx_port's inside, so the top keeps release 1.0's
# database as it is. The partition's new abstract must then match the master
# that the database holds, in size, pins and pin shapes; otherwise the top
# needs an edit of its own, and this step stops.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) 5_route.sdc
set block [ord::get_db_block]

# Return the size and pin shapes of a master as a sorted list
proc master_shape { master } {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Read the new abstract into a database of its own
set used [[ord::get_db] findMaster rx_port]
if { $used eq "NULL" } {
  utl::error FLW 1111 "ECO 1: the top's database has no rx_port master"
}
set views [odb::dbDatabase_create]
set tech_lef [lindex $::env(TECH_LEF) 0]
odb::read_lef $views $tech_lef
odb::read_lef $views $::env(ECO_PORT_LEF)
set updated ""
foreach lib [$views getLibs] {
  set master [$lib findMaster rx_port]
  if { $master ne "NULL" } {
    set updated $master
  }
}
if { $updated eq "" } {
  utl::error FLW 1112 "ECO 1: $::env(ECO_PORT_LEF) holds no rx_port"
}

# Compare the two masters
set old_shape [master_shape $used]
set new_shape [master_shape $updated]
if { $old_shape ne $new_shape } {
  utl::error FLW 1113 "ECO 1: the new rx_port abstract differs from the top's master, so the top needs an edit"
}
set placements 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $used } {
    incr placements
  }
}
utl::info FLW 1114 "ECO 1: the new rx_port abstract matches the master of its $placements placements ([llength $new_shape] size and pin entries); the top is unchanged."
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
