# Clock insertion delay and skew

set odb $::env(CHECK_ODB)
set level $::env(CHECK_LEVEL)
set sdc $::env(CHECK_SDC)
set out $::env(CHECK_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set skew_limit 80.0
set failed 0

# Report one target
proc judge {name value limit text} {
    global failed
    if {$value <= $limit} {
        puts [format "PASS %s %.1f ps (limit %.0f ps) %s" $name $value $limit $text]
    } else {
        puts [format "FAIL %s %.1f ps (limit %.0f ps) %s" $name $value $limit $text]
        set failed 1
    }
}

# Read the slow corner
puts "clock_tree: reading the slow corner libraries"
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*]] {
    if {[string match *SRAM* $lib]} continue
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
if {$level eq "gbx_top"} {
    read_liberty $::env(CHECK_PORT_LIB)
}

# Read the layout
puts "clock_tree: reading $odb"
if {![file exists $odb]} {
    puts "FAIL clock_tree: $odb not found"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_buffers
    }
}
if {$tree_buffers == 0} {
    puts "FAIL clock_tree: no clock tree in [file tail $odb]"
    exit 1
}
puts "clock_tree: $tree_buffers tree buffers"
read_sdc $sdc

# Annotate parasitics
# A routed database comes with the flow's SPEF. Without one the wires are estimated from placement.
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
    puts "clock_tree: reading $::env(CHECK_SPEF)"
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]
set source "SS, [file tail $odb], $parasitics"
puts "clock_tree: parasitics $parasitics"

# Collect the sinks of a clock
# Clock gates pass the clock on and are no sinks. Partition pins are judged with the partition's own latency.
# A macro's write clock has no clock-to-output arc, so all_registers misses it and macro pins are added by the clocks that reach them.
proc sinks {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell] || $cell eq "rx_port"} continue
        dict set pins [get_full_name $pin] $pin
    }
    foreach macro [get_cells -quiet -filter "ref_name =~ fakeregfile*" *] {
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {$clock in [clock_names $pin]} {
                dict set pins [get_full_name $pin] $pin
            }
        }
    }

    # Give a sink behind the divider to frm_clk alone, since dev_clk also reaches it through the gate
    set own {}
    dict for {name pin} $pins {
        set divided 0
        foreach other [clock_names $pin] {
            if {$other ne $clock && [get_property [get_clocks $other] is_generated]} {
                set divided 1
            }
        }
        if {!$divided} {
            lappend own $pin
        }
    }
    return $own
}

# Name the clocks that reach a pin
proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_full_name $clock]
    }
    return $names
}

# Find the earliest and latest rising arrival
# Both ends take the late arrival with the SDC's 5% derate, so insertion is pessimistic and skew carries no OCV.
proc arrivals {pins} {
    set times {}
    foreach pin $pins {
        lappend times [get_property $pin arrival_max_rise]
    }
    set times [lsort -real $times]
    return [list [lindex $times 0] [lindex $times end]]
}

# Judge the clocks of the partition
if {$level eq "rx_port"} {
    foreach clock {rx_lclk_0 rx_lclk_1 frm_clk} {
        set pins [sinks $clock]
        set macros 0
        foreach pin $pins {
            if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
                incr macros
            }
        }
        lassign [arrivals $pins] early late
        puts [format "clock_tree: %s %d sinks (%d macro pins), arrivals %.1f to %.1f ps" $clock [llength $pins] $macros $early $late]
        if {$clock ne "frm_clk"} {
            judge ${clock}_insertion $late 350.0 "($source)"
        }
        judge ${clock}_skew [expr {$late - $early}] $skew_limit "($source)"
    }

    # Write the frm_clk latency for the top
    set latency_file $out/frm_clk_latency.tcl
    set handle [open $latency_file w]
    puts $handle "# rx_port frm_clk latency, $source"
    puts $handle "set port_frm_clk_early $early"
    puts $handle "set port_frm_clk_late $late"
    close $handle
    puts [format "FIGURE rx_port_frm_clk_latency_ps %.1f %.1f" $early $late]
    puts "clock_tree: wrote $latency_file"
}

