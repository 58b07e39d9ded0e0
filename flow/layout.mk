# Layout through placement

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/nnt_slice.synth.v)
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_RTL ?= $(or $(RTL_FILES),$(wildcard rtl/*.sv))
LAYOUT_COMMON := flow/settings.tcl flow/helpers.tcl

ifndef LAYOUT_PNR
include tools/layout_tool.mk
endif

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
  LAYOUT_RTL="$(LAYOUT_RTL)"

# Run one stage script on the database of the stage before
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(LAYOUT_PNR) $(LAYOUT_PNR_LOG) $(LAYOUT_DIR)/logs/$(1).log flow/$(2).tcl > /dev/null \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "layout: $(1) took $$(( $$(date +%s) - start )) s"; \
	grep -E "^(floorplan|macros|pins|scan|power|place)" $(LAYOUT_DIR)/logs/$(1).log || true
endef

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST)
	$(call layout_stage,1_floorplan,floorplan)

$(LAYOUT_DIR)/2_macros.odb: flow/macros.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,2_macros,macros)

$(LAYOUT_DIR)/3_pins.odb: flow/pins.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_macros.odb
	$(call layout_stage,3_pins,pins)

$(LAYOUT_DIR)/4_scan_swap.odb: flow/scan_swap.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_pins.odb
	$(call layout_stage,4_scan_swap,scan_swap)

$(LAYOUT_DIR)/5_power_grid.odb: flow/power_grid.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/4_scan_swap.odb
	$(call layout_stage,5_power_grid,power_grid)

$(LAYOUT_DIR)/6_scan_stitch.odb: flow/scan_stitch.tcl $(LAYOUT_COMMON) $(LAYOUT_RTL) $(LAYOUT_DIR)/5_power_grid.odb
	$(call layout_stage,6_scan_stitch,scan_stitch)

$(LAYOUT_DIR)/7_place.odb: flow/place.tcl $(LAYOUT_COMMON) $(wildcard constraints/*.sdc) $(LAYOUT_DIR)/6_scan_stitch.odb
	$(call layout_stage,7_place,place)

$(LAYOUT_DIR)/reports/7_place.png: flow/picture.tcl $(LAYOUT_DIR)/7_place.odb
	LAYOUT_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	@echo "layout: picture in $@"

.PHONY: layout-place layout-picture check-floorplan check-floorplan-selftest clean-layout
layout-place: $(LAYOUT_DIR)/7_place.odb
layout-picture: $(LAYOUT_DIR)/reports/7_place.png

check-floorplan: $(LAYOUT_DIR)/7_place.odb
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_RTL="$(LAYOUT_RTL)" python3 scripts/check_floorplan.py

check-floorplan-selftest: $(LAYOUT_DIR)/7_place.odb
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_RTL="$(LAYOUT_RTL)" python3 scripts/check_floorplan.py --selftest

clean-layout:
	rm -rf $(LAYOUT_DIR)/[1-7]_* $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
