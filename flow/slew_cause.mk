# Cause map of the transition misses

ifndef LAYOUT_PNR
include tools/layout_tool.mk
endif

LAYOUT_DIR ?= build/layout
SLEW_STAGE ?= 14_metal_fill
SLEW_DIR ?= build/slew/$(SLEW_STAGE)
SLEW_CAUSE_DIR ?= build/slew_cause
SLEW_CAUSE_PROCESSES ?= 3
SLEW_CAUSE_PICTURE ?= $(SLEW_CAUSE_DIR)/slew_cause.png
SLEW_CAUSE_TITLE ?= $(SLEW_STAGE), nets over the transition limits at the slow corner
SLEW_CAUSE_MEMORY_LIBS = $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist, \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# Describe, classify and draw the pins over a limit in the functional mode at both corners
# The transition report of the stage must exist, and the stage is read as it stands.
.PHONY: slew-cause
slew-cause:
	@for corner in slow fast; do \
	  for file in $(SLEW_DIR)/func_$${corner}_over.txt $(SLEW_DIR)/extracted_$$corner.spef; do \
	    test -f $$file || { echo "cause: no $$file, run slew-report first"; exit 1; }; \
	  done; \
	done
	@mkdir -p $(SLEW_CAUSE_DIR)/logs
	@start=$$(date +%s); \
	for corner in slow fast; do \
	  LAYOUT_DIR=$(LAYOUT_DIR) CAUSE_STAGE=$(SLEW_STAGE) CAUSE_MODE=func CAUSE_CORNER=$$corner \
	    CAUSE_SDC=constraints/func.sdc CAUSE_SPEF=$(SLEW_DIR)/extracted_$$corner.spef \
	    CAUSE_OVER=$(SLEW_DIR)/func_$${corner}_over.txt CAUSE_DIR=$(SLEW_CAUSE_DIR) \
	    $(LAYOUT_PNR) $(LAYOUT_PNR_LOG) $(SLEW_CAUSE_DIR)/logs/func_$$corner.log flow/slew_cause.tcl > /dev/null \
	    || { tail -n 20 $(SLEW_CAUSE_DIR)/logs/func_$$corner.log; echo "cause: func $$corner failed"; exit 1; }; \
	  grep "^cause:" $(SLEW_CAUSE_DIR)/logs/func_$$corner.log; \
	done; \
	python3 scripts/slew_cause.py --layout-dir $(LAYOUT_DIR) --slew-dir $(SLEW_DIR) --cause-dir $(SLEW_CAUSE_DIR) \
	  --processes $(SLEW_CAUSE_PROCESSES) --memory-libs $(SLEW_CAUSE_MEMORY_LIBS) || exit 1; \
	LAYOUT_DIR=$(LAYOUT_DIR) CAUSE_TASK=picture CAUSE_STAGE=$(SLEW_STAGE) CAUSE_DIR=$(SLEW_CAUSE_DIR) \
	  CAUSE_PICTURE=$(SLEW_CAUSE_DIR)/picture_full.png CAUSE_PICTURE_WIDTH=760 CAUSE_TITLE="$(SLEW_CAUSE_TITLE)" \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(LAYOUT_THREADS) -gui -no_splash -exit flow/slew_cause.tcl \
	  > $(SLEW_CAUSE_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(SLEW_CAUSE_DIR)/logs/picture.log; exit 1; }; \
	convert $(SLEW_CAUSE_DIR)/picture_full.png -colors 32 PNG8:$(SLEW_CAUSE_PICTURE) || exit 1; \
	echo "cause: picture in $(SLEW_CAUSE_PICTURE), tables in $(SLEW_CAUSE_DIR)/slew_cause.txt"; \
	echo "cause: slew-cause took $$(( $$(date +%s) - start )) s"
