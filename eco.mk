# ECO 1 of release 1.0: port gate open during frm_rst_n
#
# Release 1.0's RTL, constraints and flow scripts stay as they are, and the
# level flows above still rebuild its databases. The ECO patches a copy of
# rtl/, synthesizes that copy for the equivalence check, and edits release
# 1.0's final rx_port database by script. The top keeps its database and takes
# the new partition views and GDS.

ECO1_DIR     := eco/eco1
ECO1_BUILD   := $(BUILD)/eco1
ECO1_STAMPS  := $(ECO1_BUILD)/stamps
ECO1_CORES   ?= 8

# A stamp names the hash of its inputs' hashes, which would be too long as a file name
short_hash = $(shell echo '$(1)' | sha1sum | cut -c1-24)

# Patched RTL
# designs/rx_port_eco1.json and designs/gbx_top_eco1.json name the files of this copy.
ECO1_RTL_SOURCES := $(sort $(wildcard rtl/*/*.sv))
ECO1_RTL_HASH    := $(call hash,$(ECO1_RTL_SOURCES) $(ECO1_DIR)/rtl.patch)
ECO1_RX_SOURCES   = $(shell python3 -c 'import json; print(" ".join("$(CURDIR)/" + f for f in json.load(open("designs/rx_port_eco1.json"))["files"]))')

$(ECO1_STAMPS)/rtl.$(ECO1_RTL_HASH):
	rm -rf $(ECO1_BUILD)/rtl $(ECO1_STAMPS)/rtl.*
	mkdir -p $(ECO1_BUILD) $(ECO1_STAMPS)
	cp -r rtl $(ECO1_BUILD)/rtl
	patch -p1 -d $(ECO1_BUILD) --no-backup-if-mismatch < $(ECO1_DIR)/rtl.patch
	touch $@

.PHONY: eco1-rtl
eco1-rtl: $(ECO1_STAMPS)/rtl.$(ECO1_RTL_HASH)

# Synthesis of the patched partition, for the equivalence check
ECO1_RX_SYNTH_WORK := $(ECO1_BUILD)/rx_port_synth
ECO1_RX_SYNTH_HASH := $(call short_hash,$(call hash,designs/rx_port_eco1.json $(rx_port_SDC) $(rx_port_CONFIG))$(ECO1_RTL_HASH))
ECO1_RX_SYNTH_ORFS  = $(subst $(rx_port_WORK),$(ECO1_RX_SYNTH_WORK),$(rx_port_ORFS))

$(ECO1_STAMPS)/rx_port_synth.$(ECO1_RX_SYNTH_HASH): $(ECO1_STAMPS)/rtl.$(ECO1_RTL_HASH)
	rm -rf $(ECO1_RX_SYNTH_WORK) $(ECO1_STAMPS)/rx_port_synth.*
	mkdir -p $(ECO1_RX_SYNTH_WORK)
	$(ECO1_RX_SYNTH_ORFS) NUM_CORES=$(ECO1_CORES) VERILOG_FILES='$(ECO1_RX_SOURCES)' synth
	touch $@

.PHONY: eco1-rx_port-synth
eco1-rx_port-synth: $(ECO1_STAMPS)/rx_port_synth.$(ECO1_RX_SYNTH_HASH)

# Partition: the scripted edit on release 1.0's final database, then the
# final report, the GDS and the views for the top, one corner a session
ECO1_RX_WORK    := $(ECO1_BUILD)/rx_port
ECO1_RX_RESULTS := $(ECO1_RX_WORK)/results/asap7/rx_port/base
ECO1_RX_VIEWS   := $(ECO1_RX_WORK)/abstract
ECO1_RX_LAYOUT   = $(subst $(rx_port_WORK),$(ECO1_RX_WORK),$(rx_port_LAYOUT)) NUM_CORES=$(ECO1_CORES)
ECO1_RX_HASH    := $(call short_hash,$(call hash,$(ECO1_DIR)/rx_port.tcl $(ECO1_DIR)/route_held.py flow/lib/abstract.tcl $(rx_port_VIEWS_SDC))$(rx_port_FINAL_HASH))

$(ECO1_STAMPS)/rx_port.$(ECO1_RX_HASH): $(rx_port_STAMPS)/final.$(rx_port_FINAL_HASH)
	rm -rf $(ECO1_RX_WORK) $(ECO1_STAMPS)/rx_port.* $(ECO1_STAMPS)/gbx_top.*
	mkdir -p $(ECO1_RX_RESULTS) $(ECO1_STAMPS)
	cp $(rx_port_RESULTS)/6_final.odb $(ECO1_RX_RESULTS)/5_route_release.odb
	cp $(rx_port_RESULTS)/6_final.sdc $(ECO1_RX_RESULTS)/5_route.sdc
	$(ECO1_RX_LAYOUT) run RUN_SCRIPT=$(CURDIR)/$(ECO1_DIR)/rx_port.tcl RUN_LOG_NAME_STEM=5_4_eco1 \
	  ECO_START=5_route_release.odb ECO_OR_MASTER=OR2x2_ASAP7_75t_L
	$(ECO1_RX_LAYOUT) run RUN_SCRIPT=$(CURDIR)/$(ECO1_DIR)/route_held.py RUN_LOG_NAME_STEM=5_5_eco1_route
	$(ECO1_RX_LAYOUT) do-finish
	$(ECO1_RX_LAYOUT) do-gds
	for corner in slow typical fast; do \
	  $(ECO1_RX_LAYOUT) SDC_FILE=$(CURDIR)/$(rx_port_VIEWS_SDC) \
	    run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_LEF_CORNER=slow ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(ECO1_RX_VIEWS) || exit 1; \
	done
	touch $@

.PHONY: eco1-rx_port
eco1-rx_port: $(ECO1_STAMPS)/rx_port.$(ECO1_RX_HASH)

# Top: release 1.0's final database with the partition's new views, then the
# final report and the GDS merged again with the new partition GDS
ECO1_TOP_WORK    := $(ECO1_BUILD)/gbx_top
ECO1_TOP_RESULTS := $(ECO1_TOP_WORK)/results/asap7/gbx_top/base
ECO1_TOP_LAYOUT   = $(subst $(gbx_top_WORK),$(ECO1_TOP_WORK),$(gbx_top_LAYOUT)) NUM_CORES=$(ECO1_CORES) \
	RX_PORT_VIEWS=$(ECO1_RX_VIEWS) ADDITIONAL_GDS=$(ECO1_RX_RESULTS)/6_final.gds
ECO1_TOP_HASH    := $(call short_hash,$(call hash,$(ECO1_DIR)/gbx_top.tcl)$(gbx_top_FINAL_HASH)$(ECO1_RX_HASH))

$(ECO1_STAMPS)/gbx_top.$(ECO1_TOP_HASH): $(gbx_top_STAMPS)/final.$(gbx_top_FINAL_HASH) $(ECO1_STAMPS)/rx_port.$(ECO1_RX_HASH)
	rm -rf $(ECO1_TOP_WORK) $(ECO1_STAMPS)/gbx_top.*
	mkdir -p $(ECO1_TOP_RESULTS)
	cp $(gbx_top_RESULTS)/6_final.odb $(ECO1_TOP_RESULTS)/5_route_release.odb
	cp $(gbx_top_RESULTS)/6_final.sdc $(ECO1_TOP_RESULTS)/5_route.sdc
	$(ECO1_TOP_LAYOUT) run RUN_SCRIPT=$(CURDIR)/$(ECO1_DIR)/gbx_top.tcl RUN_LOG_NAME_STEM=5_4_eco1 \
	  ECO_START=5_route_release.odb ECO_PORT_LEF=$(ECO1_RX_VIEWS)/rx_port.lef
	$(ECO1_TOP_LAYOUT) do-finish
	$(ECO1_TOP_LAYOUT) do-gds
	touch $@

.PHONY: eco1-gbx_top eco1-build
eco1-gbx_top: $(ECO1_STAMPS)/gbx_top.$(ECO1_TOP_HASH)

# Everything that the ECO's sign-off reads
eco1-build: eco1-rtl eco1-rx_port-synth eco1-rx_port eco1-gbx_top

# Sign-off of ECO 1
# The release's databases are built first where they are absent. The partition
# is signed off before the top, whose levels check reads its verdict. Every step
# runs, even after a failure, and only the summary gives the exit status.
ECO1_SUMMARY := $(ECO1_BUILD)/signoff-summary

.PHONY: eco eco1-signoff-rx_port eco1-signoff-gbx_top
eco:
	$(MAKE) --no-print-directory signoff-build
	$(MAKE) --no-print-directory eco1-build
	rm -rf $(ECO1_SUMMARY)
	$(MAKE) --no-print-directory eco1-signoff-rx_port
	$(MAKE) --no-print-directory eco1-top-same
	$(MAKE) --no-print-directory eco1-signoff-gbx_top
	$(MAKE) --no-print-directory eco1-own
	$(MAKE) --no-print-directory eco1-summary

eco1-signoff-rx_port eco1-signoff-gbx_top: SIGNOFF_SUMMARY := $(ECO1_SUMMARY)
eco1-signoff-rx_port eco1-signoff-gbx_top: eco1-signoff-%:
	$(call signoff_step,$*_eco1,signoff run signoff/$*_eco1.toml -j $(SIGNOFF_CORES) --record)

# The top's final database must be release 1.0's, byte for byte: the ECO
# changes only the partition's inside, and this comparison stands in for the
# frozen check that sign-off cannot make on a database equal to its start.
# RELEASE_TOP_ODB may name another database, to see the check fail.
RELEASE_TOP_ODB ?= $(gbx_top_RESULTS)/6_final.odb

.PHONY: eco1-top-same
eco1-top-same: SIGNOFF_SUMMARY := $(ECO1_SUMMARY)
eco1-top-same:
	$(call signoff_step,gbx_top_eco1-same,sh $(ECO1_DIR)/same_top.sh $(RELEASE_TOP_ODB) $(ECO1_TOP_RESULTS)/6_final.odb)

# Hand-off views of both levels from the ECO's databases
.PHONY: eco1-handoff
eco1-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(ECO1_BUILD)/handoff RX_PORT_VIEWS=$(ECO1_RX_VIEWS) \
	  rx_port_HANDOFF_SOURCE=$(ECO1_RX_RESULTS) gbx_top_HANDOFF_SOURCE=$(ECO1_TOP_RESULTS)

# Own checks on the ECO's databases
# They run the release's scripts on the ECO's build folder, one at a time and
# the partition's first, as signoff-own does. Every check runs, and only
# eco1-summary gives the exit status.
ECO1_CHECKS_SIM ?= $(ECO1_BUILD)/checks_sim
ECO1_OWN_LIST   ?= $(OWN_CHECKS)
ECO1_LEVELS     := rx_port_eco1 gbx_top_eco1
ECO1_DESIGN     := designs/gbx_top_eco1.json
ECO1_OWN_CHECKS := $(addprefix eco1-own-,$(OWN_CHECKS))

.PHONY: eco1-own eco1-summary $(ECO1_OWN_CHECKS)

eco1-own:
	for check in $(ECO1_OWN_LIST); do \
	  $(MAKE) --no-print-directory eco1-own-$$check; \
	done

# Keep the logs in the ECO's summary folder
$(ECO1_OWN_CHECKS): SIGNOFF_SUMMARY = $(ECO1_SUMMARY)

# Timing and layout checks
# Each level's final database is pinned, so that no check falls back to an
# earlier stage of the ECO. The sub-make is named through a variable, so that
# make -n only prints these steps instead of running them to write their logs.
ECO1_OWN_MAKE = $(MAKE) --no-print-directory -f scripts/own_checks.mk BUILD=$(ECO1_BUILD) \
	RX_PORT_ODB=$(ECO1_RX_RESULTS)/6_final.odb GBX_TOP_ODB=$(ECO1_TOP_RESULTS)/6_final.odb

$(addprefix eco1-own-,$(OWN_TIMING_CHECKS)): eco1-own-%:
	$(call signoff_step,$*,$(ECO1_OWN_MAKE) check-$*)

# Flat timing views of the ECO
# The ECO's sign-off runs write their extraction under the release's sign-off
# folder, which own_checks.mk does not look for below BUILD, so the views are
# chosen here: that extraction when it is newer than the ECO's final database
# at both levels, else the flow's final netlist and SPEF.
ECO1_SIGNOFF_OUT := $(BUILD)/signoff
ECO1_CORNERS     := slow typical fast

# Sign-off extraction of an ECO level, if newer than its final database
# $(1) sign-off run name, $(2) the level's final database prefix
eco1_signoff_views = $(and $(filter 3,$(words $(wildcard $(foreach corner,$(ECO1_CORNERS),$(ECO1_SIGNOFF_OUT)/$(1)/parasitics/$(corner).spef)))), \
  $(shell test -f $(2).odb && find $(ECO1_SIGNOFF_OUT)/$(1)/layout/final.v -newer $(2).odb 2>/dev/null),yes)

ECO1_FLAT_FROM_SIGNOFF = $(filter yesyes,$(call eco1_signoff_views,rx_port_eco1,$(ECO1_RX_RESULTS)/6_final)$(call eco1_signoff_views,gbx_top_eco1,$(ECO1_TOP_RESULTS)/6_final))
ECO1_FLAT_SIGNOFF_VIEWS := \
	PORT_NETLIST=$(ECO1_SIGNOFF_OUT)/rx_port_eco1/layout/final.v PORT_SPEF=$(ECO1_SIGNOFF_OUT)/rx_port_eco1/parasitics/CORNER.spef \
	TOP_NETLIST=$(ECO1_SIGNOFF_OUT)/gbx_top_eco1/layout/final.v TOP_SPEF=$(ECO1_SIGNOFF_OUT)/gbx_top_eco1/parasitics/CORNER.spef \
	FLAT_SOURCE='ECO 1 final netlists, sign-off extraction of each corner'
ECO1_FLAT_FINAL_VIEWS := \
	PORT_NETLIST=$(ECO1_RX_RESULTS)/6_final.v PORT_SPEF=$(ECO1_RX_RESULTS)/6_final.spef \
	TOP_NETLIST=$(ECO1_TOP_RESULTS)/6_final.v TOP_SPEF=$(ECO1_TOP_RESULTS)/6_final.spef \
	FLAT_SOURCE="ECO 1 final netlists, the flow's one SPEF at every corner"
ECO1_FLAT_VIEWS = $(if $(ECO1_FLAT_FROM_SIGNOFF),$(ECO1_FLAT_SIGNOFF_VIEWS),$(ECO1_FLAT_FINAL_VIEWS))

eco1-own-flat_timing:
	$(call signoff_step,flat_timing,$(ECO1_OWN_MAKE) $(ECO1_FLAT_VIEWS) own-checks-flat)

# Simulation checks on the ECO's netlists and patched RTL
eco1-own-scan_shift-rx_port eco1-own-scan_shift-gbx_top: eco1-own-scan_shift-%:
	$(call signoff_step,scan_shift-$*,python3 scripts/scan_shift.py --level $* --build $(ECO1_BUILD) \
	  --work $(ECO1_CHECKS_SIM)/scan/$* --partition-checks $(ECO1_CHECKS_SIM)/scan)

eco1-own-four_state:
	$(call signoff_step,four_state,python3 scripts/four_state.py --build $(ECO1_BUILD) \
	  --work $(ECO1_CHECKS_SIM)/four_state)

eco1-own-idle_power:
	$(call signoff_step,idle_power,python3 scripts/idle_power.py --levels rx_port gbx_top --build $(ECO1_BUILD) \
	  --design-json $(ECO1_DESIGN) --work $(ECO1_CHECKS_SIM)/power)

# Print one line per ECO level, the database comparison and each own check
# The top's clock, four-state and idle power checks may stand open as at
# release 1.0's sign-off, on the ECO's databases.
eco1-summary:
	@python3 scripts/summary.py --title 'ECO 1 sign-off' --folder $(ECO1_SUMMARY) \
	  --levels $(ECO1_LEVELS) --steps gbx_top_eco1-same --checks $(OWN_CHECKS) --pending signoff/pending \
	  --pending-key 'gbx_top-clock=clock_tree scan_clk_release_1_0' \
	  --database 'gbx_top-clock=*/eco1/gbx_top/results/asap7/gbx_top/base/6_final.odb' \
	  --closing 'gbx_top-clock=clock_tree: gbx_top FAIL' \
	  --passes 'gbx_top-clock=$(RELEASE_1_0_CLOCK_PASSES)' \
	  --error-key four_state=four_state_release_1_0 --error-key idle_power=idle_power_release_1_0
