# Release 1.4: release 1.3 with a partition tree fed from the divider and every clock branch aimed again
#
# Release 1.3's clock round aimed every dev_clk branch at the partition tree's
# east leg, which set dev_clk's insertion delay. Release 1.4 lays that tree
# again from the divider on release 1.3's routed top, routes it, aims every
# branch at the latest register branch, repairs setup and hold as the ECO does,
# and routes once more. The partition is release 1.2's, as in release 1.3, and
# the top's RTL is release 1.3's with one comment mended. Release 1.3's RTL,
# stamps and databases stay as they are.

REL14_DIR    := releases/1.4
REL14_BUILD  := $(BUILD)/rel14
REL14_STAMPS := $(REL14_BUILD)/stamps

# Patched RTL
# designs/rx_port_rel14.json and designs/gbx_top_rel14.json name the files of this copy.
REL14_gbx_top_PATCHES := $(REL13_gbx_top_PATCHES) $(REL14_DIR)/gbx_top.patch
REL14_RTL_HASH := $(call short_hash,$(call hash,$(REL14_gbx_top_PATCHES))$(ECO1_RTL_HASH))
REL14_TOP_RTL  := $(call rel12_files,designs/gbx_top_rel14.json)

$(REL14_STAMPS)/rtl.$(REL14_RTL_HASH): $(REL13_STAMPS)/rtl.$(REL13_RTL_HASH)
	rm -rf $(REL14_BUILD)/rtl $(REL14_STAMPS)/rtl.*
	mkdir -p $(REL14_BUILD) $(REL14_STAMPS)
	cp -r $(REL13_BUILD)/rtl $(REL14_BUILD)/rtl
	patch -p1 -d $(REL14_BUILD) --no-backup-if-mismatch < $(REL14_DIR)/gbx_top.patch
	touch $@

.PHONY: rel14-rtl
rel14-rtl: $(REL14_STAMPS)/rtl.$(REL14_RTL_HASH)

# Flow commands of the top, turned to release 1.4's folder, RTL and partition
REL14_gbx_top_SETTINGS := VERILOG_FILES='$(REL14_TOP_RTL)' RX_PORT_VIEWS=$(REL12_PORT_VIEWS) \
	ADDITIONAL_GDS=$(REL12_rx_port_RESULTS)/6_final.gds
rel14_command = $(subst NUM_CORES=$(NUM_CORES) ,NUM_CORES=$($(1)_CORES) $(REL14_$(1)_SETTINGS) ,$(subst $($(1)_WORK),$(REL14_BUILD)/$(1),$(2)))

REL14_gbx_top_WORK    := $(REL14_BUILD)/gbx_top
REL14_gbx_top_RESULTS := $(REL14_gbx_top_WORK)/results/asap7/gbx_top/base
REL14_gbx_top_STAMPS  := $(REL14_STAMPS)/gbx_top
REL14_gbx_top_ORFS     = $(call rel14_command,gbx_top,$(gbx_top_ORFS))
REL14_gbx_top_LAYOUT   = $(call rel14_command,gbx_top,$(gbx_top_LAYOUT))

# Release 1.4's RTL is synthesized for the equivalence check and the hand-off.
REL14_gbx_top_SYNTH_HASH := $(call short_hash,$(call hash,$(REL14_gbx_top_PATCHES) $(gbx_top_SDC) $(gbx_top_CONFIG) flow/scripts/rtl_files.py)$(ECO1_RTL_HASH))

$(REL14_gbx_top_STAMPS)/synth.$(REL14_gbx_top_SYNTH_HASH): | $(REL14_STAMPS)/rtl.$(REL14_RTL_HASH)
	rm -f $(REL14_gbx_top_STAMPS)/synth.*
	mkdir -p $(REL14_gbx_top_STAMPS) $(REL14_gbx_top_WORK)
	$(REL14_gbx_top_ORFS) clean_synth synth
	touch $@

