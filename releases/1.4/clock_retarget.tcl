# gbx_top clock trial: aim every clock branch at a lower target
#
# The ECO's clock round (clock_balance.tcl) holds back every early branch with
# BUFx2 steps in front of its last driver until it meets the latest branch.
# Release 1.2's round aimed at 476.2 ps, set by the partition tree, and put 694
# steps into branches whose registers came from 349.6 to 428.7 ps. Once the
# partition tree is fed from the divider (clock_feeds.tcl) and routed, the
# latest branch is a register branch, and every branch can come earlier.
#
# ECO_STEP=clock_retarget, on the functional constraints: each branch's floor
# is its aim less the delay of its steps. Where the net above the steps drives
# other cells too, one step stays, so that the net keeps the load and the
# driver the input slew that the reading was made with. With every step taken
# out of release 1.2's close database, clock_leaf_net_dev_clk_dp_tap_7_9 came
# at 433.4 ps, where one step left plans 431.8 ps. The new target is the
# latest floor of the register and partition branches.
#
# Steps are taken out from the top of a chain, and the step below takes the
# net above. The driver keeps its own step and wire, and the step below takes
# over the top step's input slew and about its delay, so the top step's delay
# is counted last. Taken out next to the driver instead, the step above then
# drives the driver's larger input: dev_clk_free_1's leaf came 8 ps after its
# plan in a trial, and from the top 162 branches came 2.0 ps after theirs on
# average and 9.9 ps at most.
#
# A branch loses steps while its aim stays above the target. dev_clk's
# insertion is its latest sink, and the route moves a branch whose steps came
# out by up to 10 ps from its plan, so no branch is left late, and a branch
# may come up to one step early, which dev_clk's skew has room for. (A rule
# that left a branch up to a quarter of a step late planned dev_clk's latest
# sink 9.5 ps after the target, in clock_leaf_net_dev_clk_dp_tap_9_2, whose
# registers spread over 9 ps.) A branch still short of the target by more than
# CLOCK_EVEN_TOLERANCE gets BUFx2 steps of its own, as the clock round gives
# them. A bank aims CLOCK_BANK_LEAD ahead of the target. The step writes the
# planned shift of the sinks' range for the next step.
#
# ECO_STEP=scan_retarget, on the shift constraints and after the first step's
# changes: the steps in front of the cfg_clk scan mux's scan_clk input, which
# the close stage of release 1.2 set to meet the middle of the other scan_clk
# sinks, follow that middle by the planned shift.
#
# Each step reads the routed wires at SS and writes its change as a replay
# script for the ECO's later rounds and its route. The routed result is read
# from the final database.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/rx_port/changes.tcl
source $::env(FLOW_DIR)/lib/netlist.tcl
source $::env(BLOCK_DIR)/liberty.tcl
source $::env(BLOCK_DIR)/clock_balance.tcl

if { $::env(CORNERS) ne "slow" } {
  utl::error FLW 1341 "The clock retarget reads the slow corner alone, not: $::env(CORNERS)"
}
set step_name $::env(ECO_STEP)
if { $step_name ni {clock_retarget scan_retarget} } {
  utl::error FLW 1342 "Unknown clock retarget step: $step_name"
}
set changes $::env(RESULTS_DIR)/eco_${step_name}.tcl
set shift_file $::env(RESULTS_DIR)/clock_retarget_shift.txt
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

# The steps in front of an input pin, nearest the pin first, each with its
# delay, and the net above them. A step is a BUFx2 that one of the clock
# rounds put in, named by the round.
proc steps_above { iterm pattern } {
  set steps {}
  set net [$iterm getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![regexp $pattern [[$driver getInst] getName]] } {
      break
    }
    set name [[$driver getInst] getName]
    set delay [expr { [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise] }]
    lappend steps [list $name $delay]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $steps $net]
}

