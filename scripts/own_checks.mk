# Timing and layout checks of the project

FLOW_HOME     ?= /opt/orfs/flow
BUILD         ?= $(CURDIR)/build
CHECK_THREADS ?= 3
CHECK_DIR     := $(BUILD)/checks_sta
export FLOW_HOME

OPENROAD := openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
STA      := sta -no_init -no_splash -exit -threads $(CHECK_THREADS)

# Latest database of a level, or empty
# $(1) level name
latest_odb = $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_route 6_final,$(BUILD)/$(1)/results/asap7/$(1)/base/$(stage).odb)))

RX_PORT_ODB  ?= $(call latest_odb,rx_port)
GBX_TOP_ODB  ?= $(call latest_odb,gbx_top)
RX_PORT_LIB  ?= $(BUILD)/rx_port/abstract/rx_port_slow.lib
PORT_LATENCY := $(CHECK_DIR)/rx_port/frm_clk_latency.tcl
GBX_TOP_FUNC_SDC ?= constraints/gbx_top.func.sdc

# Every check is a target of its own, so that make -k runs them all.
RX_PORT_CHECKS := rx_port-hold rx_port-cells rx_port-clock
GBX_TOP_CHECKS := gbx_top-hold gbx_top-cells gbx_top-channels gbx_top-clock
.PHONY: own-checks own-checks-rx_port own-checks-gbx_top own-checks-flat check-flat-constraints check-gbx_top-clock-bad
.PHONY: $(addprefix check-,$(RX_PORT_CHECKS) $(GBX_TOP_CHECKS) rx_port-database gbx_top-database)
own-checks: own-checks-rx_port own-checks-gbx_top own-checks-flat
own-checks-rx_port: $(addprefix check-,$(RX_PORT_CHECKS))
own-checks-gbx_top: $(addprefix check-,$(GBX_TOP_CHECKS))

# Databases
check-rx_port-database:
	@test -n "$(RX_PORT_ODB)" || { echo "FAIL rx_port: no database under $(BUILD)/rx_port"; exit 1; }
	@mkdir -p $(CHECK_DIR)/rx_port
	@echo "own checks: rx_port on $(RX_PORT_ODB)"

check-gbx_top-database:
	@test -n "$(GBX_TOP_ODB)" || { echo "FAIL gbx_top: no database under $(BUILD)/gbx_top"; exit 1; }
	@mkdir -p $(CHECK_DIR)/gbx_top
	@echo "own checks: gbx_top on $(GBX_TOP_ODB)"

# Partition checks
check-rx_port-hold: check-rx_port-database
	CHECK_LEVEL=rx_port CHECK_ODB=$(RX_PORT_ODB) $(OPENROAD) scripts/hold_buffers.tcl

check-rx_port-cells: check-rx_port-database
	CHECK_LEVEL=rx_port CHECK_ODB=$(RX_PORT_ODB) $(OPENROAD) scripts/cell_mix.tcl

check-rx_port-clock: check-rx_port-database
	CHECK_LEVEL=rx_port CHECK_ODB=$(RX_PORT_ODB) CHECK_SPEF=$(RX_PORT_ODB:.odb=.spef) \
	  CHECK_SDC=constraints/rx_port.func.sdc CHECK_OUT=$(CHECK_DIR)/rx_port \
	  $(OPENROAD) scripts/clock_tree.tcl

# Top checks
check-gbx_top-hold: check-gbx_top-database
	CHECK_LEVEL=gbx_top CHECK_ODB=$(GBX_TOP_ODB) $(OPENROAD) scripts/hold_buffers.tcl

check-gbx_top-cells: check-gbx_top-database
	CHECK_LEVEL=gbx_top CHECK_ODB=$(GBX_TOP_ODB) $(OPENROAD) scripts/cell_mix.tcl

check-gbx_top-channels: check-gbx_top-database
	CHECK_ODB=$(GBX_TOP_ODB) $(OPENROAD) scripts/channels.tcl

# The top's clock check adds the frm_clk latency that the partition's clock check writes, so own-checks runs that one first.
# It judges scan_clk in a second session on the shift constraints.
check-gbx_top-clock: check-gbx_top-database
	CHECK_LEVEL=gbx_top CHECK_ODB=$(GBX_TOP_ODB) CHECK_SPEF=$(GBX_TOP_ODB:.odb=.spef) \
	  CHECK_SDC=$(GBX_TOP_FUNC_SDC) CHECK_SHIFT_SDC=constraints/gbx_top.shift.sdc CHECK_OUT=$(CHECK_DIR)/gbx_top \
	  CHECK_PORT_LIB=$(RX_PORT_LIB) CHECK_PORT_LATENCY=$(PORT_LATENCY) \
	  $(OPENROAD) scripts/clock_tree.tcl

