# Tests and checks that CI runs

CI_DIR       := build/ci
CI_STEPS     ?= lock model bench misses seeds place checks early compact floorplan
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

# Run the steps in order, stop at the first failure and keep each step's time
.PHONY: test
test:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/times.txt
	@passed=0; \
	for step in $(CI_STEPS); do \
	  echo "test: step $$step started at $$(date +%T)"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    seconds=$$(( $$(date +%s) - start )); \
	    echo "$$step $$seconds passed" >> $(CI_DIR)/times.txt; \
	    echo "test: step $$step passed in $$seconds s"; \
	    passed=$$(( passed + 1 )); \
	  else \
	    seconds=$$(( $$(date +%s) - start )); \
	    echo "$$step $$seconds failed" >> $(CI_DIR)/times.txt; \
	    echo "test: step $$step FAILED after $$seconds s"; \
	    echo "$$passed passed, 1 failed"; \
	    exit 1; \
	  fi; \
	done; \
	echo "$$passed passed, 0 failed"

# Locked limit copies
.PHONY: ci-lock
ci-lock:
	signoff lock

# Reference model
.PHONY: ci-model
ci-model:
	python3 -m pytest -q -p no:cacheprovider model

# Testbench on the RTL of both levels, release 1.0's and ECO 1's, each run in
# its own folder. A level's two configurations run side by side.
BENCH_CONFIGS := rx_port rx_port_eco1 gbx_top gbx_top_eco1
BENCH_CORES   ?= $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))

.PHONY: ci-bench $(addprefix ci-bench-,$(BENCH_CONFIGS))
ci-bench: eco1-rtl
	$(MAKE) --no-print-directory -j 2 ci-bench-rx_port ci-bench-rx_port_eco1
	$(MAKE) --no-print-directory -j 2 ci-bench-gbx_top ci-bench-gbx_top_eco1

$(addprefix ci-bench-,$(BENCH_CONFIGS)): ci-bench-%:
	signoff run signoff/$*.toml --only $(BENCH_CHECKS) --out $(CI_DIR)/$*_bench -j $(BENCH_CORES)

# RTL testbench for the runs outside sign-off's lists
# Built as sign-off builds its gate-level bench, and again only when a source is newer
MISSES_DIR  := $(CI_DIR)/misses
RTL_BENCH   := $(MISSES_DIR)/obj/bench
BENCH_FILES := sim/fakeregfile_32x46.sv sim/fakeregfile_64x64.sv scripts/power/ICGx1_ASAP7_75t_R.sv $(gbx_top_RTL) \
  tb/gbx_tb_pkg.sv tb/gbx_top_tb.sv

$(RTL_BENCH): $(BENCH_FILES)
	rm -rf $(MISSES_DIR)/obj
	mkdir -p $(MISSES_DIR)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $(MISSES_DIR)/obj --cc --main --exe --top-module gbx_top_tb \
	  -o bench --x-initial unique --x-assign unique -Irtl/common -Irtl/gbx_top -Irtl/rx_port -Itb \
	  $(BENCH_FILES) > $(MISSES_DIR)/compile.log 2>&1 || { tail -n 20 $(MISSES_DIR)/compile.log; exit 1; }
	$(MAKE) -s -C $(MISSES_DIR)/obj -f Vgbx_top_tb.mk -j $(NUM_CORES) > $(MISSES_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(MISSES_DIR)/build.log; exit 1; }

# Listed misses
# Each is a run of the testbench that fails on the design as it stands, with the
# error that it must print. The step fails if a miss passes or fails otherwise,
# so that its listing is taken out once the design is fixed. Sign-off's runs
# leave them out, since it allows 12 runs and a failing run stops its coverage
# and mutant checks.
MISSES     := late_dev
late_dev_ERROR := EXPT late bit set again after dev_rst_n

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

# Partition through placement
.PHONY: ci-place
ci-place:
	$(MAKE) --no-print-directory rx_port-place

