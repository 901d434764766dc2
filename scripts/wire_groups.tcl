# Wire length by net group

proc fail { message } {
    puts "FAIL wire_groups: $message"
    exit 1
}

# Check the inputs
foreach name {ODB GUIDES GRT_LOG TABLE} {
    if {![info exists ::env($name)]} {
        fail "set $name"
    }
}
foreach name {ODB GUIDES GRT_LOG} {
    if {![file exists $::env($name)]} {
        fail "$::env($name) not found"
    }
}

# Take the router's totals from its log
# Incremental routes after the main one print no totals, so the last pair stands.
set channel [open $::env(GRT_LOG) r]
set log [read $channel]
close $channel
set totals [regexp -all -inline {GRT-0018\] Total wirelength: (\d+) um} $log]
set counts [regexp -all -inline {GRT-0014\] Routed nets: (\d+)} $log]
if {[llength $totals] == 0 || [llength $counts] == 0} {
    fail "no GRT-0018 total or GRT-0014 net count in $::env(GRT_LOG)"
}
set router_total [lindex $totals end]
set router_nets [lindex $counts end]
puts "wire_groups: router total $router_total um on $router_nets nets"

# Read the database and its guides
puts "wire_groups: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        set guided 1
        break
    }
}
if {!$guided} {
    fail "[file tail $::env(ODB)] carries no routing guides, so it was not globally routed"
}
puts "wire_groups: reading $::env(GUIDES)"
read_guides $::env(GUIDES)

# Measure every routed net
# report_wire_length looks each name up through STA, which misses the escaped
# bus names and takes minutes, so its per-net step is called on the nets directly.
suppress_message GRT 237
set raw $::env(TABLE).raw
grt::create_wl_report_file $raw 0
set signal_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    lappend signal_nets $net
    grt::report_net_wire_length $net 1 0 0 $raw
}
set channel [open $raw r]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
file delete $raw
if {![regexp {^tool net total_wl #pins} [lindex $lines 0]]} {
    fail "unexpected header in the wire length report: [lindex $lines 0]"
}
set length {}
foreach line [lrange $lines 1 end] {
    if {![regexp {^grt: (\S+) ([0-9.]+) (\d+)\s*$} $line - name um pins]} {
        fail "unparsed line in the wire length report: $line"
    }
    dict set length $name $um
}
puts "wire_groups: [dict size $length] of [llength $signal_nets] signal nets have a global route"
if {[dict size $length] != $router_nets} {
    fail "[dict size $length] routed nets in the guides, $router_nets in the log"
}

# Sort buffers by the step that added them
proc buffer_kind { inst } {
    set leaf [regsub {.*/} [$inst getName] {}]
    if {[regexp {^hold\d+$} $leaf]} {
        return hold
    }
    if {[regexp {^(wire|load_slew|max_cap|max_length|rebuffer|split)\d+$} $leaf]} {
        return repair
    }
    if {[regexp {^(input|output)\d+$} $leaf]} {
        return port
    }
    return ""
}

# Trace a net back and forward through those buffers
proc net_source { net } {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[buffer_kind $inst] eq ""} {
            return $iterm
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                return [net_source [$input getNet]]
            }
        }
        return $iterm
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc net_sinks { net } {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {[buffer_kind $inst] ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend sinks {*}[net_sinks [$output getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend sinks $bterm
        }
    }
    return $sinks
}

proc term_inst { term } {
    if {$term eq "NULL" || [string match *dbBTerm* $term]} {
        return NULL
    }
    return [$term getInst]
}

proc term_owner { term } {
    set inst [term_inst $term]
    if {$inst eq "NULL"} {
        return [expr {$term eq "NULL" ? "" : [$term getName]}]
    }
    return [$inst getName]
}

# Mark a register group's fan-in cone
# The walk goes back from the D pins and ends at registers, clock gates, banks and partitions.
proc mark_cone { pattern label } {
    global cone
    set queue {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm D] ne "NULL"} {
            lappend queue [[$inst findITerm D] getNet]
        }
    }
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        if {$net eq "NULL" || [dict exists $cone [$net getName]]} {
            continue
        }
        dict set cone [$net getName] $label
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isOutputSignal] || [$master isBlock] || [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} [$master getName]]} {
                continue
            }
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
}

