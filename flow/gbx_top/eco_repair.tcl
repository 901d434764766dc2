# gbx_top ECO repair at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/rx_port/changes.tcl
source $::env(FLOW_DIR)/lib/netlist.tcl
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 960 "An ECO repair needs one corner loaded, not: $::env(CORNERS)"
}

# Read the routed layout with the project's constraints alone, not the flow's
# written copy, and the clock gates' arcs as sign-off times them
source $::env(BLOCK_DIR)/liberty.tcl
source $::env(BLOCK_DIR)/critical.tcl
read_corner_liberty
read_db $::env(RESULTS_DIR)/5_route_pre_eco.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Give repair_design the platform's wire estimate for the nets that it buffers.
# Without it the setup round stopped with RSZ-0089 in run 15.
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires, then replay the earlier rounds
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_$::env(ECO_STEP).spef
write_spef $spef
foreach changes $::env(ECO_REPLAY) {
  source $changes
}
read_spef $spef

report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew, capacitance and fanout with the scan ports free, since each mode
# holds them constant and their nets would go unrepaired. Run 15 repaired at SS
# only and left 132 pins over the slew limit at TT and 178 at FF (the framers'
# scan_en pins).
proc repair_electrical { } {
  set held { scan_en scan_mode }
  foreach name $held {
    unset_case_analysis [get_ports $name]
  }
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH)
  # Restore the mode's case analysis
  set value [expr { [string match *shift* $::env(ECO_SDC)] ? 1 : 0 }]
  foreach name $held {
    set_case_analysis $value [get_ports $name]
  }
}

# Mend the endpoints that repair_timing left under the margin (RSZ-0064): a
# hold buffer straight in front of each such endpoint's pin, at most three
# rounds. In a trial on run 15's routed database the shift round at FF left
# endpoints at -9.2 ps this way.
proc mend_hold_ends { margin } {
  set block [ord::get_db_block]
  set added 0
  for { set round 0 } { $round < 3 } { incr round } {
    set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    if { [llength $ends] == 0 } {
      break
    }
    foreach path $ends {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set iterm [$block findITerm $name]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        utl::warn FLW 966 "Hold endpoint $name is no instance pin and is left as it is."
        continue
      }
      # A delay cell in front of the endpoint costs its setup path about the
      # cell's delay at SS (HB1xp67: 71 to 75 ps in run 15), so an endpoint
      # with less setup slack than ECO_MEND_SETUP_SLACK is left as it is
      set net_name [[$iterm getNet] getName]
      if { [dict exists $::critical_slack $net_name] && [dict get $::critical_slack $net_name] < $::env(ECO_MEND_SETUP_SLACK) } {
        utl::warn FLW 968 [format "Hold endpoint %s (%.1f ps) ends a path with %.1f ps of setup slack at SS and is left as it is." \
          $name [get_property $path slack] [dict get $::critical_slack $net_name]]
        continue
      }
      utl::info FLW 969 [format "Hold endpoint %s at %.1f ps." $name [get_property $path slack]]
      lassign [$iterm getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -net [get_nets [[$iterm getNet] getName]] \
        -load_pins [list $pin] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name hold_end_[incr ::hold_end_index] -net_name hold_end_net_$::hold_end_index
      incr added
    }
  }
  utl::info FLW 967 "$added hold buffers put in front of endpoints that repair_timing left under $margin ps."
}
set ::hold_end_index 0

# Count the cells that a round adds, by kind
proc count_new_cells { before label } {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![dict exists $before insts [$inst getName]] } {
      dict incr counts [regsub {_ASAP7.*} [[$inst getMaster] getName] ""]
    }
  }
  utl::info FLW 963 "$label: [expr { [tcl::mathop::+ 0 {*}[dict values $counts]] }] new cells ($counts)."
}

# Repair and hand the changes to the routing session
set before [netlist_state]
if { $::env(ECO_STEP) eq "clock" } {
  # Balance the clock branches on the routed wires
  source $::env(BLOCK_DIR)/clock_balance.tcl
  balance_clock_branches $::env(CLOCK_EVEN_MASTER) $::env(CLOCK_EVEN_TOLERANCE) 12
  count_new_cells $before "Clock balancing"
} elseif { $::env(ECO_STEP) eq "setup" } {
  # Keep the hold buffer out of the wire and setup repairs. In run 11 repair_design
  # chose HB1xp67 for long wires, which then took 120 to 175 ps each on setup paths.
  set_dont_use [get_lib_cells */HB*]
  # Free the scan ports, which the func constraints hold constant, so that their
  # nets are repaired too. The clock structure moved the gates that scan_en
  # reaches after the first repair.
  foreach name {scan_en scan_mode scan_clk} {
    unset_case_analysis [get_ports $name]
  }

  # Drive the forwarded clock's pin from a strong buffer. repair_design takes the
  # net for part of tx_frm_clk's source path and leaves it alone, and the port
  # buffer from placement gave the pin 109 ps of slew at SS against the 60 ps
  # limit (run 15, tree stage estimate), over 56 um of wire to the north edge.
  set port_driver [net_driver [[[ord::get_db_block] findBTerm tx_frm_clk] getNet]]
  if { $port_driver eq "NULL" || ![string match BUF* [[[$port_driver getInst] getMaster] getName]] } {
    utl::error FLW 961 "tx_frm_clk is not driven by a port buffer."
  }
  replace_cell [[$port_driver getInst] getName] BUFx16f_ASAP7_75t_L
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH)
  repair_timing -setup -setup_margin 10 -repair_tns 100
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_clk]
  write_critical_nets $::env(RESULTS_DIR)/eco_critical.tcl $::env(ECO_CRITICAL_SLACK)
  count_new_cells $before "Setup and slew at SS"
} else {
  # Leave the nets of setup-critical paths at SS alone, then repair hold, then
  # slew at this corner
  hold_critical_nets $::env(RESULTS_DIR)/eco_critical.tcl 1
  set margin $::env(ECO_HOLD_MARGIN_[string toupper $::env(CORNERS)])
  utl::info FLW 965 "Hold margin $margin ps at the $::env(CORNERS) corner."
  repair_timing -hold -hold_margin $margin -max_buffer_percent 10
  hold_critical_nets $::env(RESULTS_DIR)/eco_critical.tcl 0
  mend_hold_ends $margin
  set hold_state [netlist_state]
  count_new_cells $before "Hold, $::env(ECO_STEP)"
  set_dont_use [get_lib_cells */HB*]
  repair_electrical
  count_new_cells $hold_state "Slew and capacitance, $::env(ECO_STEP)"
}
report_worst_slack -max
report_worst_slack -min
write_changes $before $::env(RESULTS_DIR)/eco_$::env(ECO_STEP).tcl
