# Metal fill from the free area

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
FILLER_DATATYPE = 22
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# Filler rules of the kit in um: least and greatest width (bounding box), space between fill shapes,
# space to drawn metal of the layer and to TRANS (SG13G2 Layout Rules, sections 5.18 and 5.23)
RULES = {
    "Metal1": {"min": 1.0, "max": 5.0, "space": 0.42, "metal": 0.42, "trans": 1.0},
    "Metal2": {"min": 1.0, "max": 5.0, "space": 0.42, "metal": 0.42, "trans": 1.0},
    "Metal3": {"min": 1.0, "max": 5.0, "space": 0.42, "metal": 0.42, "trans": 1.0},
    "Metal4": {"min": 1.0, "max": 5.0, "space": 0.42, "metal": 0.42, "trans": 1.0},
    "Metal5": {"min": 1.0, "max": 5.0, "space": 0.42, "metal": 0.42, "trans": 1.0},
    "TopMetal1": {"min": 5.0, "max": 10.0, "space": 3.0, "metal": 3.0, "trans": 4.9},
}

# Preferred routing direction: free area lies in channels along it, so cuts run along it too
VERTICAL = {"Metal2", "Metal4", "TopMetal1"}

# Density limits in percent: over the whole area, and in any window of 800 um at a step of 400 um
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

TILE_SIZE = 200.0
PASSES = 3
TILE_BORDER = 12.0
GRID = 0.005

# Distance of fill from the guarded wires: on their own layer, and on the layers above and below
GUARD_SPACE = 1.0
GUARD_ADJACENT = 0.5
# The same for the clock nets whose load slews come near their limit, on datatype 1 of the guard
TIGHT_SPACE = 3.0
TIGHT_ADJACENT = 2.0
TIGHT_DATATYPE = 1
ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

layout = None
guard = None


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


def tiles(width, height):
    result = []
    x = 0.0
    while x < width - 1e-6:
        y = 0.0
        while y < height - 1e-6:
            result.append((x, y, min(x + TILE_SIZE, width), min(y + TILE_SIZE, height)))
            y += TILE_SIZE
        x += TILE_SIZE
    return result


def dbu(value):
    return int(round(value / layout.dbu))


