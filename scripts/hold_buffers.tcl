# Hold buffer area

set odb $::env(CHECK_ODB)
set level $::env(CHECK_LEVEL)
set limits {rx_port 8.0 gbx_top 10.0}
if {![dict exists $limits $level]} {
    puts "FAIL hold_buffer_area: no limit for level $level"
    exit 1
}
set limit [dict get $limits $level]

# Read the database
puts "hold_buffers: reading $odb"
if {![file exists $odb]} {
    puts "FAIL hold_buffer_area: $odb not found"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Refuse a database from before hold repair
# The flow repairs hold right after the clock tree, so a database without tree buffers has no figure yet.
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_buffers
    }
}
if {$tree_buffers == 0} {
    puts "FAIL hold_buffer_area $level: [file tail $odb] is from before the clock tree and hold repair"
    exit 1
}

# Sum standard-cell and hold buffer area
# Taps, fillers and decaps are left out of the standard-cell area, as in the sign-off figure.
# repair_timing names its hold buffers holdN. The HB delay cells are counted by master, since only hold repair uses them.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[string match {DECAP*} $name] || [string match {FILLER*} $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    set cell_area [expr {$cell_area + $area}]
    set leaf [lindex [split [$inst getName] /] end]
    if {[regexp {^hold[0-9]+$} $leaf] || [string match {HB[1-4]x*} $name]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area == 0.0} {
    puts "FAIL hold_buffer_area: no standard cells in $odb"
    exit 1
}

# Judge the share
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %d hold buffers, %.2f um2 of %.2f um2 standard-cell area" $hold_count $hold_area $cell_area]
puts [format "FIGURE hold_buffer_area_pct %.2f" $share]
if {$share < $limit} {
    puts [format "PASS hold_buffer_area %s %.2f%% (limit under %.1f%%) on %s" $level $share $limit [file tail $odb]]
    exit 0
}
puts [format "FAIL hold_buffer_area %s %.2f%% (limit under %.1f%%) on %s" $level $share $limit [file tail $odb]]
exit 1
