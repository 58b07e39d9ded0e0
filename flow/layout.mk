# Layout

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/nnt_slice.synth.v)
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_SDC_FILES ?= $(LAYOUT_SDC) constraints/mission.sdc constraints/common.sdc
LAYOUT_RTL ?= $(or $(RTL_FILES),$(wildcard rtl/*.sv))
LAYOUT_COMMON := flow/settings.tcl flow/helpers.tcl tools/layout_hooks.tcl
LAYOUT_STAMPS := $(LAYOUT_DIR)/stamps

ifndef LAYOUT_PNR
include tools/layout_tool.mk
endif

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
  LAYOUT_RTL="$(LAYOUT_RTL)" LAYOUT_THREADS=$(LAYOUT_THREADS)

# Settings that change results beside the files
LAYOUT_STAMP_SETTINGS = $(LAYOUT_PNR_VERSION) threads=$(LAYOUT_THREADS) sdc=$(LAYOUT_SDC)

# Run one stage script on the database of the stage before
# The stage's time joins the figures that the script wrote, if any.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@echo "layout: $(1)"
	@rm -f $(LAYOUT_DIR)/reports/$(1).figures
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(LAYOUT_PNR) $(LAYOUT_PNR_LOG) $(LAYOUT_DIR)/logs/$(1).log flow/$(2).tcl > /dev/null \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "layout: $(1) took $$seconds s"; \
	echo "stage_seconds $$seconds" >> $(LAYOUT_DIR)/reports/$(1).figures; \
	grep -E "^(floorplan|macros|pins|scan|power|place|cts|route|fill|final|eco|figures):" \
	  $(LAYOUT_DIR)/logs/$(1).log || true
endef

# Declare a stage: name, script, and the files that it reads beside the common settings
# The stage is redone when the hash of these files' contents or of the settings changes.
define layout_step
$(LAYOUT_STAMPS)/$(1).sha256: $(3)
$(LAYOUT_STAMPS)/$(1).sha256: STAMP_FILES = flow/$(2).tcl $(LAYOUT_COMMON) $(3)
$(LAYOUT_STAMPS)/$(1).sha256: STAMP_SETTINGS = $$(LAYOUT_STAMP_SETTINGS)
$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_STAMPS)/$(1).sha256
	$$(call layout_stage,$(1),$(2))
endef

# Placement stages
$(eval $(call layout_step,1_floorplan,floorplan,$(LAYOUT_NETLIST)))
$(eval $(call layout_step,2_macros,macros,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_step,3_pins,pins,signoff/nnt_slice_1.2_outline.def $(LAYOUT_DIR)/2_macros.odb))
$(eval $(call layout_step,4_scan_swap,scan_swap,$(LAYOUT_DIR)/3_pins.odb))
$(eval $(call layout_step,5_power_grid,power_grid,$(LAYOUT_DIR)/4_scan_swap.odb))
$(eval $(call layout_step,6_scan_stitch,scan_stitch,$(LAYOUT_RTL) $(LAYOUT_DIR)/5_power_grid.odb))
$(eval $(call layout_step,7_place,place,flow/ties.tcl $(LAYOUT_SDC_FILES) $(LAYOUT_DIR)/6_scan_stitch.odb))

# The placed netlist lies beside its database
$(LAYOUT_DIR)/7_place.v: $(LAYOUT_DIR)/7_place.odb ;

# Clock tree, timing repair and routing stages
$(eval $(call layout_step,8_cts,cts,flow/ties.tcl $(LAYOUT_SDC_FILES) $(LAYOUT_DIR)/7_place.odb))
$(eval $(call layout_step,9_grt,global_route,flow/ties.tcl $(LAYOUT_SDC_FILES) $(LAYOUT_DIR)/8_cts.odb))
$(eval $(call layout_step,10_drt,detailed_route,$(LAYOUT_SDC_FILES) $(LAYOUT_DIR)/9_grt.odb))
$(eval $(call layout_step,11_fill,fill,$(LAYOUT_SDC_FILES) $(LAYOUT_DIR)/10_drt.odb))
$(eval $(call layout_step,12_final,final,$(LAYOUT_SDC_FILES) $(LAYOUT_DIR)/11_fill.odb))

# ECO on the final database
$(eval $(call layout_step,13_eco,eco,flow/ties.tcl $(LAYOUT_SDC_FILES) $(LAYOUT_DIR)/12_final.odb))

# GDS merge of a written DEF with the kit's cell and memory layouts
LAYOUT_GDS_SCRIPT := flow/gds_merge.py

define layout_gds
$(LAYOUT_STAMPS)/$(1)_gds.sha256: $(LAYOUT_DIR)/$(1).odb
$(LAYOUT_STAMPS)/$(1)_gds.sha256: STAMP_FILES = $(LAYOUT_GDS_SCRIPT) flow/settings.tcl $(LAYOUT_DIR)/$(1).def
$(LAYOUT_STAMPS)/$(1)_gds.sha256: STAMP_SETTINGS = $$(shell klayout -v)
$(LAYOUT_DIR)/$(1).gds: $(LAYOUT_STAMPS)/$(1)_gds.sha256
	@echo "layout: GDS merge of $(1)"
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_STAGE=$(1) klayout -zz -r $(LAYOUT_GDS_SCRIPT) \
	  > $(LAYOUT_DIR)/logs/$(1)_gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/$(1)_gds.log; exit 1; }
	@grep -q "^gds: wrote" $(LAYOUT_DIR)/logs/$(1)_gds.log \
	  || { echo "layout: the GDS merge of $(1) stopped"; tail -n 20 $(LAYOUT_DIR)/logs/$(1)_gds.log; exit 1; }
	@grep "^gds:" $(LAYOUT_DIR)/logs/$(1)_gds.log
endef
$(eval $(call layout_gds,12_final))
$(eval $(call layout_gds,13_eco))

# Show that the merge stops with a failing status on a cell without layout
# The macro stage is merged with the table SRAM's layout left out.
GDS_SELFTEST_DIR = $(LAYOUT_DIR)/gds_selftest
.PHONY: gds-merge-selftest
gds-merge-selftest: $(LAYOUT_DIR)/2_macros.odb
	@mkdir -p $(GDS_SELFTEST_DIR)
	@rm -f $(GDS_SELFTEST_DIR)/2_macros.gds
	@if LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_STAGE=2_macros LAYOUT_GDS_OUT=$(GDS_SELFTEST_DIR)/2_macros.gds \
	    LAYOUT_GDS_LEAVE_OUT=RM_IHPSG13_1P_256x16_c2_bm_bist.gds klayout -zz -r $(LAYOUT_GDS_SCRIPT) \
	    > $(GDS_SELFTEST_DIR)/merge.log 2>&1; then \
	  echo "gds: selftest FAIL, the merge ended with status 0 without the table SRAM's layout"; exit 1; \
	fi
	@grep -q "^gds: no layout for RM_IHPSG13_1P_256x16_c2_bm_bist" $(GDS_SELFTEST_DIR)/merge.log \
	  || { echo "gds: selftest FAIL, the merge failed for another reason"; tail -n 20 $(GDS_SELFTEST_DIR)/merge.log; exit 1; }
	@test ! -f $(GDS_SELFTEST_DIR)/2_macros.gds || { echo "gds: selftest FAIL, a GDS was written"; exit 1; }
	@echo "gds: selftest PASS, the merge stopped with a failing status on the table SRAM without layout"

# Pictures of a stage, drawn by OpenROAD from the DEF
define layout_picture
$(LAYOUT_STAMPS)/$(1)_picture.sha256: $(LAYOUT_DIR)/$(1).odb
$(LAYOUT_STAMPS)/$(1)_picture.sha256: STAMP_FILES = flow/picture.tcl flow/settings.tcl $(LAYOUT_DIR)/$(1).def
$(LAYOUT_STAMPS)/$(1)_picture.sha256: STAMP_SETTINGS = $$(shell openroad -version)
$(LAYOUT_DIR)/reports/$(1).png: $(LAYOUT_STAMPS)/$(1)_picture.sha256
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_PICTURE_STAGE=$(1) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/$(1)_picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/$(1)_picture.log; exit 1; }
	@echo "layout: picture in $$@"
endef
$(eval $(call layout_picture,7_place))
$(eval $(call layout_picture,12_final))
$(eval $(call layout_picture,13_eco))

# Picture of the final layout for the documents
.PHONY: doc-picture
doc-picture: $(LAYOUT_DIR)/$(FINAL_STAGE).odb
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_PICTURE_STAGE=$(FINAL_STAGE) LAYOUT_PICTURE=$(CURDIR)/doc/images/nnt_slice_routed.png \
	  LAYOUT_PICTURE_WIDTH=1000 LAYOUT_PICTURE_WIRES=0 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/doc_picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/doc_picture.log; exit 1; }
	@echo "layout: picture in doc/images/nnt_slice_routed.png"

# Worst setup paths of a stage, listed by the layout tool and drawn by OpenROAD
# The stage is read as it stands and never built from here, and the outputs go to PATH_DIR, so a
# kept run can be drawn in place. The parasitics follow the stage: placement estimates up to the
# clock tree, global routes at 9_grt, and otherwise the extracted SPEF files, which must be the
# stage's own (PATH_SPEF_DIR names another folder of them).
# To set two pictures one above the other, such as before and after a change:
#   $(PYTHON_EXE) scripts/stack_pictures.py BEFORE.png AFTER.png STACK.png
PATH_STAGE ?= $(FINAL_STAGE)
PATH_COUNT ?= 8
PATH_DIR ?= $(LAYOUT_DIR)/paths
PATH_LIST ?= $(PATH_DIR)/$(PATH_STAGE)_paths.tsv
PATH_PICTURE ?= $(PATH_DIR)/$(PATH_STAGE)_paths.png
PATH_PICTURE_WIDTH ?= 900
PATH_TITLE ?= $(PATH_STAGE), worst setup paths of clk_core at the slow corner
PATH_GROUPS ?= kind
PATH_PARASITICS ?= $(if $(filter 7_place 8_cts,$(PATH_STAGE)),placement,$(if $(filter 9_grt,$(PATH_STAGE)),global_routing,spef))
PATH_SPEF_DIR ?=
PATH_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_SDC=$(LAYOUT_SDC) PATH_STAGE=$(PATH_STAGE) PATH_COUNT=$(PATH_COUNT) \
  PATH_DIR=$(PATH_DIR) PATH_LIST=$(PATH_LIST) PATH_PARASITICS=$(PATH_PARASITICS) PATH_SPEF_DIR=$(PATH_SPEF_DIR) \
  PATH_PICTURE=$(PATH_PICTURE) PATH_PICTURE_WIDTH=$(PATH_PICTURE_WIDTH) PATH_TITLE="$(PATH_TITLE)" \
  PATH_GROUPS=$(PATH_GROUPS)

.PHONY: path-list path-picture
path-list:
	@test -f $(LAYOUT_DIR)/$(PATH_STAGE).odb || { echo "path-list: no $(LAYOUT_DIR)/$(PATH_STAGE).odb"; exit 1; }
	@mkdir -p $(PATH_DIR)
	$(PATH_ENV) $(LAYOUT_PNR) $(LAYOUT_PNR_LOG) $(PATH_LIST:.tsv=.log) flow/path_list.tcl > /dev/null \
	  || { tail -n 20 $(PATH_LIST:.tsv=.log); exit 1; }
	@grep "^paths:" $(PATH_LIST:.tsv=.log)

path-picture: path-list
	@test -f $(LAYOUT_DIR)/$(PATH_STAGE).def || { echo "path-picture: no $(LAYOUT_DIR)/$(PATH_STAGE).def"; exit 1; }
	$(PATH_ENV) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/path_picture.tcl \
	  > $(PATH_PICTURE:.png=_picture.log) 2>&1 || { tail -n 20 $(PATH_PICTURE:.png=_picture.log); exit 1; }
	@grep "^paths: wrote" $(PATH_PICTURE:.png=_picture.log)

.PHONY: layout-place layout-picture layout-cts layout-route layout-final eco
layout-place: $(LAYOUT_DIR)/7_place.odb
layout-picture: $(LAYOUT_DIR)/reports/7_place.png
layout-cts: $(LAYOUT_DIR)/8_cts.odb
layout-route: $(LAYOUT_DIR)/10_drt.odb
layout-final: $(LAYOUT_DIR)/12_final.gds $(LAYOUT_DIR)/reports/12_final.png
eco: $(LAYOUT_DIR)/13_eco.gds

# Checks of the placed design against the floorplan and scan targets
.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(LAYOUT_DIR)/7_place.odb
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_RTL="$(LAYOUT_RTL)" python3 scripts/check_floorplan.py

check-floorplan-selftest: $(LAYOUT_DIR)/7_place.odb
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_RTL="$(LAYOUT_RTL)" python3 scripts/check_floorplan.py --selftest

# Checks of the routed design against its own reports
# The ECO stage is read by default, as it repairs what detailed routing left; give
# LAYOUT_CHECK_STAGE=10_drt to hold detailed routing alone to the same checks.
LAYOUT_CHECK_STAGE ?= $(FINAL_STAGE)

.PHONY: check-layout check-layout-selftest
check-layout: $(LAYOUT_DIR)/$(LAYOUT_CHECK_STAGE).odb
	python3 scripts/check_layout.py --layout-dir $(LAYOUT_DIR) --stage $(LAYOUT_CHECK_STAGE)

check-layout-selftest: $(LAYOUT_DIR)/$(LAYOUT_CHECK_STAGE).odb
	python3 scripts/check_layout.py --layout-dir $(LAYOUT_DIR) --stage $(LAYOUT_CHECK_STAGE) --selftest

# Correlation of the flow's timing with a sign-off run on the same layout
# Give TIMER_COMPARE_SIGNOFF the run folder of a whole sign-off run of the stage's DEF, and
# TIMER_COMPARE_SPEF_DIR a folder with extracted_slow.spef and extracted_fast.spef to time those in
# place of a new extraction. The stage is read as it stands and never built from here. The worst
# slack must agree within the tolerance, and every listed endpoint within the ECO's setup margin.
TIMER_COMPARE_STAGE ?= $(FINAL_STAGE)
TIMER_COMPARE_SIGNOFF ?= build/signoff/nnt_slice
TIMER_COMPARE_DIR ?= $(LAYOUT_DIR)/timer_compare
TIMER_COMPARE_TOLERANCE ?= 0.020
TIMER_COMPARE_ENDPOINT_TOLERANCE ?= 0.100

.PHONY: timer-compare
timer-compare:
	@test -f $(LAYOUT_DIR)/$(TIMER_COMPARE_STAGE).odb || { echo "timer-compare: no $(LAYOUT_DIR)/$(TIMER_COMPARE_STAGE).odb"; exit 1; }
	@test -f $(TIMER_COMPARE_SIGNOFF)/report.json || { echo "timer-compare: no sign-off run in $(TIMER_COMPARE_SIGNOFF)"; exit 1; }
	@mkdir -p $(TIMER_COMPARE_DIR)
	$(LAYOUT_ENV) TIMER_COMPARE_STAGE=$(TIMER_COMPARE_STAGE) TIMER_COMPARE_DIR=$(TIMER_COMPARE_DIR) \
	  TIMER_COMPARE_SPEF_DIR=$(TIMER_COMPARE_SPEF_DIR) \
	  $(LAYOUT_PNR) $(LAYOUT_PNR_LOG) $(TIMER_COMPARE_DIR)/timer_compare.log flow/timer_compare.tcl > /dev/null \
	  || { tail -n 30 $(TIMER_COMPARE_DIR)/timer_compare.log; exit 1; }
	@grep "^compare:" $(TIMER_COMPARE_DIR)/timer_compare.log
	python3 scripts/timer_compare.py --flow $(TIMER_COMPARE_DIR)/flow_endpoints.tsv --signoff $(TIMER_COMPARE_SIGNOFF) \
	  --tolerance $(TIMER_COMPARE_TOLERANCE) --endpoint-tolerance $(TIMER_COMPARE_ENDPOINT_TOLERANCE) \
	  --csv $(TIMER_COMPARE_DIR)/timer_correlation.csv --summary $(TIMER_COMPARE_DIR)/timer_correlation.json

.PHONY: clean-layout
clean-layout:
	rm -rf $(LAYOUT_DIR)/[1-9]_* $(LAYOUT_DIR)/1[0-9]_* $(LAYOUT_DIR)/extracted*.spef \
	  $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(LAYOUT_STAMPS)

# Hand-off views
# The views come from the final stage, each timing model from a session with its corner alone. The LEF
# and the timing models are also committed under views/, and sign-off compares the two. VIEWS_RUN names
# the layout run in their headers. The views only read the layout folder, so VIEWS_DIR, VIEWS_STAMPS,
# VIEWS_LOGS and VIEWS_CHECK_DIR can move all that they write out of it.
VIEWS_STAGE := $(FINAL_STAGE)
VIEWS_RUN ?= metal-fill-10
VIEWS_CORNERS := slow fast
VIEWS_DIR = $(LAYOUT_DIR)/views
VIEWS_STAMPS = $(LAYOUT_STAMPS)
VIEWS_LOGS = $(LAYOUT_DIR)/logs
VIEWS_CHECK_DIR = $(LAYOUT_DIR)/views_check
VIEWS_COMMITTED := views
VIEWS_ENV = LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STAGE=$(VIEWS_STAGE) LAYOUT_SDC=$(LAYOUT_SDC) \
  VIEWS_RUN=$(VIEWS_RUN)
VIEWS_SDC := constraints/integration.sdc

# Run one views script in the layout tool: script, log name, settings
define views_run
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	@start=$$(date +%s); \
	$(VIEWS_ENV) $(3) $(LAYOUT_PNR) $(LAYOUT_PNR_LOG) $(VIEWS_LOGS)/$(2).log flow/$(1).tcl > /dev/null \
	  || { tail -n 30 $(VIEWS_LOGS)/$(2).log; exit 1; }; \
	grep "^views:" $(VIEWS_LOGS)/$(2).log; \
	echo "views: $(2) took $$(( $$(date +%s) - start )) s"
endef

# The ECO stage writes its parasitics beside the database
$(LAYOUT_DIR)/extracted_slow.spef $(LAYOUT_DIR)/extracted_fast.spef: $(LAYOUT_DIR)/$(VIEWS_STAGE).odb ;

# Abstract
$(VIEWS_STAMPS)/views_lef.sha256: $(LAYOUT_DIR)/$(VIEWS_STAGE).odb
$(VIEWS_STAMPS)/views_lef.sha256: STAMP_FILES = flow/views_lef.tcl flow/views_header.tcl flow/settings.tcl \
  $(LAYOUT_DIR)/$(VIEWS_STAGE).odb
$(VIEWS_STAMPS)/views_lef.sha256: STAMP_SETTINGS = $(LAYOUT_PNR_VERSION) run=$(VIEWS_RUN)
$(VIEWS_DIR)/nnt_slice.lef: $(VIEWS_STAMPS)/views_lef.sha256
	$(call views_run,views_lef,views_lef)

# Timing model of one corner, with its mean clock arrival beside it
define views_model
$(VIEWS_STAMPS)/views_$(1).sha256: $(LAYOUT_DIR)/$(VIEWS_STAGE).odb $(LAYOUT_DIR)/extracted_$(1).spef
$(VIEWS_STAMPS)/views_$(1).sha256: STAMP_FILES = flow/views_timing.tcl flow/views_header.tcl flow/settings.tcl \
  $(LAYOUT_SDC_FILES) $(LAYOUT_DIR)/$(VIEWS_STAGE).odb $(LAYOUT_DIR)/extracted_$(1).spef
$(VIEWS_STAMPS)/views_$(1).sha256: STAMP_SETTINGS = $$(LAYOUT_PNR_VERSION) sdc=$$(LAYOUT_SDC) run=$$(VIEWS_RUN)
$(VIEWS_DIR)/nnt_slice_$(1).lib: $(VIEWS_STAMPS)/views_$(1).sha256
	$$(call views_run,views_timing,views_timing_$(1),VIEWS_CORNER=$(1))
$(VIEWS_DIR)/nnt_slice_$(1)_arrival.tcl: $(VIEWS_DIR)/nnt_slice_$(1).lib ;
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(corner))))

# Copies of the final netlist, parasitics, layout and integration constraints
$(VIEWS_DIR)/nnt_slice.v: $(LAYOUT_DIR)/$(VIEWS_STAGE).v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/nnt_slice_%.spef: $(LAYOUT_DIR)/extracted_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/nnt_slice.gds: $(LAYOUT_DIR)/$(VIEWS_STAGE).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/nnt_slice.sdc: $(VIEWS_SDC)
	@mkdir -p $(@D)
	cp $< $@

VIEWS_FILES = $(VIEWS_DIR)/nnt_slice.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/nnt_slice_$(corner).lib \
  $(VIEWS_DIR)/nnt_slice_$(corner)_arrival.tcl $(VIEWS_DIR)/nnt_slice_$(corner).spef) \
  $(VIEWS_DIR)/nnt_slice.v $(VIEWS_DIR)/nnt_slice.gds $(VIEWS_DIR)/nnt_slice.sdc
VIEWS_KEPT = nnt_slice.lef $(foreach corner,$(VIEWS_CORNERS),nnt_slice_$(corner).lib nnt_slice_$(corner)_arrival.tcl)

.PHONY: views views-commit
views: $(VIEWS_FILES)
	@echo "views: $(VIEWS_DIR) holds $(notdir $(VIEWS_FILES))"

# Copy the abstract, the timing models and their clock arrival into the committed folder
views-commit: $(addprefix $(VIEWS_DIR)/,$(VIEWS_KEPT))
	@mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/
	@echo "views: copied $(VIEWS_KEPT) to $(VIEWS_COMMITTED)/"

# Checks of the abstract against the final layout, and of the timing models against the final netlist
# check-views also holds each model's area to the die and its leakage to the power run's figures
# (POWER_LEAKAGE, from tools/power.mk).
.PHONY: check-views check-views-selftest check-views-timing check-views-timing-selftest
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/nnt_slice_$(corner).lib)
VIEWS_CHECK_ARGS = --lef $(VIEWS_DIR)/nnt_slice.lef --def $(LAYOUT_DIR)/$(VIEWS_STAGE).def \
  --liberty $(VIEWS_LIBERTY) --leakage $(POWER_LEAKAGE)

check-views: $(VIEWS_DIR)/nnt_slice.lef $(VIEWS_LIBERTY) $(LAYOUT_DIR)/$(VIEWS_STAGE).odb
	python3 scripts/check_views.py $(VIEWS_CHECK_ARGS)

check-views-selftest: $(VIEWS_DIR)/nnt_slice.lef $(VIEWS_LIBERTY) $(LAYOUT_DIR)/$(VIEWS_STAGE).odb
	python3 scripts/check_views.py $(VIEWS_CHECK_ARGS) --selftest

VIEWS_TIMING_ARGS = --layout-dir $(LAYOUT_DIR) --views-dir $(VIEWS_DIR) --stage $(VIEWS_STAGE) \
  --corners "$(VIEWS_CORNERS)" --sdc $(VIEWS_SDC) --timer "$(LAYOUT_PNR)" --work-dir $(VIEWS_CHECK_DIR)

VIEWS_TIMING_INPUTS = $(VIEWS_DIR)/nnt_slice.lef $(LAYOUT_DIR)/$(VIEWS_STAGE).v $(VIEWS_SDC) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/nnt_slice_$(corner).lib $(VIEWS_DIR)/nnt_slice_$(corner)_arrival.tcl \
  $(LAYOUT_DIR)/extracted_$(corner).spef)

check-views-timing: $(VIEWS_TIMING_INPUTS)
	python3 scripts/check_views_timing.py $(VIEWS_TIMING_ARGS)

check-views-timing-selftest: $(VIEWS_TIMING_INPUTS)
	python3 scripts/check_views_timing.py $(VIEWS_TIMING_ARGS) --selftest

.PHONY: clean-views
clean-layout: clean-views
clean-views:
	rm -rf $(VIEWS_DIR) $(VIEWS_CHECK_DIR)
