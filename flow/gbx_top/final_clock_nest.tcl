# gbx_top: take out the clock holds that a nested branch got twice
#
# The ECO's clock round (clock_balance.tcl) holds back every early clock branch
# with BUFx2 steps in front of its last driver, each branch on its own reading.
# A branch whose driver hangs on another branch's net inherits that branch's
# steps as well, which the round does not count. In run 17 the SYSREF leaf,
# which the tree stage had hung on the net of clock_leaf_dev_clk_free_1, got 2
# steps of its own beside that leaf's 3, and its registers came 67 ps after the
# mean dev_clk register arrival at SS, against the 47 ps that sign-off allows
# the registers on port paths (clocks check, port_skew).
#
# This session reads the routed level at SS on its extracted wires, finds each
# branch that lies below another branch and has steps of its own, and takes
# out as many of its own steps as put it later than the target that the clock
# round aims at: the latest mean of the register and partition branches, a
# partition counted with CLOCK_PORT_MEAN. It writes the change as a replay
# script for the ECO route, or nothing where no branch is nested.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/rx_port/changes.tcl
source $::env(FLOW_DIR)/lib/netlist.tcl
source $::env(BLOCK_DIR)/liberty.tcl
source $::env(BLOCK_DIR)/clock_balance.tcl

if { $::env(CORNERS) ne "slow" } {
  utl::error FLW 993 "The nested branches are read at the slow corner alone, not at: $::env(CORNERS)"
}
set step_name $::env(ECO_STEP)
set changes $::env(RESULTS_DIR)/eco_${step_name}.tcl
file delete $changes
read_corner_liberty
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires, with the platform's via resistance, which the tech
# LEF leaves out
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
read_spef $spef

# The input pin of a cell on a clock path
proc clock_input { inst } {
  foreach pin_name {A CLK} {
    set iterm [$inst findITerm $pin_name]
    if { $iterm ne "NULL" } {
      return $iterm
    }
  }
  return NULL
}

# For a branch's driver, return its own steps (the clock_even buffers in front
# of it, nearest first) and the nearest branch net above it, or "" at the root
proc branch_above { driver_name branch_nets } {
  set block [ord::get_db_block]
  set inst [$block findInst $driver_name]
  set steps {}
  set own 1
  for { set depth 0 } { $depth < 100 } { incr depth } {
    set input [clock_input $inst]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return [list $steps ""]
    }
    set net [$input getNet]
    if { [dict exists $branch_nets [$net getName]] } {
      return [list $steps [$net getName]]
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return [list $steps ""]
    }
    set inst [$driver getInst]
    if { $own && [string match clock_even_* [$inst getName]] } {
      lappend steps [$inst getName]
    } else {
      set own 0
    }
  }
  utl::error FLW 994 "The clock path above $driver_name is deeper than 100 cells."
}

set branches [clock_branches]
report_branches "Clock branches at SS on the routed wires" $branches
set branch_nets [dict create]
foreach branch $branches {
  dict set branch_nets [dict get $branch net] $branch
}

# The nested branches with steps of their own, and the target: the latest aim
# of the other register and partition branches
set nested {}
set aims {}
foreach branch $branches {
  lassign [branch_above [dict get $branch driver] $branch_nets] steps above
  if { $above ne "" && [llength $steps] > 0 } {
    lappend nested [list $branch $steps $above]
  } elseif { [dict get $branch kind] ne "bank" } {
    lappend aims [dict get $branch aim]
  }
}
set target [tcl::mathfunc::max {*}$aims]
utl::info FLW 997 [format "%d nested branches with steps of their own; target %.1f ps." [llength $nested] $target]

set before [netlist_state]
set removed 0
foreach entry $nested {
  lassign $entry branch steps above
  # Steps nearest the driver come first; their delays, from input to output
  set delays [lmap name $steps {
    expr { [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise] } }]
  set aim [dict get $branch aim]
  set without [expr { $aim - [tcl::mathop::+ {*}$delays] }]
  set keep 0
  set kept_aim $without
  foreach delay [lreverse $delays] {
    if { $kept_aim + $delay / 2.0 > $target } {
      break
    }
    set kept_aim [expr { $kept_aim + $delay }]
    incr keep
  }
  set drop [expr { [llength $steps] - $keep }]
  utl::info FLW 995 [format "%s below %s: aim %.1f ps, %d steps of its own (%.1f ps), target %.1f ps; %d taken out, aim %.1f ps." \
    [dict get $branch net] $above $aim [llength $steps] [tcl::mathop::+ {*}$delays] $target $drop $kept_aim]
  if { $drop == 0 } {
    continue
  }
  # Take out the steps nearest the driver: the driver's input takes the net
  # in front of the last step taken out
  set last [$block findInst [lindex $steps [expr { $drop - 1 }]]]
  set source [[$last findITerm A] getNet]
  set input [clock_input [$block findInst [dict get $branch driver]]]
  $input disconnect
  $input connect $source
  foreach name [lrange $steps 0 [expr { $drop - 1 }]] {
    set inst [$block findInst $name]
    set output [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    if { $output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}

if { $removed > 0 } {
  write_changes $before $changes
}
utl::info FLW 996 "$removed clock steps taken out of nested branches."
