# Hand-off views of each level

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typical fast

# Partitions whose layout a level's GDS must contain
rx_port_PARTITIONS :=
gbx_top_PARTITIONS := rx_port

# Settings that a level's views need beyond its flow settings
rx_port_HANDOFF_SETTINGS :=
gbx_top_HANDOFF_SETTINGS :=

.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory rx_port-handoff
	$(MAKE) --no-print-directory gbx_top-handoff

# Views of one level
# $(1) level name
define level_handoff

$(1)_HANDOFF_SOURCE ?= $$($(1)_RESULTS)
$(1)_HANDOFF        := $(HANDOFF_DIR)/$(1)
$(1)_HANDOFF_CHAINS  = $$(foreach partition,$$($(1)_PARTITIONS),$$($$(partition)_HANDOFF)/$$(partition).chains.csv)
$(1)_HANDOFF_INPUTS  = $$(addprefix $$($(1)_HANDOFF_SOURCE)/6_final.,odb gds spef sdc) \
	$$(foreach partition,$$($(1)_PARTITIONS),$$($$(partition)_HANDOFF_SOURCE)/6_final.gds) \
	$$($(1)_HANDOFF_CHAINS) $$($(1)_VIEWS_SDC) constraints/$(1).func.sdc constraints/$(1).shift.sdc
$(1)_HANDOFF_VIEWS  := $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
	$(1).v $(1).pg.v $(1).chains.csv $(1).spef $(1).func.sdc $(1).shift.sdc \
	constraints/$(1).func.sdc constraints/$(1).shift.sdc

# ORFS session on the level's final database, logs kept with the hand-off
# The session runs in the hand-off's work folder, so that it writes nothing
# into a build folder that another build may be using.
$(1)_HANDOFF_RUN = $$(subst -C $$($(1)_WORK) ,-C $(HANDOFF_WORK)/$(1) ,$$($(1)_LAYOUT)) run \
	WORK_HOME=$(HANDOFF_WORK)/$(1) RESULTS_DIR=$$($(1)_HANDOFF_SOURCE) LOG_DIR=$(HANDOFF_WORK)/$(1) \
	HANDOFF_DIR=$$($(1)_HANDOFF) $$($(1)_HANDOFF_SETTINGS)

.PHONY: $(1)-handoff $(1)-handoff-check
# A source folder given on the command line is handed off as it stands, without building the level.
$(1)-handoff: $$(if $$(filter command line,$$(origin $(1)_HANDOFF_SOURCE)),,$(1)-final)
	@missing=0; \
	for input in $$($(1)_HANDOFF_INPUTS); do \
	  test -s $$$$input || { echo "$(1)-handoff: input $$$$input is missing or empty"; missing=1; }; \
	done; \
	test $$$$missing = 0
	rm -rf $$($(1)_HANDOFF) $(HANDOFF_WORK)/$(1)
	mkdir -p $$($(1)_HANDOFF)/constraints $(HANDOFF_WORK)/$(1)

# Merge the partitions' layout into the level's GDS where it is missing
	klayout -b -r scripts/handoff_gds.py -rd level_gds=$$($(1)_HANDOFF_SOURCE)/6_final.gds \
	  -rd partitions="$$(foreach partition,$$($(1)_PARTITIONS),$$(partition)=$$($$(partition)_HANDOFF_SOURCE)/6_final.gds)" \
	  -rd output=$$($(1)_HANDOFF)/$(1).gds

# Write LEF and Liberty, one corner a session
# The models are written from the views SDC where the level has one, so that
# rx_port's Liberty carries the shift clock path from scan_clk. Input drivers
# are taken out, since write_timing_model would count the clock port's driver
# into every arc. Every SDC of the level is stripped into the work folder, so
# that a relative source in the views SDC reads a stripped copy.
	for sdc in $(wildcard constraints/$(1).*.sdc); do \
	  sed '/^[[:space:]]*set_driving_cell/d' $$$$sdc > $(HANDOFF_WORK)/$(1)/$$$${sdc##*/}; \
	done
	test -s $(HANDOFF_WORK)/$(1)/$$(notdir $$($(1)_VIEWS_SDC))
	found=0; grep -Hn '^[^#]*set_driving_cell' $(HANDOFF_WORK)/$(1)/*.sdc || found=$$$$?; test $$$$found = 1
	for corner in $(HANDOFF_CORNERS); do \
	  $$($(1)_HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner \
	    SDC_FILE=$(HANDOFF_WORK)/$(1)/$$(notdir $$($(1)_VIEWS_SDC)) CORNERS=$$$$corner ABSTRACT_LEF_CORNER=slow \
	    ABSTRACT_STAGE=6_final ABSTRACT_DIR=$$($(1)_HANDOFF); \
	done

# Write the netlists, the chain list and the shift SDC at the slow corner
	$$($(1)_HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=views CORNERS=slow \
	  HANDOFF_SHIFT_SDC=$(CURDIR)/constraints/$(1).shift.sdc \
	  HANDOFF_PARTITION_CHAINS='$$(join $$(addsuffix =,$$($(1)_PARTITIONS)),$$($(1)_HANDOFF_CHAINS))'

# Copy the parasitics and constraints
# The kit's extraction rules hold one RC corner, so the flow's SPEF serves all three corners.
	cp $$($(1)_HANDOFF_SOURCE)/6_final.spef $$($(1)_HANDOFF)/$(1).spef
	cp $$($(1)_HANDOFF_SOURCE)/6_final.sdc $$($(1)_HANDOFF)/$(1).func.sdc
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $$($(1)_HANDOFF)/constraints/

	$$(MAKE) --no-print-directory $(1)-handoff-check

# Fail on any view that is missing or empty
$(1)-handoff-check:
	@missing=0; \
	for view in $$($(1)_HANDOFF_VIEWS); do \
	  if test -s $$($(1)_HANDOFF)/$$$$view; then \
	    echo "$(1)-handoff: $$$$view"; \
	  else \
	    echo "$(1)-handoff: $$$$view is missing or empty"; missing=1; \
	  fi; \
	done; \
	test $$$$missing = 0 && echo "$(1)-handoff: all views in $$($(1)_HANDOFF)"

endef

$(foreach level,rx_port gbx_top,$(eval $(call level_handoff,$(level))))
