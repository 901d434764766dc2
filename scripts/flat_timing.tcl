# Flat timing across both levels

set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tags {slow SS typical TT fast FF}

# Read the libraries of one corner
proc read_corner {corner} {
    global platform corner_tags
    set tag [dict get $corner_tags $corner]
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}_nldm_*.lib*]] {
        if {[string match *SRAM* $lib]} continue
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

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label "$mode $corner, $::env(FLAT_SOURCE)"

# Link the hierarchy
puts "flat_timing: $label"
foreach file [list $::env(FLAT_PORT_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_PORT_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
    if {![file exists $file]} {
        puts "FAIL flat_timing $mode $corner: $file not found"
        exit 1
    }
}
read_corner $corner
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design gbx_top]} {
    puts "FAIL flat_timing $mode $corner: gbx_top does not link"
    exit 1
}
set ports [get_cells -filter "ref_name == rx_port" *]
if {[llength $ports] != 8} {
    puts "FAIL flat_timing $mode $corner: found [llength $ports] rx_port instances, expected 8"
    exit 1
}

# Annotate both levels
foreach port $ports {
    puts "flat_timing: reading rx_port parasitics for [get_full_name $port]"
    read_spef -path [get_full_name $port] $::env(FLAT_PORT_SPEF)
}
puts "flat_timing: reading gbx_top parasitics"
read_spef $::env(FLAT_TOP_SPEF)
read_sdc $::env(FLAT_SDC)

# Propagate the clocks once the top has a tree
# Until then the clocks stay ideal, because the partitions' trees alone would skew every crossing.
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
    set_propagated_clock [all_clocks]
    set clocks "propagated clocks"
} else {
    set clocks "ideal clocks, no tree in gbx_top yet"
}
puts "flat_timing: $clocks"

# Report setup at the slow corner and hold at every corner
set failed 0
set checks {min}
if {$corner eq "slow"} {
    set checks {max min}
}
foreach check $checks {
    set name [dict get {max setup min hold} $check]
    report_checks -path_delay $check -group_path_count 1 -format end -digits 1
    report_checks -path_delay $check -format full_clock_expanded -digits 1
    report_tns -$check -digits 1
    set slack [worst_slack -$check]
    if {$slack eq "" || $slack > 1e20} {
        puts "FAIL flat_${name} $mode $corner: no constrained path"
        set failed 1
        continue
    }
    set result [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    puts [format "%s flat_%s %s %s worst slack %.1f ps (%s, %s)" $result $name $mode $corner $slack $::env(FLAT_SOURCE) $clocks]
    if {$slack < 0} {
        set failed 1
    }
}
exit $failed
