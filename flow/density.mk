# Density check

LAYOUT_DIR ?= build/layout
DENSITY_STAGE ?= 14_metal_fill
DENSITY_DIR ?= build/density
DENSITY_THREADS ?= 4
DENSITY_TIMEOUT ?= 7200
DENSITY_TOP ?= nnt_slice
DENSITY_DIE ?= 3120.96 1950.48
DENSITY_ARGS = --top $(DENSITY_TOP) --die $(DENSITY_DIE) --threads $(DENSITY_THREADS) --timeout $(DENSITY_TIMEOUT)

# The check's status must pass through tee, also when this file is read on its own
check-density check-density-selftest: SHELL := /bin/bash
check-density check-density-selftest: .SHELLFLAGS := -eo pipefail -c

# Window rule that the unfilled layout of release 1.1 is known to miss
DENSITY_SELFTEST_STAGE ?= 13_eco
DENSITY_SELFTEST_RULE ?= M2Fil.h

# Run the kit's density deck on a stage's GDS
# The stage is read as it stands and never built from here.
.PHONY: check-density
check-density:
	@test -f $(LAYOUT_DIR)/$(DENSITY_STAGE).gds || { echo "density: no $(LAYOUT_DIR)/$(DENSITY_STAGE).gds"; exit 1; }
	@mkdir -p $(DENSITY_DIR)/$(DENSITY_STAGE)
	@python3 scripts/check_density.py --gds $(LAYOUT_DIR)/$(DENSITY_STAGE).gds --out $(DENSITY_DIR)/$(DENSITY_STAGE) \
	  $(DENSITY_ARGS) 2>&1 | tee $(DENSITY_DIR)/$(DENSITY_STAGE)/check.log

# Run the check on the unfilled layout of release 1.1, which must fail on its window rules
# Exit status 1 of the check means that it judged the report and found a rule missed, and 2 that
# it could not judge, so only the first passes here.
.PHONY: check-density-selftest
check-density-selftest:
	@test -f $(LAYOUT_DIR)/$(DENSITY_SELFTEST_STAGE).gds \
	  || { echo "density: no $(LAYOUT_DIR)/$(DENSITY_SELFTEST_STAGE).gds"; exit 1; }
	@mkdir -p $(DENSITY_DIR)/selftest
	@status=0; \
	python3 scripts/check_density.py --gds $(LAYOUT_DIR)/$(DENSITY_SELFTEST_STAGE).gds --out $(DENSITY_DIR)/selftest \
	  $(DENSITY_ARGS) 2>&1 | tee $(DENSITY_DIR)/selftest/check.log || status=$$?; \
	test $$status -eq 1 \
	  || { echo "density: selftest FAIL, the check ended with status $$status instead of failing on window rules"; exit 1; }; \
	grep -q "^density: FAIL  $(DENSITY_SELFTEST_RULE) " $(DENSITY_DIR)/selftest/check.log \
	  || { echo "density: selftest FAIL, no markers of $(DENSITY_SELFTEST_RULE)"; exit 1; }; \
	echo "density: selftest PASS, the check fails on the window rules of $(DENSITY_SELFTEST_STAGE)"
