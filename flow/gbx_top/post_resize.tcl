# gbx_top after the first repair

# Bound the wire length, which the flow's repair leaves to the resizer's own estimate
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN)

source $::env(BLOCK_DIR)/channels.tcl
gbx::lift_from_channels
