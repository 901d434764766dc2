# Tests and checks that CI runs

CI_DIR       := build/ci
CI_STEP_DIR  := $(CI_DIR)/steps
CI_LOG_DIR   := $(CI_DIR)/logs
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

# Steps, in the order of the summary
# The simulation steps read no layout, so they run beside the layout steps, on
# SIM_CORES cores of their own, while the layout steps keep NUM_CORES.
CI_SIM_STEPS    := lock model bench compact-bench misses seeds
CI_LAYOUT_STEPS := place checks views early compact floorplan
CI_ALL_STEPS    := $(CI_SIM_STEPS) $(CI_LAYOUT_STEPS)
CI_STEPS        ?= $(CI_ALL_STEPS)
SIM_CORES       ?= $(NUM_CORES)

ci_passed = $(addprefix $(CI_STEP_DIR)/,$(addsuffix .passed,$(1)))

# Steps that each step waits for
# A step starts once the steps whose results it reads have passed, and is not
# run when one of them failed. seeds runs the bench that misses builds.
$(call ci_passed,model bench compact-bench misses place): $(call ci_passed,lock)
$(call ci_passed,seeds): $(call ci_passed,misses)
$(call ci_passed,checks views floorplan): $(call ci_passed,place)
$(call ci_passed,early compact): $(call ci_passed,views)

# Copy the patched RTL once, before the steps that read it start side by side
$(call ci_passed,bench compact-bench misses place): | rel14-rtl

# Run every step that can run, then list each step's time and result
.PHONY: test
test:
	@rm -rf $(CI_STEP_DIR) $(CI_LOG_DIR) $(CI_DIR)/times.txt
	@mkdir -p $(CI_STEP_DIR) $(CI_LOG_DIR)
	@echo "test: steps $(CI_STEPS), layout on $(NUM_CORES) cores beside simulation on $(SIM_CORES)"
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_ALL_STEPS)) $(call ci_passed,$(CI_STEPS)) || status=$$?; \
	passed=0; failed=; skipped=; \
	for step in $(CI_ALL_STEPS) $(filter-out $(CI_ALL_STEPS),$(CI_STEPS)); do \
	  if [ -f $(CI_STEP_DIR)/$$step.time ]; then \
	    cat $(CI_STEP_DIR)/$$step.time >> $(CI_DIR)/times.txt; \
	    if [ -f $(CI_STEP_DIR)/$$step.passed ]; then passed=$$(( passed + 1 )); else failed="$$failed $$step"; fi; \
	  elif [[ " $(CI_STEPS) " == *" $$step "* ]]; then \
	    echo "$$step - not run" >> $(CI_DIR)/times.txt; \
	    skipped="$$skipped $$step"; \
	  fi; \
	done; \
	for step in $$failed; do \
	  echo "test: step $$step FAILED, log in $(CI_LOG_DIR)/$$step.log"; \
	done; \
	for step in $$skipped; do \
	  echo "test: step $$step NOT RUN, since a step or file that it waits for failed"; \
	done; \
	echo "$$passed passed, $$(echo $$failed | wc -w) failed, $$(echo $$skipped | wc -w) not run, in $$(( $$(date +%s) - start )) s"; \
	[ -z "$$failed$$skipped" ] && [ $$status -eq 0 ]

# Run one step, with its output in its own log and on the console behind the step's name
# The step's make gets neither the jobserver nor -k of the run above, since
# ORFS would then start a level's stages side by side and go on after a failed
# one.
CI_STEP_FLAGS = $(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))

$(CI_STEP_DIR)/%.passed:
	@echo "test: step $* started at $$(date +%T)"
	@start=$$(date +%s); \
	if MAKEFLAGS='$(CI_STEP_FLAGS)' $(MAKE) --no-print-directory -S ci-$* 2>&1 | tee $(CI_LOG_DIR)/$*.log | sed -u 's/^/$*: /'; then \
	  result=passed; \
	else \
	  result=failed; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$* $$seconds $$result" > $(CI_STEP_DIR)/$*.time; \
	if [ $$result = passed ]; then \
	  echo "test: step $* passed in $$seconds s"; \
	  touch $@; \
	else \
	  echo "test: step $* FAILED after $$seconds s"; \
	  exit 1; \
	fi

# Locked limit copies
.PHONY: ci-lock
ci-lock:
	signoff lock

# Reference model
.PHONY: ci-model
ci-model:
	python3 -m pytest -q -p no:cacheprovider model

# Testbench on release 1.4's RTL of both levels, each run in its own folder,
# side by side. The frozen RTL of releases 1.0 and 1.1 fails the testbench on
# the defects that releases 1.2 and 1.3 mend; compact-bench shows that on release 1.1's.
BENCH_CONFIGS := rx_port_rel14 gbx_top_rel14
BENCH_CORES   ?= $(shell echo $$(( ($(SIM_CORES) + 1) / 2 )))

.PHONY: ci-bench $(addprefix ci-bench-,$(BENCH_CONFIGS))
ci-bench: rel14-rtl
	$(MAKE) --no-print-directory -j $(words $(BENCH_CONFIGS)) $(addprefix ci-bench-,$(BENCH_CONFIGS))

