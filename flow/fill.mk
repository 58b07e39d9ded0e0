# Timing with metal fill

ifndef LAYOUT_PNR
include tools/layout_tool.mk
endif

LAYOUT_DIR ?= build/layout
# The unfilled layout of release 1.1, since the final stage carries fill of its own
FILL_STAGE ?= 13_eco
FILL_DIR ?= build/fill
FILL_PROCESSES ?= $(LAYOUT_THREADS)
FILL_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Two sets of fill: the kit's fill script as it stands, and the densest that the filler rules allow,
# at their least space of 0.42 um with each free part's grid fitted to it
FILL_DENSE_ARGS ?= --space 0.42 --fitted

# Fill the final layout, then time it without and with each set in one session
# The stage is read as it stands and never built from here.
.PHONY: fill-timing
fill-timing:
	@test -f $(LAYOUT_DIR)/$(FILL_STAGE).odb || { echo "fill-timing: no $(LAYOUT_DIR)/$(FILL_STAGE).odb"; exit 1; }
	@test -f $(LAYOUT_DIR)/$(FILL_STAGE).def || { echo "fill-timing: no $(LAYOUT_DIR)/$(FILL_STAGE).def"; exit 1; }
	@test -f $(LAYOUT_DIR)/$(FILL_STAGE).gds || { echo "fill-timing: no $(LAYOUT_DIR)/$(FILL_STAGE).gds"; exit 1; }
	@mkdir -p $(FILL_DIR)
	@start=$$(date +%s); \
	python3 scripts/fill_wires.py --def $(LAYOUT_DIR)/$(FILL_STAGE).def --tech-lef $(FILL_TECH_LEF) \
	  --out $(FILL_DIR)/fill_wires.json; \
	python3 scripts/fill_shapes.py --gds $(LAYOUT_DIR)/$(FILL_STAGE).gds --processes $(FILL_PROCESSES) \
	  --shapes $(FILL_DIR)/fill_shapes_kit.txt --density $(FILL_DIR)/fill_density_kit.json; \
	python3 scripts/fill_shapes.py --gds $(LAYOUT_DIR)/$(FILL_STAGE).gds --processes $(FILL_PROCESSES) \
	  --shapes $(FILL_DIR)/fill_shapes_dense.txt --density $(FILL_DIR)/fill_density_dense.json $(FILL_DENSE_ARGS); \
	$(LAYOUT_ENV) FILL_STAGE=$(FILL_STAGE) FILL_DIR=$(FILL_DIR) \
	  FILL_SETS="kit $(FILL_DIR)/fill_shapes_kit.txt dense $(FILL_DIR)/fill_shapes_dense.txt" \
	  $(LAYOUT_PNR) $(LAYOUT_PNR_LOG) $(FILL_DIR)/fill_timing.log flow/fill_timing.tcl > /dev/null \
	  || { tail -n 30 $(FILL_DIR)/fill_timing.log; exit 1; }; \
	grep "^fill:" $(FILL_DIR)/fill_timing.log; \
	echo "fill: fill-timing took $$(( $$(date +%s) - start )) s"