# Name a net's function
proc net_function { net } {
    global cone
    if {[$net getSigType] eq "CLOCK"} {
        return clock
    }
    set source [net_source $net]
    set sinks [net_sinks $net]
    set source_inst [term_inst $source]
    set source_name [term_owner $source]
    set sink_masters {}
    set scan_pins 0
    set scan_port 0
    foreach sink $sinks {
        set inst [term_inst $sink]
        if {$inst eq "NULL"} {
            if {[string match scan_* [$sink getName]]} {
                set scan_port 1
            }
            continue
        }
        lappend sink_masters [[$inst getMaster] getName]
        if {[[$sink getMTerm] getName] in {SI SE}} {
            incr scan_pins
        }
    }
    if {[string match scan_* [$net getName]] || [string match scan_* $source_name] || $scan_port
        || ([llength $sinks] > 0 && $scan_pins == [llength $sinks])} {
        return scan
    }
    set stage ""
    if {[dict exists $cone [$net getName]]} {
        set stage [dict get $cone [$net getName]]
    }
    if {$stage eq "crossbar stage 1 to 2"} {
        return $stage
    }
    if {$source_inst ne "NULL" && [[$source_inst getMaster] getName] eq "fakeregfile_64x64"} {
        return "bank outputs"
    }
    if {$stage ne ""} {
        return $stage
    }
    if {"fakeregfile_64x64" in $sink_masters} {
        if {[string match u_gearbox_in/* $source_name]} {
            return "bank inputs from gearbox_in"
        }
        return "bank read inputs"
    }
    if {[string match u_frame_timing/* $source_name]} {
        return "frame_timing fan-out"
    }
    if {"rx_port" in $sink_masters || ($source_inst ne "NULL" && [[$source_inst getMaster] getName] eq "rx_port")} {
        return "partition pins"
    }
    foreach owner [concat [list $source_name] [lmap sink $sinks {term_owner $sink}]] {
        if {[string match */* $owner]} {
            return "other: [regsub {_\d+$} [regsub {/.*} $owner {}] {_*}]"
        }
    }
    return "other: top level"
}

# Measure a net's half-perimeter
proc net_hpwl { net } {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::micron}]
}

# Measure a net's rectilinear spanning tree over its pins
source [file join [file dirname [file normalize [info script]]] .. flow gbx_top clock_lengths.tcl]

# Add a net to a table
proc add_net { table_name key um hpwl spanning } {
    upvar $table_name table
    lassign {0 0.0 0.0 0.0} count sum half tree
    if {[dict exists $table $key]} {
        lassign [dict get $table $key] count sum half tree
    }
    dict set table $key [list [incr count] [expr {$sum + $um}] [expr {$half + $hpwl}] [expr {$tree + $spanning}]]
}

# Mark the crossbar's stages
# Stage 2 runs from the stage-1 registers (stage1_q, stage2_select_q) to the
# remap's beat_data registers, stage 1 from the banks and the select copies to
# stage1_q, and the select decode from select_*_q to the copies.
puts "wire_groups: marking the crossbar stages"
set cone {}
mark_cone u_remap/beat_data* "crossbar stage 1 to 2"
mark_cone u_remap/stage1_q* "crossbar stage 1"
mark_cone u_remap/stage1_select_q* "crossbar select decode"

# Group every routed net in rule order
# 1 clock, 2 hold buffers, 3 repair buffers, 4 scan, 5 crossbar stage 1 to 2,
# 6 bank outputs, 7 crossbar stage 1, 8 crossbar select decode,
# 9 bank inputs from gearbox_in, 10 bank read inputs, 11 frame_timing fan-out,
# 12 partition pins, 13 other by module.
# Port buffers are traced through and count with what their port connects to.
puts "wire_groups: grouping nets"
set rule_order {clock {hold buffers} {repair buffers} scan {crossbar stage 1 to 2} {bank outputs}
    {crossbar stage 1} {crossbar select decode} {bank inputs from gearbox_in} {bank read inputs}
    {frame_timing fan-out} {partition pins}}
