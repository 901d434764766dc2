# Release 1.2: the mends of release 1.1's defects, in a new layout of both levels
#
# Releases 1.0 and 1.1 keep their RTL, constraints and stage hashes. Release
# 1.2's RTL is a copy of release 1.1's (rtl/ with ECO 1's patch) with
# the patches in releases/1.2 applied, one a level. Both levels run their own flow on it in
# build/rel12, with the same scripts, constraints and thread counts as release 1.0.

REL12_DIR    := releases/1.2
REL12_BUILD  := $(BUILD)/rel12
REL12_STAMPS := $(REL12_BUILD)/stamps

# Patched RTL
# designs/rx_port_rel12.json and designs/gbx_top_rel12.json name the files of this copy.
# The partition's stages hash only its own patch, so that a change of the top's
# RTL leaves the partition's layout as it is.
REL12_rx_port_PATCHES := $(REL12_DIR)/rx_port.patch
REL12_gbx_top_PATCHES := $(REL12_DIR)/rx_port.patch $(REL12_DIR)/gbx_top.patch
REL12_RTL_HASH := $(call short_hash,$(call hash,$(REL12_gbx_top_PATCHES))$(ECO1_RTL_HASH))
rel12_files = $(shell python3 -c 'import json; print(" ".join("$(CURDIR)/" + f for f in json.load(open("$(1)"))["files"] if f.startswith("build/")))')
REL12_RX_RTL  := $(call rel12_files,designs/rx_port_rel12.json)
REL12_TOP_RTL := $(call rel12_files,designs/gbx_top_rel12.json)

$(REL12_STAMPS)/rtl.$(REL12_RTL_HASH): $(ECO1_STAMPS)/rtl.$(ECO1_RTL_HASH)
	rm -rf $(REL12_BUILD)/rtl $(REL12_STAMPS)/rtl.*
	mkdir -p $(REL12_BUILD) $(REL12_STAMPS)
	cp -r $(ECO1_BUILD)/rtl $(REL12_BUILD)/rtl
	for file in $(REL12_gbx_top_PATCHES); do \
	  patch -p1 -d $(REL12_BUILD) --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

.PHONY: rel12-rtl
rel12-rtl: $(REL12_STAMPS)/rtl.$(REL12_RTL_HASH)

# Functional constraints for sign-off
# Release 1.2's framers take tx_scrambling from the dev_clk copy, so no path
# runs from cfg_clk into frm_clk, and sign-off's exceptions check refuses the
# two exceptions of release 1.0's constraints that bound it. The flow keeps
# release 1.0's file, in which they match nothing, and sign-off and the hand-off
# read this copy without them.
REL12_FUNC_SDC := $(REL12_BUILD)/constraints/gbx_top.func.sdc
REL12_SDC_DROP := 'scrambling copies take a cfg_clk register into frm_clk|-from \[get_clocks cfg_clk\] -to \[get_clocks frm_clk\]|Drop hold from cfg_clk to frm_clk'

$(REL12_FUNC_SDC): constraints/gbx_top.func.sdc
	mkdir -p $(dir $@)
	grep -Ev $(REL12_SDC_DROP) $< > $@.tmp
	test $$(( $$(wc -l < $<) - $$(wc -l < $@.tmp) )) = 4 || { echo "rel12-sdc: expected to drop 4 lines of $<"; exit 1; }
	mv $@.tmp $@

.PHONY: rel12-sdc
rel12-sdc: $(REL12_FUNC_SDC)

# Flow commands of one level, turned to release 1.2's folder, RTL, partition and
# the level's pinned thread count
# $(1) level, $(2) command
REL12_rx_port_SETTINGS := VERILOG_FILES='$(REL12_RX_RTL)'
REL12_PORT_VIEWS       ?= $(REL12_BUILD)/rx_port/abstract
REL12_gbx_top_SETTINGS := VERILOG_FILES='$(REL12_TOP_RTL)' RX_PORT_VIEWS=$(REL12_PORT_VIEWS) \
	ADDITIONAL_GDS=$(REL12_BUILD)/rx_port/results/asap7/rx_port/base/6_final.gds
