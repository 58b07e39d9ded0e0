# Metal fill and density of the final layout

import argparse
import json
import multiprocessing
import sys
import time

import klayout.db as db

# GDS layers of the kit's layer map
DRAWN = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
    "TopMetal1": (126, 0),
    "TopMetal2": (134, 0),
}

# Layers on which no fill may be placed
EXCLUDED = [(26, 0), (160, 0)]

# Fill patterns of the kit's fill script, in um: square or rectangle, space between fill shapes and
# keep-out from drawn metal of the same layer. A large square goes wherever it fits, and small
# squares fill what is left.
FILL = {
    "Metal1": {"large": (3.5, 3.5), "small": (1.0, 1.0), "space": 1.5, "keepout": 0.42},
    "Metal2": {"large": (3.5, 3.5), "small": (1.0, 1.0), "space": 1.5, "keepout": 0.42},
    "Metal3": {"large": (4.0, 4.0), "small": (1.0, 1.0), "space": 2.0, "keepout": 0.42},
    "Metal4": {"large": (4.0, 4.0), "small": (1.0, 1.0), "space": 2.0, "keepout": 0.42},
    "Metal5": {"large": (4.0, 4.0), "small": (1.0, 1.0), "space": 2.0, "keepout": 0.42},
    "TopMetal1": {"large": (5.0, 10.0), "small": None, "space": 3.05, "keepout": 3.0},
}

# Density limits of the kit's rules in percent: over the whole area, and in any window
WINDOW = 800.0
WINDOW_STEP = 400.0
LIMITS = {
    "Activ": {"global": ("AFil.g", 35.0, "AFil.g1", 55.0), "window": ("AFil.g2", 25.0, "AFil.g3", 65.0)},
    "GatPoly": {"global": ("GFil.g", 15.0, None, None)},
    "Metal1": {"global": ("M1.j", 35.0, "M1.k", 60.0), "window": ("M1Fil.h", 25.0, "M1Fil.k", 75.0)},
    "Metal2": {"global": ("M2.j", 35.0, "M2.k", 60.0), "window": ("M2Fil.h", 25.0, "M2Fil.k", 75.0)},
    "Metal3": {"global": ("M3.j", 35.0, "M3.k", 60.0), "window": ("M3Fil.h", 25.0, "M3Fil.k", 75.0)},
    "Metal4": {"global": ("M4.j", 35.0, "M4.k", 60.0), "window": ("M4Fil.h", 25.0, "M4Fil.k", 75.0)},
    "Metal5": {"global": ("M5.j", 35.0, "M5.k", 60.0), "window": ("M5Fil.h", 25.0, "M5Fil.k", 75.0)},
    "TopMetal1": {"global": ("TM1.c", 25.0, "TM1.d", 70.0)},
    "TopMetal2": {"global": ("TM2.c", 25.0, "TM2.d", 70.0)},
}

# Tiles are whole multiples of the fill step, so that no fill shape crosses a tile edge. The step of
# the large shapes is twice that of the small ones.
TILE_SIZE = 300.0
TILE_BORDER = 5.0

# A fitted fill places each free part's grid where it holds most, and fills what is left again
FITTED_PASSES = 3

layout = None


def log(text):
    print("fill: " + text, flush=True)


def windows(width, height):
    """Density windows as the kit's deck places them, with extra windows on the top and right edges."""
    def starts(length):
        positions = [0.0]
        while positions[-1] + WINDOW_STEP + WINDOW <= length + 1e-6:
            positions.append(positions[-1] + WINDOW_STEP)
        if positions[-1] + WINDOW < length - 1e-6:
            positions.append(length - WINDOW)
        return positions
    return [(x, y, min(x + WINDOW, width), min(y + WINDOW, height))
            for x in starts(width) for y in starts(height)]


def tiles(width, height, step):
    size_x = round(TILE_SIZE / step[0]) * step[0]
    size_y = round(TILE_SIZE / step[1]) * step[1]
    result = []
    x = 0.0
    while x < width - 1e-6:
        y = 0.0
        while y < height - 1e-6:
            result.append((x, y, min(x + size_x, width), min(y + size_y, height)))
            y += size_y
        x += size_x
    return result


def region_in(box, layer, border):
    top = layout.top_cell()
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    grown = db.DBox(box[0] - border, box[1] - border, box[2] + border, box[3] + border)
    region = db.Region(top.begin_shapes_rec_touching(index, grown))
    return region & db.Region(grown.to_itype(layout.dbu))


