# Wires that fill keeps its distance from

import argparse
import sys

import klayout.db as db

LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
          "TopMetal1": (126, 0)}
# Datatype of the wires of the nets that fill keeps furthest from
TIGHT_DATATYPE = 1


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

    names = set()
    tight = set()
    with open(args.nets) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) > 2 or (len(fields) == 2 and fields[1] != "tight"):
                sys.exit("guard: line %d of %s is no net: %s" % (number, args.nets, line.strip()))
            names.add(fields[0])
            if len(fields) == 2:
                tight.add(fields[0])
    if not names:
        sys.exit("guard: no nets in %s" % args.nets)
    log("%d nets to guard, %d of them tight" % (len(names), len(tight)))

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
        tight_target = result.layer(number, TIGHT_DATATYPE)
        count = 0
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net in names:
                layer = tight_target if net in tight else target
                result_top.shapes(layer).insert(shape.polygon if not shape.is_box() else shape.box)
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
