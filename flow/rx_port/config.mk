# rx_port flow settings

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR     = $(PROJECT_DIR)/flow
export BLOCK_DIR    = $(FLOW_DIR)/rx_port

export DESIGN_NAME     = rx_port
export DESIGN_NICKNAME = rx_port
export PLATFORM        = asap7

# Sources
# The file list of designs/rx_port.json wins once it exists. Models under sim/ are left out.
RTL_LIST := $(shell python3 $(FLOW_DIR)/scripts/rtl_files.py $(PROJECT_DIR) rx_port)
export VERILOG_FILES = $(RTL_LIST)
export SDC_FILE     ?= $(PROJECT_DIR)/constraints/rx_port.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Synthesis
# The slow corner sets the mapping. The first Vt gives the flops, taps and clock buffers.
# SLVT is left out because it took 34% of the cells at the first synthesis, above the 25% limit.
export CORNER                  = WC
export ASAP7_USE_VT            = RVT LVT
export ADDER_MAP_FILE         :=
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Register file macro, typical view only
RAM_NAME = fakeregfile_32x46
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/$(RAM_NAME).lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/$(RAM_NAME).lib
export GDS_ALLOW_EMPTY  = fake.*

# Analysis corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Sized for a routed utilization of 54%. The first layout of the frozen RTL, on a trial core of
# 52.0 x 105.0 um, held 1,369 um2 at global route: 1,132 um2 of cells, 33 um2 of taps and 204 um2
# for the two buffers. Taps follow the rows and drop to about 18 um2 on the smaller core, which
# leaves about 1,355 um2 and asks for 2,510 um2 of core, 35.4 x 70.9 um at 2:1. On the grid that is
# 660 sites by 264 rows (35.64 x 71.28 um, 2,540 um2), with a margin of four sites for the pins.
export DIE_AREA  = 0 0 37.8 73.44
export CORE_AREA = 1.08 1.08 36.72 72.36
export FOOTPRINT_TCL       = $(BLOCK_DIR)/io.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macro.tcl
export TAPCELL_TCL         = $(BLOCK_DIR)/tapcell.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS      = 0 rx_lclk_0 1 rx_lclk_1 2 frm_clk
export SCAN_OUT_BUFFER  = BUFx2_ASAP7_75t_R
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.60

# Clock tree, routing and finish
include $(BLOCK_DIR)/layout.mk
