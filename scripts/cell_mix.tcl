# SLVT share and utilization

set odb $::env(CHECK_ODB)
set level $::env(CHECK_LEVEL)
set slvt_limit 25.0

# Read the database
puts "cell_mix: reading $odb"
if {![file exists $odb]} {
    puts "FAIL slvt_share: $odb not found"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Count cells by threshold voltage
# Fillers and decaps are not cells of the design, so they are left out of both figures.
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / ($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match {DECAP*} $name] || [string match {FILLER*} $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match {*_SL} $name]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "FAIL slvt_share: no standard cells in $odb"
    exit 1
}

# Measure utilization over the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($micron * $micron)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cell_mix: %d cells, %d SLVT, %.1f um2 of cells and taps, %.1f um2 of macros, core %.1f um2" \
    $cells $slvt $cell_area $macro_area $core_area]
puts [format "FIGURE utilization_pct %.2f (%s, %s)" $utilization $level [file tail $odb]]

# Judge the SLVT share
set share [expr {100.0 * $slvt / $cells}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share < $slvt_limit} {
    puts [format "PASS slvt_share %s %.2f%% (limit under %.0f%%) on %s" $level $share $slvt_limit [file tail $odb]]
    exit 0
}
puts [format "FAIL slvt_share %s %.2f%% (limit under %.0f%%) on %s" $level $share $slvt_limit [file tail $odb]]
exit 1
