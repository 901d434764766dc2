# Stale lane register of release 1.3, on gbx_top's routed netlist

proc eco_fail { message } {
  utl::error FLW 1301 "Stale lane ECO: $message"
}

# Return the net on an instance pin, or fail
proc pin_net { inst_name pin_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    eco_fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    eco_fail "no net on $inst_name/$pin_name"
  }
  return [$iterm getNet]
}

# Add a cell beside an instance, with its pins on the given nets
proc add_cell { name master_name beside offset connections } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    eco_fail "no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  dict for { pin net } $connections {
    # The scan enable's nets are dont_touch: open one for the connection alone
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch $held
  }
  lassign [[[ord::get_db_block] findInst $beside] getLocation] x y
  $inst setLocation [expr { $x + $offset }] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Add stale_q and its logic, as releases/1.3/gbx_top.patch has them
proc add_stale_register { } {
  set block [ord::get_db_block]
  # Find the nets of the change
  set reload_register {u_frame_timing/bank_clear$_SDFF_PN1_}
  set running_register {u_frame_timing/lane_running_q$_SDFF_PN0_}
  set drain_register {u_frame_timing/lane_drain_q$_SDFF_PN0_}
  set stale_register {u_frame_timing/stale_q$_SDFF_PN0_}
  if { [$block findInst $stale_register] ne "NULL" } {
    eco_fail "$stale_register is already there"
  }
  set reload_old [pin_net $reload_register D]
  set running_low [pin_net $running_register QN]
  set drain_low [pin_net $drain_register QN]
  set clock_leaf [pin_net $reload_register CLK]
  set scan_enable [pin_net $reload_register SE]
  set scan_in [pin_net $reload_register SI]
  set register_master [[[$block findInst $reload_register] getMaster] getName]

  # Take dev_rst_n from the copy of its buffer tree that reaches most of frame_timing
  set reset_net ""
  set reset_loads 0
  set nets [list [$block findNet dev_rst_n_sync]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net eq "NULL" } {
      eco_fail "no net dev_rst_n_sync"
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match u_frame_timing/* [$inst getName]] } {
        incr loads
      }
      if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
    if { $loads > $reset_loads } {
      set reset_net $net
      set reset_loads $loads
    }
  }
  if { $reset_net eq "" } {
    eco_fail "no copy of dev_rst_n_sync reaches frame_timing"
  }
  utl::info FLW 1302 "Old D of reload_q [$reload_old getName], lane flags [$running_low getName] and [$drain_low getName] (QN), dev_rst_n [$reset_net getName] ($reset_loads frame_timing pins)."

  # Add stale_q in front of bank_clear in the chain
  set stale_low [odb::dbNet_create $block u_frame_timing/stale_low]
  set stale_next [odb::dbNet_create $block u_frame_timing/stale_next]
  [[$block findInst $reload_register] findITerm SI] disconnect
  add_cell $stale_register $register_master $reload_register 0 \
    [dict create CLK $clock_leaf D $stale_next SE $scan_enable SI $scan_in QN $stale_low]
  [[$block findInst $reload_register] findITerm SI] connect $stale_low

  # OR stale_q into reload_q's D
  set reload_old_low [odb::dbNet_create $block u_frame_timing/reload_old_low]
  set reload_new [odb::dbNet_create $block u_frame_timing/reload_new]
  [[$block findInst $reload_register] findITerm D] disconnect
  add_cell u_frame_timing/eco_reload_invert INVx1_ASAP7_75t_L $reload_register 0 \
    [dict create A $reload_old Y $reload_old_low]
  add_cell u_frame_timing/eco_reload_or NAND2x1_ASAP7_75t_L $reload_register 0 \
    [dict create A $reload_old_low B $stale_low Y $reload_new]
  [[$block findInst $reload_register] findITerm D] connect $reload_new

  # Hold stale_q while either lane flag is set, from reset low
  set stale_held [odb::dbNet_create $block u_frame_timing/stale_held]
  add_cell u_frame_timing/eco_stale_hold AOI22x1_ASAP7_75t_L $reload_register 0 \
    [dict create A1 $reload_old_low A2 $stale_low B1 $running_low B2 $drain_low Y $stale_held]
  add_cell u_frame_timing/eco_stale_reset AND2x2_ASAP7_75t_L $reload_register 0 \
    [dict create A $reset_net B $stale_held Y $stale_next]
}