$(addprefix ci-bench-,$(BENCH_CONFIGS)): ci-bench-%:
	signoff run signoff/$*.toml --only $(BENCH_CHECKS) --out $(CI_DIR)/$*_bench -j $(BENCH_CORES) 2>&1 | sed -u 's/^/$*: /'

# RTL testbench on release 1.4's RTL, for the runs outside sign-off's lists
# Built as sign-off builds its gate-level bench, and again only when a source is newer
MISSES_DIR  := $(CI_DIR)/misses
RTL_BENCH   := $(MISSES_DIR)/obj/bench
BENCH_FILES := sim/fakeregfile_32x46.sv sim/fakeregfile_64x64.sv scripts/power/ICGx1_ASAP7_75t_R.sv $(REL14_TOP_RTL) \
  tb/gbx_tb_pkg.sv tb/gbx_top_tb.sv

$(RTL_BENCH): $(BENCH_FILES) $(REL14_STAMPS)/rtl.$(REL14_RTL_HASH)
	rm -rf $(MISSES_DIR)/obj
	mkdir -p $(MISSES_DIR)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $(MISSES_DIR)/obj --cc --main --exe --top-module gbx_top_tb \
	  -o bench --x-initial unique --x-assign unique -I$(REL14_BUILD)/rtl/common -I$(REL14_BUILD)/rtl/gbx_top -I$(REL14_BUILD)/rtl/rx_port -Itb \
	  $(BENCH_FILES) > $(MISSES_DIR)/compile.log 2>&1 || { tail -n 20 $(MISSES_DIR)/compile.log; exit 1; }
	$(MAKE) -s -C $(MISSES_DIR)/obj -f Vgbx_top_tb.mk -j $(SIM_CORES) > $(MISSES_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(MISSES_DIR)/build.log; exit 1; }

# Listed misses
# Each is a run of the testbench that fails on the design as it stands, with the
# error that it must print. The step fails if a miss passes or fails otherwise,
# so that its listing is taken out once the design is fixed. Sign-off's runs
# leave them out, since it allows 12 runs and a failing run stops its coverage
# and mutant checks.
# Release 1.4 has none. The late_dev run was release 1.0's, which ECO 1 fixed.
MISSES :=

.PHONY: ci-misses
ci-misses: $(RTL_BENCH)
	@$(foreach test,$(MISSES),$(call run_miss,$(test),$($(test)_ERROR)))
	@echo "ci-misses: $(words $(MISSES)) listed misses fail as listed"

# Run one listed miss and expect its error
# $(1) test name, $(2) error text
define run_miss
echo "ci-misses: running +test=$(1)"; \
$(RTL_BENCH) +verilator+seed+1 +test=$(1) > $(MISSES_DIR)/$(1).log 2>&1; \
if grep -q '^BENCH PASS' $(MISSES_DIR)/$(1).log; then \
  echo "FAIL ci-misses: $(1) passes now; take it off the list of misses"; exit 1; \
fi; \
grep -q 'BENCH FAIL' $(MISSES_DIR)/$(1).log \
  || { echo "FAIL ci-misses: $(1) printed no verdict, see $(MISSES_DIR)/$(1).log"; exit 1; }; \
grep -q '$(2)' $(MISSES_DIR)/$(1).log \
  || { echo "FAIL ci-misses: $(1) failed without its listed error, see $(MISSES_DIR)/$(1).log"; exit 1; }; \
echo "ci-misses: $(1) fails as listed: $$(grep -m1 '$(2)' $(MISSES_DIR)/$(1).log)";
endef

# Seeds that once failed
# Sign-off's lists replay the idle seeds inside one run, which repeats their draws but not the
# phases of the clocks. Each seed therefore also runs here alone, and must pass.
SEED_RUNS := idle:2 idle:3 idle:4 idle:5

.PHONY: ci-seeds
ci-seeds: $(RTL_BENCH)
	@$(foreach run,$(SEED_RUNS),$(call run_seed,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run)))))
	@echo "ci-seeds: $(words $(SEED_RUNS)) runs pass"

# Run one test at one seed and expect it to pass
# $(1) test name, $(2) seed
define run_seed
echo "ci-seeds: running +test=$(1) +seed=$(2)"; \
$(RTL_BENCH) +verilator+seed+1 +test=$(1) +seed=$(2) > $(MISSES_DIR)/$(1)_seed_$(2).log 2>&1; \
tail -n 8 $(MISSES_DIR)/$(1)_seed_$(2).log | grep -q '^BENCH PASS' \
  || { echo "FAIL ci-seeds: $(1) at seed $(2), see $(MISSES_DIR)/$(1)_seed_$(2).log"; exit 1; };
endef

# Release 1.2's partition, which release 1.4 places, through placement
.PHONY: ci-place
ci-place:
	$(MAKE) --no-print-directory rel12-rx_port-place

# Post-placement checks of the partition
# CHECK_ODB and CHECK_SDC may name other inputs, so that the stage can be shown to fail on a faulty copy.
PLACED_ODB := $(REL12_rx_port_RESULTS)/3_place.odb
CHECK_ODB  ?= $(PLACED_ODB)
CHECK_SDC  ?= $(CURDIR)/$(rx_port_SDC)

