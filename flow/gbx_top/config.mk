# gbx_top flow settings

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR     = $(PROJECT_DIR)/flow
export BLOCK_DIR    = $(FLOW_DIR)/gbx_top

export DESIGN_NAME = gbx_top
export DESIGN_NICKNAME = gbx_top
export PLATFORM = asap7

# Sources and constraints
# The file list of design.json holds rx_port's RTL too, which gives the black box its ports.
RTL_LIST := $(shell python3 $(FLOW_DIR)/scripts/rtl_files.py $(PROJECT_DIR) gbx_top)
export VERILOG_FILES = $(RTL_LIST)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/gbx_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros: remap banks and rx_port's routed views
# Stop without the views, since a top placed around a stand-in outline or
# without the partition's timing can't be routed or signed off.
export RX_PORT_VIEWS ?= $(PROJECT_DIR)/build/rx_port/abstract
export RX_PORT_LEF ?= $(RX_PORT_VIEWS)/rx_port.lef
export RX_PORT_LIB ?= $(RX_PORT_VIEWS)/rx_port_slow.lib
RX_PORT_FILES = $(RX_PORT_LEF) $(foreach corner,slow typical fast,$(RX_PORT_VIEWS)/rx_port_$(corner).lib)
$(foreach file,$(RX_PORT_FILES),$(if $(wildcard $(file)),,$(error gbx_top: rx_port view $(file) not found, run make rx_port-abstract or set RX_PORT_VIEWS)))
export BANK_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export BANK_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(BANK_LEF) $(RX_PORT_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB) $(RX_PORT_LIB)
export ADDITIONAL_GDS = $(wildcard $(PROJECT_DIR)/build/rx_port/results/asap7/rx_port/base/6_final.gds)

# Keep rx_port a black box. Its RTL is still read, so the slang front end
# needs the buffer macro's Liberty to elaborate it.
export SYNTH_BLACKBOXES = rx_port
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis at the slow corner
# LVT comes first, so that flops and clock buffers are LVT as the clock budget plans.
# SLVT is left out because it took 25.6% of the placed cells, above the 25% limit.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Analysis corners
export CORNERS = slow fast
# Each corner takes the partition view of its own corner.
MACRO_LIBS = $(BANK_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RX_PORT_VIEWS)/rx_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RX_PORT_VIEWS)/rx_port_fast.lib

# Floorplan
# The die follows the partition outline: eight partitions with channels just
# under 12 um and 10 um margins across, and up a 5.4 um strip for the RX port
# buffers, the partition and a 90 um band. At 37.8 x 73.44 um that is
# 406.242 x 171.18 um.
export DIE_AREA := $(shell python3 $(BLOCK_DIR)/die_area.py $(RX_PORT_LEF) die)
export CORE_AREA := $(shell python3 $(BLOCK_DIR)/die_area.py $(RX_PORT_LEF) core)
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Tap cells
# The top takes rx_port's tap cell, since sign-off's well check counts as taps
# only the masters that the top itself places, and would miss the partitions' own.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# Placement
# Timing-driven global placement stops in the resizer's rebuffering with an
# assertion in OpenSTA (RequiredCmp::requiredsSave), so it is switched off.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export SKIP_REPORT_METRICS = 1

# Wire repair margins
# Run 16's routed nets behind slew misses carried 1.46 times the capacitance and
# 2.27 times the resistance that the placement estimate gave them, so
# repair_design keeps 30% of the slew and capacitance limits in hand. A BUFx2
# drives a single far load under the limit less 25 ps on 160 um of M3 as
# extracted (41.2 ohm and 0.138 fF per um), which bounds every wire.
export SLEW_MARGIN     = 30
export CAP_MARGIN      = 30
export MAX_WIRE_LENGTH = 160

# Keep cells out of the channels beside the partitions, and bound the wires
export PRE_RESIZE_TCL = $(BLOCK_DIR)/pre_resize.tcl
export POST_RESIZE_TCL = $(BLOCK_DIR)/post_resize.tcl

# Scan
# Flops are swapped after the floorplan, ahead of the fences, and stitched by
# location after global placement. Each chain follows one clock root.
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = 0 dev_clk 1 u_top_clocking/u_divider_gate/u_icg/GCLK 2 cfg_clk
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/post_global_place.tcl

# Clock tree, routing and finish
include $(BLOCK_DIR)/layout.mk