# The top's clock check on a bad input: a copy of the database with a cfg_clk
# register and a frm_clk crossing register clocked late must fail both rules
check-gbx_top-clock-bad: check-gbx_top-database
	mkdir -p $(CHECK_DIR)/gbx_top_bad
	CHECK_ODB=$(GBX_TOP_ODB) CHECK_BAD_ODB=$(CHECK_DIR)/gbx_top_bad/clock_bad.odb $(OPENROAD) scripts/clock_tree_bad.tcl
	CHECK_LEVEL=gbx_top CHECK_ODB=$(CHECK_DIR)/gbx_top_bad/clock_bad.odb CHECK_SPEF=$(GBX_TOP_ODB:.odb=.spef) \
	  CHECK_SDC=$(GBX_TOP_FUNC_SDC) CHECK_SHIFT_SDC=constraints/gbx_top.shift.sdc CHECK_OUT=$(CHECK_DIR)/gbx_top_bad \
	  CHECK_PORT_LIB=$(RX_PORT_LIB) CHECK_PORT_LATENCY=$(PORT_LATENCY) \
	  $(OPENROAD) scripts/clock_tree.tcl > $(CHECK_DIR)/gbx_top_bad/clock_tree.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(CHECK_DIR)/gbx_top_bad/clock_tree.log; \
	  test $$status -ne 0 && grep -q '^FAIL cfg_clk_skew ' $(CHECK_DIR)/gbx_top_bad/clock_tree.log && \
	  grep -q '^FAIL frm_dev_crossing_skew ' $(CHECK_DIR)/gbx_top_bad/clock_tree.log && \
	  echo "clock_tree_bad: PASS, the bad input fails cfg_clk_skew and frm_dev_crossing_skew"

# Flat timing views
# Best first: the sign-off command's extraction of each corner, when it is newer than the level's final database,
# then the flow's final netlist and SPEF, then the latest database written out with parasitics estimated from
# placement. The flow extracts one SPEF only, so that one serves every corner. A SPEF name may hold CORNER.
FLAT := $(CHECK_DIR)/flat
SIGNOFF_OUT := $(BUILD)/signoff
RX_PORT_FINAL := $(BUILD)/rx_port/results/asap7/rx_port/base/6_final
GBX_TOP_FINAL := $(BUILD)/gbx_top/results/asap7/gbx_top/base/6_final
CORNERS := slow typical fast

# Extraction of a level by the sign-off command, if newer than its final database
# $(1) level name, $(2) the level's final database prefix
# The sign-off command names its extraction by the corner's short name (SS, TT, FF).
SIGNOFF_CORNER_slow    := SS
SIGNOFF_CORNER_typical := TT
SIGNOFF_CORNER_fast    := FF
signoff_views = $(and $(filter 3,$(words $(wildcard $(foreach corner,$(CORNERS),$(SIGNOFF_OUT)/$(1)/parasitics/$(corner).spef \
  $(SIGNOFF_OUT)/$(1)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef))))), \
  $(shell test -f $(2).odb && find $(SIGNOFF_OUT)/$(1)/layout/final.v -newer $(2).odb 2>/dev/null),yes)

ifeq ($(call signoff_views,rx_port,$(RX_PORT_FINAL))$(call signoff_views,gbx_top,$(GBX_TOP_FINAL)),yesyes)
PORT_NETLIST ?= $(SIGNOFF_OUT)/rx_port/layout/final.v
PORT_SPEF    ?= $(SIGNOFF_OUT)/rx_port/parasitics/CORNER.spef
TOP_NETLIST  ?= $(SIGNOFF_OUT)/gbx_top/layout/final.v
TOP_SPEF     ?= $(SIGNOFF_OUT)/gbx_top/parasitics/CORNER.spef
FLAT_SOURCE  ?= final netlists, sign-off extraction of each corner
else ifeq ($(words $(wildcard $(RX_PORT_FINAL).v $(RX_PORT_FINAL).spef $(GBX_TOP_FINAL).v $(GBX_TOP_FINAL).spef)),4)
PORT_NETLIST ?= $(RX_PORT_FINAL).v
PORT_SPEF    ?= $(RX_PORT_FINAL).spef
TOP_NETLIST  ?= $(GBX_TOP_FINAL).v
TOP_SPEF     ?= $(GBX_TOP_FINAL).spef
FLAT_SOURCE  ?= final netlists, the flow's one SPEF at every corner
else
PORT_NETLIST ?= $(FLAT)/rx_port_estimated.v
PORT_SPEF    ?= $(FLAT)/rx_port_estimated.spef
TOP_NETLIST  ?= $(FLAT)/gbx_top_estimated.v
TOP_SPEF     ?= $(FLAT)/gbx_top_estimated.spef
FLAT_SOURCE  ?= $(notdir $(RX_PORT_ODB)) and $(notdir $(GBX_TOP_ODB)), parasitics estimated from placement
endif

