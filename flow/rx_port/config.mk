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
# Core of 963 sites by 389 rows (52.0 x 105.0 um), with a margin of four sites for the pins.
export DIE_AREA  = 0 0 54.162 107.19
export CORE_AREA = 1.08 1.08 53.082 106.11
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
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.60

# Clock tree, routing and finish
include $(BLOCK_DIR)/layout.mk
