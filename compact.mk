# gbx_top_compact: the top in a smaller outline, with release 1.1's partitions
#
# The derivative runs gbx_top's flow with its own floorplan, macro, pin and
# spare-gate scripts. Its stages live in build/compact and are hashed on their
# own, so that the stages of rx_port, gbx_top and ECO 1 keep their hashes.

COMPACT_BUILD     := $(BUILD)/compact
COMPACT_WORK      := $(COMPACT_BUILD)/gbx_top
COMPACT_RESULTS   := $(COMPACT_WORK)/results/asap7/gbx_top/base
COMPACT_STAMPS    := $(COMPACT_BUILD)/stamps
COMPACT_BLOCK_DIR := $(COMPACT_BUILD)/block
COMPACT_CONFIG    := $(CURDIR)/flow/gbx_top_compact/config.mk
COMPACT_CORES     := $(gbx_top_CORES)

# Scripts, the derivative's own where it has one, else gbx_top's
COMPACT_NAMES   := $(sort $(notdir $(wildcard flow/gbx_top/* flow/gbx_top_compact/*)))
COMPACT_SCRIPTS := $(foreach name,$(COMPACT_NAMES),$(firstword $(wildcard flow/gbx_top_compact/$(name) flow/gbx_top/$(name))))
compact_scripts  = $(filter $(addprefix %/,$(1)),$(COMPACT_SCRIPTS))
COMPACT_CTS_SCRIPTS   := $(call compact_scripts,layout.mk pre_cts.tcl post_cts.tcl hold_fast.tcl hold_shift.tcl \
	$(notdir $(wildcard flow/gbx_top/clock_*.tcl flow/gbx_top_compact/clock_*.tcl)))
COMPACT_ECO_SCRIPTS   := $(call compact_scripts,$(notdir $(wildcard flow/gbx_top/eco_*.tcl)))
COMPACT_MEND_SCRIPTS  := $(call compact_scripts,$(notdir $(wildcard flow/gbx_top/mend_*.tcl)))
COMPACT_FINAL_SCRIPTS := $(call compact_scripts,$(notdir $(wildcard flow/gbx_top/final_*.tcl)))
COMPACT_PLACE_SCRIPTS := $(filter-out $(COMPACT_CTS_SCRIPTS) $(COMPACT_ECO_SCRIPTS) $(COMPACT_MEND_SCRIPTS) \
	$(COMPACT_FINAL_SCRIPTS),$(COMPACT_SCRIPTS)) $(wildcard flow/lib/*.tcl flow/scripts/*)

# Partition views and GDS of release 1.1
COMPACT_PORT_FILES := $(ECO1_RX_VIEWS)/rx_port.lef $(foreach corner,slow typical fast,$(ECO1_RX_VIEWS)/rx_port_$(corner).lib)
COMPACT_PORT_GDS   := $(ECO1_RX_RESULTS)/6_final.gds

# gbx_top's commands, turned to the derivative's config, scripts and folder
COMPACT_SETTINGS := DESIGN_CONFIG=$(COMPACT_CONFIG) PROJECT_DIR=$(CURDIR) COMPACT_BLOCK_DIR=$(COMPACT_BLOCK_DIR) \
	RX_PORT_VIEWS=$(ECO1_RX_VIEWS) ADDITIONAL_GDS=$(COMPACT_PORT_GDS)
compact_command = $(subst $(gbx_top_WORK),$(COMPACT_WORK),$(subst $(CURDIR)/flow/gbx_top/,$(COMPACT_BLOCK_DIR)/,$(subst \
	DESIGN_CONFIG=$(gbx_top_CONFIG),$(COMPACT_SETTINGS),$(1))))
COMPACT_ORFS   = $(call compact_command,$(gbx_top_ORFS)) NUM_CORES=$(COMPACT_CORES)
COMPACT_LAYOUT = $(call compact_command,$(gbx_top_LAYOUT)) NUM_CORES=$(COMPACT_CORES)

# Stage hashes, each on its inputs and the stage before
COMPACT_SYNTH_HASH := $(call short_hash,$(call hash,$(gbx_top_RTL) $(gbx_top_SDC) $(gbx_top_CONFIG) $(COMPACT_CONFIG) \
	flow/scripts/rtl_files.py))
COMPACT_PLACE_HASH := $(call short_hash,$(call hash,$(COMPACT_PLACE_SCRIPTS) $(gbx_top_SDC))$(ECO1_RX_HASH)$(COMPACT_SYNTH_HASH))
COMPACT_CTS_HASH   := $(call short_hash,$(call hash,$(COMPACT_CTS_SCRIPTS) $(gbx_top_CTS_INPUTS))$(COMPACT_PLACE_HASH))
COMPACT_ECO_HASH   := $(call short_hash,$(call hash,$(COMPACT_ECO_SCRIPTS))$(COMPACT_CTS_HASH))
COMPACT_MEND_HASH  := $(call short_hash,$(call hash,$(COMPACT_MEND_SCRIPTS))$(COMPACT_ECO_HASH))
COMPACT_CLOSE_HASH := $(call short_hash,$(call hash,$(COMPACT_ECO_SCRIPTS))close$(COMPACT_MEND_HASH))
COMPACT_FINAL_HASH := $(call short_hash,$(call hash,$(COMPACT_FINAL_SCRIPTS))$(COMPACT_CLOSE_HASH))
COMPACT_STAGES     := synth place cts route eco mend close final

# Link the scripts into the run-time folder
.PHONY: compact-block
compact-block:
	rm -rf $(COMPACT_BLOCK_DIR)
	mkdir -p $(COMPACT_BLOCK_DIR)
	for script in $(COMPACT_SCRIPTS); do ln -s $(CURDIR)/$$script $(COMPACT_BLOCK_DIR)/; done

$(COMPACT_STAMPS)/synth.$(COMPACT_SYNTH_HASH): | compact-block
	rm -rf $(COMPACT_STAMPS)
	mkdir -p $(COMPACT_STAMPS) $(COMPACT_WORK)
	$(COMPACT_ORFS) clean_synth synth
	touch $@

$(COMPACT_STAMPS)/place.$(COMPACT_PLACE_HASH): $(COMPACT_STAMPS)/synth.$(COMPACT_SYNTH_HASH) \
		$(ECO1_STAMPS)/rx_port.$(ECO1_RX_HASH) | compact-block
	rm -f $(addprefix $(COMPACT_STAMPS)/,$(addsuffix .*,place cts route eco mend close final))
	$(COMPACT_ORFS) do-floorplan do-place
	touch $@

$(COMPACT_STAMPS)/cts.$(COMPACT_CTS_HASH): $(COMPACT_STAMPS)/place.$(COMPACT_PLACE_HASH) | compact-block
	rm -f $(addprefix $(COMPACT_STAMPS)/,$(addsuffix .*,cts route eco mend close final))
	$(COMPACT_LAYOUT) do-cts
	$(call compact_command,$(gbx_top_AFTER_CTS)) NUM_CORES=$(COMPACT_CORES)
	touch $@

$(COMPACT_STAMPS)/route.$(COMPACT_CTS_HASH): $(COMPACT_STAMPS)/cts.$(COMPACT_CTS_HASH) | compact-block
	rm -f $(addprefix $(COMPACT_STAMPS)/,$(addsuffix .*,route eco mend close final))
	$(COMPACT_LAYOUT) do-route
	touch $@

$(COMPACT_STAMPS)/eco.$(COMPACT_ECO_HASH): $(COMPACT_STAMPS)/route.$(COMPACT_CTS_HASH) | compact-block
	rm -f $(addprefix $(COMPACT_STAMPS)/,$(addsuffix .*,eco mend close final))
	$(call compact_command,$(gbx_top_ECO))
	touch $@

$(COMPACT_STAMPS)/mend.$(COMPACT_MEND_HASH): $(COMPACT_STAMPS)/eco.$(COMPACT_ECO_HASH) | compact-block
	rm -f $(addprefix $(COMPACT_STAMPS)/,$(addsuffix .*,mend close final))
	$(call compact_command,$(gbx_top_MEND))
	touch $@

# Close what the ECO's route left, on the routed and mended database
# The ECO's rounds time the cells of the rounds before them on unextracted nets,
# so its route moved slack by tens of ps (run 27: setup -19.3 ps at SS, hold
# -33.8 ps on a scan hop and -75.5 ps at reg_rdata in shift, where repair_design
# had buffered scan_clk's net to the clock muxes). The same setup and hold
# rounds run again here on a fresh extraction of every net, with their changes
# routed once more.
COMPACT_CLOSE_DIR    := $(COMPACT_RESULTS)/close
COMPACT_CLOSE_ROUNDS := setup $(gbx_top_ECO_HOLD_ROUNDS)
compact_close_changes = $(foreach step,$(1),$(COMPACT_CLOSE_DIR)/eco_$(step).tcl)
compact_close_round = $(call compact_command,$(call gbx_top_ECO_RUN,repair,close_$(1))) RESULTS_DIR=$(COMPACT_CLOSE_DIR) \
	CORNERS=$(if $(filter setup,$(1)),slow,$(lastword $(subst _, ,$(1)))) ECO_STEP=$(1) \
	ECO_SDC=$(CURDIR)/constraints/gbx_top.$(if $(filter setup,$(1)),func,$(firstword $(subst _, ,$(1)))).sdc \
	ECO_REPLAY='$(call compact_close_changes,$(2))'

$(COMPACT_STAMPS)/close.$(COMPACT_CLOSE_HASH): $(COMPACT_STAMPS)/mend.$(COMPACT_MEND_HASH) | compact-block
	rm -f $(addprefix $(COMPACT_STAMPS)/,$(addsuffix .*,close final))
	rm -rf $(COMPACT_CLOSE_DIR)
	mkdir -p $(COMPACT_CLOSE_DIR)
	cp $(COMPACT_RESULTS)/5_route.odb $(COMPACT_RESULTS)/5_route_mended.odb
	ln -s ../5_route_mended.odb $(COMPACT_CLOSE_DIR)/5_route_pre_eco.odb
	$(call compact_close_round,setup,)
	$(call compact_close_round,shift_slow,setup)
	$(call compact_close_round,shift_typical,setup shift_slow)
	$(call compact_close_round,shift_fast,setup shift_slow shift_typical)
	$(call compact_close_round,func_slow,setup shift_slow shift_typical shift_fast)
	$(call compact_close_round,func_typical,setup shift_slow shift_typical shift_fast func_slow)
	$(call compact_close_round,func_fast,setup shift_slow shift_typical shift_fast func_slow func_typical)
	$(call compact_command,$(call gbx_top_ECO_RUN,route,route_close)) ECO_ROUTE_BASE=5_route_mended.odb \
	  ECO_ROUTE_STEP=eco_route_close ECO_REPLAY='$(call compact_close_changes,$(COMPACT_CLOSE_ROUNDS))'
	touch $@

$(COMPACT_STAMPS)/final.$(COMPACT_FINAL_HASH): $(COMPACT_STAMPS)/close.$(COMPACT_CLOSE_HASH) | compact-block
	rm -f $(COMPACT_STAMPS)/final.*
	$(call compact_command,$(gbx_top_BEFORE_FINAL))
	$(COMPACT_LAYOUT) do-finish
	$(COMPACT_LAYOUT) do-gds
	touch $@

.PHONY: compact-synth compact-place compact-cts compact-route compact-close compact-final
compact-synth: $(COMPACT_STAMPS)/synth.$(COMPACT_SYNTH_HASH)
compact-place: $(COMPACT_STAMPS)/place.$(COMPACT_PLACE_HASH)
compact-cts: $(COMPACT_STAMPS)/cts.$(COMPACT_CTS_HASH)
compact-route: $(COMPACT_STAMPS)/route.$(COMPACT_CTS_HASH)
compact-close: $(COMPACT_STAMPS)/close.$(COMPACT_CLOSE_HASH)
compact-final: $(COMPACT_STAMPS)/final.$(COMPACT_FINAL_HASH)

# Everything that the derivative's sign-off reads
# The partition's views come from ECO 1, on release 1.0's partition, built where absent.
.PHONY: compact-build
compact-build:
	$(MAKE) --no-print-directory rx_port-final NUM_CORES=$(rx_port_CORES)
	$(MAKE) --no-print-directory eco1-rtl eco1-rx_port-synth eco1-rx_port
	$(MAKE) --no-print-directory compact-final NUM_CORES=$(COMPACT_CORES)

# Sign-off of the derivative
# rx_port_eco1 is signed off first, since the top's levels check reads its
# verdict. Every step runs, even after a failure, and only the summary gives the
# exit status.
COMPACT_SUMMARY := $(COMPACT_BUILD)/signoff-summary

.PHONY: compact compact-signoff-rx_port compact-signoff-gbx_top compact-own compact-floorplan
compact:
	$(MAKE) --no-print-directory compact-build
	rm -rf $(COMPACT_SUMMARY)
	$(MAKE) --no-print-directory compact-signoff-rx_port
	$(MAKE) --no-print-directory compact-signoff-gbx_top
	$(MAKE) --no-print-directory compact-floorplan
	$(MAKE) --no-print-directory compact-own
	$(MAKE) --no-print-directory compact-summary

compact-signoff-rx_port compact-signoff-gbx_top compact-floorplan: SIGNOFF_SUMMARY := $(COMPACT_SUMMARY)
compact-signoff-rx_port:
	$(call signoff_step,rx_port_eco1,signoff run signoff/rx_port_eco1.toml -j $(SIGNOFF_CORES) --record)

compact-signoff-gbx_top:
	$(call signoff_step,gbx_top_compact,signoff run signoff/gbx_top_compact.toml -j $(SIGNOFF_CORES) --record)

# Outline, pins, macros, channels, layers and spare gates of a database of the derivative
# COMPACT_CHECK_ODB may name another database, to see the check fail.
COMPACT_CHECK_ODB ?= $(COMPACT_RESULTS)/6_final.odb
# $(1) partition LEF, $(2) database
compact_check = die=$$(python3 flow/gbx_top_compact/die_area.py $(1) die) && \
	openroad -exit -no_init -no_splash -threads 4 -python scripts/check_compact.py --die-area "$$die" --odb $(2)

compact-floorplan:
	$(call signoff_step,compact_floorplan,$(call compact_check,$(ECO1_RX_VIEWS)/rx_port.lef,$(COMPACT_CHECK_ODB)))

# Own checks on the derivative's databases
# They run the release's scripts on a build root that holds the derivative's top
# and a link to ECO 1's partition, one at a time and the partition's first.
COMPACT_CHECKS_SIM := $(COMPACT_BUILD)/checks_sim
COMPACT_OWN_CHECKS := $(addprefix compact-own-,$(OWN_CHECKS))
COMPACT_OWN_MAKE = $(MAKE) --no-print-directory -f scripts/own_checks.mk BUILD=$(COMPACT_BUILD) \
	RX_PORT_ODB=$(ECO1_RX_RESULTS)/6_final.odb GBX_TOP_ODB=$(COMPACT_RESULTS)/6_final.odb \
	RX_PORT_LIB=$(ECO1_RX_VIEWS)/rx_port_slow.lib

.PHONY: compact-own-link $(COMPACT_OWN_CHECKS)
compact-own-link:
	mkdir -p $(COMPACT_BUILD)
	ln -sfn $(ECO1_RX_WORK) $(COMPACT_BUILD)/rx_port

compact-own: compact-own-link
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory compact-own-$$check; \
	done

$(COMPACT_OWN_CHECKS): SIGNOFF_SUMMARY = $(COMPACT_SUMMARY)

$(addprefix compact-own-,$(OWN_TIMING_CHECKS)): compact-own-%:
	$(call signoff_step,$*,$(COMPACT_OWN_MAKE) check-$*)

# Flat timing on the sign-off extraction of both levels, which the sign-off steps write
COMPACT_SIGNOFF_OUT := $(BUILD)/signoff
compact-own-flat_timing:
	$(call signoff_step,flat_timing,$(COMPACT_OWN_MAKE) \
	  PORT_NETLIST=$(COMPACT_SIGNOFF_OUT)/rx_port_eco1/layout/final.v PORT_SPEF=$(COMPACT_SIGNOFF_OUT)/rx_port_eco1/parasitics/CORNER.spef \
	  TOP_NETLIST=$(COMPACT_SIGNOFF_OUT)/gbx_top_compact/layout/final.v TOP_SPEF=$(COMPACT_SIGNOFF_OUT)/gbx_top_compact/parasitics/CORNER.spef \
	  FLAT_SOURCE='release 1.1 partition and gbx_top_compact with the sign-off extraction of each corner' own-checks-flat)

compact-own-scan_shift-rx_port compact-own-scan_shift-gbx_top: compact-own-scan_shift-%:
	$(call signoff_step,scan_shift-$*,python3 scripts/scan_shift.py --level $* --build $(COMPACT_BUILD) \
	  --work $(COMPACT_CHECKS_SIM)/scan/$* --partition-checks $(COMPACT_CHECKS_SIM)/scan)

compact-own-four_state:
	$(call signoff_step,four_state,python3 scripts/four_state.py --build $(COMPACT_BUILD) --netlist-rx-port $(ECO1_RX_RESULTS)/6_final.v \
	  --work $(COMPACT_CHECKS_SIM)/four_state)

compact-own-idle_power:
	$(call signoff_step,idle_power,python3 scripts/idle_power.py --levels rx_port gbx_top --build $(COMPACT_BUILD) \
	  --design-json $(ECO1_DESIGN) --work $(COMPACT_CHECKS_SIM)/power)

# Hand-off views of the derivative, with release 1.1's partition
.PHONY: compact-handoff
compact-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(COMPACT_BUILD)/handoff RX_PORT_VIEWS=$(ECO1_RX_VIEWS) \
	  rx_port_HANDOFF_SOURCE=$(ECO1_RX_RESULTS) gbx_top_HANDOFF_SOURCE=$(COMPACT_RESULTS)

# Print one line per level, step and own check, and fail unless each passed
# or, for the top's clock check, failed only on the derivative's pending row
.PHONY: compact-summary
compact-summary:
	@python3 scripts/summary.py --title 'gbx_top_compact sign-off' --folder $(COMPACT_SUMMARY) \
	  --levels rx_port_eco1 gbx_top_compact --steps compact_floorplan --checks $(OWN_CHECKS) --pending signoff/pending \
	  --pending-key gbx_top-clock=clock_tree_compact \
	  --database 'gbx_top-clock=*/compact/gbx_top/results/asap7/gbx_top/base/6_final.odb' \
	  --closing 'gbx_top-clock=clock_tree: gbx_top FAIL' \
	  --passes 'gbx_top-clock=$(TOP_CLOCK_PASSES)'

# Print the stage hashes of the released designs, which the derivative must leave as they are
RELEASE_HASHES := $(foreach level,rx_port gbx_top,$(foreach stage,SYNTH PLACE CTS ROUTE ECO MEND FINAL ABSTRACT,$(level)_$(stage)_HASH)) \
	ECO1_RTL_HASH ECO1_RX_SYNTH_HASH ECO1_RX_HASH ECO1_TOP_HASH

.PHONY: release-hashes
release-hashes:
	@$(foreach name,$(RELEASE_HASHES),echo "$(name) $($(name))";)

# Routed picture of the derivative, in build/compact/gbx_top/pictures
.PHONY: compact-picture
compact-picture: compact-final
	mkdir -p $(COMPACT_WORK)/pictures
	QT_QPA_PLATFORM=offscreen $(COMPACT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl \
	  PICTURE_STAGE=6_final PICTURE_NAME=routed PICTURE_DIR=$(COMPACT_WORK)/pictures PICTURE_WIDTH=900 \
	  RUN_LOG_NAME_STEM=picture_routed OPENROAD_CMD="openroad -gui -no_init -threads $(COMPACT_CORES)"

# GCell usage of the derivative's bands at global route
.PHONY: compact-gcell-usage
compact-gcell-usage:
	ODB=$(COMPACT_RESULTS)/5_1_grt.odb TABLE=$(COMPACT_BUILD)/gcell_usage.txt ADJUSTMENT=0.25 \
	  openroad -exit -no_init -no_splash -threads 1 -python scripts/gcell_usage.py

# Global-route wire length of the derivative by net group
.PHONY: compact-wire-groups
compact-wire-groups:
	ODB=$(COMPACT_RESULTS)/5_1_grt.odb GUIDES=$(COMPACT_RESULTS)/route.guide \
	  GRT_LOG=$(COMPACT_WORK)/logs/asap7/gbx_top/base/5_1_grt.log TABLE=$(COMPACT_BUILD)/wire_groups.txt \
	  openroad -exit -no_init -no_splash -threads 1 scripts/wire_groups.tcl
