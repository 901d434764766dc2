# gbx_top_compact ECO routing

# Route at the flow's global-route adjustment
# gbx_top's ECO route takes ROUTING_LAYER_ADJUSTMENT, 0.5 by default, where the
# flow's global route used the platform's 0.25. At half the capacity the
# derivative's routed strip overflows, and the incremental route of run 22 ran
# 1 h 36 min and dropped the clock rule of 11 tap nets (GRT-0273); run 25's
# dropped it again within minutes.
set ::env(ROUTING_LAYER_ADJUSTMENT) 0.25

source $::env(FLOW_DIR)/gbx_top/eco_route.tcl