set by_group {}
set by_function {}
set net_lines {}
set grouped 0
foreach net $signal_nets {
    set name [$net getName]
    if {![dict exists $length $name]} {
        continue
    }
    set um [dict get $length $name]
    set kinds {}
    foreach iterm [$net getITerms] {
        lappend kinds [buffer_kind [$iterm getInst]]
    }
    set function [net_function $net]
    set group $function
    if {$function ne "clock"} {
        if {"hold" in $kinds} {
            set group "hold buffers"
        } elseif {"repair" in $kinds} {
            set group "repair buffers"
        }
    }
    set hpwl [net_hpwl $net]
    set spanning [clock_net_design_length $net]
    add_net by_group $group $um $hpwl $spanning
    add_net by_function $function $um $hpwl $spanning
    lappend net_lines [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%d" $group $function $name $um $hpwl $spanning \
        [$net getITermCount]]
    incr grouped
}

# Check that the groups add up
set measured 0.0
dict for {name um} $length {
    set measured [expr {$measured + $um}]
}
foreach table {by_group by_function} {
    set count 0
    set sum 0.0
    dict for {group entry} [set $table] {
        incr count [lindex $entry 0]
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    if {$count != [dict size $length] || abs($sum - $measured) > 0.005} {
        fail [format "%s holds %d nets and %.2f um, the routes %.2f um on %d nets" $table $count $sum $measured [dict size $length]]
    }
}

# Hold the total to the router's
# A route read back from its guides can come out one GCell (0.57 um) short.
# Written and read back in the session that routed it, 35 of 36,077 nets lost
# 19.95 um in all, so the check allows 0.01% of the router's total.
set difference [expr {$router_total - $measured}]
puts [format "wire_groups: %.2f um in the groups, %d um in the log, difference %.2f um" $measured $router_total $difference]
if {abs($difference) > 1e-4 * $router_total + 1.0} {
    fail [format "groups total %.2f um against the router's %d um" $measured $router_total]
}

# Write the tables
proc table_lines { table order } {
    set names [lsort [dict keys $table]]
    set ordered {}
    foreach name [concat $order $names] {
        if {[dict exists $table $name] && $name ni $ordered} {
            lappend ordered $name
        }
    }
    set lines {}
    foreach name $ordered {
        lassign [dict get $table $name] count sum half tree
        lappend lines [format "%-32s %7d %12.2f %12.2f %12.2f %6.2f" $name $count $sum $half $tree \
            [expr {$tree > 0 ? $sum / $tree : 0.0}]]
    }
    return $lines
}
set header [format "%-32s %7s %12s %12s %12s %6s" group nets wire_um hpwl_um tree_um ratio]
set tree_total 0.0
dict for {name entry} $by_group {
    set tree_total [expr {$tree_total + [lindex $entry 3]}]
}
set total_line [format "%-32s %7d %12.2f %12s %12.2f %6.2f" total $grouped $measured "" $tree_total \
    [expr {$measured / $tree_total}]]
set channel [open $::env(TABLE) w]
puts $channel "# [file normalize $::env(ODB)]"
puts $channel "# router total $router_total um on $router_nets nets, groups total [format %.2f $measured] um"
puts $channel ""
puts $channel "# by rule order"
puts $channel $header
puts $channel [join [table_lines $by_group $rule_order] \n]
puts $channel $total_line
puts $channel ""
puts $channel "# by function, buffered nets with the net they were cut from"
puts $channel $header
puts $channel [join [table_lines $by_function $rule_order] \n]
puts $channel $total_line
close $channel
puts "wire_groups: wrote $::env(TABLE)"
puts [join [table_lines $by_group $rule_order] \n]
puts $total_line

# Write each net with its group
if {[info exists ::env(NETS)]} {
    set channel [open $::env(NETS) w]
    puts $channel "group\tfunction\tnet\twire_um\thpwl_um\ttree_um\tpins"
    puts $channel [join $net_lines \n]
    close $channel
    puts "wire_groups: wrote $::env(NETS)"
}
