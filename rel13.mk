# Release 1.3: release 1.2 with the mend of its TX samples after a realignment or a RELEASE change
#
# Only the top's RTL changes, so release 1.3 places release 1.2's partition as
# it is, and the top is laid out again in build/rel13 with release 1.0's scripts
# and thread counts, and the stages in releases/1.3. Release 1.2's RTL, stamps
# and databases stay as they are.

REL13_DIR    := releases/1.3
REL13_BUILD  := $(BUILD)/rel13
REL13_STAMPS := $(REL13_BUILD)/stamps

# Patched RTL
# designs/rx_port_rel13.json and designs/gbx_top_rel13.json name the files of this copy.
REL13_gbx_top_PATCHES := $(REL12_gbx_top_PATCHES) $(REL13_DIR)/gbx_top.patch
REL13_RTL_HASH := $(call short_hash,$(call hash,$(REL13_gbx_top_PATCHES))$(ECO1_RTL_HASH))
REL13_TOP_RTL  := $(call rel12_files,designs/gbx_top_rel13.json)

$(REL13_STAMPS)/rtl.$(REL13_RTL_HASH): $(REL12_STAMPS)/rtl.$(REL12_RTL_HASH)
	rm -rf $(REL13_BUILD)/rtl $(REL13_STAMPS)/rtl.*
	mkdir -p $(REL13_BUILD) $(REL13_STAMPS)
	cp -r $(REL12_BUILD)/rtl $(REL13_BUILD)/rtl
	patch -p1 -d $(REL13_BUILD) --no-backup-if-mismatch < $(REL13_DIR)/gbx_top.patch
	touch $@

.PHONY: rel13-rtl
rel13-rtl: $(REL13_STAMPS)/rtl.$(REL13_RTL_HASH)

# Flow commands of the top, turned to release 1.3's folder, RTL and partition
REL13_gbx_top_SETTINGS := VERILOG_FILES='$(REL13_TOP_RTL)' RX_PORT_VIEWS=$(REL12_PORT_VIEWS) \
	ADDITIONAL_GDS=$(REL12_rx_port_RESULTS)/6_final.gds
rel13_command = $(subst NUM_CORES=$(NUM_CORES) ,NUM_CORES=$($(1)_CORES) $(REL13_$(1)_SETTINGS) ,$(subst $($(1)_WORK),$(REL13_BUILD)/$(1),$(2)))

# Top stages
# Release 1.3's RTL is synthesized for the equivalence check and the hand-off,
# and the change goes into release 1.2's routed top by a scripted ECO: the
# database that release 1.2's close stage routed, before its final stage.
REL13_gbx_top_WORK    := $(REL13_BUILD)/gbx_top
REL13_gbx_top_RESULTS := $(REL13_gbx_top_WORK)/results/asap7/gbx_top/base
REL13_gbx_top_STAMPS  := $(REL13_STAMPS)/gbx_top
REL13_gbx_top_ORFS     = $(call rel13_command,gbx_top,$(gbx_top_ORFS))
REL13_gbx_top_LAYOUT   = $(call rel13_command,gbx_top,$(gbx_top_LAYOUT))
REL13_ECO_SCRIPTS     := $(REL13_DIR)/eco_stale.tcl $(REL13_DIR)/stale_change.tcl $(gbx_top_ECO_SCRIPTS)

REL13_gbx_top_SYNTH_HASH := $(call short_hash,$(call hash,$(REL13_gbx_top_PATCHES) $(gbx_top_SDC) $(gbx_top_CONFIG) flow/scripts/rtl_files.py)$(ECO1_RTL_HASH))
REL13_gbx_top_ECO_HASH   := $(call short_hash,$(call hash,$(REL13_ECO_SCRIPTS))$(REL13_gbx_top_SYNTH_HASH)$(REL12_gbx_top_FINAL_HASH))
REL13_gbx_top_FINAL_HASH := $(call short_hash,$(call hash,$(gbx_top_FINAL_SCRIPTS))$(REL13_gbx_top_ECO_HASH))

