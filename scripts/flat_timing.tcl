# Flat timing across both levels

set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tags {slow SS typical TT fast FF}

# Read the libraries of one corner
# The kit holds two releases of the FF SIMPLE RVT library. The older one is read, as in the flow.
proc read_corner {corner} {
    global platform corner_tags
    set tag [dict get $corner_tags $corner]
    set families {}
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}_nldm_*.lib*]] {
        set family [regsub {_nldm_.*} [file tail $lib] ""]
        if {[string match *SRAM* $lib] || $family in $families} continue
        lappend families $family
        read_liberty $lib
    }
    read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
    read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
}

# Write a level's netlist and estimated parasitics (openroad)
# Until the flow writes final netlists and SPEF, the placed database stands in for them.
if {[info commands read_db] ne ""} {
    set odb $::env(FLAT_ODB)
    set prefix $::env(FLAT_VIEWS)
    puts "flat_timing: writing the netlist and estimated parasitics of $odb"
    if {![file exists $odb]} {
        puts "FAIL flat_timing: $odb not found"
        exit 1
    }
    read_corner slow
    if {[info exists ::env(FLAT_PORT_LIB)]} {
        read_liberty $::env(FLAT_PORT_LIB)
    }
    read_db $odb
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $prefix.spef
    write_verilog $prefix.v
    puts "flat_timing: wrote $prefix.v and $prefix.spef (parasitics estimated from placement)"
    exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set source $::env(FLAT_SOURCE)

# Stop the session with a FAIL line
proc fail {text} {
    puts "FAIL flat_timing $::mode $::corner: $text"
    exit 1
}

# Run a reading command and fail on what it does not find
# With strict set, any warning fails too.
proc read_checked {what strict args} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $args} error]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        fail "$what: $error"
    }
    set pattern [expr {$strict ? {^(Warning|Error)} : {^(Warning|Error).* not found}}]
    set missing [regexp -all -line $pattern $text]
    if {$missing > 0} {
        fail "$what: $missing warnings, see above"
    }
    return $text
}

# Check the inputs
puts "flat_timing: $mode $corner, $source"
foreach name {FLAT_PORT_NETLIST FLAT_TOP_NETLIST FLAT_PORT_SPEF FLAT_TOP_SPEF FLAT_SDC FLAT_EXCEPTIONS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    set file $::env($name)
    if {[string match *_SPEF $name] && $file eq "none"} {
        continue
    }
    if {![file readable $file]} {
        fail "$file not found"
    }
}

# Link the hierarchy
read_corner $corner
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design gbx_top]} {
    fail "gbx_top does not link"
}
set ports [get_cells -filter "ref_name == rx_port" *]
if {[llength $ports] != 8} {
    fail "found [llength $ports] rx_port instances, expected 8"
}

# Annotate both levels
# A SPEF of another netlist names nets and pins that do not match, so any warning stops the session.
set parasitics "SPEF at both levels"
foreach {name level} {FLAT_PORT_SPEF rx_port FLAT_TOP_SPEF gbx_top} {
    if {$::env($name) eq "none"} {
        set parasitics "no parasitics on $level"
    }
}
if {$::env(FLAT_PORT_SPEF) eq "none" && $::env(FLAT_TOP_SPEF) eq "none"} {
    set parasitics "no parasitics"
}
if {$::env(FLAT_PORT_SPEF) ne "none"} {
    foreach port $ports {
        puts "flat_timing: reading $::env(FLAT_PORT_SPEF) for [get_full_name $port]"
        read_checked "rx_port parasitics" 1 read_spef -path [get_full_name $port] $::env(FLAT_PORT_SPEF)
    }
}
if {$::env(FLAT_TOP_SPEF) ne "none"} {
    puts "flat_timing: reading $::env(FLAT_TOP_SPEF) for gbx_top"
    read_checked "gbx_top parasitics" 1 read_spef $::env(FLAT_TOP_SPEF)
}

# Count the drivers without parasitics
# Nets that cross into a partition stay partly annotated, because each level's SPEF ends at the partition pin.
report_parasitic_annotation

# Propagate the clocks once the top has a tree
# Until then every clock stays ideal, because the partitions' trees alone would skew every crossing.
set tree [expr {[llength [get_cells -quiet {clkbuf_* clock_trunk_*}]] > 0}]
set ::clock_tree_built $tree
set clocks [expr {$tree ? "propagated clocks" : "ideal clocks, no tree in gbx_top yet"}]
puts "flat_timing: $clocks"

# Read the top's constraints, then the partitions' exceptions for the flat netlist
puts "flat_timing: reading $::env(FLAT_SDC)"
set text [read_checked "top constraints" 0 read_sdc $::env(FLAT_SDC)]
puts "flat_timing: reading $::env(FLAT_EXCEPTIONS)"
read_checked "partition exceptions" 1 read_sdc $::env(FLAT_EXCEPTIONS)
if {$tree} {
    set_propagated_clock [all_clocks]
}

# Note the top's exceptions on partition pins
# In the flat netlist those pins are hierarchical, so the timer drops every exception that ends on them.
set dropped [regexp -all -line {^Warning.* is not a valid (start|end)point} $text]
if {$dropped > 0} {
    puts "flat_timing: note: $dropped exception pins of [file tail $::env(FLAT_SDC)] are partition pins, which are not endpoints in the flat netlist"
}

# Report setup at the slow corner and hold at every corner
set failed 0
set checks {min}
if {$corner eq "slow"} {
    set checks {max min}
}
foreach check $checks {
    set name [dict get {max setup min hold} $check]
    puts "flat_timing: worst $name paths of each group, $mode $corner"
    report_checks -path_delay $check -group_path_count 5 -format end -digits 1
    puts "flat_timing: worst failing $name path of each group, $mode $corner"
    report_checks -path_delay $check -slack_max 0 -sort_by_slack -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1
    set slack [worst_slack -$check]
    set total [total_negative_slack -$check]
    if {![string is double -strict $slack] || ![string is double -strict $total]} {
        puts "FAIL flat_${name} $mode $corner: slack not read ($slack, $total)"
        set failed 1
        continue
    }
    if {$slack > 1e20} {
        puts "FAIL flat_${name} $mode $corner: no constrained path"
        set failed 1
        continue
    }
    set result [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    puts [format "%s flat_%s %s %s worst slack %.1f ps, total %.1f ps (%s, %s, %s)" \
              $result $name $mode $corner $slack $total $source $parasitics $clocks]
    if {$slack < 0} {
        set failed 1
    }
}
exit $failed
