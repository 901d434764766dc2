# rx_port pin plan

source $::env(FLOW_DIR)/lib/floorplan.tcl

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set width [expr { [$die dx] / double($dbu) }]
set height [expr { [$die dy] / double($dbu) }]
set middle [expr { $width / 2.0 }]
set corner 1.5
set reach 10.0
set constrained {}

# South edge, lane 0 in the west half and lane 1 in the east half
foreach lane {0 1} from [list $corner [expr { $middle + 0.5 }]] \
  to [list [expr { $middle - 0.5 }] [expr { $width - $corner }]] {
  set names [concat [ports_matching rx_data_${lane}*] [ports_matching rx_lclk_${lane}] \
    [ports_matching rx_rst_n_${lane}]]
  constrain_edge bottom $from $to $names
  lappend constrained {*}$names
}

# North edge, lane words over the read logic between the buffers
set names [ports_matching frm_clk]
constrain_edge top [expr { $middle - 0.3 }] [expr { $middle + 0.3 }] $names
lappend constrained {*}$names

set names [ports_matching lane_data_0*]
constrain_edge top [expr { $middle - $reach }] [expr { $middle - 0.6 }] $names
lappend constrained {*}$names

set names [ports_matching lane_data_1*]
constrain_edge top [expr { $middle + 0.6 }] [expr { $middle + $reach }] $names
lappend constrained {*}$names

# North edge, configuration in the west corner
set names [ports_matching conf_*]
constrain_edge top $corner [expr { $middle - $reach - 0.5 }] $names
lappend constrained {*}$names

# North edge, frame controls and status in the east corner
set names [concat [ports_matching release_strobe] [ports_matching sync_n] \
  [ports_matching frm_rst_n] [ports_matching sync_req] [ports_matching stat_*]]
constrain_edge top [expr { $middle + $reach + 0.5 }] [expr { $width - $corner }] $names
lappend constrained {*}$names

# East edge, scan
set names [concat [ports_matching scan_clk] [ports_matching scan_mode] [ports_matching scan_en] \
  [ports_matching scan_in*] [ports_matching scan_out*]]
constrain_edge right [expr { $height * 0.35 }] [expr { $height * 0.65 }] $names
lappend constrained {*}$names

check_all_ports_constrained $constrained

# Place on M5 at the north and south edges and on M4 at the east edge
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 \
  -min_distance_in_tracks
