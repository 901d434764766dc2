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
# Every clock net above the leaves is routed on M6 and M7 at the minimum width
# and double spacing, and the tree stage estimates clock wires as M7.
export CLOCK_TRUNK_LAYERS   = M6-M7
export CLOCK_WIRE_LAYER     = M7
# The ungated, frame and cfg_clk branches run up to the rows above the banks and
# back down, about 240 um. At 33 um a buffer, as when they ran along the hub's
# row, a trial on run 15's placement brought frm_clk's own registers 123 ps
# after the data-path registers; at 60 um they have half the stages.
export CLOCK_BRANCH_SPACING = 60
export CLOCK_PORT_SPACING   = 100
# Step between the rows of the branches that run west from the hub, above the banks (um)
export CLOCK_ROW_STEP       = 1.6
export CLOCK_LEAF_MASTER    = BUFx12f_ASAP7_75t_L
# Data-path H-tree: taps and leaf groups of at most 20 registers
export CLOCK_LEAF_SIZE      = 20
export CLOCK_TAP_MASTER     = BUFx16f_ASAP7_75t_L
# Mean frm_clk latency from rx_port's pin to its registers (gate and tree, 91 ps at SS)
export CLOCK_PORT_INSIDE    = 90

# Setup-critical nets: the hold repairs after the tree and in the ECO leave the
# nets of paths with less setup slack than this (ps) alone
export CRITICAL_SLACK = 150

# ECO
# Clock branches on the routed wires: BUFx2 steps in front of a branch's last
# driver until it is within the tolerance (ps) of the latest branch. A partition
# pin counts with the mean latency behind it (rx_port at SS, run 15: 55 to
# 98 ps behind the pin, mean 77 ps), and a bank aims 40 ps ahead, as its tap
# did at the tree stage.
export CLOCK_EVEN_MASTER    = BUFx2_ASAP7_75t_L
export CLOCK_EVEN_TOLERANCE = 10
export CLOCK_PORT_MEAN      = 77
export CLOCK_BANK_LEAD      = 40
# Hold margins per corner. With the clock gates' arcs read as sign-off reads
# them, an ECO-style session on run 15's routed database gave sign-off's worst
# hold exactly: -25.2 ps in shift at FF (on scan_in[23] into u_port_6, which
# run 15's ECO had read as +15.0 ps) and +3.8 ps in func at FF. What remains is
# the ECO's own blind spot, its new wires, which it times unrouted: run 15's
# last func rounds read +17.1, +15.2 and +15.0 ps at SS, TT and FF, and sign-off
# read the routed result at +38.0, +22.1 and +3.8 ps. FF lost 11.2 ps to the
# routing and gets a 12 ps margin; SS and TT gained and get 5 ps. Run 15's 15 ps
# at every corner added 1,363 shift and 1,726 func buffers at FF.
export ECO_HOLD_MARGIN_SLOW    = 5
export ECO_HOLD_MARGIN_TYPICAL = 5
export ECO_HOLD_MARGIN_FAST    = 12
# Delay cell that the hold rounds put in front of endpoints that repair_timing leaves
export ECO_HOLD_CELL = HB1xp67_ASAP7_75t_R
# Least setup slack at SS (ps) of an endpoint that gets such a cell
export ECO_MEND_SETUP_SLACK = 100
export ECO_CRITICAL_SLACK = 150
# Hold is repaired at the typical corner as well, so it needs that corner's views.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RX_PORT_VIEWS)/rx_port_typical.lib

# Slew mend on the routed wires, after the ECO's route: pins within the margin
# of the limit at any corner, a repeater among loads beyond the reach, and a
# stronger driver unless the net's hold slack is under the guard (ps)
export SLEW_LIMIT            = 320
export ECO_MEND_SLEW_MARGIN  = 25
export ECO_MEND_REACH        = 30
export ECO_MEND_REPEATER     = BUFx4f_ASAP7_75t_L
export ECO_MEND_HOLD_GUARD   = 25
# A group of far loads above this count gets the stronger repeater
export ECO_MEND_GROUP_LOADS     = 12
export ECO_MEND_STRONG_REPEATER = BUFx8_ASAP7_75t_L
