# Own checks of the targets that sign-off does not measure

LAYOUT_DIR ?= build/layout
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/nnt_slice.synth.v
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 3
CHECK_ENV = CHECK_THREADS=$(CHECK_THREADS)

# Netlists of layout stages, written from their databases
# A netlist that the layout flow writes itself takes precedence.
stage_netlist = $(if $(wildcard $(LAYOUT_DIR)/$(1).v),$(LAYOUT_DIR)/$(1).v,$(CHECKS_DIR)/netlists/$(1).v)

$(CHECKS_DIR)/netlists/%.v: $(LAYOUT_DIR)/%.odb scripts/checks/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DATABASE=$< CHECK_NETLIST=$@ timeout 1200 laypnr -threads $(CHECK_THREADS) -no_splash -exit \
	  scripts/checks/write_netlist.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }
	@grep "^netlist:" $(@D)/$*.log

# Gated-flop share, on the synthesized netlist or any other given as GATED_NETLIST
GATED_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: check-gated-flops check-gated-flops-selftest
check-gated-flops: $(GATED_NETLIST)
	python3 scripts/checks/gated_flops.py $(GATED_NETLIST)

check-gated-flops-selftest:
	python3 scripts/checks/gated_flops.py --selftest

# Four-state reset simulation of the RTL, and of a netlist given as RESET_NETLIST
RESET_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: check-reset check-reset-netlist check-reset-selftest
check-reset:
	$(CHECK_ENV) CHECK_WORK_DIR=$(CHECKS_DIR)/reset bash tools/reset_sim.sh rtl

check-reset-netlist: $(RESET_NETLIST)
	$(CHECK_ENV) CHECK_WORK_DIR=$(CHECKS_DIR)/reset bash tools/reset_sim.sh $(RESET_NETLIST)

check-reset-selftest:
	$(CHECK_ENV) CHECK_WORK_DIR=$(CHECKS_DIR)/reset bash tools/reset_sim.sh rtl selftest

# Scan shift through every chain of a stitched stage, 7_place by default
SCAN_STAGE ?= 7_place
SCAN_NETLIST ?= $(call stage_netlist,$(SCAN_STAGE))
SCAN_REPORT ?= $(LAYOUT_DIR)/reports/scan_chains.txt

.PHONY: check-scan check-scan-selftest
check-scan: $(SCAN_NETLIST) $(SCAN_REPORT)
	$(CHECK_ENV) CHECK_WORK_DIR=$(CHECKS_DIR)/scan bash tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT)

check-scan-selftest: $(SCAN_NETLIST) $(SCAN_REPORT)
	$(CHECK_ENV) CHECK_WORK_DIR=$(CHECKS_DIR)/scan bash tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT) selftest

# Clock insertion delay, skew and clock-path slew of a stage with its tree, 8_cts by default
CLOCK_STAGE ?= 8_cts

.PHONY: check-clock check-clock-selftest
check-clock: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb
	$(CHECK_ENV) CHECK_WORK_DIR=$(CHECKS_DIR)/clock bash tools/clock_tree.sh $<

check-clock-selftest: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb $(LAYOUT_DIR)/7_place.odb
	$(CHECK_ENV) CHECK_WORK_DIR=$(CHECKS_DIR)/clock bash tools/clock_tree.sh $< selftest

# All of them
.PHONY: checks checks-selftest
checks: check-gated-flops check-reset check-reset-netlist check-scan check-clock

checks-selftest: check-gated-flops-selftest check-reset-selftest check-scan-selftest check-clock-selftest

.PHONY: clean-checks
clean:: clean-checks
clean-checks:
	rm -rf $(CHECKS_DIR)
