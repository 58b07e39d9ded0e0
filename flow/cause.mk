# Cause of the fill density miss

# The unfilled layout of release 1.1, whatever the final stage of the flow is
LAYOUT_DIR ?= build/layout
CAUSE_STAGE ?= 13_eco
FILL_DIR ?= build/fill
CAUSE_DIR ?= build/fill_cause
CAUSE_PROCESSES ?= 3
CAUSE_PYTHON ?= python3

CAUSE_GDS ?= $(LAYOUT_DIR)/$(CAUSE_STAGE).gds
CAUSE_DEF ?= $(LAYOUT_DIR)/$(CAUSE_STAGE).def
CAUSE_DENSITY_KIT ?= $(FILL_DIR)/fill_density_kit.json
CAUSE_DENSITY_DENSE ?= $(FILL_DIR)/fill_density_dense.json
CAUSE_SHAPES_KIT ?= $(FILL_DIR)/fill_shapes_kit.txt
CAUSE_SHAPES_DENSE ?= $(FILL_DIR)/fill_shapes_dense.txt
CAUSE_INPUTS = $(CAUSE_GDS) $(CAUSE_DEF) $(CAUSE_DENSITY_KIT) $(CAUSE_DENSITY_DENSE) $(CAUSE_SHAPES_KIT) \
  $(CAUSE_SHAPES_DENSE)

# Map the sparsest window of Metal2 to Metal4 on the final layout and the fill of run fill-timing-1
# Both are read as they stand and never built from here.
.PHONY: fill-cause
fill-cause:
	@for file in $(CAUSE_INPUTS); do \
	  test -f $$file || { echo "fill-cause: no $$file"; exit 1; }; \
	done
	@mkdir -p $(CAUSE_DIR)
	@start=$$(date +%s); \
	$(CAUSE_PYTHON) scripts/fill_cause.py --gds $(CAUSE_GDS) --def $(CAUSE_DEF) \
	  --density-kit $(CAUSE_DENSITY_KIT) --density-dense $(CAUSE_DENSITY_DENSE) \
	  --shapes-kit $(CAUSE_SHAPES_KIT) --shapes-dense $(CAUSE_SHAPES_DENSE) \
	  --out-dir $(CAUSE_DIR) --picture $(CAUSE_DIR)/cause_metal2.png --processes $(CAUSE_PROCESSES) || exit 1; \
	echo "cause: fill-cause took $$(( $$(date +%s) - start )) s"
