# Testbench runs with the kit's SRAM models against the project's

SRAM_DESIGN ?= design.json
SRAM_DIR ?= build/sram_models
SRAM_JOBS ?= 6
SRAM_TIMEOUT ?= 120

SRAM_KIT := $$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM_KIT_MODELS := $(addprefix $(SRAM_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v)
SRAM_PROJECT_MODELS := tb/nnt_sram_models.v
SRAM_CHANGED_MODELS := $(SRAM_DIR)/selftest/nnt_sram_models_changed.v

# One thread a simulation, zero delay, the kit's functional views
# Poppy prints an $error as "ERROR: FILE:LINE: TEXT" with a second line giving the time in ticks and the scope.
SRAM_COMPARE = python3 scripts/checks/compare_sram_models.py --design $(SRAM_DESIGN) --jobs $(SRAM_JOBS) \
  --timeout $(SRAM_TIMEOUT) --define FUNCTIONAL \
  --common '$(SRAM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v' \
  --common '$(SRAM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v' \
  --simulate 'poppy sim --threads 1 --build-threads 1 -nospecify -f {sources} --top {top} --seed 1' \
  --error-line '^ERROR: \S+:\d+: (?P<text>.*)$$' --simulator-line '^\s+Time: \d+\s+Scope: \S+$$' \
  $(foreach file,$(SRAM_KIT_MODELS),--model 'kit=$(file)')

.PHONY: check-sram-models check-sram-models-selftest
check-sram-models:
	$(SRAM_COMPARE) --model project=$(SRAM_PROJECT_MODELS) --work $(SRAM_DIR)/check

# Leave the write mask to the functional port during BIST, in a copy of the project's model
$(SRAM_CHANGED_MODELS): $(SRAM_PROJECT_MODELS) tools/sram_models.mk
	@mkdir -p $(@D)
	sed 's/mask    = bist_en ? bist_bm : bm;/mask    = bm;/' $< > $@
	@! cmp -s $< $@ || \
	  { echo "FAIL  self-test: the model change did not apply"; rm -f $@; exit 1; }

check-sram-models-selftest: $(SRAM_CHANGED_MODELS)
	$(SRAM_COMPARE) --model changed=$(SRAM_CHANGED_MODELS) --work $(SRAM_DIR)/selftest --expect-difference

.PHONY: clean-sram-models
clean:: clean-sram-models
clean-sram-models:
	rm -rf $(SRAM_DIR)
