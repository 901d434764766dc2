# Lock-up latches on the partitions' chains

source $::env(FLOW_DIR)/lib/netlist.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set latch_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_MASTER)]
if { $latch_master eq "NULL" } {
  utl::error FLW 960 "Lock-up latch master $::env(SCAN_LOCKUP_MASTER) not found."
}

# Put a latch that is open while scan_clk is low on each listed partition pin.
# The partitions' lane chains shift on scan_clk straight from their pins, ahead
# of the top's registers that set the chain ports' budgets, so their outputs
# change half a shift cycle later through the latch. Each frm_clk chain shifts
# behind the frm_clk tree, after those registers, so its input is held by a
# latch until half a shift cycle after the edge.
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rx_port" } {
    continue
  }
  set clock_net [[$inst findITerm scan_clk] getNet]
  set box [$inst getBBox]
  foreach pin_name $::env(SCAN_LOCKUP_PINS) {
    set pin [$inst findITerm $pin_name]
    if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
      utl::error FLW 961 "[$inst getName]/$pin_name is missing or open."
    }
    set pin_net [$pin getNet]
    set latch [odb::dbInst_create $block $latch_master scan_lockup_$count]
    set latch_net [odb::dbNet_create $block scan_lockup_net_$count]

    # Move the pin's loads, or the pin itself, behind the latch
    if { [$pin isOutputSignal] } {
      foreach iterm [$pin_net getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect $latch_net
        }
      }
      [$latch findITerm D] connect $pin_net
    } else {
      $pin disconnect
      $pin connect $latch_net
      [$latch findITerm D] connect $pin_net
    }
    [$latch findITerm Q] connect $latch_net
    [$latch findITerm CLK] connect $clock_net

    # Stand the latch just outside the partition's edge at the pin
    lassign [$pin getAvgXY] found pin_x pin_y
    if { $pin_x > ([$box xMin] + [$box xMax]) / 2 } {
      set x [expr { [$box xMax] + round(1.0 * $dbu) }]
    } else {
      set x [expr { [$box xMin] - round(1.0 * $dbu) - [$latch_master getWidth] }]
    }
    $latch setLocation $x [expr { $pin_y - [$latch_master getHeight] / 2 }]
    $latch setPlacementStatus PLACED
    incr count
  }
}
utl::info FLW 962 "Put $count lock-up latches on the partitions' chain pins $::env(SCAN_LOCKUP_PINS)."
