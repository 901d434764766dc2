# Quandong-GBX build

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 4
BUILD      := $(CURDIR)/build
export FLOW_HOME

# Platform list plus DFFHQx4, which has no scan twin. It must be given on the
# command line because the platform sets DONT_USE_CELLS again after the design.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# After placement, HB1xp67 is freed for hold repair. The list spells out the
# platform's *xp* cells without it, since the patterns have no exclusion.
LAYOUT_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* HB2xp*_ASAP7* HB3xp*_ASAP7* HB4xp*_ASAP7* \
  INVxp*_ASAP7* MAJIxp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*

LEVELS := rx_port
LEVELS += $(if $(wildcard flow/gbx_top/config.mk),gbx_top)

# gbx_top is placed around rx_port's routed views, which its stages depend on
RX_PORT_VIEWS ?= $(BUILD)/rx_port/abstract
gbx_top_INPUTS := $(wildcard $(RX_PORT_VIEWS)/rx_port.lef $(RX_PORT_VIEWS)/rx_port_*.lib)

# gbx_top repairs hold after the tree in a session with the fast corner alone,
# then the shift paths' hold on the shift constraints
gbx_top_AFTER_CTS = $(gbx_top_LAYOUT) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/gbx_top/hold_fast.tcl \
	RUN_LOG_NAME_STEM=4_2_hold_fast && \
	$(gbx_top_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/gbx_top/hold_shift.tcl RUN_LOG_NAME_STEM=4_3_hold_shift
gbx_top_CTS_INPUTS := constraints/gbx_top.shift.sdc

# gbx_top closes the last violations on the routed database: the clock branches
# balanced on the extracted wires at the slow corner, setup and slew at the slow
# corner, then hold and slew in both modes at the slow, typical and fast corners,
# each round in a session of its own on the changes of the rounds before, then
# one incremental route. The func rounds come last, so that their hold repair
# guards func setup after every shift buffer is in.
gbx_top_ECO_HOLD_ROUNDS := shift_slow shift_typical shift_fast func_slow func_typical func_fast
gbx_top_ECO_RUN = $(gbx_top_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/gbx_top/eco_$(1).tcl RUN_LOG_NAME_STEM=5_4_eco_$(2)
gbx_top_ECO_CHANGES = $(foreach step,$(1),$(gbx_top_RESULTS)/eco_$(step).tcl)
gbx_top_ECO_HOLD = $(call gbx_top_ECO_RUN,repair,$(1)) CORNERS=$(lastword $(subst _, ,$(1))) ECO_STEP=$(1) \
	ECO_SDC=$(CURDIR)/constraints/gbx_top.$(firstword $(subst _, ,$(1))).sdc ECO_REPLAY='$(call gbx_top_ECO_CHANGES,$(2))'
gbx_top_ECO = cp $(gbx_top_RESULTS)/5_route.odb $(gbx_top_RESULTS)/5_route_pre_eco.odb && \
	$(call gbx_top_ECO_RUN,repair,clock) CORNERS=slow ECO_STEP=clock ECO_SDC=$(CURDIR)/constraints/gbx_top.func.sdc \
	  ECO_REPLAY= && \
	$(call gbx_top_ECO_RUN,repair,setup) CORNERS=slow ECO_STEP=setup ECO_SDC=$(CURDIR)/constraints/gbx_top.func.sdc \
	  ECO_REPLAY='$(call gbx_top_ECO_CHANGES,clock)' && \
	$(call gbx_top_ECO_HOLD,shift_slow,clock setup) && \
	$(call gbx_top_ECO_HOLD,shift_typical,clock setup shift_slow) && \
	$(call gbx_top_ECO_HOLD,shift_fast,clock setup shift_slow shift_typical) && \
	$(call gbx_top_ECO_HOLD,func_slow,clock setup shift_slow shift_typical shift_fast) && \
	$(call gbx_top_ECO_HOLD,func_typical,clock setup shift_slow shift_typical shift_fast func_slow) && \
	$(call gbx_top_ECO_HOLD,func_fast,clock setup shift_slow shift_typical shift_fast func_slow func_typical) && \
	$(call gbx_top_ECO_RUN,route,route) ECO_ROUTE_BASE=5_route_pre_eco.odb ECO_ROUTE_STEP=eco_route \
	  ECO_REPLAY='$(call gbx_top_ECO_CHANGES,clock setup $(gbx_top_ECO_HOLD_ROUNDS))' && \
	cp $(gbx_top_RESULTS)/5_route.odb $(gbx_top_RESULTS)/5_route_eco.odb

# Then it mends the nets near or over the slew limit on their extracted wires.
# Each round reads every corner in a session of its own, side by side, mends on
# the slow corner's extraction, and routes the changes. A last reading gives the
# result.
gbx_top_MEND_ROUNDS := 1 2
gbx_top_MEND_CORNERS := slow typical fast
gbx_top_MEND_STEP = $(gbx_top_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/gbx_top/mend_slew.tcl \
	RUN_LOG_NAME_STEM=5_5_$(1)_$(2) CORNERS=$(2) ECO_STEP=$(1) ECO_MEND_PART=$(3) \
	ECO_MEND_CORNERS='$(gbx_top_MEND_CORNERS)' ECO_SDC=$(CURDIR)/constraints/gbx_top.func.sdc
gbx_top_MEND_READ = pids=; \
	for corner in $(gbx_top_MEND_CORNERS); do \
	  $(call gbx_top_MEND_STEP,$(1),$$corner,read) NUM_CORES=4 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done
gbx_top_MEND = cp $(gbx_top_RESULTS)/5_route_eco.odb $(gbx_top_RESULTS)/5_route.odb && \
	for round in $(gbx_top_MEND_ROUNDS); do \
	  cp $(gbx_top_RESULTS)/5_route.odb $(gbx_top_RESULTS)/5_route_mend_$${round}.odb || exit 1; \
	  $(call gbx_top_MEND_READ,mend_$${round}); \
	  $(call gbx_top_MEND_STEP,mend_$${round},slow,mend) || exit 1; \
	  if [ ! -f $(gbx_top_RESULTS)/eco_mend_$${round}.tcl ]; then \
	    break; \
	  fi; \
	  $(call gbx_top_ECO_RUN,route,route_mend_$${round}) ECO_ROUTE_BASE=5_route_mend_$${round}.odb \
	    ECO_ROUTE_STEP=eco_route_mend_$${round} ECO_REPLAY=$(gbx_top_RESULTS)/eco_mend_$${round}.tcl || exit 1; \
	done && \
	$(call gbx_top_MEND_READ,mend_final)

# Before its final stage, gbx_top takes out the clock steps that a nested branch
# got twice in the ECO's clock round, on the routed wires at SS, and routes that
# change. Then it ties the supply pins that late stages left on no net (the scan
# trees' dont_touch buffers), without changing a shape.
gbx_top_BEFORE_FINAL = cp $(gbx_top_RESULTS)/5_route.odb $(gbx_top_RESULTS)/5_route_pre_clock_nest.odb && \
	$(gbx_top_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/gbx_top/final_clock_nest.tcl RUN_LOG_NAME_STEM=5_6_final_clock_nest \
	  CORNERS=slow ECO_STEP=clock_nest ECO_SDC=$(CURDIR)/constraints/gbx_top.func.sdc && \
	if [ -f $(gbx_top_RESULTS)/eco_clock_nest.tcl ]; then \
	  $(call gbx_top_ECO_RUN,route,route_clock_nest) ECO_ROUTE_BASE=5_route_pre_clock_nest.odb \
	    ECO_ROUTE_STEP=eco_route_clock_nest ECO_REPLAY=$(gbx_top_RESULTS)/eco_clock_nest.tcl || exit 1; \
	fi && \
	$(gbx_top_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/gbx_top/final_supplies.tcl RUN_LOG_NAME_STEM=5_6_final_supplies

# Content hash of a file list, names included, and of the settings made here
# Names are taken relative to the checkout, so that a clean checkout elsewhere
# with build/ linked to the same folder finds its stages up to date.
SETTINGS_HASH := $(shell echo '$(DONT_USE)' | sha1sum | cut -c1-8)
hash = $(shell cd $(CURDIR) && sha1sum $(sort $(patsubst $(CURDIR)/%,%,$(1))) | sha1sum | cut -c1-16)$(SETTINGS_HASH)

.PHONY: help
help:
	@echo "Targets for each level L in: $(LEVELS)"
	@echo "  L-synth L-place L-cts L-route L-final   ORFS stages, redone when their inputs change"
	@echo "  L-abstract                                routed LEF and Liberty per corner"
	@echo "  L-picture                                 routed layout picture in build/L/pictures"
	@echo "  L-clean                                   remove the level's build folder"
	@echo "  rx_port-check                             floorplan and scan targets of the placed partition"
	@echo "  signoff, handoff                          sign-off summary of both levels; views for integration in build/handoff"

# Flow of one level
# $(1) level name
define level_flow

$(1)_CONFIG   := $(CURDIR)/flow/$(1)/config.mk
$(1)_SDC      ?= constraints/$(1).func.sdc
$(1)_VIEWS_SDC ?= $$(or $$(wildcard constraints/$(1).views.sdc),$$($(1)_SDC))
$(1)_WORK     := $(BUILD)/$(1)
$(1)_RESULTS  := $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_STAMPS   := $$($(1)_WORK)/stamps
$(1)_RTL      := $$(shell python3 flow/scripts/rtl_files.py $(CURDIR) $(1))
$(1)_SCRIPTS  := $$(wildcard flow/lib/*.tcl flow/scripts/* flow/$(1)/*)
# Clock tree and ECO scripts start their own stages, so that editing them keeps the placement
$(1)_CTS_SCRIPTS := $$(wildcard flow/$(1)/layout.mk flow/$(1)/*cts*.tcl flow/$(1)/clock_*.tcl flow/$(1)/*hold*.tcl flow/$(1)/changes.tcl)
$(1)_ECO_SCRIPTS := $$(wildcard flow/$(1)/eco_*.tcl)
$(1)_MEND_SCRIPTS := $$(wildcard flow/$(1)/mend_*.tcl)
$(1)_FINAL_SCRIPTS := $$(wildcard flow/$(1)/final_*.tcl)
$(1)_PLACE_SCRIPTS := $$(filter-out $$($(1)_CTS_SCRIPTS) $$($(1)_ECO_SCRIPTS) $$($(1)_MEND_SCRIPTS) $$($(1)_FINAL_SCRIPTS),$$($(1)_SCRIPTS))

$(1)_ORFS = $$(MAKE) --no-print-directory -C $$($(1)_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_WORK) NUM_CORES=$(NUM_CORES) \
	SDC_FILE=$(CURDIR)/$$($(1)_SDC) DONT_USE_CELLS='$(DONT_USE)'
$(1)_LAYOUT = $$(subst '$(DONT_USE)','$(LAYOUT_DONT_USE)',$$($(1)_ORFS))

# Each stamp is named by the hash of its inputs and the stamp before it
$(1)_SYNTH_HASH := $$(call hash,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_CONFIG) flow/scripts/rtl_files.py)
$(1)_PLACE_HASH := $$(call hash,$$($(1)_PLACE_SCRIPTS) $$($(1)_SDC) $$($(1)_INPUTS))$$($(1)_SYNTH_HASH)
$(1)_CTS_HASH   := $$(call hash,$$($(1)_CTS_SCRIPTS) $$($(1)_CTS_INPUTS))$$(shell echo '$(LAYOUT_DONT_USE)' | sha1sum | cut -c1-8)$$($(1)_PLACE_HASH)
$(1)_ROUTE_HASH := $$($(1)_CTS_HASH)
$(1)_ECO_HASH   := $$(if $$($(1)_ECO_SCRIPTS),$$(call hash,$$($(1)_ECO_SCRIPTS)))$$($(1)_ROUTE_HASH)
$(1)_MEND_HASH  := $$(if $$($(1)_MEND_SCRIPTS),$$(call hash,$$($(1)_MEND_SCRIPTS)))$$($(1)_ECO_HASH)
$(1)_FINAL_HASH := $$(if $$($(1)_FINAL_SCRIPTS),$$(call hash,$$($(1)_FINAL_SCRIPTS)))$$($(1)_MEND_HASH)

$$($(1)_STAMPS)/synth.$$($(1)_SYNTH_HASH):
	@test -f $$($(1)_SDC) || { echo "$(1): constraints $$($(1)_SDC) not found"; exit 1; }
	@test -n "$$($(1)_RTL)" || { echo "$(1): no RTL sources"; exit 1; }
	rm -rf $$($(1)_STAMPS)
	mkdir -p $$($(1)_STAMPS)
	$$($(1)_ORFS) clean_synth synth
	touch $$@

$$($(1)_STAMPS)/place.$$($(1)_PLACE_HASH): $$($(1)_STAMPS)/synth.$$($(1)_SYNTH_HASH)
	rm -f $$($(1)_STAMPS)/place.* $$($(1)_STAMPS)/cts.* $$($(1)_STAMPS)/route.* $$($(1)_STAMPS)/eco.* $$($(1)_STAMPS)/mend.* $$($(1)_STAMPS)/final.*
	$$($(1)_ORFS) do-floorplan do-place
	touch $$@

$$($(1)_STAMPS)/cts.$$($(1)_CTS_HASH): $$($(1)_STAMPS)/place.$$($(1)_PLACE_HASH)
	rm -f $$($(1)_STAMPS)/cts.* $$($(1)_STAMPS)/route.* $$($(1)_STAMPS)/eco.* $$($(1)_STAMPS)/mend.* $$($(1)_STAMPS)/final.*
	$$($(1)_LAYOUT) do-cts
	$$($(1)_AFTER_CTS)
	touch $$@

$$($(1)_STAMPS)/route.$$($(1)_ROUTE_HASH): $$($(1)_STAMPS)/cts.$$($(1)_CTS_HASH)
	rm -f $$($(1)_STAMPS)/route.* $$($(1)_STAMPS)/eco.* $$($(1)_STAMPS)/mend.* $$($(1)_STAMPS)/final.*
	$$($(1)_LAYOUT) do-route
	touch $$@

# A level with an ECO repairs the routed database in a stage of its own
$$($(1)_STAMPS)/eco.$$($(1)_ECO_HASH): $$($(1)_STAMPS)/route.$$($(1)_ROUTE_HASH)
	rm -f $$($(1)_STAMPS)/eco.* $$($(1)_STAMPS)/mend.* $$($(1)_STAMPS)/final.*
	$$($(1)_ECO)
	touch $$@

# and mends the routed result in another
$$($(1)_STAMPS)/mend.$$($(1)_MEND_HASH): $$($(1)_STAMPS)/eco.$$($(1)_ECO_HASH)
	rm -f $$($(1)_STAMPS)/mend.* $$($(1)_STAMPS)/final.*
	$$($(1)_MEND)
	touch $$@

$(1)_ROUTED = $$(if $$($(1)_MEND),$$($(1)_STAMPS)/mend.$$($(1)_MEND_HASH),$$(if $$($(1)_ECO),$$($(1)_STAMPS)/eco.$$($(1)_ECO_HASH),$$($(1)_STAMPS)/route.$$($(1)_ROUTE_HASH)))

$$($(1)_STAMPS)/final.$$($(1)_FINAL_HASH): $$($(1)_ROUTED)
	rm -f $$($(1)_STAMPS)/final.*
	$$($(1)_BEFORE_FINAL)
	$$($(1)_LAYOUT) do-finish
	$$($(1)_LAYOUT) do-gds
	touch $$@

.PHONY: $(1)-synth $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-abstract $(1)-clean
$(1)-synth: $$($(1)_STAMPS)/synth.$$($(1)_SYNTH_HASH)
$(1)-place: $$($(1)_STAMPS)/place.$$($(1)_PLACE_HASH)
$(1)-cts: $$($(1)_STAMPS)/cts.$$($(1)_CTS_HASH)
$(1)-route: $$($(1)_STAMPS)/route.$$($(1)_ROUTE_HASH)
$(1)-final: $$($(1)_STAMPS)/final.$$($(1)_FINAL_HASH)

# Views for the level above, from the routed level, one corner a session, with
# the level's view constraints where it has them. They are written again only
# when the routed level or their script changes, since write_timing_model may
# order a pin's arcs differently from one session to the next, and the level
# above hashes the views' content.
$(1)_ABSTRACT_HASH := $$(call hash,flow/lib/abstract.tcl $$($(1)_VIEWS_SDC))$$($(1)_FINAL_HASH)

$$($(1)_STAMPS)/abstract.$$($(1)_ABSTRACT_HASH): $$($(1)_STAMPS)/final.$$($(1)_FINAL_HASH)
	rm -f $$($(1)_STAMPS)/abstract.*
	for corner in slow typical fast; do \
	  $$($(1)_LAYOUT) SDC_FILE=$(CURDIR)/$$($(1)_VIEWS_SDC) \
	    run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner \
	    CORNERS=$$$$corner ABSTRACT_LEF_CORNER=slow ABSTRACT_STAGE=6_final ABSTRACT_DIR=$$($(1)_WORK)/abstract; \
	done
	touch $$@

$(1)-abstract: $$($(1)_STAMPS)/abstract.$$($(1)_ABSTRACT_HASH)

$(1)-clean:
	rm -rf $$($(1)_WORK)

endef

$(foreach level,$(LEVELS),$(eval $(call level_flow,$(level))))

# Save a picture of one stage of a level from an offscreen GUI session, since
# display controls work only there
# $(1) level, $(2) stage, $(3) picture name
level_picture = mkdir -p $($(1)_WORK)/pictures && \
	QT_QPA_PLATFORM=offscreen $($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl \
		PICTURE_STAGE=$(2) PICTURE_NAME=$(3) PICTURE_DIR=$($(1)_WORK)/pictures PICTURE_WIDTH=$(or $($(1)_PICTURE_WIDTH),900) \
		RUN_LOG_NAME_STEM=picture_$(3) OPENROAD_CMD="openroad -gui -no_init -threads $(NUM_CORES)"

# Routed picture of each level, in build/LEVEL/pictures
rx_port_PICTURE_WIDTH := 360
.PHONY: $(addsuffix -picture,$(LEVELS))
$(addsuffix -picture,$(LEVELS)): %-picture: %-final
	$(call level_picture,$*,6_final,routed)

# Floorplan and scan targets of the placed partition
.PHONY: rx_port-check
rx_port-check: rx_port-place
	openroad -exit -no_init -no_splash -threads $(NUM_CORES) -python scripts/check_floorplan.py \
	  --odb $(rx_port_RESULTS)/3_place.odb --config flow/rx_port/config.mk

# Reports of the top beyond the level flow
include flow/gbx_top/Makefile.inc

# Full rebuild and sign-off, outside CI
include signoff.mk

# Hand-off views of both levels
include handoff.mk

# ECO 1 of release 1.0
include eco.mk

# Derivative of the top in a smaller outline
include compact.mk

# Release 1.2, both levels laid out again with the mends
include rel12.mk

# Release 1.3
include rel13.mk

# Release 1.4, the partition tree fed from the divider and the clock branches aimed again
include rel14.mk

# Tests and checks that CI runs
include ci.mk
