# Cause of the fill density miss

import argparse
import csv
import json
import multiprocessing
import os
import sys
import time

import klayout.db as db
import klayout.lay as lay

# GDS layers of the kit's layer map
METAL = {"Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0)}
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24

# Filler rules of the kit in um
KEEPOUT = 0.42
FILL_WIDTH = 1.0
TRANS_SPACE = 1.0

# Classes of drawn shapes, in the order of the tables
CLASSES = {
    "stubs": "pin-access stubs and via landings",
    "wires": "signal wires",
    "supply": "supply wiring",
    "cells": "standard-cell metal",
    "macros": "SRAM macros",
}

# Causes that take area from fill
COSTS = {
    "stubs": "pin-access stubs and via landings",
    "wire_spacing": "wire spacing",
    "supply": "supply wiring",
    "cells": "standard-cell metal",
    "macros": "macros and exclusions",
    "grid": "the pattern's grid",
}

# Fill sets compared with the usable area
FILL_SETS = {
    "kit": "kit's pattern of run fill-timing-1",
    "dense": "densest fill of run fill-timing-1",
    "kit_whole": "kit's pattern with the parts left by large squares filled",
    "kit_script": "kit's pattern by its script's rule",
    "cut": "usable area cut into fillers",
}

# Least window density of Metal2 to Metal4 in percent (MnFil.h)
DENSITY_MIN = 25.0

# A signal piece no longer than this on either side is a stub or a lone via landing
STUB_LENGTH = 1.5

# Two signal shapes closer than this leave no room for a filler between their keep-outs
WIRE_GAP = FILL_WIDTH + 2 * KEEPOUT

# Fill pattern of the kit's fill script in um: large and small square, each with its step
KIT_PATTERN = {
    "Metal2": ((3.5, 5.0), (1.0, 2.5)),
    "Metal3": ((4.0, 6.0), (1.0, 3.0)),
    "Metal4": ((4.0, 6.0), (1.0, 3.0)),
}

# A filler drawn from the free area is cut at its greatest width
FILL_MAX = 5.0
FILL_SPACE = 0.42

# Shapes are read this far around a window, beyond any keep-out that reaches into it
MARGIN = 6.0

# Crop of the picture in um, and the pixels of the whole window beside it
CROP = 60.0
OVERVIEW_PIXELS = 640

layout = None
cell_class = {}
special_nets = set()


def log(text):
    print("cause: " + text, flush=True)


class CauseError(Exception):
    pass


def fail(text):
    raise CauseError(text)


def read_def(path):
    """Design name, die, special net names, and the names that end the routing lines of each kind of net.

    A via's name ends the routing line that places it, so these sets tell which nets use each via.
    """
    design = None
    die = None
    section = None
    specials = set()
    units = None
    vias = {"SPECIALNETS": set(), "NETS": set()}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in vias:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "SPECIALNETS" and words[0] == "-":
                specials.add(words[1])
            for word in words[-2:]:
                if word[0].isalpha() and word not in ("NEW", "ROUTED", "FIXED", "COVER", "SHAPE", "STRIPE"):
                    vias[section].add(word)
    if design is None or units is None or die is None or len(die) != 4:
        fail("%s holds no design name or die area" % path)
    return design, [value / units for value in die], specials, vias


def classify_cells(def_vias):
    """Class of every cell placed in the top cell, from its name and the DEF's use of it."""
    classes = {}
    top = layout.top_cell()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name.startswith("VIA_"):
            via = name[4:]
            special = via in def_vias["SPECIALNETS"]
            signal = via in def_vias["NETS"]
            if special == signal:
                fail("via %s is used by %s in the DEF" % (via, "both kinds of net" if special else "no net"))
            classes[index] = "supply" if special else "signal"
        elif name.startswith("RM_IHPSG13_"):
            classes[index] = "macros"
        elif name.startswith("sg13g2_"):
            classes[index] = "cells"
        else:
            fail("no class for cell %s" % name)
    return classes


def region_of(layer, box, kind):
    """Shapes of one layer under the cells of one class."""
    result = db.Region()
    index = layout.find_layer(*layer)
    if index is None:
        return result
    iterator = db.RecursiveShapeIterator(layout, layout.top_cell(), index, box)
    iterator.unselect_all_cells()
    iterator.select_cells([cell for cell, name in cell_class.items() if name == kind])
    result.insert(iterator)
    return result


def top_shapes(layer, box):
    """Wires of the top cell itself, split into special and signal nets by their net property."""
    special = db.Region()
    signal = db.Region()
    unnamed = 0
    index = layout.find_layer(*layer)
    for shape in layout.top_cell().shapes(index).each_touching(box):
        if shape.is_text():
            continue
        net = shape.property(1)
        if net is None:
            unnamed += 1
        (special if net in special_nets else signal).insert(shape.polygon)
    return special, signal, unnamed


def exclusions(name, box):
    """Areas that no filler may use apart from the keep-out of drawn metal."""
    blocked = db.Region()
    space = round(TRANS_SPACE / layout.dbu)
    blocked += whole_region(TRANS, box).sized(space, space, 2)
    blocked += whole_region(NO_METAL_FILLER, box)
    for datatype in (NOFILL_DATATYPE, SLIT_DATATYPE):
        blocked += whole_region((METAL[name][0], datatype), box)
    return blocked.merged()


def whole_region(layer, box):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, layout.top_cell(), index, box))