def fill_boxes(area, size, space, margin, origin):
    """Place fill shapes on a grid of their step; return them and what is left.

    With no origin, each part of the area gets a grid of its own that fits it best.
    """
    dbu = layout.dbu
    scratch = db.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("holder")
    pattern = scratch.create_cell("pattern")
    footprint = db.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))
    left = db.Region()
    holder.fill_region(area, pattern.cell_index(), footprint,
                       db.Vector(round((size[0] + space) / dbu), 0), db.Vector(0, round((size[1] + space) / dbu)),
                       origin, None, db.Vector(round(margin / dbu), round(margin / dbu)), left)
    boxes = []
    for instance in holder.each_inst():
        for trans in instance.cell_inst.each_trans():
            placed = footprint.transformed(trans)
            boxes.append((placed.left, placed.bottom, placed.right, placed.top))
    return boxes, left


def work(job):
    """Drawn and fill area in each window, and the fill shapes, of one tile of one layer."""
    name, tile, window_list, fitted = job
    dbu = layout.dbu
    drawn = region_in(tile, DRAWN[name], TILE_BORDER)
    tile_region = db.Region(db.DBox(*tile).to_itype(dbu))
    boxes = []
    free = db.Region()
    if name in FILL:
        pattern = FILL[name]
        keepout = round(pattern["keepout"] / dbu)
        blocked = drawn.sized(keepout, keepout, 2)
        for layer in EXCLUDED:
            blocked += region_in(tile, layer, TILE_BORDER)
        if fitted:
            # Keep half the space inside the tile edge, as the tiles' fill grids no longer line up
            half = round(pattern["space"] / 2 / dbu)
            free = tile_region.sized(-half, -half, 2) - blocked
            large, left = fill_boxes(free, pattern["large"], pattern["space"], pattern["space"], None)
            boxes += large
            for _ in range(FITTED_PASSES if pattern["small"] is not None else 0):
                small, left = fill_boxes(left, pattern["small"], pattern["space"], pattern["space"], None)
                boxes += small
        else:
            free = tile_region - blocked
            large, left = fill_boxes(free, pattern["large"], pattern["space"], pattern["space"], db.Point(0, 0))
            boxes += large
            if pattern["small"] is not None:
                small, _ = fill_boxes(left, pattern["small"], pattern["space"], 0.0, db.Point(0, 0))
                boxes += small
    inside = drawn & tile_region
    fill = db.Region([db.Box(*box) for box in boxes])
    layers = (inside, fill, free)
    areas = {"tile": [layer.area() * dbu * dbu for layer in layers]}
    for number, window in enumerate(window_list):
        if window[0] >= tile[2] or window[2] <= tile[0] or window[1] >= tile[3] or window[3] <= tile[1]:
            continue
        clip = db.Region(db.DBox(*window).to_itype(dbu))
        areas[number] = [(layer & clip).area() * dbu * dbu for layer in layers]
    return name, areas, boxes


def start_worker(gds):
    global layout
    layout = db.Layout()
    layout.read(gds)


