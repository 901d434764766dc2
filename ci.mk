# Tests and checks that CI runs

.PHONY: test
test:
	@echo "test: no steps yet"; exit 1