# Feeds stage, on release 1.3's routed top before its final stage
# releases/1.4/clock_feeds.tcl takes out the partition tree with the clock
# round's steps in front of its pins, lays two legs beside the divider and four
# quarter buffers that each drive two partitions' frm_clk pins, and moves the
# bank clock pins that hang on a register tap to an earlier net. The ECO route
# wires it, so that the next stage reads the new branches on routed wires.
REL14_FEEDS_DIR   := $(REL14_gbx_top_RESULTS)/feeds
REL14_CLOCK_DIR   := $(REL14_gbx_top_RESULTS)/clock
REL14_FEEDS_HASH  := $(call short_hash,$(call hash,$(REL14_DIR)/clock_feeds.tcl $(gbx_top_ECO_SCRIPTS))$(REL13_gbx_top_FINAL_HASH))
REL14_CLOCK_SCRIPTS := $(REL14_DIR)/clock_retarget.tcl
REL14_CLOCK_HASH  := $(call short_hash,$(call hash,$(REL14_CLOCK_SCRIPTS))$(REL14_FEEDS_HASH))
REL14_gbx_top_FINAL_HASH := $(call short_hash,$(call hash,$(gbx_top_FINAL_SCRIPTS))$(REL14_CLOCK_HASH))

rel14_clock_step = $(call rel14_command,gbx_top,$(gbx_top_LAYOUT) run RUN_SCRIPT=$(CURDIR)/$(REL14_DIR)/$(1).tcl \
	RUN_LOG_NAME_STEM=5_8_$(2)) RESULTS_DIR=$(3) CORNERS=slow ECO_STEP=$(2) \
	ECO_SDC=$(CURDIR)/constraints/gbx_top.$(4).sdc ECO_REPLAY='$(5)'

$(REL14_gbx_top_STAMPS)/feeds.$(REL14_FEEDS_HASH): $(REL13_gbx_top_STAMPS)/final.$(REL13_gbx_top_FINAL_HASH) \
		| $(REL14_gbx_top_STAMPS)/synth.$(REL14_gbx_top_SYNTH_HASH)
	rm -f $(addprefix $(REL14_gbx_top_STAMPS)/,$(addsuffix .*,feeds clock final))
	mkdir -p $(REL14_gbx_top_RESULTS) $(REL14_gbx_top_STAMPS)
	rm -rf $(REL14_FEEDS_DIR) $(REL14_CLOCK_DIR)
	mkdir -p $(REL14_FEEDS_DIR)
	cp $(REL13_gbx_top_RESULTS)/5_route_pre_clock_nest.odb $(REL14_gbx_top_RESULTS)/5_route_rel13.odb
	cp $(REL13_gbx_top_RESULTS)/3_place.sdc $(REL13_gbx_top_RESULTS)/5_route.sdc $(REL14_gbx_top_RESULTS)/
	ln -s ../5_route_rel13.odb $(REL14_FEEDS_DIR)/5_route_pre_eco.odb
	$(call rel14_clock_step,clock_feeds,clock_feeds,$(REL14_FEEDS_DIR),func,)
	$(call rel14_command,gbx_top,$(call gbx_top_ECO_RUN,route,rel14_route_feeds)) ECO_ROUTE_BASE=5_route_rel13.odb \
	  ECO_ROUTE_STEP=eco_route_rel14_feeds ECO_REPLAY=$(REL14_FEEDS_DIR)/eco_clock_feeds.tcl
	cp $(REL14_gbx_top_RESULTS)/5_route.odb $(REL14_gbx_top_RESULTS)/5_route_rel14_feeds.odb
	touch $@

