# Full rebuild and sign-off of both levels, outside CI

SIGNOFF_CORES   ?= 8
# Thread count of each level's build stages, pinned, since a stage repeats
# exactly only at one thread count: rx_port at 8, as in runs 13 and 15, and the
# top at 12, which runs alone in its routing stages. The partition's sign-off
# runs beside the top's build with a few threads, so that the two keep to the
# machine's 15 cores.
rx_port_CORES   := 8
gbx_top_CORES   := 12
BESIDE_CORES    := 3
SIGNOFF_SUMMARY ?= $(BUILD)/signoff-summary
SIGNOFF_LEVELS  := rx_port gbx_top

# Own checks, in the order they run
PARTITION_CHECKS := rx_port-hold rx_port-cells rx_port-clock scan_shift-rx_port
TOP_CHECKS := gbx_top-hold gbx_top-cells gbx_top-channels gbx_top-clock flat_timing scan_shift-gbx_top four_state idle_power
OWN_TIMING_CHECKS := rx_port-hold rx_port-cells rx_port-clock gbx_top-hold gbx_top-cells gbx_top-channels gbx_top-clock
OWN_CHECKS := $(PARTITION_CHECKS) $(TOP_CHECKS)

.PHONY: signoff signoff-build signoff-partition signoff-own signoff-summary
.PHONY: $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(addprefix own-,$(OWN_CHECKS))

# The partition is signed off, and its own checks run, while the top is built.
# The top's sign-off starts only after both have ended, since its levels check
# reads the partition's verdict. Every step runs, even after a failure, so that
# all figures are read, and only the summary gives the exit status.
signoff:
	$(MAKE) --no-print-directory rx_port-final NUM_CORES=$(rx_port_CORES)
	$(MAKE) --no-print-directory rx_port-abstract NUM_CORES=$(rx_port_CORES)
	rm -rf $(SIGNOFF_SUMMARY)
	$(MAKE) --no-print-directory -j 2 signoff-partition gbx_top-final NUM_CORES=$(gbx_top_CORES) SIGNOFF_CORES=$(BESIDE_CORES)
	$(MAKE) --no-print-directory signoff-gbx_top
	$(MAKE) --no-print-directory signoff-own OWN_LIST='$(TOP_CHECKS)'
	$(MAKE) --no-print-directory signoff-summary

# Build both levels to GDS, the partition's views before the top
signoff-build:
	$(MAKE) --no-print-directory rx_port-final NUM_CORES=$(rx_port_CORES)
	$(MAKE) --no-print-directory rx_port-abstract NUM_CORES=$(rx_port_CORES)
	$(MAKE) --no-print-directory gbx_top-final NUM_CORES=$(gbx_top_CORES)

# Sign off the partition and run its own checks
signoff-partition:
	$(MAKE) --no-print-directory signoff-rx_port
	$(MAKE) --no-print-directory signoff-own OWN_LIST='$(PARTITION_CHECKS)'

# Run a step and keep its log, its exit status and its last line, without failing
# $(1) step name, $(2) command
define signoff_step
	mkdir -p $(SIGNOFF_SUMMARY)
	rm -f $(SIGNOFF_SUMMARY)/$(1).status $(SIGNOFF_SUMMARY)/$(1).verdict
	status=0; { $(2); } 2>&1 | tee $(SIGNOFF_SUMMARY)/$(1).log || status=$$?; \
	echo $$status > $(SIGNOFF_SUMMARY)/$(1).status; \
	grep -v '^[[:space:]]*$$' $(SIGNOFF_SUMMARY)/$(1).log | tail -n 1 > $(SIGNOFF_SUMMARY)/$(1).verdict || true
endef

# Sign-off command at one level. The run writes its figures to runs/signoff.csv,
# which the next run's record check compares against.
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	$(call signoff_step,$*,signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --record)

# Own checks on the final databases
# They run one at a time, the partition's first, because the top's clock check
# reads the frm_clk latency that the partition's clock check writes.
OWN_LIST ?= $(OWN_CHECKS)
signoff-own:
	for check in $(OWN_LIST); do \
	  $(MAKE) --no-print-directory own-$$check; \
	done

$(addprefix own-,$(OWN_TIMING_CHECKS)): own-%:
	$(call signoff_step,$*,$(MAKE) --no-print-directory -f scripts/own_checks.mk check-$*)

own-flat_timing:
	$(call signoff_step,flat_timing,$(MAKE) --no-print-directory -f scripts/own_checks.mk own-checks-flat)

own-scan_shift-rx_port own-scan_shift-gbx_top: own-scan_shift-%:
	$(call signoff_step,scan_shift-$*,python3 scripts/scan_shift.py --level $*)

own-four_state:
	$(call signoff_step,four_state,python3 scripts/four_state.py)

own-idle_power:
	$(call signoff_step,idle_power,python3 scripts/idle_power.py --levels rx_port gbx_top)

# Print one line per level and per own check, and fail unless all passed or are open
# The top's clock check may fail on rules that signoff/pending lists under
# clock_tree. Its log must then be of the top's final database, pass every
# other rule once and hold the script's closing line.
TOP_CLOCK_PASSES := dev_clk_insertion_listed dev_clk_skew frm_clk_skew_top frm_clk_insertion frm_clk_skew_placements frm_to_dev_skew \
	cfg_clk_skew frm_dev_crossing_skew scan_clk_skew

# Release 1.0's top, which release 1.1 places unchanged, misses scan_clk's
# skew in shift, and signoff/pending lists that miss under
# scan_clk_release_1_0: there the rule must fail and be listed, and every other
# rule must pass once. The four-state and idle power checks fail on release
# 1.0's netlists, and each may stand open when its one error line begins a row
# under its key.
RELEASE_1_0_CLOCK_PASSES := $(filter-out scan_clk_skew,$(TOP_CLOCK_PASSES))

signoff-summary:
	@python3 scripts/summary.py --title Sign-off --folder $(SIGNOFF_SUMMARY) \
	  --levels $(SIGNOFF_LEVELS) --checks $(OWN_CHECKS) --pending signoff/pending \
	  --pending-key 'gbx_top-clock=clock_tree scan_clk_release_1_0' \
	  --database 'gbx_top-clock=*/build/gbx_top/results/asap7/gbx_top/base/6_final.odb' \
	  --closing 'gbx_top-clock=clock_tree: gbx_top FAIL' \
	  --passes 'gbx_top-clock=$(RELEASE_1_0_CLOCK_PASSES)' \
	  --error-key four_state=four_state_release_1_0 --error-key idle_power=idle_power_release_1_0