$(REL13_gbx_top_STAMPS)/synth.$(REL13_gbx_top_SYNTH_HASH): | $(REL13_STAMPS)/rtl.$(REL13_RTL_HASH)
	rm -rf $(REL13_gbx_top_STAMPS)
	mkdir -p $(REL13_gbx_top_STAMPS) $(REL13_gbx_top_WORK)
	$(REL13_gbx_top_ORFS) clean_synth synth
	touch $@

# ECO rounds, each in a session of its own on the changes of the rounds before:
# the RTL change, then setup and hold in both modes as in the flow's ECO stage,
# then one incremental route
REL13_ECO_DIR    := $(REL13_gbx_top_RESULTS)/eco
REL13_ECO_ROUNDS := stale setup $(gbx_top_ECO_HOLD_ROUNDS)
rel13_eco_changes = $(foreach step,$(1),$(REL13_ECO_DIR)/eco_$(step).tcl)
rel13_eco_round = $(call rel13_command,gbx_top,$(call gbx_top_ECO_RUN,repair,rel13_$(1))) RESULTS_DIR=$(REL13_ECO_DIR) \
	CORNERS=$(if $(filter setup,$(1)),slow,$(lastword $(subst _, ,$(1)))) ECO_STEP=$(1) \
	ECO_SDC=$(CURDIR)/constraints/gbx_top.$(if $(filter setup,$(1)),func,$(firstword $(subst _, ,$(1)))).sdc \
	ECO_REPLAY='$(call rel13_eco_changes,$(2))'

$(REL13_gbx_top_STAMPS)/eco.$(REL13_gbx_top_ECO_HASH): $(REL13_gbx_top_STAMPS)/synth.$(REL13_gbx_top_SYNTH_HASH) \
		$(REL12_STAMPS)/gbx_top/final.$(REL12_gbx_top_FINAL_HASH)
	rm -f $(addprefix $(REL13_gbx_top_STAMPS)/,$(addsuffix .*,eco final))
	rm -rf $(REL13_ECO_DIR)
	mkdir -p $(REL13_ECO_DIR)
	cp $(REL12_gbx_top_RESULTS)/5_route_pre_clock_nest.odb $(REL13_gbx_top_RESULTS)/5_route_release.odb
	cp $(REL12_gbx_top_RESULTS)/3_place.sdc $(REL12_gbx_top_RESULTS)/5_route.sdc $(REL13_gbx_top_RESULTS)/
	ln -s ../5_route_release.odb $(REL13_ECO_DIR)/5_route_pre_eco.odb
	$(call rel13_command,gbx_top,$(gbx_top_LAYOUT) run RUN_SCRIPT=$(CURDIR)/$(REL13_DIR)/eco_stale.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_rel13_stale) RESULTS_DIR=$(REL13_ECO_DIR) ECO_STEP=stale ECO_REPLAY=
	$(call rel13_eco_round,setup,stale)
	$(call rel13_eco_round,shift_slow,stale setup)
	$(call rel13_eco_round,shift_typical,stale setup shift_slow)
	$(call rel13_eco_round,shift_fast,stale setup shift_slow shift_typical)
	$(call rel13_eco_round,func_slow,stale setup shift_slow shift_typical shift_fast)
	$(call rel13_eco_round,func_typical,stale setup shift_slow shift_typical shift_fast func_slow)
	$(call rel13_eco_round,func_fast,stale setup shift_slow shift_typical shift_fast func_slow func_typical)
	$(call rel13_command,gbx_top,$(call gbx_top_ECO_RUN,route,rel13_route)) ECO_ROUTE_BASE=5_route_release.odb \
	  ECO_ROUTE_STEP=eco_route_rel13 ECO_REPLAY='$(call rel13_eco_changes,$(REL13_ECO_ROUNDS))'
	touch $@

# Final stage as the release's
$(REL13_gbx_top_STAMPS)/final.$(REL13_gbx_top_FINAL_HASH): $(REL13_gbx_top_STAMPS)/eco.$(REL13_gbx_top_ECO_HASH)
	rm -f $(REL13_gbx_top_STAMPS)/final.*
	$(call rel13_command,gbx_top,$(gbx_top_BEFORE_FINAL))
	$(REL13_gbx_top_LAYOUT) do-finish
	$(REL13_gbx_top_LAYOUT) do-gds
	touch $@