def opened(region):
    """Part of a region that a filler of the least width can cover."""
    half = round(FILL_WIDTH / 2 / layout.dbu) - 1
    return region.sized(-half, -half, 2).sized(half, half, 2)


def usable(drawn, extra, grown):
    keepout = round(KEEPOUT / layout.dbu)
    blocked = (drawn.sized(keepout, keepout, 2) + extra).merged()
    free = db.Region(grown) - blocked
    return blocked - drawn, free, opened(free)


def grid_fill(name, free, whole_cell):
    """Fill of the kit's pattern on a grid from the die's origin, large squares first, then small ones.

    The kit's fill script needs the whole step cell of a filler inside the free area (whole_cell). Run
    fill-timing-1 needed only the filler, and kept small squares out of every free polygon that took a large
    one. Here the small squares also fill what the large ones leave.
    """
    dbu = layout.dbu
    scratch = db.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("holder")
    left = free
    boxes = db.Region()
    for order, (size, step) in enumerate(KIT_PATTERN[name]):
        pattern = scratch.create_cell("pattern")
        side = round(size / dbu)
        pitch = round(step / dbu)
        pattern.shapes(scratch.layer(1, 0)).insert(db.Box(0, 0, side, side))
        footprint = db.Box(0, 0, pitch, pitch) if whole_cell else db.Box(0, 0, side, side)
        margin = 0 if whole_cell or order > 0 else pitch - side

        # Keep both the parts that the fillers leave and the polygons that took no filler
        remaining = db.Region()
        untouched = db.Region()
        holder.fill_region(left, pattern.cell_index(), footprint, db.Vector(pitch, 0), db.Vector(0, pitch),
                           db.Point(0, 0), remaining, db.Vector(margin, margin), untouched)
        left = remaining + untouched
    boxes.insert(db.RecursiveShapeIterator(scratch, holder, scratch.layer(1, 0)))
    return boxes.merged()


