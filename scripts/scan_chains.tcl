# Scan chain list

set block [ord::get_db_block]
set level [$block getName]
set chain_file $::env(HANDOFF_DIR)/$level.chains.csv

# Return the chain loads that a net reaches through buffers, inverters and
# lockup latches, each with the inversions and latches on its way
proc chain_loads { net } {
  set loads {}
  set pending [list [list $net 0 0]]
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending entry]
    lassign $entry net inversions latches
    if { $net eq "NULL" } {
      continue
    }
    if { [dict exists $seen [$net getName]] } {
      utl::error FLW 796 "Buffers on net [$net getName] form a loop."
    }
    dict set seen [$net getName] 1

    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]] } {
        lappend loads [list port [$bterm getName] {} $inversions $latches]
      }
    }

    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      if { [$master isBlock] } {
        if { [regexp {^scan_in\[\d+\]$} $pin] } {
          lappend loads [list partition $inst $pin $inversions $latches]
        }
      } elseif { [string match SDF* $cell] } {
        if { $pin eq "SI" } {
          lappend loads [list flop $inst SI $inversions $latches]
        }
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} $cell] && $pin eq "A" } {
        set flip [regexp {^(INV|CKINV)} $cell]
        lappend pending [list [[$inst findITerm Y] getNet] [expr { $inversions + $flip }] $latches]
      } elseif { [regexp {^(DLL|DHL)} $cell] && $pin eq "D" } {
        lappend pending [list [[$inst findITerm Q] getNet] $inversions [expr { $latches + 1 }]]
      }
    }
  }
  return $loads
}

# Read the partitions' own chain lists
# Each entry of HANDOFF_PARTITION_CHAINS is MASTER=FILE.
set partition_chains {}
set partition_lists {}
if { [info exists ::env(HANDOFF_PARTITION_CHAINS)] } {
  set partition_lists $::env(HANDOFF_PARTITION_CHAINS)
}
foreach entry $partition_lists {
  lassign [split $entry =] master path
  if { ![file exists $path] } {
    utl::error FLW 797 "No chain list of $master: $path"
  }
  set stream [open $path]
  set rows [lrange [split [string trim [read $stream]] \n] 1 end]
  close $stream
  foreach row $rows {
    lassign [split $row ,] chain scan_in scan_out flops partitions length inverted
    if { ![string is integer -strict $length] || $inverted ni {yes no} } {
      utl::error FLW 797 "Unreadable row in $path: $row"
    }
    dict set partition_chains $master $scan_in [list $chain $scan_out $length $inverted]
  }
  utl::info FLW 798 "Read [llength $rows] chains of $master from $path."
}

# Find the chains' scan inputs
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    dict set scan_inputs $index $bterm
  }
}
if { [dict size $scan_inputs] == 0 } {
  utl::error FLW 799 "$level has no scan_in port."
}

# Follow each chain from scan_in to scan_out
set rows {}
set chain_of_flop {}
set chain_of_output {}
set chain_of_net {}
foreach index [lsort -integer [dict keys $scan_inputs]] {
  set net [[dict get $scan_inputs $index] getNet]
  set flops 0
  set length 0
  set inversions 0
  set latches 0
  set passes {}
  set where "at scan_in\[$index\]"
  while { 1 } {
    if { $net eq "NULL" } {
      utl::error FLW 800 "Chain $index is open $where."
    }
    if { [dict exists $chain_of_net [$net getName]] } {
      utl::error FLW 800 "Chain $index comes back $where to net [$net getName] of chain [dict get $chain_of_net [$net getName]]."
    }
    dict set chain_of_net [$net getName] $index

    set loads [chain_loads $net]
    if { [llength $loads] == 0 } {
      utl::error FLW 800 "Chain $index ends $where on net [$net getName], which reaches no SI and no scan_out."
    }
    if { [llength $loads] > 1 } {
      set names {}
      foreach load $loads {
        lassign $load kind object pin
        lappend names [expr { $kind eq "port" ? $object : "[$object getName]/$pin" }]
      }
      utl::error FLW 800 "Chain $index forks $where on net [$net getName] to [join $names {, }]."
    }
    lassign [lindex $loads 0] kind object pin crossed_inversions crossed_latches
    incr inversions $crossed_inversions
    incr latches $crossed_latches

    if { $kind eq "port" } {
      set scan_out $object
      break
    }

    if { $kind eq "flop" } {
      set name [$object getName]
      if { [dict exists $chain_of_flop $name] } {
        utl::error FLW 800 "Flop $name is on chains [dict get $chain_of_flop $name] and $index."
      }
      dict set chain_of_flop $name $index
      incr flops
      incr length
      set exit_pin [$object findITerm QN]
      if { $exit_pin eq "NULL" } {
        set exit_pin [$object findITerm Q]
      } else {
        incr inversions
      }
      set net [$exit_pin getNet]
      set where "after $name"
      continue
    }

    # Pass through a partition on its own chain
    set master [[$object getMaster] getName]
    if { ![dict exists $partition_chains $master $pin] } {
      utl::error FLW 801 "Chain $index enters [$object getName]/$pin, but no chain list of $master gives that pin."
    }
    lassign [dict get $partition_chains $master $pin] inner inner_out inner_length inner_inverted
    set exit_pin [$object findITerm $inner_out]
    if { $exit_pin eq "NULL" } {
      utl::error FLW 801 "[$object getName] has no pin $inner_out."
    }
    incr length $inner_length
    incr inversions [expr { $inner_inverted eq "yes" }]
    lappend passes "[$object getName] chain $inner ($inner_length flops)"
    set net [$exit_pin getNet]
    set where "after [$object getName]/$inner_out"
  }

  if { [dict exists $chain_of_output $scan_out] } {
    utl::error FLW 800 "Chains [dict get $chain_of_output $scan_out] and $index both end at $scan_out."
  }
  dict set chain_of_output $scan_out $index
  set inverted [expr { $inversions % 2 ? "yes" : "no" }]
  lappend rows [join [list $index "scan_in\[$index\]" $scan_out $flops [join $passes {; }] $length $inverted] ,]
  utl::info FLW 802 "Chain $index: scan_in\[$index\] to $scan_out, $flops flops here, $length in all,\
    [llength $passes] partitions, $latches lockup latches, scan_out inverted: $inverted."
}

# Check that every scan flop is on a chain
set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr scan_flops
    if { ![dict exists $chain_of_flop [$inst getName]] } {
      lappend off_chain [$inst getName]
    }
  }
}
if { [llength $off_chain] > 0 } {
  utl::error FLW 800 "[llength $off_chain] of $scan_flops scan flops are on no chain: [join [lrange $off_chain 0 4] {, }]"
}

# Write the list
set stream [open $chain_file w]
puts $stream "chain,scan_in,scan_out,flops,partitions,length,inverted"
puts $stream [join $rows \n]
close $stream
utl::info FLW 803 "Wrote [llength $rows] chains with $scan_flops scan flops of $level to $chain_file."
