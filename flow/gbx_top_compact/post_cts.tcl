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