# Take out the count steps nearest the net above a chain, in front of a pin.
# The step below them takes that net, so that the pin keeps its driver and
# wire, and the net keeps a step's load.
proc take_out_steps { iterm steps count above } {
  set block [ord::get_db_block]
  set total [llength $steps]
  if { $count == 0 } {
    return
  }
  if { $count == $total } {
    set input $iterm
  } else {
    set input [[$block findInst [lindex $steps [expr { $total - $count - 1 }] 0]] findITerm A]
  }
  $input disconnect
  $input connect $above
  foreach step [lrange $steps [expr { $total - $count }] end] {
    set inst [$block findInst [lindex $step 0]]
    set output [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    if { $output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
      odb::dbNet_destroy $output
    }
  }
}

# The order in which a chain's delays come out as its steps are taken out from
# the top. The step below the ones taken out takes over the top step's input
# slew, and with it about the top step's delay, so the top step's delay goes
# last.
proc removal_delays { steps } {
  set delays [lmap step $steps { lindex $step 1 }]
  return [concat [lreverse [lrange $delays 0 end-1]] [lrange $delays end end]]
}

# Put a step buffer in front of an input pin, beside its cell, and return its name
set ::retarget_index 0
proc put_step { iterm } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_EVEN_MASTER)]
  set name ${::step_name}_$::retarget_index
  incr ::retarget_index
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

# The clock input of a branch's driver
proc driver_input { driver_name } {
  set inst [[ord::get_db_block] findInst $driver_name]
  foreach pin_name {A CLK} {
    set iterm [$inst findITerm $pin_name]
    if { $iterm ne "NULL" } {
      return $iterm
    }
  }
  utl::error FLW 1343 "Branch driver $driver_name has no clock input."
}

