# Synthesis and equivalence steps

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := \
  $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/nnt_slice.synth.v
SYNTH_SDC := constraints/func.sdc constraints/mission.sdc constraints/common.sdc

# Synthesis
$(SYNTH_DIR)/inputs.sha256: STAMP_FILES = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(SLOW_LIBS)
$(SYNTH_DIR)/inputs.sha256: STAMP_SETTINGS = LANES=$(LANES) $(shell gatesyn --version)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: gatesyn on $(words $(RTL_FILES)) RTL files at LANES = $(LANES), $(NUM_CORES) threads"
	rm -rf $@ $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(NUM_CORES) $(LANES) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@grep -h '\[FLOW-04[0-2]\]' $(SYNTH_DIR)/synth.log
	@awk -f tools/cell_summary.awk $(SYNTH_DIR)/cells.rpt $(SYNTH_DIR)/results.rpt | tee $(SYNTH_DIR)/summary.txt

# Reference for the equivalence check
# The scan outputs are tied low in the RTL and carry the chains in the layout,
# so a reference without them serves netlists with stitched chains.
$(SYNTH_DIR)/reference.sha256: STAMP_FILES = $(RTL_FILES) $(SLOW_LIBS)
$(SYNTH_DIR)/reference.sha256: STAMP_SETTINGS = LANES=$(LANES) $(shell gatesyn --version)

$(SYNTH_DIR)/nnt_slice.ref.v: $(SYNTH_DIR)/reference.sha256
	@echo "eqcheck: writing the RTL reference"
	gatesyn ref --top nnt_slice -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --findings $@.found -o $@ $(RTL_FILES)
	gatesyn ref --top nnt_slice -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --remove-port scan_out -o $(SYNTH_DIR)/nnt_slice.ref_scan.v $(RTL_FILES)

# Equivalence of a netlist
# eqcheck refuses paths through the link that build/ is, and inputs in its own
# folder, so each job runs in the real folder with its inputs copied one level
# below. Give EQ_SCAN=1 for a netlist with stitched chains: scan_en is then held
# low and the scan outputs are left out on both sides.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_SCAN ?= 0
EQ_BUDGET_S ?= 600
EQ_LIBERTY = liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))]
EQ_SCAN_OUT_TO_WIRE = sed -E -e 's/\bscan_out, *//; s/, *scan_out\b//' \
  -e 's/^( *)output +(\[15:0\] +)?scan_out *;/\1wire \2scan_out;/'

# Choose the golden
# A netlist of the layout is proved against the synthesized netlist, and that
# one against the RTL. Timing repair rebuilds logic cones, and a job from the
# RTL straight to the routed netlist gave no answer within 30 minutes. The
# layout keeps every register name, so the two netlists pair one to one.
# EQ_GOLDEN=rtl still runs the job against the RTL for any netlist.
EQ_GOLDEN ?= $(if $(filter $(SYNTH_NETLIST),$(EQ_NETLIST)),rtl,synth)
RTL_EQ_NETLIST = $(if $(filter rtl,$(EQ_GOLDEN)),$(EQ_NETLIST),$(SYNTH_NETLIST))
RTL_EQ_SCAN = $(if $(filter rtl,$(EQ_GOLDEN)),$(EQ_SCAN),0)
EQ_ROOT ?= build/eqcheck
RTL_EQ_DIR = $(EQ_ROOT)/$(basename $(notdir $(RTL_EQ_NETLIST))).against_rtl
GATE_EQ_DIR = $(EQ_ROOT)/$(basename $(notdir $(EQ_NETLIST))).against_synth
EQ_DIR = $(if $(filter rtl,$(EQ_GOLDEN)),$(RTL_EQ_DIR),$(GATE_EQ_DIR))
EQ_REFERENCE = $(if $(filter 1,$(RTL_EQ_SCAN)),nnt_slice.ref_scan.v,nnt_slice.ref.v)

# Equivalence with the RTL
$(RTL_EQ_DIR)/inputs.sha256: $(RTL_EQ_NETLIST) $(SYNTH_DIR)/nnt_slice.ref.v
$(RTL_EQ_DIR)/inputs.sha256: STAMP_FILES = $(RTL_EQ_NETLIST) $(SYNTH_DIR)/nnt_slice.ref.v tools/flow.mk
$(RTL_EQ_DIR)/inputs.sha256: STAMP_SETTINGS = EQ_SCAN=$(RTL_EQ_SCAN) $(shell eqcheck --version)

$(RTL_EQ_DIR)/passed: $(RTL_EQ_DIR)/inputs.sha256
	@echo "eqcheck: $(RTL_EQ_NETLIST) against the RTL, scan $(RTL_EQ_SCAN), $(NUM_CORES) threads"
	rm -rf $@ $(RTL_EQ_DIR)/in $(RTL_EQ_DIR)/report.json
	mkdir -p $(RTL_EQ_DIR)/in
	cp $(SYNTH_DIR)/$(EQ_REFERENCE) $(RTL_EQ_DIR)/in/reference.v
	cp $(SYNTH_DIR)/nnt_slice.ref.v.boxes $(RTL_EQ_DIR)/in/reference.v.boxes