rel12_command = $(subst NUM_CORES=$(NUM_CORES) ,NUM_CORES=$($(1)_CORES) $(REL12_$(1)_SETTINGS) ,$(subst $($(1)_WORK),$(REL12_BUILD)/$(1),$(2)))

# Levels with a close stage between the mend and final stages, and its scripts
REL12_CLOSE_LEVELS  := gbx_top
REL12_CLOSE_SCRIPTS := $(REL12_DIR)/close_clocks.tcl

# Stages of one level, each hashed on its inputs and the stage before
# The RTL copy is an order-only prerequisite, since it is made again whenever
# either patch changes, and the partition's stages must then stay.
# $(1) level, $(2) hash of what the level reads from below, $(3) its stamp,
# $(4) and $(5) the release's prefixes in capitals and in lower case (REL12 rel12)
define release_level

$(4)_$(1)_WORK    := $($(4)_BUILD)/$(1)
$(4)_$(1)_RESULTS := $$($(4)_$(1)_WORK)/results/asap7/$(1)/base
$(4)_$(1)_ORFS     = $$(call $(5)_command,$(1),$$($(1)_ORFS))
$(4)_$(1)_LAYOUT   = $$(call $(5)_command,$(1),$$($(1)_LAYOUT))

$(4)_$(1)_SYNTH_HASH := $$(call short_hash,$$(call hash,$$($(4)_$(1)_PATCHES) $$($(1)_SDC) $$($(1)_CONFIG) flow/scripts/rtl_files.py)$(ECO1_RTL_HASH))
$(4)_$(1)_PLACE_HASH := $$(call short_hash,$$(call hash,$$($(1)_PLACE_SCRIPTS) $$($(1)_SDC))$(2)$$($(4)_$(1)_SYNTH_HASH))
$(4)_$(1)_CTS_HASH   := $$(call short_hash,$$(call hash,$$($(1)_CTS_SCRIPTS) $$($(1)_CTS_INPUTS))$$($(4)_$(1)_PLACE_HASH))
$(4)_$(1)_ECO_HASH   := $$(call short_hash,$$(call hash,$$($(1)_ECO_SCRIPTS) $$($(1)_MEND_SCRIPTS))$$($(4)_$(1)_CTS_HASH))
$(4)_$(1)_CLOSE_HASH := $$(if $$(filter $(1),$($(4)_CLOSE_LEVELS)),$$(call short_hash,$$(call hash,$($(4)_CLOSE_SCRIPTS))close$$($(4)_$(1)_ECO_HASH)),$$($(4)_$(1)_ECO_HASH))
$(4)_$(1)_FINAL_HASH := $$(call short_hash,$$(call hash,$$($(1)_FINAL_SCRIPTS))$$($(4)_$(1)_CLOSE_HASH))
$(4)_$(1)_ABSTRACT_HASH := $$(call short_hash,$$(call hash,flow/lib/abstract.tcl $$($(1)_VIEWS_SDC))$$($(4)_$(1)_FINAL_HASH))
$(4)_$(1)_STAMPS  := $($(4)_STAMPS)/$(1)

$$($(4)_$(1)_STAMPS)/synth.$$($(4)_$(1)_SYNTH_HASH): | $($(4)_STAMPS)/rtl.$($(4)_RTL_HASH)
	rm -rf $$($(4)_$(1)_STAMPS)
	mkdir -p $$($(4)_$(1)_STAMPS) $$($(4)_$(1)_WORK)
	$$($(4)_$(1)_ORFS) clean_synth synth
	touch $$@

$$($(4)_$(1)_STAMPS)/place.$$($(4)_$(1)_PLACE_HASH): $$($(4)_$(1)_STAMPS)/synth.$$($(4)_$(1)_SYNTH_HASH) $(3)
	rm -f $$(addprefix $$($(4)_$(1)_STAMPS)/,$$(addsuffix .*,place cts route eco close final abstract))
	$$($(4)_$(1)_ORFS) do-floorplan do-place
	touch $$@

