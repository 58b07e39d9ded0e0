# Bench runs in Poppy with the reset checks bound into the RTL

RTL_CHECKS_DIR ?= build/rtl_checks

.PHONY: check-rtl-resets check-rtl-resets-selftest
check-rtl-resets:
	RTL_CHECKS_WORK=$(RTL_CHECKS_DIR)/check RTL_CHECKS_JOBS=$(NUM_CORES) bash tools/rtl_checks.sh check

check-rtl-resets-selftest:
	RTL_CHECKS_WORK=$(RTL_CHECKS_DIR)/selftest RTL_CHECKS_JOBS=$(NUM_CORES) bash tools/rtl_checks.sh selftest

.PHONY: clean-rtl-checks
clean:: clean-rtl-checks
clean-rtl-checks:
	rm -rf $(RTL_CHECKS_DIR)