ifeq ($(RTL_EQ_SCAN),1)
	$(EQ_SCAN_OUT_TO_WIRE) $(RTL_EQ_NETLIST) > $(RTL_EQ_DIR)/in/candidate.v
	! grep -Eq '^ *output.*\bscan_out\b' $(RTL_EQ_DIR)/in/candidate.v
else
	cp $(RTL_EQ_NETLIST) $(RTL_EQ_DIR)/in/candidate.v
endif
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'nnt_slice'"; \
	  echo "verilog_design2_top: 'nnt_slice'"; \
	  echo "$(EQ_LIBERTY)"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_ahb']"; \
	  echo "control_rule: off"; \
	  $(if $(filter 1,$(RTL_EQ_SCAN)),echo "constants: {scan_en: 0}";) \
	  if [ -d $(SYNTH_DIR)/stages ]; then echo "hints: ['$$(readlink -f $(SYNTH_DIR)/stages)']"; fi; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(RTL_EQ_DIR)/job.yaml
	cd "$$(readlink -f $(RTL_EQ_DIR))" && eqcheck --config job.yaml 2>&1 | tail -n 3
	touch $@

# Equivalence with the synthesized netlist
# The job runs only after the synthesized netlist has passed against the RTL.
# Registers pair one to one, and the golden has no lock-up latches, so each
# latch of the scan chains is cut out and its output becomes an input of both
# netlists. Such an input takes any value that the latch could hold, and the
# golden reads none of them.
$(GATE_EQ_DIR)/inputs.sha256: $(EQ_NETLIST) $(SYNTH_NETLIST)
$(GATE_EQ_DIR)/inputs.sha256: STAMP_FILES = $(EQ_NETLIST) $(SYNTH_NETLIST) tools/flow.mk
$(GATE_EQ_DIR)/inputs.sha256: STAMP_SETTINGS = EQ_SCAN=$(EQ_SCAN) $(shell eqcheck --version)

$(GATE_EQ_DIR)/passed: $(GATE_EQ_DIR)/inputs.sha256 $(RTL_EQ_DIR)/passed
	@echo "eqcheck: $(EQ_NETLIST) against $(SYNTH_NETLIST), scan $(EQ_SCAN), $(NUM_CORES) threads"
	rm -rf $@ $(GATE_EQ_DIR)/in $(GATE_EQ_DIR)/report.json
	mkdir -p $(GATE_EQ_DIR)/in
	cp $(SYNTH_DIR)/nnt_slice.ref.v.boxes $(GATE_EQ_DIR)/in/golden.v.boxes
ifeq ($(EQ_SCAN),1)
	$(EQ_SCAN_OUT_TO_WIRE) $(SYNTH_NETLIST) > $(GATE_EQ_DIR)/in/golden.v
	$(EQ_SCAN_OUT_TO_WIRE) $(EQ_NETLIST) > $(GATE_EQ_DIR)/in/candidate.v
	! grep -Eq '^ *output.*\bscan_out\b' $(GATE_EQ_DIR)/in/golden.v $(GATE_EQ_DIR)/in/candidate.v
	cd $(GATE_EQ_DIR)/in && \
	nets=$$(sed -n '/ scan_lockup_[0-9]*_[0-9]* *(/,/);/s/.*\.Q( *\([^ )]*\) *).*/\1/p' candidate.v); \
	echo "eqcheck: lock-up latch outputs taken as inputs:" $${nets:-none}; \
	for net in $$nets; do \
	  echo "0,/^module [^(]*(/s//&$$net, /"; \
	  echo "0,/^ *input /s//  input $$net;\n&/"; \
	done > golden.sed; \
	for net in $$nets; do \
	  echo "0,/^module [^(]*(/s//&$$net, /"; \
	  echo "s/^\( *\)wire $$net;/\1input $$net;/"; \
	done > candidate.sed; \
	echo '/ scan_lockup_[0-9]*_[0-9]* *(/,/);/d' >> candidate.sed; \
	sed -i -f golden.sed golden.v; \
	sed -i -f candidate.sed candidate.v
	! grep -q ' scan_lockup_[0-9]*_[0-9]* *(' $(GATE_EQ_DIR)/in/candidate.v
else
	cp $(SYNTH_NETLIST) $(GATE_EQ_DIR)/in/golden.v
	cp $(EQ_NETLIST) $(GATE_EQ_DIR)/in/candidate.v
endif
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/golden.v.boxes']"; \
	  echo "verilog_design1_top: 'nnt_slice'"; \
	  echo "verilog_design2_top: 'nnt_slice'"; \
	  echo "$(EQ_LIBERTY)"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk_core', 'clk_ahb']"; \
	  echo "control_rule: off"; \
	  $(if $(filter 1,$(EQ_SCAN)),echo "constants: {scan_en: 0}";) \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(GATE_EQ_DIR)/job.yaml
	cd "$$(readlink -f $(GATE_EQ_DIR))" && eqcheck --config job.yaml 2>&1 | tail -n 3
	touch $@

empty :=
space := $(empty) $(empty)
comma := ,

# Remove the equivalence runs
.PHONY: clean-equivalence
clean:: clean-equivalence
clean-equivalence:
	rm -rf build/eqcheck
