# Transition report

ifndef LAYOUT_PNR
include tools/layout_tool.mk
endif

LAYOUT_DIR ?= build/layout
SLEW_STAGE ?= 14_metal_fill
SLEW_DIR ?= build/slew/$(SLEW_STAGE)
SLEW_MODES ?= func scan_shift scan_capture bist
SLEW_CORNERS ?= slow fast
SLEW_SDC_DIR ?= constraints
SLEW_TIMEOUT ?= 1200

# Data and clock transition limits in ns, from the specification, section Transition limits
SLEW_DATA_LIMIT ?= 0.50
SLEW_CLOCK_LIMIT ?= 0.22

# Longest routed wire in um from a tie cell to its one load
# The timer gives constant nets no transition, so each must be a tie cell near its load. The memories'
# tied pins take the longest, since their tie cells stand outside the macro halo: up to 103 um in
# layout-20-17, where sign-off's electrical check found no pin over a limit on a tie cell's net (run signoff-14).
SLEW_TIE_WIRE_LIMIT ?= 150

# A folder with extracted_slow.spef and extracted_fast.spef of the stage
# Left empty, the report extracts the stage itself, because every routed stage writes its parasitics
# under the same names in the layout folder.
SLEW_SPEF_DIR ?=

# Run the mode and corner sessions side by side at one thread each
SLEW_JOBS ?= $(LAYOUT_THREADS)
SLEW_SESSION = $(foreach LAYOUT_THREADS,1,$(LAYOUT_PNR))

SLEW_ENV = LAYOUT_DIR=$(LAYOUT_DIR) SLEW_STAGE=$(SLEW_STAGE) SLEW_DIR=$(SLEW_DIR) \
  SLEW_DATA_LIMIT=$(SLEW_DATA_LIMIT) SLEW_CLOCK_LIMIT=$(SLEW_CLOCK_LIMIT) SLEW_TIE_WIRE_LIMIT=$(SLEW_TIE_WIRE_LIMIT)

