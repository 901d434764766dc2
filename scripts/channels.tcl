# Top channel width

set odb $::env(CHECK_ODB)
set limit 12.0
set expected 8

# Read the database
puts "channels: reading $odb"
if {![file exists $odb]} {
    puts "FAIL channel_width: $odb not found"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Collect the partitions in x order
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rx_port"} continue
    if {![$inst isPlaced]} {
        puts "FAIL channel_width: [$inst getName] is not placed"
        exit 1
    }
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
if {[llength $partitions] != $expected} {
    puts "FAIL channel_width: found [llength $partitions] rx_port instances, expected $expected"
    exit 1
}
set partitions [lsort -integer -index 1 $partitions]

# Measure each channel
# Neighbours must overlap in y, or the gap between them is no channel of the row.
set widest 0.0
set failed 0
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    lassign $left left_name - left_x_max left_y_min left_y_max
    lassign $right right_name right_x_min - right_y_min right_y_max
    if {$right_y_min >= $left_y_max || $left_y_min >= $right_y_max} {
        puts "FAIL channel_width: $left_name and $right_name are not in one row"
        set failed 1
        continue
    }
    set width [expr {($right_x_min - $left_x_max) / $micron}]
    puts [format "channels: %s to %s %.3f um" $left_name $right_name $width]
    if {$width < 0} {
        puts "FAIL channel_width: $left_name and $right_name overlap"
        set failed 1
    }
    if {$width > $widest} {
        set widest $width
    }
}

# Judge the widest channel
puts [format "FIGURE channel_width_um %.3f" $widest]
if {!$failed && $widest <= $limit} {
    puts [format "PASS channel_width %.3f um (limit %.0f um) on %s" $widest $limit [file tail $odb]]
    exit 0
}
puts [format "FAIL channel_width %.3f um (limit %.0f um) on %s" $widest $limit [file tail $odb]]
exit 1
