# Timing and layout checks of the project

FLOW_HOME     ?= /opt/orfs/flow
BUILD         ?= $(CURDIR)/build
CHECK_THREADS ?= 3
CHECKS        := $(BUILD)/checks_sta
export FLOW_HOME

OPENROAD := openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
STA      := sta -no_init -no_splash -exit -threads $(CHECK_THREADS)

# Latest database of a level, or empty
# $(1) level name
latest_odb = $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_route 6_final,$(BUILD)/$(1)/results/asap7/$(1)/base/$(stage).odb)))

RX_PORT_ODB  ?= $(call latest_odb,rx_port)
GBX_TOP_ODB  ?= $(call latest_odb,gbx_top)
RX_PORT_LIB  ?= $(BUILD)/rx_port/abstract/rx_port_slow.lib
PORT_LATENCY := $(CHECKS)/rx_port/frm_clk_latency.tcl

# Every check is a target of its own, so that make -k runs them all.
RX_PORT_CHECKS := rx_port-hold rx_port-cells rx_port-clock
GBX_TOP_CHECKS := gbx_top-hold gbx_top-cells gbx_top-channels gbx_top-clock
.PHONY: own-checks own-checks-rx_port own-checks-gbx_top own-checks-flat
.PHONY: $(addprefix check-,$(RX_PORT_CHECKS) $(GBX_TOP_CHECKS) rx_port-database gbx_top-database)
own-checks: own-checks-rx_port own-checks-gbx_top own-checks-flat
own-checks-rx_port: $(addprefix check-,$(RX_PORT_CHECKS))
own-checks-gbx_top: $(addprefix check-,$(GBX_TOP_CHECKS))

# Databases
check-rx_port-database:
	@test -n "$(RX_PORT_ODB)" || { echo "FAIL rx_port: no database under $(BUILD)/rx_port"; exit 1; }
	@mkdir -p $(CHECKS)/rx_port
	@echo "own checks: rx_port on $(RX_PORT_ODB)"

check-gbx_top-database:
	@test -n "$(GBX_TOP_ODB)" || { echo "FAIL gbx_top: no database under $(BUILD)/gbx_top"; exit 1; }
	@mkdir -p $(CHECKS)/gbx_top
	@echo "own checks: gbx_top on $(GBX_TOP_ODB)"

# Partition checks
check-rx_port-hold: check-rx_port-database
	CHECK_LEVEL=rx_port CHECK_ODB=$(RX_PORT_ODB) $(OPENROAD) scripts/hold_buffers.tcl

check-rx_port-cells: check-rx_port-database
	CHECK_LEVEL=rx_port CHECK_ODB=$(RX_PORT_ODB) $(OPENROAD) scripts/cell_mix.tcl

check-rx_port-clock: check-rx_port-database
	CHECK_LEVEL=rx_port CHECK_ODB=$(RX_PORT_ODB) CHECK_SPEF=$(RX_PORT_ODB:.odb=.spef) \
	  CHECK_SDC=constraints/rx_port.func.sdc CHECK_OUT=$(CHECKS)/rx_port \
	  $(OPENROAD) scripts/clock_tree.tcl

# Top checks
check-gbx_top-hold: check-gbx_top-database
	CHECK_LEVEL=gbx_top CHECK_ODB=$(GBX_TOP_ODB) $(OPENROAD) scripts/hold_buffers.tcl

check-gbx_top-cells: check-gbx_top-database
	CHECK_LEVEL=gbx_top CHECK_ODB=$(GBX_TOP_ODB) $(OPENROAD) scripts/cell_mix.tcl

check-gbx_top-channels: check-gbx_top-database
	CHECK_ODB=$(GBX_TOP_ODB) $(OPENROAD) scripts/channels.tcl

# The top's clock check adds the frm_clk latency that the partition's clock check writes, so own-checks runs that one first.
check-gbx_top-clock: check-gbx_top-database
	CHECK_LEVEL=gbx_top CHECK_ODB=$(GBX_TOP_ODB) CHECK_SPEF=$(GBX_TOP_ODB:.odb=.spef) \
	  CHECK_SDC=constraints/gbx_top.func.sdc CHECK_OUT=$(CHECKS)/gbx_top \
	  CHECK_PORT_LIB=$(RX_PORT_LIB) CHECK_PORT_LATENCY=$(PORT_LATENCY) \
	  $(OPENROAD) scripts/clock_tree.tcl

# Flat timing views
# The flow's final netlist and SPEF are used once both exist. Until then the latest database is written out
# with parasitics estimated from placement.
FLAT := $(CHECKS)/flat
RX_PORT_FINAL := $(BUILD)/rx_port/results/asap7/rx_port/base/6_final
GBX_TOP_FINAL := $(BUILD)/gbx_top/results/asap7/gbx_top/base/6_final
FINAL_VIEWS := $(wildcard $(RX_PORT_FINAL).v $(RX_PORT_FINAL).spef $(GBX_TOP_FINAL).v $(GBX_TOP_FINAL).spef)
ifeq ($(words $(FINAL_VIEWS)),4)
PORT_VIEWS  := $(RX_PORT_FINAL)
TOP_VIEWS   := $(GBX_TOP_FINAL)
FLAT_SOURCE := final netlists, extracted parasitics
else
PORT_VIEWS  := $(FLAT)/rx_port_estimated
TOP_VIEWS   := $(FLAT)/gbx_top_estimated
FLAT_SOURCE := $(notdir $(RX_PORT_ODB)) and $(notdir $(GBX_TOP_ODB)), parasitics estimated from placement
endif

$(FLAT)/rx_port_estimated.v: $(RX_PORT_ODB)
	@test -n "$(RX_PORT_ODB)" || { echo "FAIL flat_timing: no rx_port database"; exit 1; }
	mkdir -p $(FLAT)
	FLAT_ODB=$(RX_PORT_ODB) FLAT_VIEWS=$(FLAT)/rx_port_estimated $(OPENROAD) scripts/flat_timing.tcl

$(FLAT)/gbx_top_estimated.v: $(GBX_TOP_ODB)
	@test -n "$(GBX_TOP_ODB)" || { echo "FAIL flat_timing: no gbx_top database"; exit 1; }
	mkdir -p $(FLAT)
	FLAT_ODB=$(GBX_TOP_ODB) FLAT_VIEWS=$(FLAT)/gbx_top_estimated FLAT_PORT_LIB=$(RX_PORT_LIB) $(OPENROAD) scripts/flat_timing.tcl

# Flat timing, one mode and corner a session
# Every session runs, and the target fails afterwards if any of them failed.
own-checks-flat: $(PORT_VIEWS).v $(TOP_VIEWS).v
	mkdir -p $(FLAT)
	status=0; \
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    echo "flat_timing: $$mode $$corner, log in $(FLAT)/$${mode}_$${corner}.log"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SOURCE="$(FLAT_SOURCE)" \
	    FLAT_PORT_NETLIST=$(PORT_VIEWS).v FLAT_PORT_SPEF=$(PORT_VIEWS).spef \
	    FLAT_TOP_NETLIST=$(TOP_VIEWS).v FLAT_TOP_SPEF=$(TOP_VIEWS).spef \
	    FLAT_SDC=constraints/gbx_top.$$mode.sdc \
	      $(STA) scripts/flat_timing.tcl > $(FLAT)/$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) ' $(FLAT)/$${mode}_$${corner}.log || { echo "FAIL flat_timing $$mode $$corner: no result, see the log"; status=1; }; \
	  done; \
	done; \
	exit $$status
