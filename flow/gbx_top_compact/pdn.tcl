# gbx_top_compact power grid
#
# gbx_top's grid, whose bank grid names the orientations R0 and MY. The
# derivative flips its banks north to south (R180 and MX), so the bank grid
# is given those orientations instead. R180 mirrors both axes and MX only y,
# so the M5 pairs keep the x positions that they have in MY and R0 and still
# cross every M4 rail.

rename define_pdn_grid gbx_define_pdn_grid_stock
proc define_pdn_grid { args } {
  set cells [lsearch -exact $args -cells]
  if { $cells >= 0 && [lindex $args [expr { $cells + 1 }]] eq "fakeregfile_64x64" } {
    set orient [lsearch -exact $args -orient]
    if { $orient < 0 || [lindex $args [expr { $orient + 1 }]] ne {R0 MY} } {
      utl::error FLW 1123 "gbx_top's bank grid no longer names the orientations R0 and MY."
    }
    lset args [expr { $orient + 1 }] {R180 MX}
  }
  uplevel 1 [list gbx_define_pdn_grid_stock {*}$args]
}
source $::env(FLOW_DIR)/gbx_top/pdn.tcl
rename define_pdn_grid {}
rename gbx_define_pdn_grid_stock define_pdn_grid
