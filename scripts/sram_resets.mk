# SRAM pin resets

SRAM_RESETS_DIR ?= build/sram_resets
SRAM_RESETS_KIT = $$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM_RESETS_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SRAM_RESETS_CHANGED = $(SRAM_RESETS_DIR)/selftest/source

# Flatten the RTL with the kit's cells and macros as black boxes
sram_resets_flatten = yosys -q -l $(2)/flatten.log -p "read_liberty -lib $(SRAM_RESETS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  $(foreach macro,$(SRAM_RESETS_MACROS),read_liberty -lib $(SRAM_RESETS_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib;) \
  read_slang $(1) --top nnt_slice; hierarchy -top nnt_slice; proc; flatten; opt_clean; write_json $(2)/flat.json"

sram_resets_judge = python3 scripts/check_sram_resets.py $(1)/flat.json $(foreach macro,$(SRAM_RESETS_MACROS),--macro $(macro)) \
  --reset-copy u_core_edge_reset --static-port bist_en

# Check that every register reaching an SRAM pin without a register takes the clk_core reset copy
.PHONY: check-sram-resets check-sram-resets-selftest
check-sram-resets:
	@rm -rf $(SRAM_RESETS_DIR)/check && mkdir -p $(SRAM_RESETS_DIR)/check
	$(call sram_resets_flatten,$(RTL_FILES),$(SRAM_RESETS_DIR)/check)
	$(call sram_resets_judge,$(SRAM_RESETS_DIR)/check) > $(SRAM_RESETS_DIR)/check/report.txt || \
	  { grep -E '^(error|FAIL)' $(SRAM_RESETS_DIR)/check/report.txt | head -20; exit 1; }
	@tail -2 $(SRAM_RESETS_DIR)/check/report.txt

# Give the softmax the synchronized core reset in place of the copy, in a copy of the RTL, and expect a failure
check-sram-resets-selftest:
	@rm -rf $(SRAM_RESETS_DIR)/selftest && mkdir -p $(SRAM_RESETS_CHANGED)/rtl
	cp $(RTL_FILES) $(SRAM_RESETS_CHANGED)/rtl/
	sed -i '0,/\.sram_rst_n   (sram_rst_n),/s//.sram_rst_n   (rst_n),/' $(SRAM_RESETS_CHANGED)/rtl/nnt_engine.sv
	@! cmp -s rtl/nnt_engine.sv $(SRAM_RESETS_CHANGED)/rtl/nnt_engine.sv || \
	  { echo "FAIL  self-test: the RTL change did not apply"; exit 1; }
	$(call sram_resets_flatten,$(addprefix $(SRAM_RESETS_CHANGED)/,$(RTL_FILES)),$(SRAM_RESETS_DIR)/selftest)
	@if $(call sram_resets_judge,$(SRAM_RESETS_DIR)/selftest) > $(SRAM_RESETS_DIR)/selftest/report.txt; then \
	  echo "FAIL  self-test: the check passed the changed RTL"; exit 1; fi
	@grep -q 'u_softmax.u_recip.u_macro.A_ADDR: register .*u_softmax.weight4' $(SRAM_RESETS_DIR)/selftest/report.txt || \
	  { echo "FAIL  self-test: the check failed, but not on the softmax"; tail -3 $(SRAM_RESETS_DIR)/selftest/report.txt; exit 1; }
	@grep -E '^FAIL' $(SRAM_RESETS_DIR)/selftest/report.txt
	@echo "PASS  self-test: the check fails on the changed RTL, at the reciprocal table"

.PHONY: clean-sram-resets
clean:: clean-sram-resets
clean-sram-resets:
	rm -rf $(SRAM_RESETS_DIR)
