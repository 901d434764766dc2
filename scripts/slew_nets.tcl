# Slew nets of the routed top

# Read the settings
set results $::env(SLEW_RESULTS)
set odb_file [expr { [info exists ::env(SLEW_ODB)] ? $::env(SLEW_ODB) : "$results/6_final.odb" }]
set views $::env(RX_PORT_VIEWS)
set work $::env(SLEW_WORK)
set project [file normalize [file dirname [info script]]/..]
set platform [expr { [info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7" }]
set limit [expr { [info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 0.32 }]
# Run a measure session for each corner and mode, then one merge session.
set step [expr { [info exists ::env(SLEW_STEP)] ? $::env(SLEW_STEP) : "measure" }]
set corner [expr { [info exists ::env(SLEW_CORNER)] ? $::env(SLEW_CORNER) : "SS" }]
set mode [expr { [info exists ::env(SLEW_MODE)] ? $::env(SLEW_MODE) : "func" }]
set corners {SS TT FF}
set modes {func shift}
file mkdir $work
puts "slew_nets: $step, $mode mode at $corner, database $odb_file"

# Nets whose worst load is over this are measured in every session.
# It lies well under the limit, so that a net over at one corner only still has its figures at the others.
set watch [expr { [info exists ::env(SLEW_WATCH)] ? $::env(SLEW_WATCH) : 0.26 }]

# Read one corner's Liberty, as sign-off does
# Each corner has a session of its own, since a session holding all three reads TT and FF a few ps low.
# The ICG copies drop the CLK to GCLK condition, as sign-off reads them.
source $project/flow/gbx_top/liberty.tcl
file mkdir $work/liberty
set files {}
foreach vt {RVT LVT} {
  lappend files $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend files $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  lappend files $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
lappend files $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_32x46.lib
lappend files $views/rx_port_[dict get {SS slow TT typical FF fast} $corner].lib
suppress_message STA 1212
foreach path $files {
  read_liberty [icg_liberty $path $work/liberty]
}

# Load the routed database
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Return a value of a nested dict, or zero
proc dict_value { data args } {
  expr { [dict exists $data {*}$args] ? [dict get $data {*}$args] : 0.0 }
}

# Return a report's text
proc report_text { args } {
  sta::redirect_string_begin
  catch { {*}$args } message
  set text [sta::redirect_string_end]
  return $text
}

# Return a net's wire and pin capacitance, in fF
proc net_caps { name } {
  set text [report_text report_net -digits 5 $name]
  set wire 0.0
  set pins 0.0
  regexp {Wire capacitance:\s*([0-9.eE+]+)} $text all wire
  regexp {Pin capacitance:\s*([0-9.eE+]+)} $text all pins
  return [list $wire $pins]
}

# Read the ECO change files in round order
proc eco_changes { results } {
  set created {}
  set changed {}
  foreach round {clock setup shift_slow shift_typical shift_fast func_slow func_typical func_fast} {
    set channel [open $results/eco_$round.tcl]
    foreach line [split [read $channel] \n] {
      if { [llength $line] < 2 } {
        continue
      }
      set name [lindex $line 1]
      switch [lindex $line 0] {
        replay_inst { dict set created $name $round }
        replay_master { dict set changed $name $round }
      }
    }
    close $channel
  }
  return [list $created $changed]
}

# Name the step that made an instance
proc maker { name } {
  set leaf [lindex [split $name /] end]
  switch -regexp -- $leaf {
    {^wire[0-9]+$} { return "wire buffer" }
    {^(hold[0-9]+|hold_end_[0-9]+)$} { return "hold buffer" }
    {^load_slew[0-9]+$} { return "load buffer" }
    {^(rebuffer|split)[0-9]+$} { return "setup buffer" }
    {^(input|output)[0-9]+$} { return "port buffer" }
    {^(clkbuf|clock_)} { return "clock buffer" }
    default { return "logic" }
  }
}

# Walk a net's routed wire
# Returns the length per routing layer in um, the vias per cut layer and the segments.
proc wire_walk { net } {
  set lengths {}
  set vias {}
  set segments {}
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return [list $lengths $vias $segments]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point {}
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set layer [[$decoder getLayer] getName]
      set point {}
    } elseif { $opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      set next [lrange [$decoder getPoint] 0 1]
      if { [llength $point] == 2 } {
        set step [expr { abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1]) }]
        dict set lengths $layer [expr { [dict_value $lengths $layer] + $step / double($::dbu) }]
        lappend segments $layer {*}$point {*}$next
      }
      set point $next
    } elseif { $opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA] } {
      set via [expr { $opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia] }]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      dict incr vias "V[string range $bottom 1 end]"
      set layer [expr { $layer eq $bottom ? $top : $bottom }]
    }
  }
  return [list $lengths $vias $segments]
}