$$($(4)_$(1)_STAMPS)/cts.$$($(4)_$(1)_CTS_HASH): $$($(4)_$(1)_STAMPS)/place.$$($(4)_$(1)_PLACE_HASH)
	rm -f $$(addprefix $$($(4)_$(1)_STAMPS)/,$$(addsuffix .*,cts route eco close final abstract))
	$$($(4)_$(1)_LAYOUT) do-cts
	$$(if $$($(1)_AFTER_CTS),$$(call $(5)_command,$(1),$$($(1)_AFTER_CTS)))
	touch $$@

$$($(4)_$(1)_STAMPS)/route.$$($(4)_$(1)_CTS_HASH): $$($(4)_$(1)_STAMPS)/cts.$$($(4)_$(1)_CTS_HASH)
	rm -f $$(addprefix $$($(4)_$(1)_STAMPS)/,$$(addsuffix .*,route eco close final abstract))
	$$($(4)_$(1)_LAYOUT) do-route
	touch $$@

# The ECO and mend stages of the level, where it has them
$$($(4)_$(1)_STAMPS)/eco.$$($(4)_$(1)_ECO_HASH): $$($(4)_$(1)_STAMPS)/route.$$($(4)_$(1)_CTS_HASH)
	rm -f $$(addprefix $$($(4)_$(1)_STAMPS)/,$$(addsuffix .*,eco close final abstract))
	$$(if $$($(1)_ECO),$$(call $(5)_command,$(1),$$($(1)_ECO)))
	$$(if $$($(1)_MEND),$$(call $(5)_command,$(1),$$($(1)_MEND)))
	$$(if $$(filter $(1),$($(4)_CLOSE_LEVELS)),cp $$($(4)_$(1)_RESULTS)/5_route.odb $$($(4)_$(1)_RESULTS)/5_route_mended.odb)
	touch $$@

# The close stage of the level, where it has one, or else the ECO and mend stages
$$($(4)_$(1)_STAMPS)/final.$$($(4)_$(1)_FINAL_HASH): $$(if $$(filter $(1),$($(4)_CLOSE_LEVELS)),$$($(4)_$(1)_STAMPS)/close.$$($(4)_$(1)_CLOSE_HASH),$$($(4)_$(1)_STAMPS)/eco.$$($(4)_$(1)_ECO_HASH))
	rm -f $$(addprefix $$($(4)_$(1)_STAMPS)/,$$(addsuffix .*,final abstract))
	$$(if $$($(1)_BEFORE_FINAL),$$(call $(5)_command,$(1),$$($(1)_BEFORE_FINAL)))
	$$($(4)_$(1)_LAYOUT) do-finish
	$$($(4)_$(1)_LAYOUT) do-gds
	touch $$@

# Views for the level above, one corner a session
$$($(4)_$(1)_STAMPS)/abstract.$$($(4)_$(1)_ABSTRACT_HASH): $$($(4)_$(1)_STAMPS)/final.$$($(4)_$(1)_FINAL_HASH)
	rm -f $$($(4)_$(1)_STAMPS)/abstract.*
	for corner in slow typical fast; do \
	  $$($(4)_$(1)_LAYOUT) SDC_FILE=$(CURDIR)/$$($(1)_VIEWS_SDC) \
	    run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner \
	    CORNERS=$$$$corner ABSTRACT_LEF_CORNER=slow ABSTRACT_STAGE=6_final ABSTRACT_DIR=$$($(4)_$(1)_WORK)/abstract || exit 1; \
	done
	touch $$@

