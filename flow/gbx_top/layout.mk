# gbx_top clock tree, routing and finish

# Clock tree
# LVT buffers and stronger root gates, as in the partitions.
# The banks' clock pins are detached in PRE_CTS_TCL and hung on early taps in POST_CTS_TCL.
export CTS_BUF_LIST      = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CLOCK_GATE_MASTER = ICGx8DC_ASAP7_75t_L
export PRE_CTS_TCL    = $(BLOCK_DIR)/pre_cts.tcl
export POST_CTS_TCL   = $(BLOCK_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC_FILE := $(SDC_FILE)

# Timing repair
export HOLD_SLACK_MARGIN  = 12
export SETUP_SLACK_MARGIN = 0
# Shift paths get a hold repair of their own after the tree, on the shift
# constraints at both corners
export SHIFT_SDC_FILE    := $(dir $(SDC_FILE))gbx_top.shift.sdc
export SHIFT_HOLD_MARGIN  = 20

# Routing
# Global routing skips its own timing repair. With both corners loaded it sees
# the hold misses of the frm_clk latency mix-up that the fast-corner session
# has already judged and repaired, and it would pad them with buffers.
export SKIP_INCREMENTAL_REPAIR = 1

# Check that no net runs through a partition
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/post_global_route.tcl

# Clock trunk from the scan mux to the hub, the ungated and frm_clk branches
# back to the west fences, and the tree to the partitions' frm_clk pins
export CLOCK_TRUNK_MASTER   = BUFx24_ASAP7_75t_L
export CLOCK_TRUNK_SPACING  = 100
# Every clock net above the leaves is routed on M6 and M7 at double width and
# spacing, and the tree stage estimates clock wires as M7.
export CLOCK_TRUNK_LAYERS   = M6-M7
export CLOCK_WIRE_LAYER     = M7
export CLOCK_BRANCH_SPACING = 33
export CLOCK_PORT_SPACING   = 100
export CLOCK_LEAF_MASTER    = BUFx12f_ASAP7_75t_L
# Data-path H-tree: taps and leaf groups of at most 20 registers
export CLOCK_LEAF_SIZE      = 20
export CLOCK_TAP_MASTER     = BUFx16f_ASAP7_75t_L
# Mean frm_clk latency from rx_port's pin to its registers (gate and tree, 91 ps at SS)
export CLOCK_PORT_INSIDE    = 90

# ECO
# Hold is repaired at the typical corner as well, so it needs that corner's views.
export ECO_HOLD_MARGIN = 15
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RX_PORT_VIEWS)/rx_port_typical.lib
