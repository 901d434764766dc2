# gbx_top_compact clock branch balance

source $::env(FLOW_DIR)/gbx_top/clock_balance.tcl

# Keep the lead of branches laid early on purpose
# The tree stage feeds the SYSREF registers from the trunk and records on their
# leaf net, as the property clock_lead, how far ahead of the register mean it
# brought them. Such a branch aims that far ahead of the target, as a bank
# aims CLOCK_BANK_LEAD ahead, and is not held back to the latest branch.
rename clock_branches clock_branches_all

proc clock_branches { } {
  set block [ord::get_db_block]
  set branches {}
  foreach branch [clock_branches_all] {
    set property [odb::dbDoubleProperty_find [$block findNet [dict get $branch net]] clock_lead]
    if { $property ne "NULL" } {
      dict set branch kind lead
      dict set branch aim [expr { [dict get $branch mean] + [$property getValue] }]
    }
    lappend branches $branch
  }
  return $branches
}
