# Clock insertion delay and skew

set odb $::env(CHECK_ODB)
set level $::env(CHECK_LEVEL)
set sdc $::env(CHECK_SDC)
set out $::env(CHECK_OUT)
set mode func
if {[info exists ::env(CHECK_MODE)]} {
    set mode $::env(CHECK_MODE)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set skew_limit 80.0
set failed 0

# Report one target, a whole limit without decimals
proc judge {name value limit text} {
    global failed
    set shown [format %.1f $limit]
    if {$limit == round($limit)} {
        set shown [format %.0f $limit]
    }
    if {$value <= $limit} {
        puts [format "PASS %s %.1f ps (limit %s ps) %s" $name $value $shown $text]
    } else {
        puts [format "FAIL %s %.1f ps (limit %s ps) %s" $name $value $shown $text]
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
# Clocks are propagated first, because the estimate leaves the nets of ideal clocks without wires.
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
    puts "clock_tree: reading $::env(CHECK_SPEF)"
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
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
    if {[lindex $times 0] == -Inf} {
        puts "FAIL clock_tree: a sink has no rising clock arrival"
        exit 1
    }
    return [list [lindex $times 0] [lindex $times end]]
}

# Give the frm_clk or dev_clk arrival range of a crossing register, or nothing for a cell that the clock does not reach
proc crossing_range {clock name} {
    global clock_pins port_frm_clk_early port_frm_clk_late
    if {[get_property [get_cells $name] ref_name] eq "rx_port"} {
        if {$clock ne "frm_clk"} {
            return {}
        }
        set pin_arrival [get_property [get_pins $name/frm_clk] arrival_max_rise]
        return [list [expr {$pin_arrival + $port_frm_clk_early}] [expr {$pin_arrival + $port_frm_clk_late}]]
    }
    if {![dict exists $clock_pins "$clock $name"]} {
        return {}
    }
    return [arrivals [dict get $clock_pins "$clock $name"]]
}

# Judge the clocks of the partition
if {$level eq "rx_port" && $mode eq "func"} {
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
if {$level eq "gbx_top" && $mode eq "func"} {
    set pins [sinks dev_clk]
    lassign [arrivals $pins] dev_early dev_late
    puts [format "clock_tree: dev_clk %d sinks, arrivals %.1f to %.1f ps" [llength $pins] $dev_early $dev_late]
    judge dev_clk_insertion $dev_late 350.0 "($source)"
    # While the 350 ps target is missed and listed as open (clock_tree in signoff/pending), the
    # insertion must still come within the figure that the open item gave for releases 1.0 and 1.1
    # (run 17), to the 0.1 ps in which it was given: a later layout that is worse fails here and is
    # not taken as open.
    judge dev_clk_insertion_listed [expr {round($dev_late * 10.0) / 10.0}] 446.7 "(the open item's figure, $source)"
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

    # Judge cfg_clk
    set pins [sinks cfg_clk]
    lassign [arrivals $pins] cfg_early cfg_late
    puts [format "clock_tree: cfg_clk %d sinks, arrivals %.1f to %.1f ps" [llength $pins] $cfg_early $cfg_late]
    judge cfg_clk_skew [expr {$cfg_late - $cfg_early}] $skew_limit "($source)"

    # Compare frm_clk and dev_clk at every register pair that crosses
    # Timed paths between the clocks give the endpoints, and the fanin of each endpoint gives its launch registers.
    # A partition takes its whole frm_clk range, as above.
    set clock_pins {}
    foreach clock {dev_clk frm_clk} {
        foreach pin [sinks $clock] {
            dict lappend clock_pins "$clock [get_full_name [get_cells -of_objects $pin]]" $pin
        }
    }
    set pairs {}
    set block_pairs {}
    set block_worst {}
    set left_out 0
    foreach {launch capture} {dev_clk frm_clk frm_clk dev_clk} {
        # Take the endpoints first, since a later timing query frees the paths
        set endpoints {}
        foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend endpoints [get_property $path endpoint]
        }
        set count [dict size $pairs]
        foreach endpoint $endpoints {
            set capture_name [get_full_name [get_cells -of_objects $endpoint]]
            foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
                if {[sta::object_type $start] ne "Pin"} continue
                set launch_name [get_full_name [get_cells -of_objects $start]]
                if {[dict exists $pairs "$launch_name $capture_name"]} continue
                set arrival($launch) [crossing_range $launch $launch_name]
                set arrival($capture) [crossing_range $capture $capture_name]
                if {$arrival($launch) eq "" || $arrival($capture) eq ""} {
                    incr left_out
                    continue
                }
                lassign $arrival(dev_clk) dev_early dev_late
                lassign $arrival(frm_clk) frm_early frm_late
                set skew [expr {max($frm_late - $dev_early, $dev_late - $frm_early)}]
                dict set pairs "$launch_name $capture_name" $skew

                # Count the pairs by the block of their frm_clk register
                set frm_name [expr {$launch eq "frm_clk" ? $launch_name : $capture_name}]
                set block_name [regsub {^u_port_\d+$} [lindex [split $frm_name /] 0] {u_port_*}]
                dict incr block_pairs $block_name
                if {![dict exists $block_worst $block_name] || $skew > [lindex [dict get $block_worst $block_name] 0]} {
                    dict set block_worst $block_name [list $skew $launch_name $capture_name]
                }
            }
        }
        set count [expr {[dict size $pairs] - $count}]
        puts [format "clock_tree: %d register pairs from %s to %s at %d endpoints" $count $launch $capture [llength $endpoints]]
        if {$count == 0} {
            puts "FAIL frm_dev_crossing_skew: no register pair found from $launch to $capture"
            exit 1
        }
    }
    puts "clock_tree: $left_out fanin startpoints left out as no dev_clk and frm_clk register pair (same clock, another clock or a clock gate)"

    # Report each block and judge the worst pair
    set worst_skew -Inf
    foreach block_name [lsort [dict keys $block_pairs]] {
        lassign [dict get $block_worst $block_name] skew launch_name capture_name
        puts [format "clock_tree: frm_clk registers of %s, %d pairs, worst %.1f ps from %s to %s" \
            $block_name [dict get $block_pairs $block_name] $skew $launch_name $capture_name]
        set worst_skew [expr {max($worst_skew, $skew)}]
    }
    judge frm_dev_crossing_skew $worst_skew 100.0 "over [dict size $pairs] crossing register pairs ($source)"

    # Judge scan_clk in shift in a session of its own, since its constraints replace the functional ones
    set shift_log $out/clock_tree_shift.log
    puts "clock_tree: scan_clk in shift with $::env(CHECK_SHIFT_SDC), log in $shift_log"
    set ::env(CHECK_MODE) shift
    set ::env(CHECK_SDC) $::env(CHECK_SHIFT_SDC)
    catch {exec openroad -exit -no_init -no_splash -threads [sta::thread_count] [info script] >& $shift_log}
    set handle [open $shift_log]
    set shift_lines [split [read $handle] "\n"]
    close $handle
    set shift_results 0
    foreach line $shift_lines {
        if {[string match "clock_tree: scan_clk *" $line]} {
            puts $line
        }
        if {[regexp {^(PASS|FAIL) scan_clk_skew } $line -> verdict]} {
            puts $line
            incr shift_results
            if {$verdict eq "FAIL"} {
                set failed 1
            }
        }
    }
    if {$shift_results != 1} {
        puts "FAIL scan_clk_skew: $shift_results results in $shift_log"
        exit 1
    }
}

# Judge scan_clk in shift
# With scan_en held at 1 the timer disables a clock gate's unconditional CLK to GCLK arcs, and the
# conditional arc that is left passes the falling edge alone. Release scan_en's constant, so that the
# rising edge reaches the gated sinks too.
if {$level eq "gbx_top" && $mode eq "shift"} {
    set unclocked 0
    foreach pin [sinks scan_clk] {
        if {[get_property $pin arrival_max_rise] == -Inf} {
            incr unclocked
        }
    }
    puts "clock_tree: scan_clk reaches $unclocked sinks without a rising edge while scan_en is held at 1"
    unset_case_analysis [get_ports scan_en]
    set pins [sinks scan_clk]
    lassign [arrivals $pins] scan_early scan_late
    puts [format "clock_tree: scan_clk %d sinks in shift, arrivals %.1f to %.1f ps" [llength $pins] $scan_early $scan_late]
    judge scan_clk_skew [expr {$scan_late - $scan_early}] $skew_limit "in shift ($source)"
}

set closing $level
if {$mode ne "func"} {
    set closing "$level $mode"
}
if {$failed} {
    puts "clock_tree: $closing FAIL"
    exit 1
}
puts "clock_tree: $closing PASS"
exit 0