if { $step_name eq "clock_retarget" } {
  set step_pattern {^(clock_even|clock_close|clock_retarget)_[0-9]+$}
  set branches [clock_branches]
  report_branches "Clock branches at SS on the routed wires" $branches

  # Read each branch's steps and its floor, the aim with one step left where
  # the net above them drives other cells too. A branch below another branch
  # moves with it, and is left to the final stage's nest step.
  set branch_nets {}
  foreach branch $branches {
    dict set branch_nets [dict get $branch net] 1
  }
  set plans {}
  set old_target 0.0
  set target 0.0
  set target_net ""
  foreach branch $branches {
    set input [driver_input [dict get $branch driver]]
    lassign [steps_above $input $step_pattern] steps above
    if { [dict exists $branch_nets [$above getName]] } {
      utl::warn FLW 1350 "[dict get $branch net] lies below [$above getName] and is left as it is."
      continue
    }
    set delays [lmap step $steps { lindex $step 1 }]
    set shared [expr { [llength [lmap iterm [$above getITerms] { expr { [$iterm isInputSignal] ? 1 : [continue] } }]] > 1 }]
    if { $shared } {
      set floor [expr { [dict get $branch aim] - [tcl::mathop::+ 0.0 {*}[lrange $delays 0 end-1]] }]
    } else {
      set floor [expr { [dict get $branch aim] - [tcl::mathop::+ 0.0 {*}$delays] }]
    }
    dict set branch steps $steps
    dict set branch floor $floor
    dict set branch shared $shared
    dict set branch above $above
    lappend plans $branch
    if { [dict get $branch kind] ne "bank" } {
      set old_target [expr { max($old_target, [dict get $branch aim]) }]
      if { $floor > $target } {
        set target $floor
        set target_net [dict get $branch net]
      }
    }
  }
  utl::info FLW 1344 [format "Target %.1f ps, the floor of %s; the branches met %.1f ps." $target $target_net $old_target]

  # Take out the steps that put a branch past the target, and hold back the
  # branches that fall short of it
  set removed 0
  set added 0
  set old_low 1e9
  set old_high -1e9
  set new_low 1e9
  set new_high -1e9
  foreach branch $plans {
    set steps [dict get $branch steps]
    set aim [dict get $branch aim]
    set least [dict get $branch shared]
    set count 0
    foreach delay [removal_delays $steps] {
      if { [llength $steps] - $count <= $least || $aim <= $target } {
        break
      }
      set aim [expr { $aim - $delay }]
      incr count
    }
    set input [driver_input [dict get $branch driver]]
    take_out_steps $input $steps $count [dict get $branch above]
    incr removed $count
    set more 0
    if { $count == 0 && $aim < $target - $::env(CLOCK_EVEN_TOLERANCE) } {
      # The first step's delay is read, and the count follows from it
      set first [put_step $input]
      set step [expr { max(5.0, [get_property [get_pins $first/Y] arrival_max_rise] - [get_property [get_pins $first/A] arrival_max_rise]) }]
      set more [expr { min(12, int(round(($target - $aim) / $step))) }]
      if { $more == 0 } {
        take_out_steps $input [list [list $first $step]] 1 [[[[ord::get_db_block] findInst $first] findITerm A] getNet]
      }
      for { set index 1 } { $index < $more } { incr index } {
        put_step [[[ord::get_db_block] findInst $first] findITerm A]
      }
      set aim [expr { $aim + $more * $step }]
      incr added $more
    }
    if { $count > 0 || $more > 0 } {
      utl::info FLW 1345 [format "%-44s %-9s aim %.1f ps, %d of %d steps out, %d in: %.1f ps." [dict get $branch net] \
        [dict get $branch kind] [dict get $branch aim] $count [llength $steps] $more $aim]
    }

    # Track the range of the top's own sinks for the scan step
    if { [dict get $branch kind] eq "port" } {
      continue
    }
    set change [expr { $aim - [dict get $branch aim] }]
    set old_low [expr { min($old_low, [dict get $branch min]) }]
    set old_high [expr { max($old_high, [dict get $branch max]) }]
    set new_low [expr { min($new_low, [dict get $branch min] + $change) }]
    set new_high [expr { max($new_high, [dict get $branch max] + $change) }]
  }
  set shift [expr { ($new_low + $new_high) / 2.0 - ($old_low + $old_high) / 2.0 }]
  utl::info FLW 1346 [format "%d steps taken out, %d put in. Sinks planned at %.1f to %.1f ps, against %.1f to %.1f ps: the middle moves by %.1f ps." \
    $removed $added $new_low $new_high $old_low $old_high $shift]
  set channel [open $shift_file w]
  puts $channel $shift
  close $channel
} else {
  # Release scan_en's constant, so that the clock gates pass the rising edge
  unset_case_analysis [get_ports scan_en]

  # The cfg_clk scan mux's scan_clk input: the one pin of the mux's cells that
  # scan_clk reaches from outside the mux, through the close stage's steps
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
    utl::error FLW 1347 "Found [llength $entry] scan_clk inputs of the cfg_clk scan mux, expected 1."
  }
  set entry [lindex $entry 0]
  if { ![file exists $shift_file] } {
    utl::error FLW 1348 "No planned shift in $shift_file; run the clock_retarget step first."
  }
  set channel [open $shift_file]
  set shift [string trim [read $channel]]
  close $channel

  # Take out as many steps as the planned shift of the other sinks asks for
  lassign [steps_above $entry {^(scan_close|scan_retarget)_[0-9]+$}] steps above
  set count 0
  set moved 0.0
  foreach delay [removal_delays $steps] {
    if { $moved - $delay / 2.0 < $shift } {
      break
    }
    set moved [expr { $moved - $delay }]
    incr count
  }
  take_out_steps $entry $steps $count $above
  utl::info FLW 1349 [format "%d of %d steps taken out in front of %s/%s: %.1f ps, for a planned shift of %.1f ps." $count \
    [llength $steps] [[$entry getInst] getName] [[$entry getMTerm] getName] $moved $shift]
}

write_changes $before $changes
