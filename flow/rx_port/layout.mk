# rx_port clock tree, routing and finish

# Clock tree
# The buffers' clock pins are detached in PRE_CTS_TCL and hung on an early tap in POST_CTS_TCL.
# LVT buffers and a stronger gate, because RVT ones put the frm_clk tree at 240 ps against its 80.
export CTS_BUF_LIST      = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CLOCK_GATE_MASTER = ICGx8DC_ASAP7_75t_L
export PRE_CTS_TCL    = $(BLOCK_DIR)/pre_cts.tcl
export POST_CTS_TCL   = $(BLOCK_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC_FILE := $(SDC_FILE)
export SHIFT_SDC_FILE   = $(PROJECT_DIR)/constraints/rx_port.shift.sdc

# Timing repair
# Hold inside the block reads 4 to 6 ps worse in flat timing at the top.
export HOLD_SLACK_MARGIN  = 18
export SETUP_SLACK_MARGIN = 0

# Views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