# Clock stage
# releases/1.4/clock_retarget.tcl reads the routed branches and aims every one
# at the latest register branch; the scan mux of cfg_clk follows in shift. The
# ECO's setup and hold rounds run again, each in a session of its own on the
# changes of the rounds before, and one route wires all of it.
REL14_CLOCK_ROUNDS := clock_retarget scan_retarget setup $(gbx_top_ECO_HOLD_ROUNDS)
rel14_clock_changes = $(foreach step,$(1),$(REL14_CLOCK_DIR)/eco_$(step).tcl)
rel14_clock_round = $(call rel14_command,gbx_top,$(call gbx_top_ECO_RUN,repair,rel14_clock_$(1))) RESULTS_DIR=$(REL14_CLOCK_DIR) \
	CORNERS=$(if $(filter setup,$(1)),slow,$(lastword $(subst _, ,$(1)))) ECO_STEP=$(1) \
	ECO_SDC=$(CURDIR)/constraints/gbx_top.$(if $(filter setup,$(1)),func,$(firstword $(subst _, ,$(1)))).sdc \
	ECO_REPLAY='$(call rel14_clock_changes,$(2))'

$(REL14_gbx_top_STAMPS)/clock.$(REL14_CLOCK_HASH): $(REL14_gbx_top_STAMPS)/feeds.$(REL14_FEEDS_HASH)
	rm -f $(addprefix $(REL14_gbx_top_STAMPS)/,$(addsuffix .*,clock final))
	rm -rf $(REL14_CLOCK_DIR)
	mkdir -p $(REL14_CLOCK_DIR)
	ln -s ../5_route_rel14_feeds.odb $(REL14_CLOCK_DIR)/5_route_pre_eco.odb
	$(call rel14_clock_step,clock_retarget,clock_retarget,$(REL14_CLOCK_DIR),func,)
	$(call rel14_clock_step,clock_retarget,scan_retarget,$(REL14_CLOCK_DIR),shift,$(call rel14_clock_changes,clock_retarget))
	$(call rel14_clock_round,setup,clock_retarget scan_retarget)
	$(call rel14_clock_round,shift_slow,clock_retarget scan_retarget setup)
	$(call rel14_clock_round,shift_typical,clock_retarget scan_retarget setup shift_slow)
	$(call rel14_clock_round,shift_fast,clock_retarget scan_retarget setup shift_slow shift_typical)
	$(call rel14_clock_round,func_slow,clock_retarget scan_retarget setup shift_slow shift_typical shift_fast)
	$(call rel14_clock_round,func_typical,clock_retarget scan_retarget setup shift_slow shift_typical shift_fast func_slow)
	$(call rel14_clock_round,func_fast,clock_retarget scan_retarget setup shift_slow shift_typical shift_fast func_slow func_typical)
	$(call rel14_command,gbx_top,$(call gbx_top_ECO_RUN,route,rel14_route_clock)) ECO_ROUTE_BASE=5_route_rel14_feeds.odb \
	  ECO_ROUTE_STEP=eco_route_rel14_clock ECO_REPLAY='$(call rel14_clock_changes,$(REL14_CLOCK_ROUNDS))'
	touch $@

# Final stage as the release's
$(REL14_gbx_top_STAMPS)/final.$(REL14_gbx_top_FINAL_HASH): $(REL14_gbx_top_STAMPS)/clock.$(REL14_CLOCK_HASH)
	rm -f $(REL14_gbx_top_STAMPS)/final.*
	$(call rel14_command,gbx_top,$(gbx_top_BEFORE_FINAL))
	$(REL14_gbx_top_LAYOUT) do-finish
	$(REL14_gbx_top_LAYOUT) do-gds
	touch $@

.PHONY: rel14-gbx_top-synth rel14-gbx_top-feeds rel14-gbx_top-clock rel14-gbx_top-final
rel14-gbx_top-synth: $(REL14_gbx_top_STAMPS)/synth.$(REL14_gbx_top_SYNTH_HASH)
rel14-gbx_top-feeds: $(REL14_gbx_top_STAMPS)/feeds.$(REL14_FEEDS_HASH)
rel14-gbx_top-clock: $(REL14_gbx_top_STAMPS)/clock.$(REL14_CLOCK_HASH)
rel14-gbx_top-final: $(REL14_gbx_top_STAMPS)/final.$(REL14_gbx_top_FINAL_HASH) rel14-gbx_top-synth