# Post-placement checks of the partition
# CHECK_ODB and CHECK_SDC may name other inputs, so that the stage can be shown to fail on a faulty copy.
PLACED_ODB := $(rx_port_RESULTS)/3_place.odb
CHECK_ODB  ?= $(PLACED_ODB)
CHECK_SDC  ?= $(CURDIR)/$(rx_port_SDC)

# ORFS session on the placed partition, with logs under build/ci
CI_ORFS = $(MAKE) --no-print-directory -C $(CI_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(rx_port_CONFIG) WORK_HOME=$(CURDIR)/$(CI_DIR)/rx_port RESULTS_DIR=$(rx_port_RESULTS) \
	NUM_CORES=$(NUM_CORES) SDC_FILE=$(CURDIR)/$(rx_port_SDC) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: ci-checks
ci-checks:
	@test -f $(CHECK_ODB) || { echo "ci-checks: no database $(CHECK_ODB)"; exit 1; }
	@test -f $(CHECK_SDC) || { echo "ci-checks: no constraints $(CHECK_SDC)"; exit 1; }
	@mkdir -p $(CI_DIR)
	$(CI_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/checks.tcl RUN_LOG_NAME_STEM=checks \
	  CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SDC=$(abspath $(CHECK_SDC))

# Early sign-off of both levels
# The level's own partition views come from the routed partition, which CI does not build.
# The top is synthesized and judged against views of the placed partition instead, written by the same script
# from the same view constraints.
PORT_VIEWS := $(CI_DIR)/port_views
TOP_NETLIST := $(BUILD)/gbx_top/results/asap7/gbx_top/base/1_2_yosys.v

.PHONY: ci-early
ci-early:
	signoff run signoff/rx_port.toml --early $(PLACED_ODB) --out $(CI_DIR)/rx_port_early -j $(NUM_CORES)
	for corner in slow typical fast; do \
	  $(CI_ORFS) SDC_FILE=$(CURDIR)/$(rx_port_VIEWS_SDC) \
	    run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_LEF_CORNER=slow ABSTRACT_STAGE=3_place ABSTRACT_DIR=$(CURDIR)/$(PORT_VIEWS); \
	done
	$(MAKE) --no-print-directory gbx_top-synth RX_PORT_VIEWS=$(CURDIR)/$(PORT_VIEWS)
	signoff run signoff/gbx_top.toml --early $(TOP_NETLIST) -D port_views=$(PORT_VIEWS) \
	  --out $(CI_DIR)/gbx_top_early -j $(NUM_CORES)

# Floorplan and scan targets of the placed partition
.PHONY: ci-floorplan
ci-floorplan:
	$(MAKE) --no-print-directory rx_port-check

# Derivative of the top through placement
# It is placed around the placed partition's views that ci-early writes, with
# the derivative's own scripts, then held to its outline, pins, macros, layers,
# scan chains and spare gates, and judged early. Its bench runs the run list of
# release 1.1, which it shares.
CI_COMPACT      := $(CI_DIR)/compact
CI_COMPACT_ODB  := $(CURDIR)/$(CI_COMPACT)/results/asap7/gbx_top/base/3_place.odb
CI_COMPACT_ORFS  = $(subst $(COMPACT_WORK),$(CURDIR)/$(CI_COMPACT),$(subst $(ECO1_RX_VIEWS),$(CURDIR)/$(PORT_VIEWS),$(COMPACT_ORFS)))

.PHONY: ci-compact
ci-compact: compact-block
	@test -f $(PORT_VIEWS)/rx_port.lef || { echo "ci-compact: no partition views in $(PORT_VIEWS), run ci-early first"; exit 1; }
	mkdir -p $(CI_COMPACT)
	$(CI_COMPACT_ORFS) synth do-floorplan do-place
	$(call compact_check,$(PORT_VIEWS)/rx_port.lef,$(CI_COMPACT_ODB))
	signoff run signoff/gbx_top_compact.toml --early $(CI_COMPACT_ODB) -D port_views=$(PORT_VIEWS) \
	  --out $(CI_DIR)/gbx_top_compact_early -j $(NUM_CORES)
	signoff run signoff/gbx_top_compact.toml --only lock,design,bench --out $(CI_DIR)/gbx_top_compact_bench -j $(NUM_CORES)