def region_in(box, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    region = db.Region(layout.top_cell().begin_shapes_rec_touching(index, box.to_dtype(layout.dbu)))
    return region & db.Region(box)


def guard_in(box, name, datatype=None):
    number, drawn_datatype = DRAWN[name]
    index = guard.find_layer(number, drawn_datatype if datatype is None else datatype)
    if index is None:
        return db.Region()
    region = db.Region(guard.top_cell().begin_shapes_rec_touching(index, box.to_dtype(layout.dbu)))
    return region & db.Region(box)


def split(low, high, rules):
    """Cut a span into equal parts of at most the greatest width, the least space apart, on the grid."""
    step = dbu(GRID)
    space = dbu(rules["space"])
    largest = dbu(rules["max"])
    count = max(1, -(-(high - low + space) // (largest + space)))
    length = (high - low - (count - 1) * space) // count // step * step
    return [(low + n * (length + space), low + n * (length + space) + length) for n in range(count)]


def fill_tile(name, tile, die):
    """Fill shapes of one layer in one tile: the free area, opened to the least width, cut into rectangles."""
    rules = RULES[name]
    half_space = dbu(rules["space"] / 2)
    least = dbu(rules["min"])
    grown = tile.enlarged(dbu(TILE_BORDER), dbu(TILE_BORDER))
    drawn = region_in(grown, DRAWN[name]).merged()

    # Take the keep-outs from the layer's metal, from TRANS and from the die edge
    blocked = drawn.sized(dbu(rules["metal"]), dbu(rules["metal"]), 2)
    blocked += region_in(grown, TRANS).sized(dbu(rules["trans"]), dbu(rules["trans"]), 2)
    blocked += region_in(grown, NO_METAL_FILL)

    # Keep fill further from the guarded wires, which timing needs to stay light
    if guard is not None:
        position = ORDER.index(name)
        blocked += guard_in(grown, name).sized(dbu(GUARD_SPACE), dbu(GUARD_SPACE), 2)
        blocked += guard_in(grown, name, TIGHT_DATATYPE).sized(dbu(TIGHT_SPACE), dbu(TIGHT_SPACE), 2)
        for neighbour in ORDER[max(0, position - 1):position] + ORDER[position + 1:position + 2]:
            blocked += guard_in(grown, neighbour).sized(dbu(GUARD_ADJACENT), dbu(GUARD_ADJACENT), 2)
            blocked += guard_in(grown, neighbour, TIGHT_DATATYPE).sized(dbu(TIGHT_ADJACENT), dbu(TIGHT_ADJACENT), 2)
    inner = db.Region(die.enlarged(-dbu(rules["metal"]), -dbu(rules["metal"])))
    free = (db.Region(grown) & inner) - blocked

    # Keep only what a shape of the least width can use
    usable = free.sized(-least // 2, -least // 2, 2).sized(least // 2, least // 2, 2)

    # Cut the usable area into bands across the channels, and each band into rectangles along them
    # The bands are as wide as the greatest fill width plus the space, and each rectangle is shrunk by
    # half the space: growing the area by half the space first keeps the outer sides where they were,
    # and parts that touch end up exactly the space apart. What a pass leaves is opened again and cut
    # in bands shifted by a part of their width, which takes the ends of the channels.
    vertical = name in VERTICAL
    orientation = db.Polygon.PO_vertical if vertical else db.Polygon.PO_horizontal
    pitch = dbu(rules["max"] + rules["space"])
    boxes = []
    left_over = usable
    for number in range(PASSES):
        grown_area = left_over.sized(half_space, half_space, 2) & db.Region(tile)
        offset = number * pitch // PASSES // dbu(GRID) * dbu(GRID)
        placed = []
        start = (tile.bottom if vertical else tile.left) - pitch + offset
        end = tile.top if vertical else tile.right
        while start < end:
            if vertical:
                band = db.Box(tile.left, start, tile.right, start + pitch)
            else:
                band = db.Box(start, tile.bottom, start + pitch, tile.top)
            start += pitch
            parts = (grown_area & db.Region(band)).decompose_convex_to_region(orientation)
            for polygon in parts.each():
                box = polygon.bbox()
                if polygon.num_points() != 4 or polygon.area() != box.area():
                    raise RuntimeError("a part of %s at %s is no rectangle" % (name, box))
                left, bottom = box.left + half_space, box.bottom + half_space
                right, top = box.right - half_space, box.top - half_space
                if right - left < least or top - bottom < least:
                    continue
                for x0, x1 in split(left, right, rules):
                    for y0, y1 in split(bottom, top, rules):
                        if x1 - x0 >= least and y1 - y0 >= least:
                            placed.append(db.Box(x0, y0, x1, y1))
        if not placed:
            continue
        off_grid = [box for box in placed if any(value % dbu(GRID) for value in (box.left, box.bottom, box.right, box.top))]
        if off_grid:
            raise RuntimeError("a fill shape of %s at %s is off the %.3f um grid" % (name, off_grid[0], GRID))
        boxes += [(box.left, box.bottom, box.right, box.top) for box in placed]
        taken = db.Region(placed).sized(2 * half_space, 2 * half_space, 2)
        left_over = (left_over - taken).sized(-least // 2, -least // 2, 2).sized(least // 2, least // 2, 2)
    return drawn & db.Region(tile), boxes, free & db.Region(tile), usable & db.Region(tile)


def work(job):
    name, tile_um, window_list, die_um = job
    tile = db.DBox(*tile_um).to_itype(layout.dbu)
    die = db.DBox(*die_um).to_itype(layout.dbu)
    if name in RULES:
        inside, boxes, free, usable = fill_tile(name, tile, die)
    else:
        inside, boxes, free, usable = region_in(tile, DRAWN[name]).merged(), [], db.Region(), db.Region()
    fill = db.Region([db.Box(*box) for box in boxes])
    layers = (inside, fill, free, usable)
    scale = layout.dbu * layout.dbu
    areas = {"tile": [layer.area() * scale for layer in layers]}
    for number, window in enumerate(window_list):
        if window[0] >= tile_um[2] or window[2] <= tile_um[0] or window[1] >= tile_um[3] or window[3] <= tile_um[1]:
            continue
        clip = db.Region(db.DBox(*window).to_itype(layout.dbu))
        areas[number] = [(layer & clip).area() * scale for layer in layers]
    return name, areas, boxes


def start_worker(gds, guard_gds=None):
    global layout, guard
    layout = db.Layout()
    layout.read(gds)
    if guard_gds:
        guard = db.Layout()
        guard.read(guard_gds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--shapes", required=True, help="fill shapes, one a line: layer x0 y0 x1 y1 in um")
    parser.add_argument("--density", required=True, help="density figures as JSON")
    parser.add_argument("--guard", help="GDS of the wires that fill keeps further from")
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    # Read the outline from the layout
    start_worker(args.gds, args.guard)
    if guard is not None:
        shapes = sum(guard.top_cell().shapes(index).size() for index in guard.layer_indexes())
        if shapes == 0:
            sys.exit("fill: %s holds no wires" % args.guard)
        log("keeping %.2f um from %d guarded wires, %.2f um on the layers above and below"
            % (GUARD_SPACE, shapes, GUARD_ADJACENT))
        log("keeping %.2f um from the tight clock nets' wires, %.2f um on the layers above and below"
            % (TIGHT_SPACE, TIGHT_ADJACENT))
    box = layout.top_cell().dbbox()
    if box.empty() or box.left != 0 or box.bottom != 0:
        sys.exit("fill: %s has no outline from the origin" % args.gds)
    width, height = box.right, box.top

    # Stop on a missing layer, which would read as empty and be filled everywhere
    missing = [name for name in DRAWN if name != "TopMetal2" and layout.find_layer(*DRAWN[name]) is None]
    if missing:
        sys.exit("fill: %s holds no %s" % (args.gds, ", ".join(missing)))
    filled = [name for name in RULES if layout.find_layer(DRAWN[name][0], FILLER_DATATYPE) is not None]
    if filled:
        sys.exit("fill: %s already holds fill on %s" % (args.gds, ", ".join(filled)))
    window_list = windows(width, height)
    log("%s, %.2f x %.2f um, %d density windows" % (layout.top_cell().name, width, height, len(window_list)))

    # Fill and measure every layer tile by tile
    jobs = [(name, tile, window_list, (0.0, 0.0, width, height)) for name in DRAWN for tile in tiles(width, height)]
    area = {name: {"tile": [0.0] * 4, "window": [[0.0] * 4 for _ in window_list]} for name in DRAWN}
    shapes = {name: [] for name in RULES}
    with multiprocessing.get_context("fork").Pool(args.processes, start_worker, (args.gds, args.guard)) as pool:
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
    with open(args.shapes, "w") as channel:
        for name, boxes in shapes.items():
            boxes.sort()
            for left, bottom, right, top in boxes:
                channel.write("%s %.3f %.3f %.3f %.3f\n" % (name, left * layout.dbu, bottom * layout.dbu,
                                                           right * layout.dbu, top * layout.dbu))
    log("wrote %d fill shapes to %s" % (sum(len(boxes) for boxes in shapes.values()), args.shapes))

    # Judge the density without and with the fill against the kit's limits
    die_area = width * height
    window_area = [(w[2] - w[0]) * (w[3] - w[1]) for w in window_list]
    report = {"die_um": [width, height], "windows": [list(w) for w in window_list], "layers": {}}
    for name in DRAWN:
        figures = {}
        states = ["drawn", "filled"] if name in RULES else ["drawn"]
        for with_fill, state in enumerate(states):
            total = area[name]["tile"][0] + with_fill * area[name]["tile"][1]
            ratios = [100.0 * (values[0] + with_fill * values[1]) / window_area[i]
                      for i, values in enumerate(area[name]["window"])]
            global_pct = 100.0 * total / die_area
            rule_low, low, rule_high, high = LIMITS[name]["global"]
            checks = [(rule_low, global_pct, low, None)]
            if rule_high:
                checks.append((rule_high, global_pct, None, high))
            if "window" in LIMITS[name]:
                rule_low, low, rule_high, high = LIMITS[name]["window"]
                checks.append((rule_low, min(ratios), low, None))
                checks.append((rule_high, max(ratios), None, high))
            results = []
            for rule, value, low, high in checks:
                verdict = "below" if low is not None and value < low else "above" if high is not None and value > high else "within"
                results.append({"rule": rule, "value_pct": round(value, 2), "verdict": verdict})
                log("%-9s %-6s %-8s %6.2f%% %s" % (name, state, rule, value, verdict))
            figures[state] = {"global_pct": round(global_pct, 2), "window_min_pct": round(min(ratios), 2),
                              "window_max_pct": round(max(ratios), 2), "window_pct": [round(r, 2) for r in ratios],
                              "rules": results}
        if name in RULES:
            figures["fill_shapes"] = len(shapes[name])
            figures["fill_pct"] = round(100.0 * area[name]["tile"][1] / die_area, 2)
            figures["free_pct"] = round(100.0 * area[name]["tile"][2] / die_area, 2)
            figures["usable_pct"] = round(100.0 * area[name]["tile"][3] / die_area, 2)
            log("%-9s free %.2f%%, usable %.2f%%, filled %.2f%% of the die in %d shapes"
                % (name, figures["free_pct"], figures["usable_pct"], figures["fill_pct"], len(shapes[name])))
        report["layers"][name] = figures
    with open(args.density, "w") as channel:
        json.dump(report, channel, indent=1)
    log("wrote %s in %.0f s" % (args.density, time.time() - started))


if __name__ == "__main__":
    main()
