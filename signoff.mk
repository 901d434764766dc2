# Full rebuild and sign-off of both levels, outside CI

SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-build signoff-rx_port signoff-gbx_top signoff-own
signoff: signoff-build signoff-rx_port signoff-gbx_top signoff-own

# Build both levels to GDS, the partition's views before the top
signoff-build:
	$(MAKE) --no-print-directory rx_port-final
	$(MAKE) --no-print-directory rx_port-abstract
	$(MAKE) --no-print-directory gbx_top-final

# Run the sign-off command at each level, every mode, the partition first
# A failing level does not stop the next, so that every figure is read.
signoff-rx_port:
	-signoff run signoff/rx_port.toml -j $(SIGNOFF_CORES)

signoff-gbx_top:
	-signoff run signoff/gbx_top.toml -j $(SIGNOFF_CORES)

# Run the project's own checks on the final databases
signoff-own:
	-$(MAKE) --no-print-directory -k -f scripts/own_checks.mk own-checks
	-python3 scripts/scan_shift.py --level rx_port
	-python3 scripts/scan_shift.py --level gbx_top
	-python3 scripts/four_state.py
	-python3 scripts/idle_power.py --levels rx_port gbx_top
