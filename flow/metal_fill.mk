# Metal fill of the final layout

ifndef LAYOUT_PNR
include tools/layout_tool.mk
endif

FILL_BASE := 13_eco
FILL_STAGE_NAME := 14_metal_fill
METAL_FILL_PROCESSES ?= $(NUM_CORES)
FILL_KIT := $(PDK_ROOT)/ihp-sg13g2
FILL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FILL_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(FILL_KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(FILL_KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
FILL_MAP := $(FILL_KIT)/libs.tech/klayout/tech/sg13g2.map

# Every stamp states its own settings, since a stamp built as another's prerequisite would take that one's
FILL_STAMP_SETTINGS = $(shell klayout -v)

# Fill the free area of the release 1.1 layout, with no regard to timing
$(LAYOUT_STAMPS)/$(FILL_STAGE_NAME)_open.sha256: STAMP_FILES = scripts/fill_metal.py $(LAYOUT_DIR)/$(FILL_BASE).gds
$(LAYOUT_STAMPS)/$(FILL_STAGE_NAME)_open.sha256: STAMP_SETTINGS = $(FILL_STAMP_SETTINGS)
$(LAYOUT_STAMPS)/$(FILL_STAGE_NAME)_open.sha256: $(LAYOUT_DIR)/$(FILL_BASE).gds
$(LAYOUT_DIR)/$(FILL_STAGE_NAME)_open.shapes: $(LAYOUT_STAMPS)/$(FILL_STAGE_NAME)_open.sha256
	@echo "layout: fill without guard"
	python3 scripts/fill_metal.py --gds $(LAYOUT_DIR)/$(FILL_BASE).gds --processes $(METAL_FILL_PROCESSES) \
	  --shapes $@ --density $(LAYOUT_DIR)/reports/$(FILL_STAGE_NAME)_open_density.json \
	  > $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_open.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_open.log; exit 1; }
	@grep -E "^fill: .*(filled|wrote)" $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_open.log

# Find the nets that this fill, grounded, slows most, and the clock nets
$(LAYOUT_STAMPS)/$(FILL_STAGE_NAME)_nets.sha256: STAMP_FILES = flow/fill_nets.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC_FILES) \
  $(LAYOUT_DIR)/$(FILL_BASE).odb $(LAYOUT_DIR)/$(FILL_STAGE_NAME)_open.shapes
$(LAYOUT_STAMPS)/$(FILL_STAGE_NAME)_nets.sha256: STAMP_SETTINGS = $(LAYOUT_STAMP_SETTINGS)
$(LAYOUT_STAMPS)/$(FILL_STAGE_NAME)_nets.sha256: $(LAYOUT_DIR)/$(FILL_BASE).odb $(LAYOUT_DIR)/$(FILL_STAGE_NAME)_open.shapes
$(LAYOUT_DIR)/$(FILL_STAGE_NAME).nets: $(LAYOUT_STAMPS)/$(FILL_STAGE_NAME)_nets.sha256
	@echo "layout: nets to guard from fill"
	$(LAYOUT_ENV) $(LAYOUT_PNR) $(LAYOUT_PNR_LOG) $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_nets.log flow/fill_nets.tcl > /dev/null \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_nets.log; exit 1; }
	@grep "^fill:" $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_nets.log

# Draw their wires, then fill again at a distance from them
$(LAYOUT_STAMPS)/$(FILL_STAGE_NAME)_guard.sha256: STAMP_FILES = scripts/fill_guard.py scripts/fill_metal.py \
  $(LAYOUT_DIR)/$(FILL_BASE).def $(LAYOUT_DIR)/$(FILL_BASE).gds $(LAYOUT_DIR)/$(FILL_STAGE_NAME).nets
$(LAYOUT_STAMPS)/$(FILL_STAGE_NAME)_guard.sha256: STAMP_SETTINGS = $(FILL_STAMP_SETTINGS)
$(LAYOUT_STAMPS)/$(FILL_STAGE_NAME)_guard.sha256: $(LAYOUT_DIR)/$(FILL_STAGE_NAME).nets
$(LAYOUT_DIR)/$(FILL_STAGE_NAME).shapes: $(LAYOUT_STAMPS)/$(FILL_STAGE_NAME)_guard.sha256
	@echo "layout: fill with guard"
	python3 scripts/fill_guard.py --def $(LAYOUT_DIR)/$(FILL_BASE).def $(addprefix --lef ,$(FILL_LEFS)) \
	  --map $(FILL_MAP) --nets $(LAYOUT_DIR)/$(FILL_STAGE_NAME).nets --out $(LAYOUT_DIR)/$(FILL_STAGE_NAME)_guard.gds \
	  > $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_guard.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_guard.log; exit 1; }
	python3 scripts/fill_metal.py --gds $(LAYOUT_DIR)/$(FILL_BASE).gds --guard $(LAYOUT_DIR)/$(FILL_STAGE_NAME)_guard.gds \
	  --processes $(METAL_FILL_PROCESSES) --shapes $@ --density $(LAYOUT_DIR)/reports/$(FILL_STAGE_NAME)_density.json \
	  >> $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_guard.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_guard.log; exit 1; }
	@grep -E "^(guard: .*(nets|wrote)|fill: .*(filled|wrote|keeping))" $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_guard.log

