# gbx_top release 1.2: close the clock skew that the routed, mended top leaves
#
# Two kinds of branch are left out of the flow's balancing, and the project's
# clock check reads both on release 1.2's first final database (SS, extracted):
#
# - Banks nested below a register branch. The tree stage hung the taps of banks
#   6 and 7 on a leaf of dev_clk_dp_tap_7, so each bank took that leaf's driver
#   and the clock steps that the ECO's clock round put in front of it: the
#   banks came at 489.0 to 496.7 ps, against 415.9 ps for the earliest bank and
#   473.0 ps for the latest register, and dev_clk's skew was 80.8 ps against 80.
#   The nest stage (final_clock_nest.tcl) takes out a nested branch's own
#   steps only, and these banks have none.
# - cfg_clk's tree in shift. The scan muxes take scan_clk from one net, but
#   cfg_clk's tree is shorter than dev_clk's, so in shift the cfg_clk registers
#   came at 716.8 to 741.0 ps and the rest at 809.1 to 889.9 ps: scan_clk's skew
#   was 173.2 ps against 80.
#
# ECO_STEP=clock_close, on the functional constraints: each bank tap that hangs
# on a register branch's net takes the net above that branch's driver and its
# steps, and then BUFx2 steps of its own until its aim (its arrival plus
# CLOCK_BANK_LEAD) is within half a step of the target that the clock round
# aims at, the latest aim of the register and partition branches.
#
# ECO_STEP=scan_close, on the shift constraints and after the first step's
# changes: BUFx2 steps go in front of the cfg_clk scan mux's scan_clk input,
# until the middle of the cfg_clk sinks' range meets the middle of the other
# scan_clk sinks' range. The functional clocks do not pass these steps.
#
# Each step writes its change as a replay script for the ECO's later rounds and
# its route, and reads the wires that it changes as unrouted: the routed result
# is read from the final database.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/rx_port/changes.tcl
source $::env(FLOW_DIR)/lib/netlist.tcl
source $::env(BLOCK_DIR)/liberty.tcl
source $::env(BLOCK_DIR)/clock_balance.tcl

if { $::env(CORNERS) ne "slow" } {
  utl::error FLW 1001 "The clock close reads the slow corner alone, not: $::env(CORNERS)"
}
set step_name $::env(ECO_STEP)
if { $step_name ni {clock_close scan_close} } {
  utl::error FLW 1002 "Unknown clock close step: $step_name"
}
set changes $::env(RESULTS_DIR)/eco_${step_name}.tcl
file delete $changes
read_corner_liberty
read_db $::env(RESULTS_DIR)/5_route_pre_eco.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires, with the platform's via resistance, which the tech
# LEF leaves out, then replay the earlier steps
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] \n] {
  if { [regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms] } {
    [[ord::get_db_tech] findLayer $via] setResistance [expr { $kohms * 1000.0 }]
  }
}
close $channel
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/${step_name}_slow.spef
write_spef $spef
foreach replay $::env(ECO_REPLAY) {
  source $replay
}
read_spef $spef
set before [netlist_state]

# Put a step buffer in front of an input pin, beside its cell, and return its name
set ::close_index 0
proc put_step { iterm master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set name ${::step_name}_$::close_index
  incr ::close_index
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer getFirstOutput] connect $output
  $iterm disconnect
  $iterm connect $output
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation [expr { max(0, $x - [$master getWidth]) }] $y
  $buffer setPlacementStatus PLACED
  return $name
}

# Delay of a placed step, from its input to its output, at least 5 ps
proc step_delay { name } {
  set delay [expr { [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise] }]
  return [expr { max(5.0, $delay) }]
}

# Put steps in front of a pin until the given lead is taken up: the first
# step's delay is read, and the count follows from it. Returns the count and
# the step's delay.
proc take_up_lead { iterm lead master_name most } {
  if { $lead <= 0.0 } {
    return [list 0 0.0]
  }
  set first [put_step $iterm $master_name]
  set step [step_delay $first]
  set count [expr { max(0, min($most, int(round($lead / $step)))) }]
  if { $count == 0 } {
    # The first step alone overshoots by more than half: take it out again
    set inst [[ord::get_db_block] findInst $first]
    set source [[$inst findITerm A] getNet]
    set output [[$inst getFirstOutput] getNet]
    $iterm disconnect
    $iterm connect $source
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return [list 0 $step]
  }
  for { set more 1 } { $more < $count } { incr more } {
    put_step $iterm $master_name
  }
  return [list $count $step]
}

