# gbx_top release 1.3: hold the remap's marks while a stale lane runs
#
# releases/1.3/gbx_top.patch adds stale_q to frame_timing and ORs it into
# reload_q, whose register synthesis names bank_clear. On release 1.2's routed
# database that is five cells, with every other register as it was:
#
#   reload_q's D     = old D | stale_q                 (INV, NAND2 on stale_q's QN)
#   stale_q's D      = dev_rst_n & (old D | stale_q) & (lane_running_q | lane_drain_q)
#                                                      (AOI22 on the QNs, AND2)
#
# dev_rst_n folds into the old D as its synchronous set, so the new D needs no
# reset of its own. The register takes synthesis's name, so that sign-off's
# equivalence check pairs it with release 1.3's netlist, and it joins the scan
# chain in front of bank_clear on the same clock leaf and scan enable. The new
# cells stand beside bank_clear and are legalized by the ECO route.

source $::env(SCRIPTS_DIR)/load.tcl

read_db $::env(RESULTS_DIR)/5_route_pre_eco.odb
foreach replay $::env(ECO_REPLAY) {
  source $replay
}

# Make the change, and have the later rounds and the route make it again
# The scan enable's nets are dont_touch, which the flow's replay commands
# cannot connect, so the later sessions run the same procedure.
set change_script [file join [file dirname [file normalize [info script]]] stale_change.tcl]
source $change_script
add_stale_register
set channel [open $::env(RESULTS_DIR)/eco_$::env(ECO_STEP).tcl w]
puts $channel [list source $change_script]
puts $channel "add_stale_register"
close $channel