# Return the one layer whose routed segments hold both ends, or mixed
proc segment_layer { segments from to } {
  lassign $from x1 y1
  lassign $to x2 y2
  set found {}
  foreach {layer sx1 sy1 sx2 sy2} $segments {
    set left [expr { min($sx1, $sx2) }]
    set right [expr { max($sx1, $sx2) }]
    set bottom [expr { min($sy1, $sy2) }]
    set top [expr { max($sy1, $sy2) }]
    if { $x1 >= $left && $x1 <= $right && $x2 >= $left && $x2 <= $right && $y1 >= $bottom && $y1 <= $top && $y2 >= $bottom && $y2 <= $top } {
      lappend found $layer
    }
  }
  set found [lsort -unique $found]
  return [expr { [llength $found] == 1 ? $found : "mixed" }]
}

# Sum the extracted resistance and capacitance by layer
# An RC segment carries no layer, so it takes the layer of the routed segment that holds both its ends.
# A segment of zero length is a via. Its capacitance includes coupling at a Miller factor of 1.
proc extracted_layers { net segments } {
  set ends {}
  foreach rseg [$net getRSegs] {
    dict set ends [$rseg getTargetNode] [$rseg getCoords]
  }
  set sums {}
  foreach rseg [$net getRSegs] {
    set to [$rseg getCoords]
    set layer "unmatched"
    if { [dict exists $ends [$rseg getSourceNode]] } {
      set from [dict get $ends [$rseg getSourceNode]]
      set layer [expr { $from eq $to ? "via" : [segment_layer $segments $from $to] }]
      set length [expr { (abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) / double($::dbu) }]
      dict set sums $layer length [expr { [dict_value $sums $layer length] + $length }]
    }
    dict set sums $layer r [expr { [dict_value $sums $layer r] + [$rseg getResistance 0] }]
    dict set sums $layer c [expr { [dict_value $sums $layer c] + [$rseg getCapacitance 0 1.0] }]
  }
  return $sums
}