def verdict(value, low, high):
    if low is not None and value < low:
        return "below"
    if high is not None and value > high:
        return "above"
    return "within"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--shapes", required=True, help="fill shapes, one a line: layer x0 y0 x1 y1 in um")
    parser.add_argument("--density", required=True, help="density figures as JSON")
    parser.add_argument("--space", type=float, help="space between fill shapes on Metal1 to Metal5, in um")
    parser.add_argument("--fitted", action="store_true", help="fit each free part's fill grid to it")
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args()

    # Narrow the space between fill shapes down to the rules' minimum if asked
    # A large square spans two small ones and the space between them, as in the kit's script.
    if args.space is not None:
        if args.space < 0.42:
            sys.exit("fill: a space of %.2f um is below the rules' minimum of 0.42 um" % args.space)
        for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
            small = FILL[name]["small"][0]
            FILL[name]["space"] = args.space
            FILL[name]["large"] = (2 * small + args.space, 2 * small + args.space)
            log("%s fill shapes %.2f um apart" % (name, args.space))
    started = time.time()

    # Read the outline from the layout
    start_worker(args.gds)
    box = layout.top_cell().dbbox()
    if box.empty() or box.left != 0 or box.bottom != 0:
        sys.exit("fill: %s has no outline from the origin" % args.gds)
    width, height = box.right, box.top

    # Stop on a missing layer, which would read as empty and be filled everywhere
    missing = [name for name in DRAWN if name != "TopMetal2" and layout.find_layer(*DRAWN[name]) is None]
    if missing:
        sys.exit("fill: %s holds no %s" % (args.gds, ", ".join(missing)))
    window_list = windows(width, height)
    log("%s, %.2f x %.2f um, %d density windows" % (layout.top_cell().name, width, height, len(window_list)))

    # Measure and fill every layer tile by tile
    jobs = []
    for name in DRAWN:
        step = (30.0, 30.0)
        if name in FILL:
            pattern = FILL[name]
            step = (pattern["large"][0] + pattern["space"], pattern["large"][1] + pattern["space"])
        jobs += [(name, tile, window_list, args.fitted) for tile in tiles(width, height, step)]
    area = {name: {"tile": [0.0] * 3, "window": [[0.0] * 3 for _ in window_list]} for name in DRAWN}
    shapes = {name: [] for name in FILL}
    with multiprocessing.get_context("fork").Pool(args.processes, start_worker, (args.gds,)) as pool:
        for done, (name, areas, boxes) in enumerate(pool.imap_unordered(work, jobs), 1):
            for key, values in areas.items():
                target = area[name]["tile"] if key == "tile" else area[name]["window"][key]
                for kind, value in enumerate(values):
                    target[kind] += value
            if name in shapes:
                shapes[name] += boxes
            if done % 100 == 0 or done == len(jobs):
                log("%d of %d tiles, %.0f s" % (done, len(jobs), time.time() - started))

    # Write the fill shapes
    dbu = layout.dbu
    with open(args.shapes, "w") as channel:
        for name, boxes in shapes.items():
            boxes.sort()
            for left, bottom, right, top in boxes:
                channel.write("%s %.3f %.3f %.3f %.3f\n" % (name, left * dbu, bottom * dbu, right * dbu, top * dbu))
    log("wrote %d fill shapes to %s" % (sum(len(boxes) for boxes in shapes.values()), args.shapes))

    # Judge the density without and with the fill against the kit's limits
    die_area = width * height
    window_area = [(w[2] - w[0]) * (w[3] - w[1]) for w in window_list]
    report = {"die_um": [width, height], "windows": [list(w) for w in window_list], "layers": {}}
    for name in DRAWN:
        figures = {}
        states = ["drawn", "filled"] if name in FILL else ["drawn"]
        for with_fill, state in enumerate(states):
            total = area[name]["tile"][0] + with_fill * area[name]["tile"][1]
            ratios = [100.0 * (drawn + with_fill * fill) / window_area[i]
                      for i, (drawn, fill, free) in enumerate(area[name]["window"])]
            global_pct = 100.0 * total / die_area
            checks = []
            rule, low, rule_high, high = LIMITS[name]["global"]
            checks.append((rule, global_pct, low, None))
            if rule_high:
                checks.append((rule_high, global_pct, None, high))
            if "window" in LIMITS[name]:
                rule, low, rule_high, high = LIMITS[name]["window"]
                checks.append((rule, min(ratios), low, None))
                checks.append((rule_high, max(ratios), None, high))
            results = []
            for rule, value, low, high in checks:
                result = verdict(value, low, high)
                results.append({"rule": rule, "value_pct": round(value, 2), "verdict": result})
                log("%-9s %-6s %-8s %6.2f%% %s" % (name, state, rule, value, result))
            figures[state] = {"global_pct": round(global_pct, 2), "window_min_pct": round(min(ratios), 2),
                              "window_max_pct": round(max(ratios), 2), "window_pct": [round(r, 2) for r in ratios],
                              "rules": results}
        if name in FILL:
            figures["fill_shapes"] = len(shapes[name])
            # Bound what any fill could reach: all of the area that the keep-out leaves free
            bound = [100.0 * (drawn + free) / window_area[i] for i, (drawn, fill, free) in enumerate(area[name]["window"])]
            figures["bound_window_min_pct"] = round(min(bound), 2)
            figures["bound_global_pct"] = round(100.0 * (area[name]["tile"][0] + area[name]["tile"][2]) / die_area, 2)
            log("%-9s free area outside the keep-out: at most %.2f%% over the die, %.2f%% in the sparsest window"
                % (name, figures["bound_global_pct"], figures["bound_window_min_pct"]))
        report["layers"][name] = figures
    with open(args.density, "w") as channel:
        json.dump(report, channel, indent=1)
    log("wrote %s in %.0f s" % (args.density, time.time() - started))


if __name__ == "__main__":
    main()
