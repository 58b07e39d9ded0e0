# Standard-cell power at idle and partial load against full load

LAYOUT_DIR ?= build/layout
POWER_STAGE ?= $(FINAL_STAGE)
POWER_DIR ?= build/power/$(POWER_STAGE)
POWER_THREADS ?= 3
POWER_NETLIST ?= $(LAYOUT_DIR)/$(POWER_STAGE).v
POWER_DEF ?= $(LAYOUT_DIR)/$(POWER_STAGE).def

# Estimate the parasitics from the placement, or give extracted ones of the same stage as POWER_SPEF
# The extracted file loses the wires of nets that share their name with a cell, and the check then fails
# where such a net toggles, so the estimate is the default.
POWER_SPEF ?=

POWER_RUNS := workload partial idle
POWER_ACTIVITY := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).saif)
POWER_BENCH := tb/nnt_slice_tb.sv $(shell find tests/cases -type f 2>/dev/null)
POWER_ARGUMENTS = --netlist $(POWER_NETLIST) --layout $(POWER_DEF) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
  --activity-dir $(POWER_DIR) --threads $(POWER_THREADS)

# Activity of each testbench run over its traffic window, on the netlist
# The stamp holds the netlist's path too, so that a netlist from another layout folder is simulated again.
$(POWER_DIR)/inputs.sha256: $(POWER_NETLIST)
$(POWER_DIR)/inputs.sha256: STAMP_FILES = $(POWER_NETLIST) $(POWER_BENCH) tools/power_sim.sh
$(POWER_DIR)/inputs.sha256: STAMP_SETTINGS = $(abspath $(POWER_NETLIST))

$(POWER_DIR)/%.saif: $(POWER_DIR)/inputs.sha256
	CHECK_THREADS=$(POWER_THREADS) CHECK_WORK_DIR=$(POWER_DIR) bash tools/power_sim.sh $* $(POWER_NETLIST)

# Leakage of the layout at the corners of the timing models, without activity
# check-views compares each model's leakage with these figures, so it needs no simulation.
POWER_LEAKAGE = $(POWER_DIR)/leakage/leakage.txt
$(POWER_DIR)/leakage/inputs.sha256: $(POWER_NETLIST)
$(POWER_DIR)/leakage/inputs.sha256: STAMP_FILES = $(POWER_NETLIST) $(POWER_DEF) $(POWER_SPEF) \
  scripts/checks/power_ratio.py scripts/checks/power_report.tcl
$(POWER_DIR)/leakage/inputs.sha256: STAMP_SETTINGS = $(abspath $(POWER_DEF))

$(POWER_LEAKAGE): $(POWER_DIR)/leakage/inputs.sha256
	python3 scripts/checks/power_ratio.py $(POWER_ARGUMENTS) --work $(@D) --leakage $@

.PHONY: power-leakage
power-leakage: $(POWER_LEAKAGE)
check-views check-views-selftest: $(POWER_LEAKAGE)

.PHONY: check-power check-power-selftest
check-power: $(POWER_ACTIVITY) $(POWER_DEF) $(POWER_LEAKAGE)
	python3 scripts/checks/power_ratio.py $(POWER_ARGUMENTS) --work $(POWER_DIR)/analysis
	@sed -n 's/^leakage_/power: leakage_/p' $(POWER_LEAKAGE)

check-power-selftest: $(POWER_ACTIVITY) $(POWER_DEF)
	python3 scripts/checks/power_ratio.py $(POWER_ARGUMENTS) --work $(POWER_DIR)/selftest --selftest

.PHONY: clean-power
clean:: clean-power
clean-power:
	rm -rf build/power
