# nnt_slice build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

NUM_CORES ?= 8
LANES ?= 144
LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= 4

# Stage of the hand-off: the metal fill on the final database
FINAL_STAGE := 14_metal_fill

# Take the RTL file list from the design description, else every file in rtl/
RTL_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))

# Content stamps
# A stamp holds the hash of a stage's input files (STAMP_FILES) and settings
# (STAMP_SETTINGS), and is rewritten only when that hash changes. A stage that
# depends on its stamp is therefore redone when the contents of its inputs
# change, and not when only their dates do.
%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_FILES); echo '$(STAMP_SETTINGS)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "stamp: $@ changed"; fi

.PHONY: FORCE
FORCE:

include tools/flow.mk
-include flow/layout.mk
-include flow/fill.mk
-include flow/metal_fill.mk
-include flow/density.mk
-include flow/slew.mk
-include flow/slew_cause.mk
-include flow/cause.mk
-include flow/scan_enable.mk
include tools/checks.mk
include tools/power.mk
include tools/sram_models.mk
include tools/rtl_checks.mk
include scripts/sram_resets.mk

# Synthesis and its equivalence with the RTL
.PHONY: synth equivalence equivalence-place equivalence-final
synth: $(SYNTH_NETLIST)

equivalence: $(EQ_DIR)/passed

# Prove the placed netlist, with its scan chains, equal to the RTL
equivalence-place: $(LAYOUT_DIR)/7_place.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(LAYOUT_DIR)/7_place.v EQ_SCAN=1

# The routed stages write their netlists beside the databases
$(LAYOUT_DIR)/13_eco.v: $(LAYOUT_DIR)/13_eco.odb ;
$(LAYOUT_DIR)/14_metal_fill.v: $(LAYOUT_DIR)/14_metal_fill.odb ;

# Prove the final netlist, with its scan chains, equal to the RTL
.PHONY: equivalence-final
equivalence-final: $(LAYOUT_DIR)/$(FINAL_STAGE).v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(LAYOUT_DIR)/$(FINAL_STAGE).v EQ_SCAN=1

# Layout stages under short names
.PHONY: place cts route final
place: layout-place
cts: layout-cts
route: layout-route
final: layout-final

# Check the constraints on the placed design of release 1.0, or on its synthesized netlist
.PHONY: early synth-early
early: $(LAYOUT_DIR)/7_place.odb
	signoff run signoff/nnt_slice.toml --early $(LAYOUT_DIR)/7_place.def -j $(NUM_CORES) --out build/signoff-early

synth-early: $(SYNTH_NETLIST)
	signoff run signoff/nnt_slice.toml --early $(SYNTH_NETLIST) -j $(NUM_CORES) --out build/signoff-early-synth

# Run the testbench on the RTL
.PHONY: bench
bench:
	signoff run signoff/nnt_slice.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff-bench

# Check the schedule and write the test vectors
.PHONY: model model-test
model:
	python3 model/schedule.py
	python3 model/gen_vectors.py

# Test the model, its schedule check and the committed vectors
model-test:
	python3 model/schedule.py
	python3 -m unittest discover -s model -p 'test_*.py'

# Run the mutants and the coverage of the testbench
.PHONY: mutants
mutants:
	signoff run signoff/nnt_slice.toml --only mutants,coverage -j $(NUM_CORES) --out build/signoff-mutants

# Checks of every landing
# The mutants run beside the layout's routing and ECO stages, which use LAYOUT_THREADS of the cores. The
# early sign-off stays alone, since it and the layout stages would both refresh the stamp of the
# synthesis inputs.
CI_STEPS ?= model-test bench check-sram-models check-sram-models-selftest check-rtl-resets check-rtl-resets-selftest check-sram-resets check-sram-resets-selftest synth equivalence place \
  check-scan-enable check-scan-enable-selftest check-floorplan check-floorplan-selftest early eco+mutants metal-fill scan-enable-layout check-layout check-layout-selftest equivalence-final checks slew-report \
  views check-views check-views-selftest check-views-timing check-views-timing-selftest gds-merge-selftest
.PHONY: ci
ci:
	bash scripts/ci_steps.sh $(CI_STEPS)

# Run the own checks on the final netlist and database
.PHONY: checks-final
checks-final: $(LAYOUT_DIR)/$(FINAL_STAGE).odb
	$(MAKE) --no-print-directory checks GATED_NETLIST=$(LAYOUT_DIR)/$(FINAL_STAGE).v \
	  RESET_NETLIST=$(LAYOUT_DIR)/$(FINAL_STAGE).v SCAN_STAGE=$(FINAL_STAGE) CLOCK_STAGE=$(FINAL_STAGE)

# Build everything from the RTL to GDS and run the sign-off
# SIGNOFF_ARGS passes options such as --record or --release to the sign-off command. SIGNOFF_JOBS is
# its own job count, apart from NUM_CORES, because its memory grows with its jobs (README, Tools).
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 4
.PHONY: signoff
signoff: synth equivalence check-floorplan final eco metal-fill views check-layout checks-final check-power \
  equivalence-final check-views check-views-timing check-sram-models check-rtl-resets check-sram-resets scan-enable-layout slew-report \
  check-density
	signoff run signoff/nnt_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

.PHONY: clean
clean::
	rm -rf build/synth build/signoff-mutants build/signoff-early build/signoff-early-synth build/signoff-bench

ifneq ($(wildcard flow/layout.mk),)
clean:: clean-layout
endif