# Release 1.2's partition under release 1.4's folder, for the checks that read both levels there
$(REL14_BUILD)/rx_port: | $(REL12_STAMPS)/rx_port/abstract.$(REL12_rx_port_ABSTRACT_HASH)
	mkdir -p $(REL14_BUILD)
	ln -sfn ../rel12/rx_port $@

# Both levels to GDS, the partition's views before the top
.PHONY: rel14-build
rel14-build: | $(REL14_BUILD)/rx_port
	$(MAKE) --no-print-directory rel12-rx_port-abstract rel13-gbx_top-final
	$(MAKE) --no-print-directory rel14-gbx_top-final

# Sign-off of release 1.4
# The partition, release 1.2's layout with release 1.4's RTL around it in the
# testbench, is signed off and checked while the top is built. The top's
# sign-off starts only after both have ended, since its levels check reads the
# partition's verdict. Every step runs, even after a failure, and only the
# summary gives the exit status.
REL14_SUMMARY    := $(REL14_BUILD)/signoff-summary
REL14_CHECKS_SIM := $(REL14_BUILD)/checks_sim
REL14_DESIGN     := designs/gbx_top_rel14.json
REL14_OWN_CHECKS := $(addprefix rel14-own-,$(OWN_CHECKS))

.PHONY: rel14 rel14-partition rel14-own rel14-summary rel14-signoff-rx_port rel14-signoff-gbx_top $(REL14_OWN_CHECKS)
rel14: | $(REL14_BUILD)/rx_port
	$(MAKE) --no-print-directory rel12-rx_port-abstract rel13-gbx_top-final rel14-rtl
	rm -rf $(REL14_SUMMARY)
	$(MAKE) --no-print-directory -j 2 rel14-partition rel14-gbx_top-final SIGNOFF_CORES=$(BESIDE_CORES)
	$(MAKE) --no-print-directory rel14-signoff-gbx_top
	$(MAKE) --no-print-directory rel14-own REL14_OWN_LIST='$(TOP_CHECKS)'
	$(MAKE) --no-print-directory rel14-summary

rel14-partition:
	$(MAKE) --no-print-directory rel14-signoff-rx_port
	$(MAKE) --no-print-directory rel14-own REL14_OWN_LIST='$(PARTITION_CHECKS)'

rel14-signoff-rx_port rel14-signoff-gbx_top $(REL14_OWN_CHECKS): SIGNOFF_SUMMARY = $(REL14_SUMMARY)
rel14-signoff-gbx_top: rel12-sdc
rel14-signoff-rx_port rel14-signoff-gbx_top: rel14-signoff-%: rel14-rtl
	$(call signoff_step,$*_rel14,signoff run signoff/$*_rel14.toml -j $(SIGNOFF_CORES) --record)

# Own checks on release 1.4's databases, the partition's first
REL14_OWN_LIST ?= $(OWN_CHECKS)
rel14-own: | $(REL14_BUILD)/rx_port
	for check in $(REL14_OWN_LIST); do \
	  $(MAKE) --no-print-directory rel14-own-$$check; \
	done

REL14_OWN_MAKE = $(MAKE) --no-print-directory -f scripts/own_checks.mk BUILD=$(REL14_BUILD) \
	RX_PORT_ODB=$(REL12_rx_port_RESULTS)/6_final.odb GBX_TOP_ODB=$(REL14_gbx_top_RESULTS)/6_final.odb GBX_TOP_FUNC_SDC=$(REL12_FUNC_SDC)

rel14-own-gbx_top-clock rel14-clock-bad: rel12-sdc
$(REL14_OWN_CHECKS) rel14-clock-bad: | $(REL14_BUILD)/rx_port

# The top's clock check seen to fail on a bad input, a copy of the final database
.PHONY: rel14-clock-bad
rel14-clock-bad:
	$(REL14_OWN_MAKE) check-gbx_top-clock-bad