# Time the stage in every mode at both corners and hold each pin to the limits
# The stage is read as it stands and never built from here.
.PHONY: slew-report
slew-report:
	@test -f $(LAYOUT_DIR)/$(SLEW_STAGE).odb || { echo "slew: no $(LAYOUT_DIR)/$(SLEW_STAGE).odb"; exit 1; }
	@test -n "$(strip $(SLEW_MODES))" -a -n "$(strip $(SLEW_CORNERS))" || { echo "slew: no mode or no corner"; exit 1; }
	@for mode in $(SLEW_MODES); do \
	  test -f $(SLEW_SDC_DIR)/$$mode.sdc || { echo "slew: no $(SLEW_SDC_DIR)/$$mode.sdc for mode $$mode"; exit 1; }; \
	done
	@mkdir -p $(SLEW_DIR)/logs
	@rm -f $(SLEW_DIR)/*.row $(SLEW_DIR)/*.status $(SLEW_DIR)/*_over.txt $(SLEW_DIR)/slew_report.txt
	@rm -f $(SLEW_DIR)/constants.row $(SLEW_DIR)/constants_over.txt
	@start=$$(date +%s); \
	if [ -n "$(SLEW_SPEF_DIR)" ]; then \
	  spef_dir=$(SLEW_SPEF_DIR); \
	else \
	  spef_dir=$(SLEW_DIR); \
	  rm -f $(SLEW_DIR)/extracted_*.spef; \
	  echo "slew: extracting $(SLEW_STAGE)"; \
	  $(SLEW_ENV) SLEW_TASK=extract timeout $(SLEW_TIMEOUT) $(LAYOUT_PNR) $(LAYOUT_PNR_LOG) $(SLEW_DIR)/logs/extract.log \
	    flow/slew_report.tcl > /dev/null || { tail -n 20 $(SLEW_DIR)/logs/extract.log; echo "slew: extraction failed"; exit 1; }; \
	fi; \
	for corner in $(SLEW_CORNERS); do \
	  test -f $$spef_dir/extracted_$$corner.spef || { echo "slew: no $$spef_dir/extracted_$$corner.spef"; exit 1; }; \
	done; \
	echo "slew: holding the constant nets to tie cells beside their loads"; \
	$(SLEW_ENV) SLEW_TASK=constants timeout $(SLEW_TIMEOUT) $(SLEW_SESSION) $(LAYOUT_PNR_LOG) $(SLEW_DIR)/logs/constants.log \
	  flow/slew_report.tcl > /dev/null && echo 0 > $(SLEW_DIR)/constants.status || echo $$? > $(SLEW_DIR)/constants.status; \
	echo "slew: timing $(words $(SLEW_MODES)) modes at $(words $(SLEW_CORNERS)) corners, $(SLEW_JOBS) sessions at a time"; \
	for corner in $(SLEW_CORNERS); do \
	  for mode in $(SLEW_MODES); do \
	    while [ $$(jobs -rp | wc -l) -ge $(SLEW_JOBS) ]; do wait -n || true; done; \
	    status=$(SLEW_DIR)/$${mode}_$$corner.status; \
	    if $(SLEW_ENV) SLEW_TASK=time SLEW_MODE=$$mode SLEW_CORNER=$$corner SLEW_SDC=$(SLEW_SDC_DIR)/$$mode.sdc \
	        SLEW_SPEF=$$spef_dir/extracted_$$corner.spef timeout $(SLEW_TIMEOUT) $(SLEW_SESSION) $(LAYOUT_PNR_LOG) \
	        $(SLEW_DIR)/logs/$${mode}_$$corner.log flow/slew_report.tcl > /dev/null; \
	    then echo 0 > $$status; else echo $$? > $$status; fi & \
	  done; \
	done; \
	wait; \
	table=$(SLEW_DIR)/slew_report.txt; \
	format='%-13s %-6s %-10s %-60s %-10s %-44s %-7s %s\n'; \
	{ echo "# $(SLEW_STAGE) of $(LAYOUT_DIR): data limit $(SLEW_DATA_LIMIT) ns, clock limit $(SLEW_CLOCK_LIMIT) ns"; \
	  printf "$$format" Mode Corner "Data (ns)" "Data pin" "Clock (ns)" "Clock pin" Verdict "Pins over (data/clock)"; \
	} > $$table; \
	failed=0; \
	for mode in $(SLEW_MODES); do \
	  for corner in $(SLEW_CORNERS); do \
	    row=$(SLEW_DIR)/$${mode}_$$corner.row; \
	    log=$(SLEW_DIR)/logs/$${mode}_$$corner.log; \
	    status=$$(cat $(SLEW_DIR)/$${mode}_$$corner.status 2>/dev/null || echo none); \
	    if [ "$$status" = 0 ] && [ -f $$row ] && [ $$(wc -l < $$row) -eq 1 ] \
	        && awk -F'\t' 'NF != 9 || ($$7 != "PASS" && $$7 != "FAIL") || $$3 !~ /^[0-9.]+$$/ || $$5 !~ /^[0-9.]+$$/ { exit 1 }' $$row; then \
	      awk -F'\t' -v format="$$format" '{ printf format, $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8 "/" $$9 }' $$row >> $$table; \
	      [ "$$(cut -f 7 $$row)" = PASS ] || failed=$$((failed + 1)); \
	    else \
	      printf "$$format" $$mode $$corner - - - - "NOT TIMED" "exit $$status, see $$log" >> $$table; \
	      grep -E "^(Error|\[ERROR)" $$log 2>/dev/null | head -n 3 | sed "s/^/slew: $$mode $$corner: /" || true; \
	      [ "$$status" != 124 ] || echo "slew: $$mode $$corner: stopped after the limit of $(SLEW_TIMEOUT) s"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	row=$(SLEW_DIR)/constants.row; \
	status=$$(cat $(SLEW_DIR)/constants.status 2>/dev/null || echo none); \
	if [ "$$status" = 0 ] && [ -f $$row ] && [ $$(wc -l < $$row) -eq 1 ] \
	    && awk -F'\t' 'NF != 6 || ($$6 != "PASS" && $$6 != "FAIL") || $$1 !~ /^[0-9]+$$/ || $$3 !~ /^[0-9]+$$/ { exit 1 }' $$row; then \
	  awk -F'\t' '{ printf "# Constant nets: %d, %d of them a tie cell with one load within $(SLEW_TIE_WIRE_LIMIT) um (longest %s um, %s), %d others: %s\n", $$1, $$2, $$4, $$5, $$3, $$6 }' $$row >> $$table; \
	  [ "$$(cut -f 6 $$row)" = PASS ] || { failed=$$((failed + 1)); echo "slew: constant nets not held, listed in $(SLEW_DIR)/constants_over.txt"; }; \
	else \
	  echo "# Constant nets: NOT CHECKED, exit $$status, see $(SLEW_DIR)/logs/constants.log" >> $$table; \
	  grep -E "^(Error|\[ERROR)" $(SLEW_DIR)/logs/constants.log 2>/dev/null | head -n 3 | sed "s/^/slew: constants: /" || true; \
	  failed=$$((failed + 1)); \
	fi; \
	sed 's/^/slew: /' $$table; \
	echo "slew: table in $$table, pins over a limit in $(SLEW_DIR)/MODE_CORNER_over.txt"; \
	echo "slew: slew-report took $$(( $$(date +%s) - start )) s"; \
	runs=$$(( $(words $(SLEW_MODES)) * $(words $(SLEW_CORNERS)) + 1 )); \
	if [ $$failed -gt 0 ]; then echo "slew: FAIL, $$failed of $$runs runs (modes and corners, constant nets) missed a limit or were not checked"; exit 1; fi; \
	echo "slew: PASS, $$runs runs (modes and corners, constant nets) within the limits"
