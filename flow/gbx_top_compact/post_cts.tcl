# gbx_top_compact after the clock tree

source $::env(FLOW_DIR)/gbx_top/post_cts.tcl

# Give the clock rule to frm_clk and the partition tree
# gbx_top lays the partition tree after the rule is handed out, so its nets
# routed without it. In run 22 its first nets routed 1.3 to 2.6 times their
# designed length, partly on M5.
set ruled {}
foreach net [[ord::get_db_block] getNets] {
  if { [regexp {^(frm_clk|clock_port_.*)$} [$net getName]] && [$net getSigType] eq "CLOCK" && [is_upper_clock $net] && [$net getNonDefaultRule] eq "NULL" } {
    $net setNonDefaultRule $::clock_ndr
    lappend ruled [$net getName]
  }
}
utl::info FLW 1103 "Gave [llength $ruled] nets of frm_clk and the partition tree the rule [$::clock_ndr getName]: [lsort $ruled]"

# Feed the SYSREF leaf from the trunk, ahead of the data-path registers
# gbx_top hangs it on the ungated branch, level with the mean register arrival.
# Here that branch starts at the hub, some 175 um east of the SYSREF registers,
# and in shift their leaf came about 94 ps after the reference pin at FF (run
# 25). The tree stage's shift hold round then put five HB4xp67 (711 ps at SS) on
# each SYSREF input, which failed func setup by 485.7 ps. The trunk passes the
# west fence, so the leaf takes the latest trunk or branch net that brings the
# registers CLOCK_SYSREF_LEAD ps ahead of the mean at SS or earlier, and BUFx12f
# steps in front of it close the rest. The ECO's clock round keeps that lead.
set sysref_pins [lmap entry $::sysref_clocks { format %s/CLK [lindex $entry 0] }]
set candidates [list [$block findNet dev_clk_mux]]
foreach net [$block getNets] {
  if { [regexp {^clock_trunk_net_[0-9]+$} [$net getName]] } {
    lappend candidates $net
  }
}
set target [expr { $dev_mean - $::env(CLOCK_SYSREF_LEAD) }]
set input [$leaf findITerm A]
set early {}
set late {}
foreach net [concat $candidates $free_nets] {
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  set arrival [mean_arrival $sysref_pins]
  utl::info FLW 1111 [format "SYSREF leaf on %s: registers at %.1f ps." [$net getName] $arrival]
  if { $arrival <= $target } {
    lappend early [list $arrival $net]
  } else {
    lappend late [list $arrival $net]
  }
}
if { $early ne {} } {
  set best [lindex [lsort -real -index 0 $early] end 1]
} else {
  set best [lindex [lsort -real -index 0 $late] 0 1]
}
$input disconnect
$input connect $best
# Take up to four runs of steps, since one run stops at eight buffers
# (about 120 ps) and a lead of 20 ps from the trunk needs about 240 ps (run 28).
set run 0
while { $run < 4 && [mean_arrival $sysref_pins] < $target - 12.0 } {
  balance_branch clock_sysref_hold_$run [list $input] $sysref_pins $target $::env(CLOCK_LEAF_MASTER)
  incr run
}
set lead [expr { $dev_mean - [mean_arrival $sysref_pins] }]
odb::dbDoubleProperty_create $leaf_net clock_lead $lead
utl::info FLW 1105 [format "SYSREF leaf on %s: registers at %.1f ps, %.1f ps ahead of the dev_clk mean %.1f ps." \
  [$best getName] [mean_arrival $sysref_pins] $lead $dev_mean]
