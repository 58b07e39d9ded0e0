# Picture of the metal fill

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
FILLER_DATATYPE = 22


def log(text):
    print("picture: " + text, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--layer", default="Metal2", choices=list(LAYERS))
    parser.add_argument("--box", nargs=4, type=float, default=[770.0, 770.0, 830.0, 830.0],
                        help="area to draw, in um: x0 y0 x1 y1")
    parser.add_argument("--size", type=int, default=900, help="width and height in pixels")
    args = parser.parse_args()

    # Read the layout and check that the layer holds drawn metal and fill in the area
    layout = db.Layout()
    layout.read(args.gds)
    number = LAYERS[args.layer]
    box = db.DBox(*args.box)
    counts = {}
    for datatype in (0, FILLER_DATATYPE):
        index = layout.find_layer(number, datatype)
        if index is None:
            sys.exit("picture: %s holds no %s/%d" % (args.gds, args.layer, datatype))
        region = db.Region(layout.top_cell().begin_shapes_rec_touching(index, box))
        counts[datatype] = region.count()
    if counts[0] == 0 or counts[FILLER_DATATYPE] == 0:
        sys.exit("picture: no drawn metal or no fill of %s in %s" % (args.layer, box))
    log("%s in %s: %d drawn shapes, %d fill shapes" % (args.layer, box, counts[0], counts[FILLER_DATATYPE]))

    # Draw the drawn metal in blue and the fill in red, both solid, on white
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, False)
    view.max_hier()
    view.clear_layers()
    for datatype, colour in ((0, 0x1f3a93), (FILLER_DATATYPE, 0xd62728)):
        properties = lay.LayerProperties()
        properties.source = "%d/%d@1" % (number, datatype)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(box)
    view.save_image(args.out, args.size, args.size)
    log("wrote %s" % args.out)


if __name__ == "__main__":
    main()
