# Power of one level in one window

# Libraries at the typical corner
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}

# Design and constraints
set design $::env(POWER_DESIGN)
set database [expr {[file extension $design] == ".odb"}]
if {$database} {
    read_db $design
} else {
    read_verilog $design
    link_design $::env(POWER_TOP)
}
read_sdc $::env(POWER_SDC)

# Parasitics and clock network
if {$::env(POWER_SPEF) != ""} {
    read_spef $::env(POWER_SPEF)
    set_propagated_clock [all_clocks]
    puts "PARASITICS extracted"
} elseif {$database} {
    # Keep the clocks ideal before the tree is built, since an unbuffered
    # clock net's slew would swamp the flops' internal power.
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "PARASITICS placement estimate"
} else {
    puts "PARASITICS none"
}

# Rename flat names
# read_saif stops on a slash inside a name, so every flat name of the
# database takes the double underscore that the activity file was given.
if {$database} {
    set block [ord::get_db_block]
    set clashes 0
    foreach object [concat [$block getInsts] [$block getNets]] {
        set name [$object getName]
        if {[string first / $name] >= 0 && ![$object rename [string map {/ __} $name]]} {
            incr clashes
        }
    }
    if {$clashes > 0} {
        error "$clashes names clash once their slashes are replaced"
    }
}

# Activity and power
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
puts "POWER DONE"
