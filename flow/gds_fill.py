# Fill into the top cell of a merged GDS

import os
import sys

import pya


# Stop with a message and a failing status
# Under klayout -zz, sys.exit with a message ends the run with status 0.
def fail(text):
    print(text, file=sys.stderr, flush=True)
    sys.exit(1)


layout_dir = os.environ["LAYOUT_DIR"]
stage = os.environ["LAYOUT_STAGE"]
design = os.environ.get("LAYOUT_DESIGN", "nnt_slice")
gds_file = os.path.join(layout_dir, stage + ".gds")

# Find the cell in which the DEF reader put the fill
layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(design)
fill = layout.cell(design + "_DEF_FILL")
if top is None or fill is None:
    fail("gds: %s holds no cell %s with fill in %s_DEF_FILL" % (gds_file, design, design))
shapes = sum(fill.shapes(index).size() for index in layout.layer_indexes())
if shapes == 0:
    fail("gds: %s_DEF_FILL holds no shapes" % design)

# Move its shapes into the top cell, which holds all other metal of the block
instances = [instance for instance in top.each_inst() if instance.cell_index == fill.cell_index()]
if len(instances) != 1:
    fail("gds: %d instances of %s_DEF_FILL" % (len(instances), design))
instances[0].flatten()
layout.delete_cell(fill.cell_index())
layout.write(gds_file)
print("gds: moved %d fill shapes into %s" % (shapes, design), flush=True)
