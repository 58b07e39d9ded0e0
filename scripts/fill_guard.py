# Wires that fill keeps its distance from

import argparse
import sys

import klayout.db as db

LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
          "TopMetal1": (126, 0)}


def log(text):
    print("guard: " + text, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--nets", required=True, help="net names, one a line")
    parser.add_argument("--out", required=True, help="GDS of the nets' wires")
    args = parser.parse_args()

    with open(args.nets) as channel:
        names = {line.strip() for line in channel if line.strip()}
    if not names:
        sys.exit("guard: no nets in %s" % args.nets)
    log("%d nets to guard" % len(names))

    # Read the routed DEF with each wire's net as a property
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = args.lef
    config.map_file = args.map
    config.net_property_name = "net"
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    log("read %s, top cell %s" % (args.def_file, top.name))

    # Copy the wires of the listed nets, layer by layer
    # Vias are left out: their landings lie on the wires, or within the guard distance of them.
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top.name)
    found = set()
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            sys.exit("guard: %s holds no %s" % (args.def_file, name))
        target = result.layer(number, datatype)
        count = 0
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net in names:
                result_top.shapes(target).insert(shape.polygon if not shape.is_box() else shape.box)
                found.add(net)
                count += 1
        log("%-9s %d wire shapes" % (name, count))
    # A short net may be joined on Metal1 and by vias alone, but most must have wires here
    missing = names - found
    log("%d nets without wires on these layers" % len(missing))
    if len(missing) > len(names) // 20:
        sys.exit("guard: no wires in %s for %d nets, such as %s" % (args.def_file, len(missing), sorted(missing)[0]))
    result.write(args.out)
    log("wrote %s" % args.out)


if __name__ == "__main__":
    main()
