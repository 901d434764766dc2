# gbx_top: balance the clock branches on the routed, extracted database
#
# The tree stage balances its branches on estimated wires. In run 15 the routed
# branches spread far beyond that estimate (dev_clk skew 166.7 ps routed against
# 48 ps estimated), since routed clock nets detoured. This round reads each
# branch's arrival at SS from the extracted routed wires and holds back the
# early branches with buffers in front of their last driver, so that every
# branch meets the latest one. The ECO's later rounds time the result, and the
# ECO route wires the new buffers.
#
# A branch is a clock net that drives sinks of dev_clk or frm_clk: register
# clock pins, the banks' clock pins and the partitions' frm_clk pins. A bank
# branch aims CLOCK_BANK_LEAD ps ahead of the registers, as its tap did at the
# tree stage. A partition pin counts with CLOCK_PORT_MEAN, the mean latency from
# rx_port's frm_clk pin to its registers.

source $::env(FLOW_DIR)/lib/netlist.tcl

# The clocks of a pin, by name
proc pin_clock_names { pin } {
  return [lmap clock [get_property $pin clocks] { get_property $clock name }]
}

# Return the branches as a list of dicts: net, driver (instance name), kind
# (registers, bank or port), count, mean, min and max of the sinks' arrivals,
# and the effective mean that the balance aims with
proc clock_branches { } {
  set block [ord::get_db_block]
  set branches {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      continue
    }
    set arrivals {}
    set kind ""
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name [[$iterm getMTerm] getName]
      if { [$master isBlock] } {
        if { [$master getName] eq "rx_port" } {
          if { $pin_name ne "frm_clk" } {
            continue
          }
          set this port
        } else {
          set this bank
        }
      } elseif { [is_storage $inst] } {
        set this registers
      } else {
        continue
      }
      set pin [get_pins [$inst getName]/$pin_name]
      set names [pin_clock_names $pin]
      if { "dev_clk" ni $names && "frm_clk" ni $names } {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival eq "" } {
        continue
      }
      lappend arrivals $arrival
      set kind $this
    }
    if { [llength $arrivals] == 0 } {
      continue
    }
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) }]
    set aim $mean
    if { $kind eq "port" } {
      set aim [expr { $mean + $::env(CLOCK_PORT_MEAN) }]
    } elseif { $kind eq "bank" } {
      set aim [expr { $mean + $::env(CLOCK_BANK_LEAD) }]
    }
    lappend branches [dict create net [$net getName] driver [[$driver getInst] getName] kind $kind \
      count [llength $arrivals] mean $mean min [tcl::mathfunc::min {*}$arrivals] \
      max [tcl::mathfunc::max {*}$arrivals] aim $aim]
  }
  return $branches
}

# Print the branch table, latest first, and return the spread of the aims
proc report_branches { title branches } {
  set ordered [lsort -real -decreasing -command { apply {{a b} {
    expr { [dict get $a aim] < [dict get $b aim] ? -1 : [dict get $a aim] > [dict get $b aim] ? 1 : 0 } }} } $branches]
  utl::info FLW 980 "$title: [llength $branches] branches"
  utl::info FLW 981 [format "%-44s %-9s %5s %8s %8s %8s %8s" net kind sinks min mean max aim]
  foreach branch $ordered {
    utl::info FLW 981 [format "%-44s %-9s %5d %8.1f %8.1f %8.1f %8.1f" [dict get $branch net] [dict get $branch kind] \
      [dict get $branch count] [dict get $branch min] [dict get $branch mean] [dict get $branch max] [dict get $branch aim]]
  }
  set aims [lmap branch $branches { dict get $branch aim }]
  set spread [expr { [tcl::mathfunc::max {*}$aims] - [tcl::mathfunc::min {*}$aims] }]
  utl::info FLW 982 [format "%s: aims from %.1f to %.1f ps, spread %.1f ps." $title \
    [tcl::mathfunc::min {*}$aims] [tcl::mathfunc::max {*}$aims] $spread]
  return $spread
}

# Put one buffer in front of an instance's clock input, beside it. Returns the buffer.
proc hold_back_driver { inst_name master_name index } {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set input [$inst findITerm A]
  if { ![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL" } {
    utl::warn FLW 984 "Branch driver $inst_name is no buffer and is left as it is."
    return ""
  }
  set source [$input getNet]
  set master [[ord::get_db] findMaster $master_name]
  set name clock_even_${index}
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer getFirstOutput] connect $output
  $input disconnect
  $input connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation [expr { $x - [$master getWidth] }] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Mean arrival of a branch's sinks, by its net's name, plus the branch's shift
# from mean to aim
proc branch_aim { net_name shift } {
  set arrivals {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || !([is_storage $inst] || [[$inst getMaster] isBlock]) } {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) + $shift }]
}

# Hold back every branch whose aim is more than the tolerance ahead of the
# target, the latest aim of the register and partition branches. A bank aims
# its lead ahead of the target and may come later.
#
# Each early branch gets one buffer, whose own delay is read; from it the
# branch gets the rest of the buffers that its lead over the target asks for,
# up to the most allowed. The branches are not read again here: the nets whose
# pins moved lose their extracted parasitics until the ECO route, so a second
# reading in this session would be wrong (on run 15's database it read 1,434
# buffers as 84 ps of spread, most of it from the unannotated nets). The
# routed result is read from the final database.
proc balance_clock_branches { master_name tolerance most } {
  set branches [clock_branches]
  set before [report_branches "Clock branches at SS before balancing" $branches]
  set target [tcl::mathfunc::max {*}[lmap branch $branches {
    expr { [dict get $branch kind] eq "bank" ? 0.0 : [dict get $branch aim] } }]]
  utl::info FLW 985 [format "Target %.1f ps." $target]
  set index 0
  set added 0
  set planned {}
  foreach branch $branches {
    set aim [dict get $branch aim]
    if { $aim >= $target - $tolerance } {
      dict set branch planned $aim
      lappend planned $branch
      continue
    }
    set first [hold_back_driver [dict get $branch driver] $master_name $index]
    if { $first eq "" } {
      dict set branch planned $aim
      lappend planned $branch
      continue
    }
    incr index
    incr added
    set name [$first getName]
    set step [expr { [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise] }]
    set step [expr { max(5.0, $step) }]
    set count [expr { max(1, min($most, int(round(($target - $aim) / $step)))) }]
    set last $first
    for { set more 1 } { $more < $count } { incr more } {
      set last [hold_back_driver $name $master_name $index]
      set name [$last getName]
      incr index
      incr added
    }
    dict set branch planned [expr { $aim + $count * $step }]
    dict set branch buffers $count
    dict set branch step $step
    lappend planned $branch
  }
  utl::info FLW 983 [format "Balanced on %.1f ps: %d buffers %s added." $target $added $master_name]
  # The plan: each branch's aim with its buffers at their own delay
  set aims [lmap branch $planned { dict get $branch planned }]
  utl::info FLW 986 [format "Planned aims from %.1f to %.1f ps, spread %.1f ps." \
    [tcl::mathfunc::min {*}$aims] [tcl::mathfunc::max {*}$aims] \
    [expr { [tcl::mathfunc::max {*}$aims] - [tcl::mathfunc::min {*}$aims] }]]
  foreach branch $planned {
    if { [dict exists $branch buffers] } {
      utl::info FLW 987 [format "%-44s %2d buffers of %.1f ps: %.1f to %.1f ps" [dict get $branch net] \
        [dict get $branch buffers] [dict get $branch step] [dict get $branch aim] [dict get $branch planned]]
    }
  }
  return [list $before $added]
}