# Summarize the sessions and stop
if { $step eq "merge" } {

  # Read the session tables
  # A driver's own output pin over the limit counts with its net.
  set counts {}
  set pin_over {}
  set nets {}
  foreach run_mode $modes {
    foreach run_corner $corners {
      set channel [open $work/pins_${run_mode}_${run_corner}.tsv]
      set lines [split [string trim [read $channel]] \n]
      close $channel
      dict set counts $run_mode $run_corner [llength $lines]
      foreach line $lines {
        dict set pin_over [lindex [split $line \t] 0] $run_corner 1
      }
      set channel [open $work/nets_${run_mode}_${run_corner}.tsv]
      foreach line [split [string trim [read $channel]] \n] {
        set fields [split $line \t]
        set name [lindex $fields 0]
        dict set nets $name $run_mode $run_corner $fields
      }
      close $channel
    }
  }

  # Count the pins over at each corner
  set channel [open $work/counts.tsv w]
  puts $channel "corner\tfunc\tshift\teither"
  foreach run_corner $corners {
    set either [llength [lmap pin [dict keys $pin_over] { expr { [dict exists $pin_over $pin $run_corner] ? $pin : [continue] } }]]
    dict set counts either $run_corner $either
    puts $channel "$run_corner\t[dict get $counts func $run_corner]\t[dict get $counts shift $run_corner]\t$either"
    puts "slew_nets: $run_corner, [dict get $counts func $run_corner] pins over in func, [dict get $counts shift $run_corner] in shift, $either in either"
  }
  close $channel

  # List the pins over at FF alone
  set channel [open $work/ff_only.tsv w]
  foreach pin [lsort [dict keys $pin_over]] {
    if { [dict exists $pin_over $pin FF] && ![dict exists $pin_over $pin SS] } {
      puts $channel "$pin\tFF only"
    } elseif { [dict exists $pin_over $pin SS] && ![dict exists $pin_over $pin FF] } {
      puts $channel "$pin\tSS not FF"
    }
  }
  close $channel

  # Find the scan_en and scan_mode trees
  # A net belongs to a tree when buffers and inverters alone lead to it from the port.
  set scan_nets {}
  foreach port {scan_en scan_mode} {
    set queue [list [[$block findBTerm $port] getNet]]
    while { [llength $queue] > 0 } {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      dict set scan_nets [$net getName] $port
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] } {
          continue
        }
        foreach out [[$iterm getInst] getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $scan_nets [[$out getNet] getName]] } {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }

  # Read the stage databases
  set stages {3_3_place_gp "global placement" 3_4_place_resized "placement repair" 4_cts "clock tree repair" 5_1_grt "global route repair" 5_route_pre_eco "detailed route"}
  set stage_blocks {}
  foreach {stage label} $stages {
    set stage_db [odb::dbDatabase_create]
    odb::read_db $stage_db $results/$stage.odb
    dict set stage_blocks $stage [[$stage_db getChip] getBlock]
  }
  lassign [eco_changes $results] created changed

  # Name where a driver first appears and where it was last resized
  proc driver_history { name } {
    set first ""
    set last ""
    set previous ""
    foreach {stage label} $::stages {
      set inst [[dict get $::stage_blocks $stage] findInst $name]
      if { $inst eq "NULL" } {
        continue
      }
      set master [[$inst getMaster] getName]
      if { $first eq "" } {
        set first $label
      } elseif { $master ne $previous } {
        set last ", resized in $label"
      }
      set previous $master
    }
    if { $first eq "" } {
      set first [expr { [dict exists $::created $name] ? "ECO [dict get $::created $name] round" : "ECO" }]
    }
    if { [dict exists $::changed $name] } {
      set last ", resized in ECO [dict get $::changed $name] round"
    } elseif { $previous ne "" && $previous ne [[[$::block findInst $name] getMaster] getName] } {
      set last ", resized in ECO"
    }
    return "[maker $name], $first$last"
  }

  # Build a row for each net over at any corner
  set rows {}
  set layer_totals {}
  dict for {name runs} $nets {
    set pins_over {}
    set worst {}
    set driver_slews {}
    set pin_caps {}
    foreach run_corner $corners {
      set count 0
      set slew 0.0
      set driver_slews_corner "-"
      set pin_caps_corner "-"
      foreach run_mode $modes {
        if { [dict exists $runs $run_mode $run_corner] } {
          set fields [dict get $runs $run_mode $run_corner]
          set count [expr { max($count, [lindex $fields 4] + [dict exists $pin_over [lindex $fields 1] $run_corner]) }]
          set slew [expr { max($slew, [lindex $fields 17]) }]
          set driver_slews_corner [lindex $fields 15]
          set pin_caps_corner [lindex $fields 12]
        }
      }
      dict set pins_over $run_corner $count
      dict set worst $run_corner $slew
      lappend driver_slews $driver_slews_corner
      lappend pin_caps $pin_caps_corner
    }
    if { [tcl::mathop::+ {*}[dict values $pins_over]] == 0 } {
      continue
    }
    if { ![dict exists $runs func SS] } {
      puts "slew_nets: $name has no SS figures"
      continue
    }
    lassign [dict get $runs func SS] name driver cell fanout count length layers vias r c coupling wire_c pin_c layer_rc delay driver_slew worst_pin
    set driver_inst [expr { [string first / $driver] > 0 ? [file dirname $driver] : "" }]
    set history [expr { $driver_inst eq "" ? "input port" : [driver_history $driver_inst] }]
    set net [$block findNet $name]
    if { [dict exists $scan_nets $name] } {
      set class "[dict get $scan_nets $name] distribution"
    } elseif { [llength [$net getBTerms]] > 0 } {
      set class "port net"
    } elseif { [dict get $worst SS] - $driver_slew > 0.25 * [dict get $worst SS] } {
      set class "wire-dominated"
    } else {
      set class "load-dominated"
    }
    lappend rows [list $name $driver [regsub {_ASAP7_75t_} $cell ""] $fanout $length $layers $vias $r $wire_c $delay $driver_slew \
      [dict get $worst SS] [dict get $worst TT] [dict get $worst FF] [dict get $pins_over SS] [dict get $pins_over TT] [dict get $pins_over FF] $history $class $c $coupling [join $driver_slews /] [join $pin_caps /] $worst_pin]

  }

  # Extract again and sum length, R and C by layer over the listed nets
  # Only segments that lie on one layer count, so R and C per micron use their own length.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach row $rows {
    set net [$block findNet [lindex $row 0]]
    lassign [wire_walk $net] lengths vias segments
    dict for {layer value} $lengths {
      dict set layer_totals $layer routed [expr { [dict_value $layer_totals $layer routed] + $value }]
    }
    dict for {cut value} $vias {
      dict set layer_totals $cut count [expr { [dict_value $layer_totals $cut count] + $value }]
    }
    dict for {layer sums} [extracted_layers $net $segments] {
      foreach key {r c length} {
        dict set layer_totals $layer $key [expr { [dict_value $layer_totals $layer $key] + [dict_value $sums $key] }]
      }
    }
  }
  set rows [lsort -real -decreasing -index 11 $rows]

  # Write the net table
  set channel [open $work/slew_nets.tsv w]
  puts $channel [join {net driver cell fanout length_um layers vias r_ohm wire_c_ff wire_delay_ns driver_slew_ns ss_ns tt_ns ff_ns over_ss over_tt over_ff history class ground_c_ff coupling_c_ff driver_slew_ss_tt_ff pin_c_ss_tt_ff worst_pin} \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  puts "slew_nets: [llength $rows] nets over at some corner, table in $work/slew_nets.tsv"

  # Write R and C per micron of each layer
  set channel [open $work/layers.tsv w]
  puts $channel "layer\trouted_um\tvias\tmeasured_um\tr_ohm\tc_ff\tr_ohm_per_um\tc_ff_per_um"
  foreach layer [lsort [dict keys $layer_totals]] {
    set length [dict_value $layer_totals $layer length]
    set r [dict_value $layer_totals $layer r]
    set c [dict_value $layer_totals $layer c]
    set per_r [expr { $length > 0 ? [format %.4f [expr { $r / $length }]] : "-" }]
    set per_c [expr { $length > 0 ? [format %.5f [expr { $c / $length }]] : "-" }]
    puts $channel [format "%s\t%.2f\t%d\t%.2f\t%.1f\t%.3f\t%s\t%s" $layer [dict_value $layer_totals $layer routed] \
      [expr { int([dict_value $layer_totals $layer count]) }] $length $r $c $per_r $per_c]
  }
  close $channel

  # Estimate every listed net as repair_design does
  # The placement estimate takes the signal values of setRC.tcl, 32.3 ohm and 0.173 fF per um, on every layer.
  read_sdc $project/constraints/gbx_top.func.sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set channel [open $work/estimate.tsv w]
  puts $channel "net\trouted_um\testimated_um\textracted_c_ff\testimated_c_ff\textracted_r_ohm\testimated_r_ohm"
  set sums {}
  foreach row $rows {
    lassign $row name driver cell fanout length layers vias r wire_c
    set estimated_c [lindex [net_caps $name] 0]
    set estimated_length [expr { $estimated_c / 0.173323 }]
    set estimated_r [expr { $estimated_length * 32.3151 }]
    puts $channel [format "%s\t%.1f\t%.1f\t%.2f\t%.2f\t%.1f\t%.1f" $name $length $estimated_length $wire_c $estimated_c $r $estimated_r]
    foreach {key value} [list extracted_c $wire_c estimated_c $estimated_c extracted_r $r estimated_r $estimated_r] {
      dict set sums $key [expr { [dict_value $sums $key] + $value }]
    }
  }
  close $channel
  # Compare wire6671's net layer by layer
  set probe_net [[[[$block findInst wire6671] findITerm Y] getNet] getName]
  set fields [dict get $nets $probe_net func SS]
  set channel [open $work/wire6671.tsv w]
  puts $channel "net $probe_net, routed [lindex $fields 5] um, vias [lindex $fields 7]"
  puts $channel "routed layers [lindex $fields 6]"
  puts $channel "extracted r/c by layer [lindex $fields 13]"
  puts $channel "extracted total [lindex $fields 8] ohm, [lindex $fields 11] fF, coupling [lindex $fields 10] fF"
  puts $channel "estimated [net_caps $probe_net] fF wire and pins"
  puts $channel [report_text report_net -digits 4 $probe_net]
  close $channel
  puts [format "slew_nets: extracted over estimated, wire C %.2f, R %.2f" \
    [expr { [dict get $sums extracted_c] / [dict get $sums estimated_c] }] [expr { [dict get $sums extracted_r] / [dict get $sums estimated_r] }]]
  exit
}