.PHONY: $(5)-$(1)-synth $(5)-$(1)-place $(5)-$(1)-cts $(5)-$(1)-route $(5)-$(1)-eco $(5)-$(1)-final $(5)-$(1)-abstract
$(5)-$(1)-synth: $$($(4)_$(1)_STAMPS)/synth.$$($(4)_$(1)_SYNTH_HASH)
$(5)-$(1)-place: $$($(4)_$(1)_STAMPS)/place.$$($(4)_$(1)_PLACE_HASH)
$(5)-$(1)-cts: $$($(4)_$(1)_STAMPS)/cts.$$($(4)_$(1)_CTS_HASH)
$(5)-$(1)-route: $$($(4)_$(1)_STAMPS)/route.$$($(4)_$(1)_CTS_HASH)
$(5)-$(1)-eco: $$($(4)_$(1)_STAMPS)/eco.$$($(4)_$(1)_ECO_HASH)
$(5)-$(1)-final: $$($(4)_$(1)_STAMPS)/final.$$($(4)_$(1)_FINAL_HASH)
$(5)-$(1)-abstract: $$($(4)_$(1)_STAMPS)/abstract.$$($(4)_$(1)_ABSTRACT_HASH)

endef

$(eval $(call release_level,rx_port,,,REL12,rel12))
$(eval $(call release_level,gbx_top,$(REL12_rx_port_ABSTRACT_HASH),$(REL12_STAMPS)/rx_port/abstract.$(REL12_rx_port_ABSTRACT_HASH),REL12,rel12))

# gbx_top's close stage, on the routed and mended database
# The first final database of release 1.2 left two kinds of clock branch out of
# balance, which the flow's clock round does not reach (close_clocks.tcl says
# how): the taps of banks 6 and 7, hung on a register leaf and its steps, and
# cfg_clk's tree in shift. The close stage moves those bank taps and holds back
# cfg_clk's scan input, then runs the ECO's setup and hold rounds again on a
# fresh extraction with those changes, and routes all of them once.
REL12_CLOSE_DIR    := $(REL12_gbx_top_RESULTS)/close
REL12_CLOSE_ROUNDS := clock_close scan_close setup $(gbx_top_ECO_HOLD_ROUNDS)
rel12_close_changes = $(foreach step,$(1),$(REL12_CLOSE_DIR)/eco_$(step).tcl)
rel12_close_clock = $(call rel12_command,gbx_top,$(gbx_top_LAYOUT) run RUN_SCRIPT=$(CURDIR)/$(REL12_DIR)/close_clocks.tcl \
	RUN_LOG_NAME_STEM=5_7_$(1)) RESULTS_DIR=$(REL12_CLOSE_DIR) CORNERS=slow ECO_STEP=$(1) \
	ECO_SDC=$(CURDIR)/constraints/gbx_top.$(2).sdc ECO_REPLAY='$(call rel12_close_changes,$(3))'
rel12_close_round = $(call rel12_command,gbx_top,$(call gbx_top_ECO_RUN,repair,close_$(1))) RESULTS_DIR=$(REL12_CLOSE_DIR) \
	CORNERS=$(if $(filter setup,$(1)),slow,$(lastword $(subst _, ,$(1)))) ECO_STEP=$(1) \
	ECO_SDC=$(CURDIR)/constraints/gbx_top.$(if $(filter setup,$(1)),func,$(firstword $(subst _, ,$(1)))).sdc \
	ECO_REPLAY='$(call rel12_close_changes,$(2))'

$(REL12_STAMPS)/gbx_top/close.$(REL12_gbx_top_CLOSE_HASH): $(REL12_STAMPS)/gbx_top/eco.$(REL12_gbx_top_ECO_HASH)
	rm -f $(addprefix $(REL12_STAMPS)/gbx_top/,$(addsuffix .*,close final abstract))
	test -f $(REL12_gbx_top_RESULTS)/5_route_mended.odb
	rm -rf $(REL12_CLOSE_DIR)
	mkdir -p $(REL12_CLOSE_DIR)
	ln -s ../5_route_mended.odb $(REL12_CLOSE_DIR)/5_route_pre_eco.odb
	$(call rel12_close_clock,clock_close,func,)
	$(call rel12_close_clock,scan_close,shift,clock_close)
	$(call rel12_close_round,setup,clock_close scan_close)
	$(call rel12_close_round,shift_slow,clock_close scan_close setup)
	$(call rel12_close_round,shift_typical,clock_close scan_close setup shift_slow)
	$(call rel12_close_round,shift_fast,clock_close scan_close setup shift_slow shift_typical)
	$(call rel12_close_round,func_slow,clock_close scan_close setup shift_slow shift_typical shift_fast)
	$(call rel12_close_round,func_typical,clock_close scan_close setup shift_slow shift_typical shift_fast func_slow)
	$(call rel12_close_round,func_fast,clock_close scan_close setup shift_slow shift_typical shift_fast func_slow func_typical)
	$(call rel12_command,gbx_top,$(call gbx_top_ECO_RUN,route,route_close)) ECO_ROUTE_BASE=5_route_mended.odb \
	  ECO_ROUTE_STEP=eco_route_close ECO_REPLAY='$(call rel12_close_changes,$(REL12_CLOSE_ROUNDS))'
	touch $@

