# Post-placement checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(CHECK_ODB)
set constraints $::env(CHECK_SDC)
set failed {}

# Print one check's verdict and keep the failures for the end
proc judge { name problems } {
  global failed
  if { [llength $problems] == 0 } {
    puts "checks: pass $name"
    return
  }
  puts "checks: FAIL $name ([llength $problems])"
  foreach problem [lrange $problems 0 19] {
    puts "checks:   $problem"
  }
  if { [llength $problems] > 20 } {
    puts "checks:   ... [expr { [llength $problems] - 20 }] more"
  }
  lappend failed $name
}

# Load the placed level
puts "checks: reading $database"
read_db $database
set block [ord::get_db_block]

# Read the constraints and keep every message they raise
# A name that matches nothing is only a warning in OpenSTA, so every warning counts.
puts "checks: reading $constraints"
set problems {}
set sdc_messages ""
set sdc_code [catch { tee -quiet -variable sdc_messages [list source $constraints] } sdc_error]
if { $sdc_code != 0 } {
  lappend problems "error: $sdc_error"
}
foreach line [split $sdc_messages "\n"] {
  if { [regexp -nocase {warning|error} $line] } {
    lappend problems [string trim $line]
  }
}
judge "constraints read without warnings" $problems

# Find endpoints and registers without a constraint
# Ports without a delay are left to the early sign-off run, since asynchronous ports are bounded by set_max_delay alone.
# check_setup also lists an endpoint that only such a set_max_delay reaches, so an endpoint counts once the timer finds no path to it.
set problems {}
if { $sdc_code == 0 } {
  tee -quiet -variable setup_messages \
    {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  set bounded 0
  set section ""
  foreach line [split $setup_messages "\n"] {
    set line [string trim $line]
    if { $line eq "" } {
      continue
    }
    if { [string match "Warning:*" $line] } {
      set section $line
      if { [string match "* unconstrained endpoints." $line] } {
        continue
      }
    } elseif { [string match "* unconstrained endpoints." $section] } {
      set pins [get_pins -quiet $line]
      if { [llength $pins] == 0 } {
        set pins [get_ports -quiet $line]
      }
      if { [llength $pins] == 1 && [llength [find_timing_paths -to $pins -path_delay max]] > 0 } {
        incr bounded
        continue
      }
    }
    lappend problems $line
  }
  puts "checks: $bounded endpoints bounded by set_max_delay alone"
} else {
  lappend problems "not run, the constraints did not read"
}
judge "every endpoint constrained (check_setup)" $problems

# Check the legality of the placement
set problems {}
set placement_messages ""
if { [catch { tee -quiet -variable placement_messages {check_placement -verbose} } placement_error] } {
  lappend problems $placement_error
  foreach line [split $placement_messages "\n"] {
    if { [string trim $line] ne "" } {
      lappend problems [string trim $line]
    }
  }
}
judge "legal placement (check_placement)" $problems

# Check macro orientation, placement and position in the core
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { [lsearch -exact {R0 MY} [$inst getOrient]] < 0 } {
    lappend problems "$name is [$inst getOrient], not R0 or MY"
  }
  if { ![$inst isPlaced] } {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems [format "%s at (%.3f %.3f) (%.3f %.3f) reaches outside the core" $name \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
}

# Check every pair of macros for overlap
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set first [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set second [[lindex $macros $j] getBBox]
    if { [$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
         && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax] } {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if { [llength $macros] == 0 } {
  lappend problems "no macro found, expected the level's SRAMs"
}
puts "checks: [llength $macros] macros"
judge "legal macros (R0 or MY, placed, inside the core, apart)" $problems

# Connect the supplies by the grid's own rules, then find pins left off them
global_connect
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif { [$net getSigType] ne $type } {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
judge "every supply pin on a supply net" $problems

# Check that each supply grid holds together and reaches every instance
foreach supply {VDD VSS} {
  set problems {}
  set grid_messages ""
  if { [$block findNet $supply] eq "NULL" } {
    lappend problems "no net $supply"
  } elseif { [catch { tee -quiet -variable grid_messages [list check_power_grid -net $supply] } grid_error] } {
    lappend problems $grid_error
    foreach line [split $grid_messages "\n"] {
      if { [regexp {WARNING|ERROR} $line] } {
        lappend problems [string trim $line]
      }
    }
  }
  judge "$supply grid connected (check_power_grid)" $problems
}

# Fail the stage on any finding
if { [llength $failed] > 0 } {
  utl::error FLW 780 "[llength $failed] post-placement checks failed: [join $failed {, }]"
}
puts "checks: all passed on $database"