if { $step_name eq "clock_close" } {
  set branches [clock_branches]
  report_branches "Clock branches at SS on the routed, mended wires" $branches
  set branch_nets [dict create]
  set aims {}
  foreach branch $branches {
    dict set branch_nets [dict get $branch net] $branch
    if { [dict get $branch kind] ne "bank" } {
      lappend aims [dict get $branch aim]
    }
  }
  set target [tcl::mathfunc::max {*}$aims]
  utl::info FLW 1003 [format "Target %.1f ps, the latest aim of the register and partition branches." $target]

  set moved 0
  set added 0
  foreach branch $branches {
    if { [dict get $branch kind] ne "bank" } {
      continue
    }
    set driver [$block findInst [dict get $branch driver]]
    set input [$driver findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      continue
    }
    set parent_net [[$input getNet] getName]
    if { ![dict exists $branch_nets $parent_net] || [dict get $branch_nets $parent_net kind] ne "registers" } {
      continue
    }
    # Climb from the register branch's driver through the steps in front of it
    set parent_driver [$block findInst [dict get $branch_nets $parent_net driver]]
    set climbed [list [$parent_driver getName]]
    set top [[$parent_driver findITerm A] getNet]
    while { 1 } {
      set above [net_driver $top]
      if { $above eq "NULL" || ![string match clock_even_* [[$above getInst] getName]] } {
        break
      }
      lappend climbed [[$above getInst] getName]
      set top [[[$above getInst] findITerm A] getNet]
    }
    set top_driver [net_driver $top]
    if { $top_driver eq "NULL" } {
      utl::warn FLW 1004 "Bank branch [dict get $branch net] finds no driver above $parent_net and is left as it is."
      continue
    }
    set parent_out [get_property [get_pins [$parent_driver getName]/[[[$parent_driver getFirstOutput] getMTerm] getName]] arrival_max_rise]
    set top_out [get_property [get_pins [[$top_driver getInst] getName]/[[$top_driver getMTerm] getName]] arrival_max_rise]
    set estimate [expr { [dict get $branch aim] - ($parent_out - $top_out) }]
    $input disconnect
    $input connect $top
    incr moved
    lassign [take_up_lead $input [expr { $target - $estimate }] $::env(CLOCK_EVEN_MASTER) 8] count step
    incr added $count
    utl::info FLW 1005 [format "%s below %s: aim %.1f ps; moved above %s to %s, aim about %.1f ps; %d steps of %.1f ps, aim about %.1f ps." \
      [dict get $branch net] $parent_net [dict get $branch aim] [join $climbed ", "] [$top getName] $estimate \
      $count $step [expr { $estimate + $count * $step }]]
  }
  utl::info FLW 1006 "$moved bank taps moved, $added steps added."
} else {
  # Release scan_en's constant, so that the clock gates pass the rising edge, as
  # the project's clock check reads scan_clk
  unset_case_analysis [get_ports scan_en]

  # The sinks below a net: register clock pins and macro clock pins, through
  # buffers, inverters and clock gates, not into the partitions
  proc sinks_below { net } {
    set found {}
    set nets [list $net]
    set seen {}
    while { [llength $nets] > 0 } {
      set nets [lassign $nets net]
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isBlock] } {
          if { [$master getName] ne "rx_port" } {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
          }
          continue
        }
        if { [is_storage $inst] } {
          lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
          continue
        }
        set output [$inst getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
    return $found
  }

  # Earliest and latest scan_clk arrival of a list of pin objects, and their count
  proc arrival_range { pins } {
    set times {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival ne "" && $arrival != -Inf && "scan_clk" in [pin_clock_names $pin] } {
        lappend times $arrival
      }
    }
    if { [llength $times] == 0 } {
      utl::error FLW 1007 "No scan_clk arrival among [llength $pins] sinks."
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }

  # The cfg_clk scan mux's scan_clk input: the one pin of the mux's cells that
  # scan_clk reaches from outside the mux
  set entry ""
  foreach inst [$block getInsts] {
    if { ![string match u_top_clocking/u_cfg_mux/* [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if { $driver ne "NULL" && [string match u_top_clocking/u_cfg_mux/* [[$driver getInst] getName]] } {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if { "scan_clk" in [pin_clock_names $pin] } {
        lappend entry $iterm
      }
    }
  }
  if { [llength $entry] != 1 } {
    utl::error FLW 1008 "Found [llength $entry] scan_clk inputs of the cfg_clk scan mux, expected 1."
  }
  set cfg_root [$block findNet cfg_clk_root]
  if { $cfg_root eq "NULL" } {
    utl::error FLW 1009 "No net cfg_clk_root."
  }
  # The cfg_clk sinks, and all other scan_clk sinks of the level, as pin objects
  set cfg_pins [lmap name [sinks_below $cfg_root] { get_pins $name }]
  set cfg_set [dict create]
  foreach pin $cfg_pins {
    dict set cfg_set [get_full_name $pin] 1
  }
  set other_pins {}
  foreach pin [all_registers -clock_pins -clock scan_clk] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match ICG* $cell] || $cell eq "rx_port" || [dict exists $cfg_set [get_full_name $pin]] } {
      continue
    }
    lappend other_pins $pin
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "rx_port" } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
          set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
          if { ![dict exists $cfg_set [get_full_name $pin]] } {
            lappend other_pins $pin
          }
        }
      }
    }
  }
  lassign [arrival_range $cfg_pins] cfg_early cfg_late cfg_count
  lassign [arrival_range $other_pins] other_early other_late other_count
  set lead [expr { ($other_early + $other_late) / 2.0 - ($cfg_early + $cfg_late) / 2.0 }]
  utl::info FLW 1010 [format "scan_clk in shift: %d cfg_clk sinks at %.1f to %.1f ps, %d others at %.1f to %.1f ps; lead %.1f ps." \
    $cfg_count $cfg_early $cfg_late $other_count $other_early $other_late $lead]
  lassign [take_up_lead [lindex $entry 0] $lead $::env(CLOCK_EVEN_MASTER) 12] count step
  utl::info FLW 1011 [format "%d steps of %.1f ps in front of %s/%s, the cfg_clk sinks at about %.1f to %.1f ps." $count $step \
    [[[lindex $entry 0] getInst] getName] [[[lindex $entry 0] getMTerm] getName] \
    [expr { $cfg_early + $count * $step }] [expr { $cfg_late + $count * $step }]]
}

write_changes $before $changes