.PHONY: rel12-gbx_top-close
rel12-gbx_top-close: $(REL12_STAMPS)/gbx_top/close.$(REL12_gbx_top_CLOSE_HASH)

# Both levels to GDS, the partition's views before the top
.PHONY: rel12-build
rel12-build:
	$(MAKE) --no-print-directory rel12-rx_port-abstract
	$(MAKE) --no-print-directory rel12-gbx_top-final

# Sign-off of release 1.2
# The partition is signed off, and its own checks run, while the top is built.
# The top's sign-off starts only after both have ended, since its levels check
# reads the partition's verdict. Every step runs, even after a failure, and only
# the summary gives the exit status.
REL12_SUMMARY    := $(REL12_BUILD)/signoff-summary
REL12_CHECKS_SIM := $(REL12_BUILD)/checks_sim
REL12_DESIGN     := designs/gbx_top_rel12.json
REL12_OWN_CHECKS := $(addprefix rel12-own-,$(OWN_CHECKS))

.PHONY: rel12 rel12-partition rel12-own rel12-summary rel12-signoff-rx_port rel12-signoff-gbx_top $(REL12_OWN_CHECKS)
rel12:
	$(MAKE) --no-print-directory rel12-rx_port-abstract
	rm -rf $(REL12_SUMMARY)
	$(MAKE) --no-print-directory -j 2 rel12-partition rel12-gbx_top-final SIGNOFF_CORES=$(BESIDE_CORES)
	$(MAKE) --no-print-directory rel12-signoff-gbx_top
	$(MAKE) --no-print-directory rel12-own REL12_OWN_LIST='$(TOP_CHECKS)'
	$(MAKE) --no-print-directory rel12-summary

rel12-partition:
	$(MAKE) --no-print-directory rel12-signoff-rx_port
	$(MAKE) --no-print-directory rel12-own REL12_OWN_LIST='$(PARTITION_CHECKS)'

rel12-signoff-rx_port rel12-signoff-gbx_top $(REL12_OWN_CHECKS): SIGNOFF_SUMMARY = $(REL12_SUMMARY)
rel12-signoff-gbx_top: rel12-sdc
rel12-signoff-rx_port rel12-signoff-gbx_top: rel12-signoff-%:
	$(call signoff_step,$*_rel12,signoff run signoff/$*_rel12.toml -j $(SIGNOFF_CORES) --record)

# Own checks on release 1.2's databases, the partition's first
REL12_OWN_LIST ?= $(OWN_CHECKS)
rel12-own:
	for check in $(REL12_OWN_LIST); do \
	  $(MAKE) --no-print-directory rel12-own-$$check; \
	done

REL12_OWN_MAKE = $(MAKE) --no-print-directory -f scripts/own_checks.mk BUILD=$(REL12_BUILD) \
	RX_PORT_ODB=$(REL12_rx_port_RESULTS)/6_final.odb GBX_TOP_ODB=$(REL12_gbx_top_RESULTS)/6_final.odb GBX_TOP_FUNC_SDC=$(REL12_FUNC_SDC)

rel12-own-gbx_top-clock rel12-clock-bad: rel12-sdc

# The top's clock check seen to fail on a bad input, a copy of the final database
.PHONY: rel12-clock-bad
rel12-clock-bad:
	$(REL12_OWN_MAKE) check-gbx_top-clock-bad