def cut_fill(room, box):
    """Usable area cut into fillers of at most the greatest width, with the least space between them."""
    dbu = layout.dbu
    pitch = round((FILL_MAX + FILL_SPACE) / dbu)
    space = round(FILL_SPACE / dbu)
    cuts = db.Region()
    for position in range(box.left // pitch * pitch - space, box.right + pitch, pitch):
        cuts.insert(db.Box(position, box.bottom, position + space, box.top))
    for position in range(box.bottom // pitch * pitch - space, box.top + pitch, pitch):
        cuts.insert(db.Box(box.left, position, box.right, position + space))
    pieces = opened(room - cuts)

    # Drop the pieces that break the least space or width, which the cuts alone do not rule out
    width = round(FILL_WIDTH / dbu) - 2
    faults = pieces.space_check(space).polygons(1) + pieces.width_check(width).polygons(1)
    return pieces - pieces.interacting(faults), pieces.interacting(faults)


def read_fill(path, name, window):
    boxes = db.Region()
    dbu = layout.dbu
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            if not line.startswith(name + " "):
                continue
            words = line.split()
            try:
                left, bottom, right, top = (float(word) for word in words[1:])
            except ValueError:
                fail("line %d of %s is no fill shape: %s" % (number, path, line.strip()))
            if right <= window.left or left >= window.right or top <= window.bottom or bottom >= window.top:
                continue
            boxes.insert(db.DBox(left, bottom, right, top).to_itype(dbu))
    if boxes.is_empty():
        fail("%s holds no %s fill in the window" % (path, name))
    return boxes.merged()


def analyse(job):
    name, number, window_um, fill_files, picture = job
    started = time.time()
    dbu = layout.dbu
    window = db.DBox(*window_um)
    box = window.enlarged(db.DVector(MARGIN, MARGIN)).to_itype(dbu)
    window_region = db.Region(window.to_itype(dbu))
    window_area = window.area()
    layer = METAL[name]

    def share(region):
        return 100.0 * (region & window_region).area() * dbu * dbu / window_area

    # Collect the drawn shapes by class
    special_wires, signal_wires, unnamed = top_shapes(layer, box)
    signal = (signal_wires + region_of(layer, box, "signal")).merged()
    stub_limit = round(STUB_LENGTH / dbu)
    stubs = db.Region()
    wires = db.Region()
    for piece in signal.each():
        piece_box = piece.bbox()
        (stubs if max(piece_box.width(), piece_box.height()) <= stub_limit else wires).insert(piece)
    parts = {
        "stubs": stubs,
        "wires": wires,
        "supply": (special_wires + region_of(layer, box, "supply")).merged(),
        "cells": region_of(layer, box, "cells").merged(),
        "macros": region_of(layer, box, "macros").merged(),
    }
    drawn = db.Region()
    for part in parts.values():
        drawn += part
    drawn.merge()
    if drawn.is_empty():
        fail("%s holds no drawn %s in window %d" % (layout.top_cell().name, name, number))
    log("%s window %d: %d signal pieces, %d of them stubs, %d wire shapes without a net"
        % (name, number, signal.count(), parts["stubs"].count(), unnamed))

    # Map the window into drawn metal, keep-out, slivers and usable area
    extra = exclusions(name, box)
    keepout, free, room = usable(drawn, extra, box)
    slivers = free - room
    figures = {
        "drawn": share(drawn),
        "keepout": share(keepout),
        "exclusions": share(extra - drawn),
        "slivers": share(slivers),
        "usable": share(room),
    }
    log("%s window %d: drawn %.2f%%, keep-out %.2f%%, slivers %.2f%%, usable %.2f%% (%.0f s)"
        % (name, number, figures["drawn"], figures["keepout"], figures["slivers"], figures["usable"],
           time.time() - started))

    # Compare the fill of run fill-timing-1 with the usable area
    fills = {}
    keep = round(KEEPOUT / dbu)
    for kind, path in fill_files.items():
        fill = read_fill(path, name, window) & window_region
        beside = opened(room - fill.sized(keep, keep, 2))
        fills[kind] = {
            "fill_pct": share(fill),
            "outside_usable_pct": share(fill - room),
            "of_usable_pct": 100.0 * share(fill) / figures["usable"],
            "room_left_pct": share(beside),
        }
        log("%s window %d: %s %.2f%% of the window, %.1f%% of the usable area, room for more on %.2f%%"
            % (name, number, FILL_SETS[kind], fills[kind]["fill_pct"], fills[kind]["of_usable_pct"],
               fills[kind]["room_left_pct"]))
        if kind == "kit":
            kit_fill = fill

    # Place the kit's pattern again, and cut the usable area into fillers
    cut, dropped = cut_fill(room, box)
    log("%s window %d: %d cut pieces, %d dropped for space or width" % (name, number, cut.count(), dropped.count()))
    for kind, fill in (("kit_whole", grid_fill(name, free, False)), ("kit_script", grid_fill(name, free, True)),
                       ("cut", cut)):
        fill = fill & window_region
        fills[kind] = {
            "fill_pct": share(fill),
            "outside_usable_pct": share(fill - room),
            "of_usable_pct": 100.0 * share(fill) / figures["usable"],
            "room_left_pct": share(opened(room - fill.sized(keep, keep, 2))),
        }
        log("%s window %d: %s %.2f%% of the window, %.1f%% of the usable area, room for more on %.2f%% (%.0f s)"
            % (name, number, FILL_SETS[kind], fills[kind]["fill_pct"], fills[kind]["of_usable_pct"],
               fills[kind]["room_left_pct"], time.time() - started))

    # Attribute the keep-out and the slivers to the classes of drawn shapes
    sliver_parts = (slivers & window_region).merged()
    reach = keep + 5
    rings = {kind: part.sized(keep, keep, 2) - drawn for kind, part in parts.items()}
    usable_area = (room & window_region).area()
    classes = {}
    for kind, part in parts.items():
        others = db.Region()
        rings_others = db.Region()
        for other, other_part in parts.items():
            if other != kind:
                others += other_part
                rings_others += rings[other]
        entry = {"drawn_pct": share(part), "keepout_alone_pct": share(rings[kind] - rings_others),
                 "slivers_bounded_pct": 0.0, "slivers_alone_pct": 0.0, "usable_gain_pct": 0.0}
        if not part.is_empty():
            bounding = sliver_parts.interacting(part.sized(reach, reach, 2))
            entry["slivers_bounded_pct"] = share(bounding)
            entry["slivers_alone_pct"] = share(bounding.not_interacting(others.sized(reach, reach, 2)))
            _, _, room_without = usable(others.merged(), extra, box)
            gained = ((room_without & window_region) - drawn).area() - usable_area
            entry["usable_gain_pct"] = 100.0 * gained * dbu * dbu / window_area
        classes[kind] = entry
        log("%s window %d: %-34s drawn %5.2f%%, keep-out alone %5.2f%%, slivers bounded %5.2f%%, "
            "usable gained without it %5.2f%%" % (name, number, CLASSES[kind], entry["drawn_pct"],
                                                    entry["keepout_alone_pct"], entry["slivers_bounded_pct"],
                                                    entry["usable_gain_pct"]))
    shared = figures["keepout"] - figures["exclusions"] - sum(entry["keepout_alone_pct"] for entry in classes.values())

    # Measure the narrow gaps between signal shapes
    half_gap = round(WIRE_GAP / 2 / dbu) - 1
    pieces = parts["stubs"] + parts["wires"]
    gaps = pieces.sized(half_gap, half_gap, 2).sized(-half_gap, -half_gap, 2) - drawn
    figures["signal_gaps"] = share(gaps)
    log("%s window %d: gaps under %.2f um between signal shapes %.2f%%, keep-out shared by classes %.2f%%"
        % (name, number, WIRE_GAP, figures["signal_gaps"], shared))

    # Rank the causes by the window area that each one takes from fill
    # Wire spacing is the lost area in gaps too narrow for a filler, and the grid's cost is the usable area
    # that a filler cut from it covers and the kit's pattern leaves.
    costs = {
        "stubs": classes["stubs"]["usable_gain_pct"],
        "wire_spacing": figures["signal_gaps"],
        "supply": classes["supply"]["usable_gain_pct"],
        "cells": classes["cells"]["usable_gain_pct"],
        "macros": classes["macros"]["usable_gain_pct"] + figures["exclusions"],
        "grid": fills["cut"]["fill_pct"] - fills["kit"]["fill_pct"],
    }
    dominant = max(costs, key=costs.get)
    needed = DENSITY_MIN - figures["drawn"]
    miss = "grid" if fills["cut"]["fill_pct"] >= needed else max(
        (kind for kind in costs if kind != "grid"), key=costs.get)
    log("%s window %d: costs %s" % (name, number, ", ".join("%s %.2f%%" % (COSTS[kind], value)
                                                             for kind, value in costs.items())))
    log("%s window %d: most area lost to %s, miss due to %s: fill needs %.2f%%, usable %.2f%%, cut fill %.2f%% (%.0f s)"
        % (name, number, COSTS[dominant], COSTS[miss], needed, figures["usable"], fills["cut"]["fill_pct"],
           time.time() - started))

    if picture:
        draw(picture, name, number, window, {"drawn": drawn, "keepout": keepout, "slivers": slivers,
                                             "usable": room - kit_fill, "fill": kit_fill},
             figures, fills["kit"]["fill_pct"])

    return name, {
        "window_index": number,
        "signal_pieces": signal.count(),
        "stub_pieces": parts["stubs"].count(),
        "cut_pieces_dropped": dropped.count(),
        "window_um": list(window_um),
        "share_pct": figures,
        "fill": fills,
        "classes": classes,
        "keepout_shared_pct": shared,
        "costs_pct": costs,
        "needed_fill_pct": needed,
        "dominant": dominant,
        "miss_cause": miss,
        "seconds": round(time.time() - started),
    }


def draw(path, name, number, window, regions, figures, fill_pct):
    """Picture of a crop of the window beside the whole window, with a legend."""
    dbu = layout.dbu
    crop_left, crop_bottom = picture_crop
    crop = db.DBox(crop_left, crop_bottom, crop_left + CROP, crop_bottom + CROP)
    panel = db.DBox(crop.right + 6.0, crop.bottom, crop.right + 6.0 + CROP, crop.top)
    legend = [
        ("drawn", "drawn %s" % name, 0x1f3a93, figures["drawn"]),
        ("keepout", "keep-out, 0.42 um", 0xc8c8c8, figures["keepout"]),
        ("slivers", "slivers (no 1 um filler fits)", 0xff9f1c, figures["slivers"]),
        ("usable", "usable area, unfilled", 0x8fd18f, figures["usable"] - fill_pct),
        ("fill", "fill of the kit's pattern", 0xd62728, fill_pct),
    ]

    # Draw the crop, the frames and the legend as shapes
    picture_layout = db.Layout()
    picture_layout.dbu = dbu
    cell = picture_layout.create_cell("picture")
    crop_region = db.Region(crop.to_itype(dbu))
    layers = {}
    for index, (key, _, _, _) in enumerate(legend, 1):
        layers[key] = picture_layout.layer(index, 0)
        cell.shapes(layers[key]).insert(regions[key] & crop_region)
    frame = picture_layout.layer(20, 0)
    text = picture_layout.layer(21, 0)
    for box in (crop, panel):
        cell.shapes(frame).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                            db.DPoint(box.right, box.bottom), box.p1], 0.25))
    cell.shapes(text).insert(db.DText("%s, %.0f x %.0f um from (%.0f, %.0f)" % (name, CROP, CROP, crop.left, crop.bottom),
                                      db.DTrans(db.DVector(crop.left, crop.top + 2.0))))
    cell.shapes(text).insert(db.DText("window %d, (%.0f, %.0f) to (%.0f, %.0f) um, colours mixed by area" % (
        number, window.left, window.bottom, window.right, window.top), db.DTrans(db.DVector(panel.left, crop.top + 2.0))))
    for row, (key, label, _, value) in enumerate(legend):
        x = crop.left + (row % 3) * 42.0
        y = crop.bottom - 6.0 - (row // 3) * 5.0
        cell.shapes(layers[key]).insert(db.DBox(x, y, x + 3.0, y + 3.0))
        cell.shapes(text).insert(db.DText("%s, %.1f%%" % (label, value), db.DTrans(db.DVector(x + 4.0, y + 0.8))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.show_layout(picture_layout, False)
    view.max_hier()
    colors = {key: color for key, _, color, _ in legend}
    for key in ("keepout", "slivers", "usable", "fill", "drawn"):
        add_layer(view, picture_layout, layers[key], colors[key])
    add_layer(view, picture_layout, frame, 0x000000)
    add_layer(view, picture_layout, text, 0x000000)
    area = db.DBox(crop.left - 2.0, crop.bottom - 17.0, panel.right + 2.0, crop.top + 6.0)
    pixels_per_um = OVERVIEW_PIXELS / CROP
    width = round(area.width() * pixels_per_um)
    height = round(area.height() * pixels_per_um)
    image = view.get_pixels_with_options(width, height, 0, 3, 0, area)

    # Paint the whole window in the panel, each pixel mixing the colours by the area that they cover in it
    # Single wires are narrower than a pixel here, so drawing them as shapes would overstate them. The
    # mixed colours are rounded to keep the PNG small.
    step = round(window.width() / OVERVIEW_PIXELS / dbu)
    origin = db.Point(round(window.left / dbu), round(window.bottom / dbu))
    window_region = db.Region(window.to_itype(dbu))
    shares = {key: (regions[key] & window_region).rasterize(origin, db.Vector(step, step), OVERVIEW_PIXELS,
                                                             OVERVIEW_PIXELS)
              for key, _, _, _ in legend}
    left = round((panel.left - area.left) * pixels_per_um)
    top = round((area.top - panel.top) * pixels_per_um)
    pixel_area = float(step) * step
    for row in range(OVERVIEW_PIXELS):
        for column in range(OVERVIEW_PIXELS):
            mix = [0.0, 0.0, 0.0]
            covered = 0.0
            for key, _, color, _ in legend:
                weight = shares[key][row][column] / pixel_area
                covered += weight
                for channel in range(3):
                    mix[channel] += weight * ((color >> (16 - 8 * channel)) & 0xff)
            value = [min(255, round((part + (1.0 - covered) * 255) / 16) * 16) for part in mix]
            image.set_pixel(left + column, top + OVERVIEW_PIXELS - 1 - row,
                            0xff000000 | (value[0] << 16) | (value[1] << 8) | value[2])

    # Mark the crop in the panel
    scale = OVERVIEW_PIXELS / window.width()
    x0 = left + round((crop.left - window.left) * scale)
    x1 = left + round((crop.right - window.left) * scale)
    y0 = top + OVERVIEW_PIXELS - round((crop.top - window.bottom) * scale)
    y1 = top + OVERVIEW_PIXELS - round((crop.bottom - window.bottom) * scale)
    for offset in range(2):
        for x in range(x0, x1 + 1):
            image.set_pixel(x, y0 + offset, 0xff000000)
            image.set_pixel(x, y1 - offset, 0xff000000)
        for y in range(y0, y1 + 1):
            image.set_pixel(x0 + offset, y, 0xff000000)
            image.set_pixel(x1 - offset, y, 0xff000000)
    image.write_png(path)
    log("%s window %d: picture %s" % (name, number, path))


def add_layer(view, picture_layout, index, color):
    info = picture_layout.get_info(index)
    node = lay.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)


picture_crop = None


def run():
    global layout, cell_class, special_nets, picture_crop
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--density-kit", required=True, help="window figures of the kit's fill pattern")
    parser.add_argument("--density-dense", required=True, help="window figures of the densest fill")
    parser.add_argument("--shapes-kit", required=True)
    parser.add_argument("--shapes-dense", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--picture", required=True, help="PNG of one window of the first layer")
    parser.add_argument("--crop", nargs=2, type=float, help="lower left corner of the picture's crop, in um")
    parser.add_argument("--layers", nargs="+", default=list(METAL))
    parser.add_argument("--processes", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for all windows")
    args = parser.parse_args()
    started = time.time()

    # Stop on a missing input or an unknown layer
    for path in (args.gds, args.def_file, args.density_kit, args.density_dense, args.shapes_kit, args.shapes_dense):
        if not os.path.isfile(path):
            fail("no input %s" % path)
    unknown = [name for name in args.layers if name not in METAL]
    if unknown:
        fail("no GDS layer known for %s" % ", ".join(unknown))

    # Read the net classes from the DEF
    design, die, special_nets, def_vias = read_def(args.def_file)
    if not special_nets:
        fail("%s holds no special nets" % args.def_file)
    log("%s: design %s, special nets %s" % (args.def_file, design, " ".join(sorted(special_nets))))

    # Read the layout and check it against the DEF
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    outline = top.dbbox()
    if top.name != design:
        fail("%s has top cell %s, the DEF %s" % (args.gds, top.name, design))
    if abs(outline.right - die[2]) > 0.01 or abs(outline.top - die[3]) > 0.01:
        fail("%s spans %s, the DEF's die %s" % (args.gds, outline, die))
    missing = [name for name in args.layers if layout.find_layer(*METAL[name]) is None]
    if missing:
        fail("%s holds no %s" % (args.gds, ", ".join(missing)))
    for layer, label in ((TRANS, "TRANS"), (NO_METAL_FILLER, "NoMetFiller")):
        if layout.find_layer(*layer) is None:
            log("%s holds no %s" % (args.gds, label))
    cell_class = classify_cells(def_vias)
    counts = {kind: sum(1 for value in cell_class.values() if value == kind)
              for kind in ("signal", "supply", "cells", "macros")}
    log("%s: %.2f x %.2f um, cells: %d signal vias, %d supply vias, %d standard cells, %d macros"
        % (top.name, outline.width(), outline.height(), counts["signal"], counts["supply"], counts["cells"],
           counts["macros"]))

    # Take the sparsest window of each layer under the kit's pattern
    with open(args.density_kit) as channel:
        kit = json.load(channel)
    with open(args.density_dense) as channel:
        dense = json.load(channel)
    if kit["windows"] != dense["windows"]:
        fail("the two density files place different windows")
    jobs = []
    picked = {}
    for order, name in enumerate(args.layers):
        if name not in kit["layers"] or name not in dense["layers"]:
            fail("no %s figures in %s and %s" % (name, args.density_kit, args.density_dense))
        ratios = kit["layers"][name]["filled"]["window_pct"]
        number = min(range(len(ratios)), key=ratios.__getitem__)
        picked[name] = number
        log("%s sparsest window %d %s: drawn %.2f%%, kit's fill %.2f%%, densest fill %.2f%% in run fill-timing-1"
            % (name, number, kit["windows"][number], kit["layers"][name]["drawn"]["window_pct"][number],
               ratios[number], dense["layers"][name]["filled"]["window_pct"][number]))
        window = kit["windows"][number]
        if order == 0:
            picture_crop = args.crop or ((window[0] + window[2] - CROP) / 2, (window[1] + window[3] - CROP) / 2)
        jobs.append((name, number, window, {"kit": args.shapes_kit, "dense": args.shapes_dense},
                     args.picture if order == 0 else None))

    # Map each window on its own process
    os.makedirs(args.out_dir, exist_ok=True)
    processes = max(1, min(args.processes, len(jobs)))
    with multiprocessing.get_context("fork").Pool(processes) as pool:
        try:
            results = dict(pool.map_async(analyse, jobs).get(args.timeout))
        except multiprocessing.TimeoutError:
            fail("the windows took over %.0f s" % args.timeout)

    # Check the map against the figures of run fill-timing-1
    for name, result in results.items():
        number = picked[name]
        expected = {
            "drawn": kit["layers"][name]["drawn"]["window_pct"][number],
            "kit": kit["layers"][name]["filled"]["window_pct"][number],
            "dense": dense["layers"][name]["filled"]["window_pct"][number],
        }
        measured = {
            "drawn": result["share_pct"]["drawn"],
            "kit": result["share_pct"]["drawn"] + result["fill"]["kit"]["fill_pct"],
            "dense": result["share_pct"]["drawn"] + result["fill"]["dense"]["fill_pct"],
        }
        for key in expected:
            if abs(expected[key] - measured[key]) > 0.05:
                fail("%s window %d: %s density %.2f%% here, %.2f%% in run fill-timing-1"
                     % (name, number, key, measured[key], expected[key]))
        result["run_fill_timing_1_pct"] = expected

    # Write the figures
    report = {
        "gds": args.gds,
        "def": args.def_file,
        "rules_um": {"keepout": KEEPOUT, "fill_width": FILL_WIDTH, "trans_space": TRANS_SPACE},
        "stub_length_um": STUB_LENGTH,
        "wire_gap_um": WIRE_GAP,
        "classes": CLASSES,
        "costs": COSTS,
        "fill_sets": FILL_SETS,
        "layers": {name: results[name] for name in args.layers},
    }
    json_path = os.path.join(args.out_dir, "cause.json")
    with open(json_path, "w") as channel:
        json.dump(report, channel, indent=1)
    csv_path = os.path.join(args.out_dir, "cause.csv")
    with open(csv_path, "w", newline="") as channel:
        table = csv.writer(channel)
        table.writerow(["layer", "window", "x0_um", "y0_um", "x1_um", "y1_um"]
                       + [key + "_pct" for key in ("drawn", "keepout", "slivers", "usable", "needed_fill")]
                       + [kind + "_fill_pct" for kind in FILL_SETS]
                       + ["cost_%s_pct" % kind for kind in COSTS] + ["most_area", "miss_cause"])
        for name in args.layers:
            result = results[name]
            table.writerow([name, result["window_index"]] + ["%.0f" % value for value in result["window_um"]]
                           + ["%.2f" % result["share_pct"][key] for key in ("drawn", "keepout", "slivers", "usable")]
                           + ["%.2f" % result["needed_fill_pct"]]
                           + ["%.2f" % result["fill"][kind]["fill_pct"] for kind in FILL_SETS]
                           + ["%.2f" % result["costs_pct"][kind] for kind in COSTS]
                           + [result["dominant"], result["miss_cause"]])
    log("wrote %s and %s in %.0f s" % (json_path, csv_path, time.time() - started))


def main():
    try:
        run()
    except CauseError as error:
        sys.exit("cause: " + str(error))


if __name__ == "__main__":
    main()