$(FLAT)/rx_port_estimated.v: $(RX_PORT_ODB)
	@test -n "$(RX_PORT_ODB)" || { echo "FAIL flat_timing: no rx_port database"; exit 1; }
	mkdir -p $(FLAT)
	FLAT_ODB=$(RX_PORT_ODB) FLAT_VIEWS=$(FLAT)/rx_port_estimated $(OPENROAD) scripts/flat_timing.tcl

$(FLAT)/gbx_top_estimated.v: $(GBX_TOP_ODB)
	@test -n "$(GBX_TOP_ODB)" || { echo "FAIL flat_timing: no gbx_top database"; exit 1; }
	mkdir -p $(FLAT)
	FLAT_ODB=$(GBX_TOP_ODB) FLAT_VIEWS=$(FLAT)/gbx_top_estimated FLAT_PORT_LIB=$(RX_PORT_LIB) $(OPENROAD) scripts/flat_timing.tcl

# Partition exceptions for the flat netlist
# The committed files must match what the generator gives from the current SDCs and RTL.
FLAT_EXCEPTIONS := constraints/flat/rx_port

check-flat-constraints:
	@mkdir -p $(FLAT)/constraints
	@python3 scripts/flat_constraints.py --out $(FLAT)/constraints > $(FLAT)/constraints.log 2>&1 || \
	  { cat $(FLAT)/constraints.log; exit 1; }
	@for mode in func shift; do \
	  cmp -s $(FLAT)/constraints/rx_port.$$mode.sdc $(FLAT_EXCEPTIONS).$$mode.sdc || \
	    { echo "FAIL flat_constraints: $(FLAT_EXCEPTIONS).$$mode.sdc is not what scripts/flat_constraints.py writes now"; exit 1; }; \
	done
	@echo "flat_constraints: $(FLAT_EXCEPTIONS).func.sdc and .shift.sdc are up to date"

# Flat timing, one mode and corner a session
# Setup is timed at the slow corner and hold at every corner. Every session runs, and the target fails afterwards
# if any of them failed, timed out or gave no result.
FLAT_TIMEOUT ?= 3600

own-checks-flat: check-flat-constraints $(PORT_NETLIST) $(TOP_NETLIST)
	@echo "flat_timing: $(FLAT_SOURCE)"
	@status=0; results=0; failed=0; \
	for mode in func shift; do \
	  for corner in $(CORNERS); do \
	    log=$(FLAT)/$${mode}_$${corner}.log; \
	    echo "flat_timing: $$mode $$corner, log in $$log"; \
	    short=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	    port_spef=$(subst CORNER,$$corner,$(PORT_SPEF)); \
	    [ -f $$port_spef ] || port_spef=$(subst CORNER,$$short,$(PORT_SPEF)); \
	    top_spef=$(subst CORNER,$$corner,$(TOP_SPEF)); \
	    [ -f $$top_spef ] || top_spef=$(subst CORNER,$$short,$(TOP_SPEF)); \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SOURCE="$(FLAT_SOURCE)" \
	    FLAT_PORT_NETLIST=$(PORT_NETLIST) FLAT_PORT_SPEF=$$port_spef \
	    FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TOP_SPEF=$$top_spef \
	    FLAT_SDC=constraints/gbx_top.$$mode.sdc FLAT_EXCEPTIONS=$(FLAT_EXCEPTIONS).$$mode.sdc \
	      timeout $(FLAT_TIMEOUT) $(STA) scripts/flat_timing.tcl > $$log 2>&1 || \
	      { [ $$? = 124 ] && echo "FAIL flat_timing $$mode $$corner: timed out after $(FLAT_TIMEOUT) s"; status=1; }; \
	    grep -E "^FAIL flat_timing " $$log; \
	    checks=hold; \
	    if [ $$corner = slow ]; then checks="setup hold"; fi; \
	    for check in $$checks; do \
	      results=$$((results + 1)); \
	      grep -E "^(PASS|FAIL) flat_$$check $$mode $$corner " $$log || \
	        { echo "FAIL flat_$$check $$mode $$corner: no result, see $$log"; status=1; }; \
	      grep -qE "^PASS flat_$$check $$mode $$corner " $$log || failed=$$((failed + 1)); \
	    done; \
	  done; \
	done; \
	if [ $$status = 0 ] && [ $$failed = 0 ]; then \
	  echo "PASS flat_timing: $$results of $$results results pass"; \
	else \
	  echo "FAIL flat_timing: $$failed of $$results results fail or are missing"; \
	fi; \
	exit $$status
