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

# Equivalence of a netlist with the RTL
# eqcheck refuses paths through the link that build/ is, and inputs in its own
# folder, so it runs in the real folder with its inputs copied one level below.
# Give EQ_SCAN=1 for a netlist with stitched chains: scan_en is then held low
# and the scan outputs are left out on both sides.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_SCAN ?= 0
EQ_DIR = build/eqcheck/$(basename $(notdir $(EQ_NETLIST)))
EQ_BUDGET_S ?= 3600
EQ_REFERENCE = $(if $(filter 1,$(EQ_SCAN)),nnt_slice.ref_scan.v,nnt_slice.ref.v)

$(EQ_DIR)/inputs.sha256: $(EQ_NETLIST) $(SYNTH_DIR)/nnt_slice.ref.v
$(EQ_DIR)/inputs.sha256: STAMP_FILES = $(EQ_NETLIST) $(SYNTH_DIR)/nnt_slice.ref.v tools/flow.mk
$(EQ_DIR)/inputs.sha256: STAMP_SETTINGS = EQ_SCAN=$(EQ_SCAN) $(shell eqcheck --version)

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256
	@echo "eqcheck: $(EQ_NETLIST) against the RTL, scan $(EQ_SCAN), $(NUM_CORES) threads"
	rm -rf $@ $(EQ_DIR)/in $(EQ_DIR)/report.json
	mkdir -p $(EQ_DIR)/in
	cp $(SYNTH_DIR)/$(EQ_REFERENCE) $(EQ_DIR)/in/reference.v
	cp $(SYNTH_DIR)/nnt_slice.ref.v.boxes $(EQ_DIR)/in/reference.v.boxes
ifeq ($(EQ_SCAN),1)
	sed -E -e 's/\bscan_out, *//; s/, *scan_out\b//' \
	  -e 's/^( *)output +(\[15:0\] +)?scan_out *;/\1wire \2scan_out;/' $(EQ_NETLIST) > $(EQ_DIR)/in/candidate.v
	! grep -Eq '^ *output.*\bscan_out\b' $(EQ_DIR)/in/candidate.v
else
	cp $(EQ_NETLIST) $(EQ_DIR)/in/candidate.v
endif
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'nnt_slice'"; \
	  echo "verilog_design2_top: 'nnt_slice'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_ahb']"; \
	  echo "control_rule: off"; \
	  $(if $(filter 1,$(EQ_SCAN)),echo "constants: {scan_en: 0}";) \
	  if [ -d $(SYNTH_DIR)/stages ]; then echo "hints: ['$$(readlink -f $(SYNTH_DIR)/stages)']"; fi; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	cd "$$(readlink -f $(EQ_DIR))" && eqcheck --config job.yaml 2>&1 | tail -n 3
	touch $@

empty :=
space := $(empty) $(empty)
comma := ,

# Remove the equivalence runs
.PHONY: clean-equivalence
clean:: clean-equivalence
clean-equivalence:
	rm -rf build/eqcheck