.PHONY: rel13-gbx_top-synth rel13-gbx_top-eco rel13-gbx_top-final
rel13-gbx_top-synth: $(REL13_gbx_top_STAMPS)/synth.$(REL13_gbx_top_SYNTH_HASH)
rel13-gbx_top-eco: $(REL13_gbx_top_STAMPS)/eco.$(REL13_gbx_top_ECO_HASH)
rel13-gbx_top-final: $(REL13_gbx_top_STAMPS)/final.$(REL13_gbx_top_FINAL_HASH)

# Release 1.2's partition under release 1.3's folder, for the checks that read both levels there
$(REL13_BUILD)/rx_port: | $(REL12_STAMPS)/rx_port/abstract.$(REL12_rx_port_ABSTRACT_HASH)
	mkdir -p $(REL13_BUILD)
	ln -sfn ../rel12/rx_port $@

# Both levels to GDS, the partition's views before the top
.PHONY: rel13-build
rel13-build: | $(REL13_BUILD)/rx_port
	$(MAKE) --no-print-directory rel12-rx_port-abstract
	$(MAKE) --no-print-directory rel13-gbx_top-final

# Sign-off of release 1.3
# The partition, release 1.2's layout with release 1.3's RTL around it in the
# testbench, is signed off and checked while the top is built. The top's
# sign-off starts only after both have ended, since its levels check reads the
# partition's verdict. Every step runs, even after a failure, and only the
# summary gives the exit status.
REL13_SUMMARY    := $(REL13_BUILD)/signoff-summary
REL13_CHECKS_SIM := $(REL13_BUILD)/checks_sim
REL13_DESIGN     := designs/gbx_top_rel13.json
REL13_OWN_CHECKS := $(addprefix rel13-own-,$(OWN_CHECKS))

.PHONY: rel13 rel13-partition rel13-own rel13-summary rel13-signoff-rx_port rel13-signoff-gbx_top $(REL13_OWN_CHECKS)
rel13: | $(REL13_BUILD)/rx_port
	$(MAKE) --no-print-directory rel12-rx_port-abstract rel13-rtl
	rm -rf $(REL13_SUMMARY)
	$(MAKE) --no-print-directory -j 2 rel13-partition rel13-gbx_top-final SIGNOFF_CORES=$(BESIDE_CORES)
	$(MAKE) --no-print-directory rel13-signoff-gbx_top
	$(MAKE) --no-print-directory rel13-own REL13_OWN_LIST='$(TOP_CHECKS)'
	$(MAKE) --no-print-directory rel13-summary

rel13-partition:
	$(MAKE) --no-print-directory rel13-signoff-rx_port
	$(MAKE) --no-print-directory rel13-own REL13_OWN_LIST='$(PARTITION_CHECKS)'

rel13-signoff-rx_port rel13-signoff-gbx_top $(REL13_OWN_CHECKS): SIGNOFF_SUMMARY = $(REL13_SUMMARY)
rel13-signoff-gbx_top: rel12-sdc
rel13-signoff-rx_port rel13-signoff-gbx_top: rel13-signoff-%: rel13-rtl
	$(call signoff_step,$*_rel13,signoff run signoff/$*_rel13.toml -j $(SIGNOFF_CORES) --record)

# Own checks on release 1.3's databases, the partition's first
REL13_OWN_LIST ?= $(OWN_CHECKS)
rel13-own: | $(REL13_BUILD)/rx_port
	for check in $(REL13_OWN_LIST); do \
	  $(MAKE) --no-print-directory rel13-own-$$check; \
	done

REL13_OWN_MAKE = $(MAKE) --no-print-directory -f scripts/own_checks.mk BUILD=$(REL13_BUILD) \
	RX_PORT_ODB=$(REL12_rx_port_RESULTS)/6_final.odb GBX_TOP_ODB=$(REL13_gbx_top_RESULTS)/6_final.odb GBX_TOP_FUNC_SDC=$(REL12_FUNC_SDC)

rel13-own-gbx_top-clock rel13-clock-bad: rel12-sdc
$(REL13_OWN_CHECKS) rel13-clock-bad: | $(REL13_BUILD)/rx_port