$(addprefix rel12-own-,$(OWN_TIMING_CHECKS)): rel12-own-%:
	$(call signoff_step,$*,$(REL12_OWN_MAKE) check-$*)

# Flat timing on the sign-off extraction of both levels, which the sign-off steps write
rel12-own-flat_timing:
	$(call signoff_step,flat_timing,$(REL12_OWN_MAKE) \
	  PORT_NETLIST=$(BUILD)/signoff/rx_port_rel12/layout/final.v PORT_SPEF=$(BUILD)/signoff/rx_port_rel12/parasitics/CORNER.spef \
	  TOP_NETLIST=$(BUILD)/signoff/gbx_top_rel12/layout/final.v TOP_SPEF=$(BUILD)/signoff/gbx_top_rel12/parasitics/CORNER.spef \
	  FLAT_SOURCE='release 1.2 final netlists with the sign-off extraction of each corner' own-checks-flat)

rel12-own-scan_shift-rx_port rel12-own-scan_shift-gbx_top: rel12-own-scan_shift-%:
	$(call signoff_step,scan_shift-$*,python3 scripts/scan_shift.py --level $* --build $(REL12_BUILD) \
	  --work $(REL12_CHECKS_SIM)/scan/$* --partition-checks $(REL12_CHECKS_SIM)/scan)

rel12-own-four_state:
	$(call signoff_step,four_state,python3 scripts/four_state.py --build $(REL12_BUILD) \
	  --work $(REL12_CHECKS_SIM)/four_state)

rel12-own-idle_power:
	$(call signoff_step,idle_power,python3 scripts/idle_power.py --levels rx_port gbx_top --build $(REL12_BUILD) \
	  --design-json $(REL12_DESIGN) --work $(REL12_CHECKS_SIM)/power)

# Print one line per level and own check, and fail unless all passed or are open
rel12-summary:
	@python3 scripts/summary.py --title 'Release 1.2 sign-off' --folder $(REL12_SUMMARY) \
	  --levels rx_port_rel12 gbx_top_rel12 --checks $(OWN_CHECKS) --pending signoff/pending \
	  --pending-key gbx_top-clock=clock_tree \
	  --database 'gbx_top-clock=*/rel12/gbx_top/results/asap7/gbx_top/base/6_final.odb' \
	  --closing 'gbx_top-clock=clock_tree: gbx_top FAIL' \
	  --passes 'gbx_top-clock=$(TOP_CLOCK_PASSES)'

# Hand-off views of both levels, with the RTL they were built from
.PHONY: rel12-handoff
rel12-handoff: rel12-sdc
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(REL12_BUILD)/handoff RX_PORT_VIEWS=$(REL12_BUILD)/rx_port/abstract \
	  rx_port_HANDOFF_SOURCE=$(REL12_rx_port_RESULTS) gbx_top_HANDOFF_SOURCE=$(REL12_gbx_top_RESULTS)
	cp $(REL12_FUNC_SDC) $(REL12_BUILD)/handoff/gbx_top/constraints/gbx_top.func.sdc
	rm -rf $(REL12_BUILD)/handoff/rtl
	cp -r $(REL12_BUILD)/rtl $(REL12_BUILD)/handoff/rtl

# Routed picture of the top, in build/rel12/gbx_top/pictures
.PHONY: rel12-picture
rel12-picture: rel12-gbx_top-final
	mkdir -p $(REL12_gbx_top_WORK)/pictures
	QT_QPA_PLATFORM=offscreen $(REL12_gbx_top_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl \
	  PICTURE_STAGE=6_final PICTURE_NAME=routed PICTURE_DIR=$(REL12_gbx_top_WORK)/pictures PICTURE_WIDTH=900 \
	  RUN_LOG_NAME_STEM=picture_routed OPENROAD_CMD="openroad -gui -no_init -threads $(gbx_top_CORES)"

# Slack per clock of the placed top, in build/rel12/gbx_top/reports
.PHONY: rel12-gbx_top-place-report
rel12-gbx_top-place-report: rel12-gbx_top-place
	$(REL12_gbx_top_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/gbx_top/report_place.tcl RUN_LOG_NAME_STEM=place_report
