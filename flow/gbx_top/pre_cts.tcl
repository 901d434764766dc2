# gbx_top ahead of the clock tree

source $::env(FLOW_DIR)/lib/cts.tcl
source $::env(BLOCK_DIR)/clock_taps.tcl

# Estimate clock wires on the trunk's layer, whose resistance is a quarter of the platform's clock figure
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Drive each root tree from a stronger gate
size_clock_gates $::env(CLOCK_GATE_MASTER)

# Build the dev_clk trunk to the hub and name the trees below it
source $::env(BLOCK_DIR)/clock_trunk.tcl
detailed_placement
check_placement -verbose

# Keep the banks off the register trees. They are hung on early taps after the tree.
detach_master_clocks fakeregfile_64x64
set ::bank_clocks $::macro_clocks

# Keep the partitions' frm_clk pins off the tree too, since each partition adds its own gate and tree
set ::port_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rx_port" } {
    continue
  }
  set iterm [$inst findITerm frm_clk]
  lappend ::port_clocks [list [$inst getName] frm_clk [[$iterm getNet] getName]]
  $iterm disconnect
}

# Take the framer gate off frm_clk, to feed it from the root beside the divider after the tree
set framer_clock [[find_inst u_top_clocking/u_framer_gate/u_icg] findITerm CLK]
set ::framer_root [[$framer_clock getNet] getName]
$framer_clock disconnect

# Take the SYSREF sample and edge registers off dev_clk_free, for one leaf of their own after the tree
# The sample register sits behind its synchronous reset gate, so the search runs a few cells deep.
set ::sysref_clocks {}
foreach port_name {sysref_rx sysref_tx} {
  set nets [list [[$block findBTerm $port_name] getNet]]
  set samples {}
  for { set depth 0 } { $depth < 4 && $samples == {} } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [is_storage $inst] && [[$iterm getMTerm] getName] eq "D" } {
          lappend samples $inst
        } elseif { ![is_storage $inst] } {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $next
  }
  if { [llength $samples] != 1 } {
    utl::error FLW 951 "Found [llength $samples] sample registers behind $port_name."
  }
  set sample [lindex $samples 0]
  set registers [list $sample]
  foreach load [[[$sample getFirstOutput] getNet] getITerms] {
    if { [[$load getMTerm] getName] eq "D" && [is_storage [$load getInst]] } {
      lappend registers [$load getInst]
    }
  }
  foreach register $registers {
    set clock [$register findITerm CLK]
    lappend ::sysref_clocks [list [$register getName] CLK [[$clock getNet] getName]]
    $clock disconnect
  }
}
utl::info FLW 948 "Detached [llength $::port_clocks] partition frm_clk pins and [llength $::sysref_clocks] SYSREF registers ahead of the tree."