# The top's clock check seen to fail on a bad input, a copy of the final database
.PHONY: rel13-clock-bad
rel13-clock-bad:
	$(REL13_OWN_MAKE) check-gbx_top-clock-bad
$(addprefix rel13-own-,$(OWN_TIMING_CHECKS)): rel13-own-%:
	$(call signoff_step,$*,$(REL13_OWN_MAKE) check-$*)

# Flat timing on the sign-off extraction of both levels, which the sign-off steps write
rel13-own-flat_timing:
	$(call signoff_step,flat_timing,$(REL13_OWN_MAKE) \
	  PORT_NETLIST=$(BUILD)/signoff/rx_port_rel13/layout/final.v PORT_SPEF=$(BUILD)/signoff/rx_port_rel13/parasitics/CORNER.spef \
	  TOP_NETLIST=$(BUILD)/signoff/gbx_top_rel13/layout/final.v TOP_SPEF=$(BUILD)/signoff/gbx_top_rel13/parasitics/CORNER.spef \
	  FLAT_SOURCE='release 1.3 final netlists with the sign-off extraction of each corner' own-checks-flat)

rel13-own-scan_shift-rx_port rel13-own-scan_shift-gbx_top: rel13-own-scan_shift-%:
	$(call signoff_step,scan_shift-$*,python3 scripts/scan_shift.py --level $* --build $(REL13_BUILD) \
	  --work $(REL13_CHECKS_SIM)/scan/$* --partition-checks $(REL13_CHECKS_SIM)/scan)

rel13-own-four_state:
	$(call signoff_step,four_state,python3 scripts/four_state.py --build $(REL13_BUILD) \
	  --work $(REL13_CHECKS_SIM)/four_state)

rel13-own-idle_power:
	$(call signoff_step,idle_power,python3 scripts/idle_power.py --levels rx_port gbx_top --build $(REL13_BUILD) \
	  --design-json $(REL13_DESIGN) --work $(REL13_CHECKS_SIM)/power)

# Print one line per level and own check, and fail unless all passed or are open
rel13-summary:
	@python3 scripts/summary.py --title 'Release 1.3 sign-off' --folder $(REL13_SUMMARY) \
	  --levels rx_port_rel13 gbx_top_rel13 --checks $(OWN_CHECKS) --pending signoff/pending \
	  --pending-key gbx_top-clock=clock_tree \
	  --database 'gbx_top-clock=*/rel13/gbx_top/results/asap7/gbx_top/base/6_final.odb' \
	  --closing 'gbx_top-clock=clock_tree: gbx_top FAIL' \
	  --passes 'gbx_top-clock=$(TOP_CLOCK_PASSES)'

# Hand-off views of both levels, with the RTL they were built from
.PHONY: rel13-handoff
rel13-handoff: rel12-sdc | $(REL13_BUILD)/rx_port
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(REL13_BUILD)/handoff RX_PORT_VIEWS=$(REL12_PORT_VIEWS) \
	  rx_port_HANDOFF_SOURCE=$(REL12_rx_port_RESULTS) gbx_top_HANDOFF_SOURCE=$(REL13_gbx_top_RESULTS)
	cp $(REL12_FUNC_SDC) $(REL13_BUILD)/handoff/gbx_top/constraints/gbx_top.func.sdc
	rm -rf $(REL13_BUILD)/handoff/rtl
	cp -r $(REL13_BUILD)/rtl $(REL13_BUILD)/handoff/rtl

# Routed picture of the top, in build/rel13/gbx_top/pictures
.PHONY: rel13-picture
rel13-picture: rel13-gbx_top-final
	mkdir -p $(REL13_gbx_top_WORK)/pictures
	QT_QPA_PLATFORM=offscreen $(REL13_gbx_top_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl \
	  PICTURE_STAGE=6_final PICTURE_NAME=routed PICTURE_DIR=$(REL13_gbx_top_WORK)/pictures PICTURE_WIDTH=900 \
	  RUN_LOG_NAME_STEM=picture_routed OPENROAD_CMD="openroad -gui -no_init -threads $(gbx_top_CORES)"