# Check the cut layers' resistance
# The flow's setRC.tcl stored them in the database, and sign-off sets the same values before it extracts.
foreach name {V1 V2 V3 V4 V5 V6 V7 V8} {
  puts "slew_nets: $name at [format %.1f [[$tech findLayer $name] getResistance]] ohm"
}

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $work/gbx_top_${mode}_${corner}.spef
write_spef $spef
read_spef $spef

# Read the mode's constraints
read_sdc $project/constraints/gbx_top.$mode.sdc
set_propagated_clock [all_clocks]

# Return a pin's worst max slew, in ns
# The reports give ps, the Liberty time unit.
proc pin_slew { pin } {
  set text [report_text report_slews -digits 4 $pin]
  set worst 0.0
  foreach line [split $text \n] {
    foreach {all value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $line] {
      set worst [expr { max($worst, $value) }]
    }
  }
  return [expr { $worst / 1000.0 }]
}

# List the pins over a limit, with their slew in ns
proc pins_over { bound } {
  set text [report_text report_check_types -max_slew -violators -digits 4]
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line all pin pin_limit slew slack] && $slew / 1000.0 > $bound } {
      dict set pins $pin [expr { $slew / 1000.0 }]
    }
  }
  return $pins
}

# Count the pins over the limit
set over [pins_over $limit]
puts "slew_nets: $mode $corner, [dict size $over] pins over $limit ns"
set channel [open $work/pins_${mode}_${corner}.tsv w]
dict for {pin slew} $over {
  puts $channel "$pin\t[format %.4f $slew]"
}
close $channel

