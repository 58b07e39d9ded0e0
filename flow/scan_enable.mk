# Scan enable timing

ifndef LAYOUT_PNR
include tools/layout_tool.mk
endif

LAYOUT_DIR ?= build/layout
SCAN_ENABLE_STAGE ?= 7_place
SCAN_ENABLE_SDC ?= constraints/scan_capture.sdc
SCAN_ENABLE_DIR ?= build/scan_enable

# One session for each corner, each with one thread
SCAN_ENABLE_SESSION = $(foreach LAYOUT_THREADS,1,$(LAYOUT_PNR))

scan_enable_args = --layout-dir $(LAYOUT_DIR) --stage $(1) --sdc $(SCAN_ENABLE_SDC) \
  --timer "$(SCAN_ENABLE_SESSION)" --work-dir $(SCAN_ENABLE_DIR)/$(1)

# Time scan_en in scan capture on a stage, placed by default
# The stage is read as it stands and never built from here, so LAYOUT_DIR may name a folder of another build.
.PHONY: check-scan-enable check-scan-enable-selftest scan-enable-layout
check-scan-enable:
	python3 scripts/check_scan_enable.py $(call scan_enable_args,$(SCAN_ENABLE_STAGE))

check-scan-enable-selftest:
	python3 scripts/check_scan_enable.py $(call scan_enable_args,$(SCAN_ENABLE_STAGE)) --selftest

# Time it on the final stage, with the extracted wires where the layout folder holds the stage's own
scan-enable-layout:
	python3 scripts/check_scan_enable.py $(call scan_enable_args,$(FINAL_STAGE)) --stage-spef

.PHONY: clean-scan-enable
clean:: clean-scan-enable
clean-scan-enable:
	rm -rf $(SCAN_ENABLE_DIR)