# Judge the clocks of the top
if {$level eq "gbx_top"} {
    set pins [sinks dev_clk]
    lassign [arrivals $pins] dev_early dev_late
    puts [format "clock_tree: dev_clk %d sinks, arrivals %.1f to %.1f ps" [llength $pins] $dev_early $dev_late]
    judge dev_clk_insertion $dev_late 350.0 "($source)"
    judge dev_clk_skew [expr {$dev_late - $dev_early}] $skew_limit "($source)"

    set pins [sinks frm_clk]
    lassign [arrivals $pins] frm_early frm_late
    puts [format "clock_tree: frm_clk %d own sinks, arrivals %.1f to %.1f ps" [llength $pins] $frm_early $frm_late]
    judge frm_clk_skew_top [expr {$frm_late - $frm_early}] $skew_limit "($source)"

    # Add each partition's own frm_clk latency
    set latency_file $::env(CHECK_PORT_LATENCY)
    if {![file exists $latency_file]} {
        puts "FAIL frm_clk_through_levels: $latency_file not found (run clock_tree.tcl on rx_port first)"
        exit 1
    }
    source $latency_file
    set all_early $frm_early
    set all_late $frm_late
    foreach inst [get_cells -filter "ref_name == rx_port" *] {
        set name [get_full_name $inst]
        set pin_arrival [get_property [get_pins $name/frm_clk] arrival_max_rise]
        set early [expr {$pin_arrival + $port_frm_clk_early}]
        set late [expr {$pin_arrival + $port_frm_clk_late}]
        puts [format "clock_tree: %s frm_clk pin %.1f ps, sinks %.1f to %.1f ps" $name $pin_arrival $early $late]
        set all_early [expr {min($all_early, $early)}]
        set all_late [expr {max($all_late, $late)}]
    }
    judge frm_clk_insertion $all_late 714.0 "through both levels ($source)"
    judge frm_clk_skew_placements [expr {$all_late - $all_early}] 100.0 "over all nine placements ($source)"

    # Compare frm_clk and dev_clk at the gearbox crossings
    # The partitions launch lane_data into gearbox_in, so their whole frm_clk range counts.
    set dev_pins {}
    foreach pin [sinks dev_clk] {
        if {[regexp {^u_gearbox_(in|out)/} [get_full_name $pin]]} {
            lappend dev_pins $pin
        }
    }
    set frm_pins {}
    foreach pin [sinks frm_clk] {
        if {[string match u_gearbox_out/* [get_full_name $pin]]} {
            lappend frm_pins $pin
        }
    }
    if {[llength $dev_pins] == 0 || [llength $frm_pins] == 0} {
        puts "FAIL frm_to_dev_skew: no gearbox registers found on dev_clk or frm_clk"
        exit 1
    }
    lassign [arrivals $dev_pins] cross_dev_early cross_dev_late
    lassign [arrivals $frm_pins] cross_frm_early cross_frm_late
    set cross_frm_early [expr {min($cross_frm_early, $all_early)}]
    set cross_frm_late [expr {max($cross_frm_late, $all_late)}]
    puts [format "clock_tree: gearbox dev_clk %.1f to %.1f ps, frm_clk %.1f to %.1f ps" \
        $cross_dev_early $cross_dev_late $cross_frm_early $cross_frm_late]
    set cross_skew [expr {max($cross_frm_late - $cross_dev_early, $cross_dev_late - $cross_frm_early)}]
    judge frm_to_dev_skew $cross_skew 100.0 "at the gearbox registers ($source)"
}

if {$failed} {
    puts "clock_tree: $level FAIL"
    exit 1
}
puts "clock_tree: $level PASS"
exit 0
