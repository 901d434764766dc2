# Scan flip-flop swap

source $::env(FLOW_DIR)/lib/netlist.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if { $enable_port eq "NULL" } {
  utl::error FLW 730 "Scan enable port $::env(SCAN_ENABLE_PORT) not found."
}
set enable_net [$enable_port getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

# Swap each DFFHQN for the SDFH of the same drive and Vt. SI is held on the
# enable net until stitching: it is low in functional mode and adds no wire
# that would pull the flops together in global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    if { [is_storage $inst] && ![[$inst getMaster] isBlock] } {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if { $scan_master eq "NULL" } {
    utl::error FLW 731 "No SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]."
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0 } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $enable_net
  incr swapped
}

# Only the asynchronous reset synchronizer flops may stay unswapped
set unexpected {}
foreach entry $kept {
  if { ![string match *DFFASRHQN* $entry] } {
    lappend unexpected $entry
  }
}
utl::info FLW 732 "Swapped $swapped flip-flops to SDFH, kept [llength $kept] asynchronous ones."
if { [llength $unexpected] > 0 } {
  utl::error FLW 733 "Storage that cannot be scanned: [join $unexpected {, }]"
}
