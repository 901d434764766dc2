# gbx_top_compact ECO repair at one corner

# Estimate the wires of the nets that the extraction leaves out
# A round reads the routed wires from an extraction made before it replays the
# earlier rounds, so the nets that those rounds and its own repairs create have
# no parasitics, and repair_design sized their drivers for pin loads alone. In
# run 25 the setup round gave the configuration nets to the partitions BUFx2
# drivers over 150 um (net7765, wire4448/A at 626.8 ps at FF once routed), and
# the mend stage found 7 pins over the slew limit at FF after the ECO's route.
# Every net first gets the placement estimate, and the extraction then replaces
# it on the nets that it covers.
rename read_spef read_spef_extracted

proc read_spef { args } {
  estimate_parasitics -placement
  read_spef_extracted {*}$args
}

source $::env(FLOW_DIR)/gbx_top/eco_repair.tcl