# ORFS session on the placed partition, with logs under build/ci
CI_ORFS = $(MAKE) --no-print-directory -C $(CI_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(rx_port_CONFIG) WORK_HOME=$(CURDIR)/$(CI_DIR)/rx_port RESULTS_DIR=$(REL12_rx_port_RESULTS) \
	NUM_CORES=$(NUM_CORES) SDC_FILE=$(CURDIR)/$(rx_port_SDC) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: ci-checks
ci-checks:
	@test -f $(CHECK_ODB) || { echo "ci-checks: no database $(CHECK_ODB)"; exit 1; }
	@test -f $(CHECK_SDC) || { echo "ci-checks: no constraints $(CHECK_SDC)"; exit 1; }
	@mkdir -p $(CI_DIR)
	$(CI_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/checks.tcl RUN_LOG_NAME_STEM=checks \
	  CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SDC=$(abspath $(CHECK_SDC))

# Views of the placed partition
# The level's own partition views come from the routed partition, which CI does
# not build. The top is synthesized and judged against views of the placed
# partition instead, written by the same script from the same view constraints,
# one corner a session and the three sessions side by side.
PORT_VIEWS   := $(CI_DIR)/port_views
VIEW_CORNERS := slow typical fast

.PHONY: ci-views $(addprefix ci-views-,$(VIEW_CORNERS))
ci-views:
	$(MAKE) --no-print-directory -j $(words $(VIEW_CORNERS)) $(addprefix ci-views-,$(VIEW_CORNERS))

$(addprefix ci-views-,$(VIEW_CORNERS)): ci-views-%:
	$(CI_ORFS) SDC_FILE=$(CURDIR)/$(rx_port_VIEWS_SDC) \
	  run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	  CORNERS=$* ABSTRACT_LEF_CORNER=slow ABSTRACT_STAGE=3_place ABSTRACT_DIR=$(CURDIR)/$(PORT_VIEWS) \
	  2>&1 | sed -u 's/^/$*: /'

# Early sign-off of both levels of release 1.4
TOP_NETLIST := $(REL14_gbx_top_RESULTS)/1_2_yosys.v

.PHONY: ci-early
ci-early: rel12-sdc
	@test -f $(PORT_VIEWS)/rx_port.lef || { echo "ci-early: no partition views in $(PORT_VIEWS), run ci-views first"; exit 1; }
	signoff run signoff/rx_port_rel14.toml --early $(PLACED_ODB) --out $(CI_DIR)/rx_port_early -j $(NUM_CORES)
	$(MAKE) --no-print-directory rel14-gbx_top-synth REL12_PORT_VIEWS=$(CURDIR)/$(PORT_VIEWS)
	signoff run signoff/gbx_top_rel14.toml --early $(TOP_NETLIST) -D port_views=$(PORT_VIEWS) \
	  --out $(CI_DIR)/gbx_top_early -j $(NUM_CORES)

# Floorplan and scan targets of the placed partition
.PHONY: ci-floorplan
ci-floorplan:
	openroad -exit -no_init -no_splash -threads $(NUM_CORES) -python scripts/check_floorplan.py \
	  --odb $(PLACED_ODB) --config flow/rx_port/config.mk

# Derivative of the top through placement
# It is placed around the placed partition's views that ci-views writes, with
# the derivative's own scripts, then held to its outline, pins, macros, layers,
# scan chains and spare gates, and judged early.
CI_COMPACT      := $(CI_DIR)/compact
CI_COMPACT_ODB  := $(CURDIR)/$(CI_COMPACT)/results/asap7/gbx_top/base/3_place.odb
CI_COMPACT_ORFS  = $(subst $(COMPACT_WORK),$(CURDIR)/$(CI_COMPACT),$(subst $(ECO1_RX_VIEWS),$(CURDIR)/$(PORT_VIEWS),$(COMPACT_ORFS)))

.PHONY: ci-compact
ci-compact: compact-block
	@test -f $(PORT_VIEWS)/rx_port.lef || { echo "ci-compact: no partition views in $(PORT_VIEWS), run ci-views first"; exit 1; }
	mkdir -p $(CI_COMPACT)
	$(CI_COMPACT_ORFS) synth do-floorplan do-place
	$(call compact_check,$(PORT_VIEWS)/rx_port.lef,$(CI_COMPACT_ODB))
	signoff run signoff/gbx_top_compact.toml --early $(CI_COMPACT_ODB) -D port_views=$(PORT_VIEWS) \
	  --out $(CI_DIR)/gbx_top_compact_early -j $(NUM_CORES)

# Derivative's bench
# It runs the run list of release 1.1, which the derivative shares, on the RTL
# alone, so it is a simulation step.
.PHONY: ci-compact-bench
ci-compact-bench: eco1-rtl
	signoff run signoff/gbx_top_compact.toml --only lock,design,bench --out $(CI_DIR)/gbx_top_compact_bench -j $(BENCH_CORES)