# Put the fill into the database
$(eval $(call layout_step,$(FILL_STAGE_NAME),metal_fill,$(LAYOUT_SDC_FILES) $(LAYOUT_DIR)/$(FILL_BASE).odb $(LAYOUT_DIR)/$(FILL_STAGE_NAME).shapes))

# Merge the GDS, with the fill moved into the top cell
$(LAYOUT_STAMPS)/$(FILL_STAGE_NAME)_gds.sha256: $(LAYOUT_DIR)/$(FILL_STAGE_NAME).odb
$(LAYOUT_STAMPS)/$(FILL_STAGE_NAME)_gds.sha256: STAMP_FILES = $(LAYOUT_GDS_SCRIPT) flow/gds_fill.py flow/settings.tcl \
  $(LAYOUT_DIR)/$(FILL_STAGE_NAME).def
$(LAYOUT_STAMPS)/$(FILL_STAGE_NAME)_gds.sha256: STAMP_SETTINGS = $(shell klayout -v)
$(LAYOUT_DIR)/$(FILL_STAGE_NAME).gds: $(LAYOUT_STAMPS)/$(FILL_STAGE_NAME)_gds.sha256
	@echo "layout: GDS merge of $(FILL_STAGE_NAME)"
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_STAGE=$(FILL_STAGE_NAME) klayout -zz -r $(LAYOUT_GDS_SCRIPT) \
	  > $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_gds.log; exit 1; }
	@grep -q "^gds: wrote" $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_gds.log \
	  || { echo "layout: the GDS merge of $(FILL_STAGE_NAME) stopped"; tail -n 20 $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_gds.log; exit 1; }
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_STAGE=$(FILL_STAGE_NAME) klayout -zz -r flow/gds_fill.py \
	  >> $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_gds.log; exit 1; }
	@grep "^gds:" $(LAYOUT_DIR)/logs/$(FILL_STAGE_NAME)_gds.log

$(eval $(call layout_picture,$(FILL_STAGE_NAME)))

.PHONY: metal-fill
metal-fill: $(LAYOUT_DIR)/$(FILL_STAGE_NAME).gds

# Time the layout with the delivered fill drawn as grounded wires, in every mode
# Grounded fill bounds the capacitance that the fill adds. The shares of each layer's fill are
# measured in the functional mode alone, since they do not depend on the constraints.
FILL_MODES := func scan_shift scan_capture bist
FILL_MODES_DIR ?= build/fill_modes
FILL_MODE_TARGETS := $(addprefix fill-timing-,$(FILL_MODES))

.PHONY: fill-timing-modes $(FILL_MODE_TARGETS)
fill-timing-modes: $(FILL_MODE_TARGETS)
	@for mode in $(FILL_MODES); do grep -E "^fill: +(none|delivered) +(setup|hold|clk|signal|clock)" $(FILL_MODES_DIR)/$$mode/fill_timing.log \
	  | sed "s/^fill:/fill: $$mode/"; done

$(FILL_MODE_TARGETS): fill-timing-%: $(LAYOUT_DIR)/$(FILL_STAGE_NAME).shapes $(LAYOUT_DIR)/$(FILL_BASE).odb
	@mkdir -p $(FILL_MODES_DIR)/$*
	@echo "fill: timing of the $* mode with the delivered fill"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) LAYOUT_SDC=constraints/$*.sdc FILL_STAGE=$(FILL_BASE) FILL_DIR=$(FILL_MODES_DIR)/$* \
	  FILL_SETS="delivered $(LAYOUT_DIR)/$(FILL_STAGE_NAME).shapes" FILL_LAYER_SHARES=$(if $(filter func,$*),1,0) \
	  FILL_CLOCK=$(if $(filter scan_%,$*),clk_scan_core,clk_core) \
	  $(LAYOUT_PNR) $(LAYOUT_PNR_LOG) $(FILL_MODES_DIR)/$*/fill_timing.log flow/fill_timing.tcl > /dev/null \
	  || { tail -n 30 $(FILL_MODES_DIR)/$*/fill_timing.log; exit 1; }; \
	echo "fill: $* took $$(( $$(date +%s) - start )) s"

# Picture of the fill of one layer in a small area, for the run record
FILL_PICTURE_LAYER ?= Metal2
FILL_PICTURE_BOX ?= 770 770 830 830
.PHONY: fill-picture
fill-picture: $(LAYOUT_DIR)/$(FILL_STAGE_NAME).gds
	python3 scripts/fill_picture.py --gds $< --layer $(FILL_PICTURE_LAYER) --box $(FILL_PICTURE_BOX) \
	  --out $(LAYOUT_DIR)/reports/$(FILL_STAGE_NAME)_$(FILL_PICTURE_LAYER).png