# List the watched pins under a tighter design limit
set_max_transition [expr { $watch * 1000.0 }] [current_design]
set watched [pins_over $watch]
puts "slew_nets: $mode $corner, [dict size $watched] pins over $watch ns"

# Group the watched pins by net
set net_names {}
dict for {pin slew} $watched {
  set sta_pin [get_pins -quiet $pin]
  if { $sta_pin eq "" } {
    set net_name [[[$block findBTerm $pin] getNet] getName]
  } else {
    set net_name [[sta::sta_to_db_net [$sta_pin net]] getName]
  }
  dict set net_names $net_name 1
}

# Return the wire delay from driver to load, in ns
proc wire_delay { driver load } {
  set worst 0.0
  foreach edge [get_timing_edges -from $driver -to $load] {
    foreach property {delay_max_rise delay_max_fall} {
      if { ![catch { get_property $edge $property } value] && [string is double -strict $value] } {
        set worst [expr { max($worst, $value) }]
      }
    }
  }
  return [expr { $worst / 1000.0 }]
}

# Measure each watched net
set channel [open $work/nets_${mode}_${corner}.tsv w]
foreach name [lsort [dict keys $net_names]] {
  set net [$block findNet $name]
  set driver ""
  set cell "port"
  set loads {}
  foreach iterm [$net getITerms] {
    # Drop the database's escapes, which the timing reports leave out
    set pin_name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { [$iterm isOutputSignal] } {
      set driver $pin_name
      set cell [[[$iterm getInst] getMaster] getName]
    } elseif { [$iterm isInputSignal] } {
      lappend loads $pin_name
    }
  }
  foreach bterm [$net getBTerms] {
    set port_name [string map {\\ {}} [$bterm getName]]
    if { [$bterm getIoType] eq "INPUT" } {
      set driver $port_name
    } else {
      lappend loads $port_name
    }
  }

  # Read every load's slew
  set load_slews {}
  set worst_pin ""
  set worst_slew 0.0
  set count 0
  foreach pin $loads {
    set slew [pin_slew $pin]
    lappend load_slews "$pin=[format %.4f $slew]"
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin $pin
    }
    if { [dict exists $over $pin] } {
      incr count
    }
  }

  # Read the wire and its extraction
  lassign [wire_walk $net] lengths vias segments
  set length [tcl::mathop::+ 0 {*}[dict values $lengths]]
  set extracted [extracted_layers $net $segments]
  set total_r 0.0
  set total_c 0.0
  set layer_rc {}
  dict for {layer sums} $extracted {
    set total_r [expr { $total_r + [dict get $sums r] }]
    set total_c [expr { $total_c + [dict get $sums c] }]
    lappend layer_rc "$layer=[format %.2f [dict get $sums r]]/[format %.3f [dict get $sums c]]"
  }
  set layer_lengths [lmap {layer value} $lengths { format "%s=%.2f" $layer $value }]
  set via_counts [lmap {cut value} $vias { format "%s=%d" $cut $value }]
  lassign [net_caps $name] wire_c pin_c
  set coupling [$net getTotalCouplingCap]
  set delay [expr { $driver eq "" || $worst_pin eq "" ? 0.0 : [wire_delay $driver $worst_pin] }]
  set driver_slew [expr { [get_pins -quiet $driver] eq "" ? 0.0 : [pin_slew $driver] }]
  puts $channel [join [list $name $driver $cell [llength $loads] $count [format %.2f $length] [join $layer_lengths ,] [join $via_counts ,] \
    [format %.1f $total_r] [format %.3f $total_c] [format %.3f $coupling] [format %.3f $wire_c] [format %.3f $pin_c] [join $layer_rc ,] \
    [format %.4f $delay] [format %.4f $driver_slew] $worst_pin [format %.4f $worst_slew] [join $load_slews ,]] \t]
}
close $channel
puts "slew_nets: $mode $corner, [dict size $net_names] nets measured in $work/nets_${mode}_${corner}.tsv"