$(addprefix rel14-own-,$(OWN_TIMING_CHECKS)): rel14-own-%:
	$(call signoff_step,$*,$(REL14_OWN_MAKE) check-$*)

# Flat timing on the sign-off extraction of both levels, which the sign-off steps write
rel14-own-flat_timing:
	$(call signoff_step,flat_timing,$(REL14_OWN_MAKE) \
	  PORT_NETLIST=$(BUILD)/signoff/rx_port_rel14/layout/final.v PORT_SPEF=$(BUILD)/signoff/rx_port_rel14/parasitics/CORNER.spef \
	  TOP_NETLIST=$(BUILD)/signoff/gbx_top_rel14/layout/final.v TOP_SPEF=$(BUILD)/signoff/gbx_top_rel14/parasitics/CORNER.spef \
	  FLAT_SOURCE='release 1.4 final netlists with the sign-off extraction of each corner' own-checks-flat)

rel14-own-scan_shift-rx_port rel14-own-scan_shift-gbx_top: rel14-own-scan_shift-%:
	$(call signoff_step,scan_shift-$*,python3 scripts/scan_shift.py --level $* --build $(REL14_BUILD) \
	  --work $(REL14_CHECKS_SIM)/scan/$* --partition-checks $(REL14_CHECKS_SIM)/scan)

rel14-own-four_state:
	$(call signoff_step,four_state,python3 scripts/four_state.py --build $(REL14_BUILD) \
	  --work $(REL14_CHECKS_SIM)/four_state)

rel14-own-idle_power:
	$(call signoff_step,idle_power,python3 scripts/idle_power.py --levels rx_port gbx_top --build $(REL14_BUILD) \
	  --design-json $(REL14_DESIGN) --work $(REL14_CHECKS_SIM)/power)

# Print one line per level and own check, and fail unless all passed or are open
rel14-summary:
	@python3 scripts/summary.py --title 'Release 1.4 sign-off' --folder $(REL14_SUMMARY) \
	  --levels rx_port_rel14 gbx_top_rel14 --checks $(OWN_CHECKS) --pending signoff/pending \
	  --pending-key gbx_top-clock=clock_tree \
	  --database 'gbx_top-clock=*/rel14/gbx_top/results/asap7/gbx_top/base/6_final.odb' \
	  --closing 'gbx_top-clock=clock_tree: gbx_top FAIL' \
	  --passes 'gbx_top-clock=$(TOP_CLOCK_PASSES)'

# Hand-off views of both levels, with the RTL they were built from
.PHONY: rel14-handoff
rel14-handoff: rel12-sdc | $(REL14_BUILD)/rx_port
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(REL14_BUILD)/handoff RX_PORT_VIEWS=$(REL12_PORT_VIEWS) \
	  rx_port_HANDOFF_SOURCE=$(REL12_rx_port_RESULTS) gbx_top_HANDOFF_SOURCE=$(REL14_gbx_top_RESULTS)
	cp $(REL12_FUNC_SDC) $(REL14_BUILD)/handoff/gbx_top/constraints/gbx_top.func.sdc
	rm -rf $(REL14_BUILD)/handoff/rtl
	cp -r $(REL14_BUILD)/rtl $(REL14_BUILD)/handoff/rtl

# Routed picture of the top, in build/rel14/gbx_top/pictures
.PHONY: rel14-picture
rel14-picture: rel14-gbx_top-final
	mkdir -p $(REL14_gbx_top_WORK)/pictures
	QT_QPA_PLATFORM=offscreen $(REL14_gbx_top_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl \
	  PICTURE_STAGE=6_final PICTURE_NAME=routed PICTURE_DIR=$(REL14_gbx_top_WORK)/pictures PICTURE_WIDTH=900 \
	  RUN_LOG_NAME_STEM=picture_routed OPENROAD_CMD="openroad -gui -no_init -threads $(gbx_top_CORES)"
