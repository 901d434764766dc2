# gbx_top_compact ECO repair at one corner

# Hold the clock trees' own nets during repair_design
# The setup round frees scan_clk from case analysis, so that func timing sees
# its net to the clock muxes as data. In run 27 repair_design buffered that net
# with BUFx2 wire buffers (wire7580, 263 ps of slew at SS), which put 203 ps of
# clock slew at TT on cfg_clk's reset synchronizer and delayed dev_clk in shift
# by about 180 ps, so that reg_rdata missed output hold in shift by 75.5 ps.
# Every net that a clock port or a tree buffer drives is therefore dont_touch
# while repair_design runs.
rename repair_design gbx_repair_design_stock
proc repair_design { args } {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net isDoNotTouch] } {
      continue
    }
    set clock 0
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" && [regexp {^(dev_clk|scan_clk|cfg_clk|rx_lclk_[0-9]+)$} [$bterm getName]] } {
        set clock 1
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [regexp {^(clock_|clkbuf_)} [[$iterm getInst] getName]] } {
        set clock 1
      }
    }
    if { $clock } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  utl::info FLW 1124 "Holding [llength $held] clock nets during repair_design."
  uplevel 1 [list gbx_repair_design_stock {*}$args]
  foreach net $held {
    $net setDoNotTouch 0
  }
}

source $::env(FLOW_DIR)/gbx_top/eco_repair.tcl

# Mend the drivers of the round's new nets on estimated wires
# A round reads the routed wires from an extraction made before it replays the
# earlier rounds, so the nets that it creates carry no parasitics, and
# repair_design sized their drivers for pin loads alone. In run 25 the setup
# round gave the configuration nets to the partitions BUFx2 drivers over 150 um
# (net7765, wire4448/A at 626.8 ps at FF once routed), and the mend stage found
# 7 pins over the slew limit at FF after the ECO's route. A placement estimate
# read before the extraction stopped repair_design with EST-0104 (run 26), so
# the round's new nets are mended after it, on the placement estimate, with
# every other net held.
if { $::env(ECO_STEP) ne "clock" } {
  set round_state [netlist_state]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [dict exists $before nets [$net getName]] == 0 || [$net isDoNotTouch] } {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  utl::info FLW 1112 "Mending the drivers of [expr { [dict size [dict get $round_state nets]] - [dict size [dict get $before nets]] }] new nets, [llength $held] nets held."
  estimate_parasitics -placement
  repair_electrical
  foreach net $held {
    $net setDoNotTouch 0
  }
  count_new_cells $round_state "Drivers of the new nets, $::env(ECO_STEP)"
  write_changes $before $::env(RESULTS_DIR)/eco_$::env(ECO_STEP).tcl
}
