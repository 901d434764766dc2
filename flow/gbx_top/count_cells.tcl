# gbx_top cell count

# Read the database named by COUNT_DB
if { ![info exists ::env(COUNT_DB)] || ![file exists $::env(COUNT_DB)] } {
  puts "count_cells: no database in COUNT_DB"
  exit 1
}
read_db $::env(COUNT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "count_cells: reading $::env(COUNT_DB)"

# Sort every instance into its class
set classes {total flops buffers inverters clock_gates physical macros partitions}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { $name == "rx_port" } {
    set class partitions
  } elseif { [$master isBlock] } {
    set class macros
  } elseif { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    set class physical
  } else {
    set class total
    if { [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name] } {
      set class flops
    } elseif { [regexp {^(BUF|HB)} $name] } {
      set class buffers
    } elseif { [regexp {^INV} $name] } {
      set class inverters
    } elseif { [regexp {^ICG} $name] } {
      set class clock_gates
    }
    if { $class != "total" } {
      incr count(total)
      set area(total) [expr { $area(total) + $cell_area }]
    }
  }
  incr count($class)
  set area($class) [expr { $area($class) + $cell_area }]
}

# Print one line a class, standard cells first
puts [format "%-14s %8s %12s" class cells area_um2]
foreach class $classes {
  puts [format "%-14s %8d %12.1f" $class $count($class) $area($class)]
}
