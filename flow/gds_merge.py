# GDS merge

import os
import subprocess
import sys

import pya

FLOW = os.path.dirname(os.path.abspath(__file__))


# Stop with a message and a failing status
# Under klayout -zz, sys.exit with a message ends the run with status 0.
def fail(text):
    print(text, file=sys.stderr, flush=True)
    sys.exit(1)


# Read the flow's settings with the Tcl that the stages source
def settings(names):
    script = "source {%s}\n" % os.path.join(FLOW, "settings.tcl")
    script += "".join('puts "%s\\t$%s"\n' % (name, name) for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines())


values = settings(["design", "layout_dir", "tech_lef", "cell_lef", "macro_lefs", "kit_dir", "bank_master",
                   "table_master"])
layout_dir = os.environ.get("LAYOUT_DIR") or values["layout_dir"]
stage = os.environ["LAYOUT_STAGE"]
kit_dir = values["kit_dir"]
def_file = os.path.join(layout_dir, stage + ".def")
gds_file = os.environ.get("LAYOUT_GDS_OUT") or os.path.join(layout_dir, stage + ".gds")
layer_map = os.path.join(os.path.dirname(kit_dir), "libs.tech", "klayout", "tech", "sg13g2.map")
cell_gds = [os.path.join(kit_dir, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
cell_gds += [os.path.join(kit_dir, "sg13g2_sram", "gds", values[name] + ".gds")
             for name in ("bank_master", "table_master")]

# Leave a library out, for the merge's self-test
left_out = os.environ.get("LAYOUT_GDS_LEAVE_OUT", "")
if left_out:
    cell_gds = [path for path in cell_gds if os.path.basename(path) != left_out]
    print("gds: leaving out %s" % left_out, flush=True)

# Load the kit's layouts of the cells and memories
print("gds: reading %d cell libraries" % len(cell_gds), flush=True)
libraries = []
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# Read the DEF with the LEF views, placing the kit's layouts for the cells
print("gds: reading %s" % def_file, flush=True)
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [values["tech_lef"], values["cell_lef"]] + values["macro_lefs"].split()
lefdef.map_file = layer_map
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = libraries
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(values["design"])
if top is None:
    fail("gds: the DEF holds no cell %s" % values["design"])

# Check that every placed cell got its layout
children = [layout.cell(index) for index in top.each_child_cell()]
missing = {cell.name for cell in children if cell.is_empty()}
print("gds: %d instances of %d cells" % (top.child_instances(), len(children)), flush=True)
if missing:
    fail("gds: no layout for %s" % ", ".join(sorted(missing)))

# Write the merged layout
layout.write(gds_file)
print("gds: wrote %s" % gds_file, flush=True)
