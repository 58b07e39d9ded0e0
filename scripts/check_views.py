#!/usr/bin/env python3
# Abstract and timing model check against the final layout

import argparse
import re
import sys
from pathlib import Path

# Routing layers of the kit from the bottom up; a via joins a layer to the next
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_OWNED = "TopMetal2"
SUPPLY_LAYER = "TopMetal1"
SIDES = [("trk_*", "west"), ("res_*", "east"), ("*", "south")]
TOLERANCE = 0.0005

# Timing models: the block's cell, and the share by which its leakage may differ from the power run's
DESIGN = "nnt_slice"
LEAKAGE_TOLERANCE = 0.01
PREFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, detail):
        verdict = "PASS" if passed else "FAIL"
        if not passed:
            self.failures.append(name)
        print(f"{verdict}  {name}: {detail}", flush=True)


def side_of(name):
    for pattern, side in SIDES:
        if re.fullmatch(pattern.replace("*", ".*"), name):
            return side
    return None


def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    edges = []
    if abs(x0) < TOLERANCE:
        edges.append("west")
    if abs(x1 - size[0]) < TOLERANCE:
        edges.append("east")
    if abs(y0) < TOLERANCE:
        edges.append("south")
    if abs(y1 - size[1]) < TOLERANCE:
        edges.append("north")
    return edges


def rounded(rect):
    return tuple(round(value, 3) for value in rect)


# Size, pins and obstructions of the one macro in a LEF abstract
def read_lef(text):
    macro = {"size": None, "class": None, "pins": {}, "obstructions": {}}
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "CLASS" and pin is None and not in_obs:
            macro["class"] = words[1]
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": [], "antenna": {}}
            macro["pins"][words[1]] = pin
        elif key == "OBS":
            in_obs = True
        elif key == "END" and len(words) == 1:
            if in_port:
                in_port = False
            elif in_obs:
                in_obs = False
        elif key == "END" and pin is not None:
            pin = None
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and key == "USE":
            pin["use"] = words[1]
        elif pin is not None and key.startswith("ANTENNA"):
            pin["antenna"][key] = pin["antenna"].get(key, 0) + 1
        elif pin is not None and key == "PORT":
            in_port = True
        elif key == "LAYER" and (in_port or in_obs):
            layer = words[1]
        elif key == "RECT" and in_port:
            pin["shapes"].append((layer, rounded(float(value) for value in words[1:5])))
        elif key == "RECT" and in_obs:
            macro["obstructions"].setdefault(layer, []).append(rounded(float(value) for value in words[1:5]))
    return macro


# Die, pins, pin connections and the layers that hold shapes, from the final DEF
def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    die = [v / units for v in points]
    layout = {"size": (max(die[0::2]) - min(die[0::2]), max(die[1::2]) - min(die[1::2])), "pins": {},
              "area": (max(points[0::2]) - min(points[0::2])) * (max(points[1::2]) - min(points[1::2])) / units ** 2}

    # Pins with their shapes placed on the die
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        use = words[words.index("USE") + 1] if "USE" in words else None
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            layout["pins"][name] = {"direction": direction, "use": use, "shapes": None, "loads": 0}
            continue
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            raise ValueError(f"pin {name} has orientation {orient}, which this check does not transform")
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                statement):
            box = ((x + int(x0)) / units, (y + int(y0)) / units, (x + int(x1)) / units, (y + int(y1)) / units)
            shapes.append((layer, rounded(box)))
        layout["pins"][name] = {"direction": direction, "use": use, "shapes": shapes, "loads": 0}

    # Cell pins on each port's net, and the layers and extent of the wires
    extent = {}
    port_nets = {name for name in layout["pins"]}
    point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
    for section_name in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.M | re.S)
        if not match:
            continue
        net = None
        for line in match.group(1).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                net = words[1].replace("\\", "")
            if words[0] in ("-", "(") and section_name == "NETS" and net in port_nets:
                connections = re.findall(r"\( (\S+) (\S+) \)", line)
                layout["pins"][net]["loads"] += sum(1 for owner, _ in connections if owner != "PIN")
            if words[0] in ("-", "("):
                continue
            if words[0] in ("+", "NEW") or words[0] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                layer_match = re.match(r"\s*(?:\+ )?(?:ROUTED|FIXED|COVER|SHIELD|NEW) (\S+)", line)
                if not layer_match or layer_match.group(1) not in LAYERS:
                    continue
                layer = layer_match.group(1)
                last_x = last_y = None
                xs, ys = [], []
                for x_text, y_text in point.findall(line):
                    last_x = last_x if x_text == "*" else int(x_text) / units
                    last_y = last_y if y_text == "*" else int(y_text) / units
                    xs.append(last_x)
                    ys.append(last_y)
                if not xs:
                    continue
                layers = [layer]
                tail = line.rstrip().split()[-1]
                if tail != ")" and not tail.startswith("RECT") and LAYERS.index(layer) + 1 < len(LAYERS):
                    layers.append(LAYERS[LAYERS.index(layer) + 1])
                for name in layers:
                    box = extent.setdefault(name, [min(xs), min(ys), max(xs), max(ys)])
                    box[0], box[1] = min(box[0], min(xs)), min(box[1], min(ys))
                    box[2], box[3] = max(box[2], max(xs)), max(box[3], max(ys))
    layout["extent"] = {layer: tuple(box) for layer, box in extent.items()}
    return layout


# Library name, leakage unit in W, and the area and leakage of the block's cell in a timing model
def read_model(text):
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    unit = re.search(rf"^\s*leakage_power_unit\s*:\s*\"?({NUMBER})\s*([fpnum]?)W\"?\s*;", text, re.M)
    cell = re.search(rf"^\s*cell\s*\(\s*\"?{DESIGN}\"?\s*\)\s*\{{", text, re.M)
    if not library or not cell:
        raise ValueError(f"no library group or no cell {DESIGN} in a timing model")
    head = text[cell.end():]
    group = re.search(r"\w+\s*\([^)]*\)\s*\{", head)
    head = head[:group.start()] if group else head
    area = re.search(rf"^\s*area\s*:\s*({NUMBER})\s*;", head, re.M)
    leakage = re.search(rf"^\s*cell_leakage_power\s*:\s*({NUMBER})\s*;", head, re.M)
    return {"library": library.group(1),
            "unit": float(unit.group(1)) * PREFIXES[unit.group(2)] if unit else None,
            "area": float(area.group(1)) if area else None,
            "leakage": float(leakage.group(1)) if leakage else None}


# Figures of the power run, one name and value a line
def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or not re.fullmatch(NUMBER, words[1]):
            raise ValueError(f"{path}: unreadable line '{line}'")
        figures[words[0]] = float(words[1])
    return figures


# Area of a box that a set of rectangles leaves uncovered
def uncovered_area(box, rects):
    bx0, by0, bx1, by1 = box
    xs = sorted({bx0, bx1} | {min(max(r[i], bx0), bx1) for r in rects for i in (0, 2)})
    missing = 0.0
    for xa, xb in zip(xs, xs[1:]):
        spans = sorted((max(r[1], by0), min(r[3], by1)) for r in rects if r[0] <= xa and r[2] >= xb)
        covered, top = 0.0, by0
        for y0, y1 in spans:
            if y1 > top:
                covered += y1 - max(y0, top)
                top = y1
        missing += (xb - xa) * max(0.0, (by1 - by0) - covered)
    return missing


def run(lef_text, layout, models, figures):
    report = Report()
    lef = read_lef(lef_text)
    size = layout["size"]

    # Outline
    same_size = lef["size"] is not None and all(abs(a - b) < TOLERANCE for a, b in zip(lef["size"], size))
    report.check("size", same_size and lef["class"] == "BLOCK",
                 f"LEF {lef['size']} class {lef['class']}, die {size[0]:.3f} x {size[1]:.3f}")

    # Signal pins: the same set, direction, layer and place as the layout
    supplies = {name for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    signals = sorted(set(layout["pins"]) - supplies)
    missing = [name for name in signals if name not in lef["pins"]]
    extra = [name for name in lef["pins"] if name not in layout["pins"]]
    moved = []
    for name in signals:
        if name in missing:
            continue
        ours, theirs = lef["pins"][name], layout["pins"][name]
        if ours["direction"] != theirs["direction"] or sorted(ours["shapes"]) != sorted(theirs["shapes"] or []):
            moved.append(f"{name} {ours['direction']} {ours['shapes'][:1]} against {theirs['direction']} "
                         f"{(theirs['shapes'] or [])[:1]}")
    layers = {}
    for name in signals:
        for layer, _ in lef["pins"].get(name, {"shapes": []})["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
    report.check("pins", signals and not missing and not extra and not moved,
                 "; ".join([f"missing {', '.join(missing[:3])}" if missing else "",
                            f"extra {', '.join(extra[:3])}" if extra else "",
                            "; ".join(moved[:3])]).strip("; ") or
                 f"{len(signals)} signal pins on the layout's layer and place ("
                 + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())) + ")")

    # Edges: each pin on the die edge of its side, none on the north edge
    wrong_edge = []
    north = []
    sides = {}
    for name in signals:
        shapes = lef["pins"].get(name, {"shapes": []})["shapes"]
        edges = sorted({edge for _, rect in shapes for edge in edge_of(rect, size)})
        if "north" in edges:
            north.append(name)
        if edges != [side_of(name)]:
            wrong_edge.append(f"{name} on {edges or 'no edge'}, planned {side_of(name)}")
        for edge in edges:
            sides[edge] = sides.get(edge, 0) + 1
    report.check("edges", not wrong_edge, "; ".join(wrong_edge[:3]) or
                 ", ".join(f"{count} {edge}" for edge, count in sorted(sides.items())))
    report.check("north edge", not north, f"pins on it: {', '.join(north[:5])}" if north else "no pin")

    # Supply pins on TopMetal1, with the layout's straps
    supply_faults = []
    for name in sorted(supplies):
        ours = lef["pins"].get(name)
        if ours is None:
            supply_faults.append(f"{name} missing")
            continue
        off_layer = {layer for layer, _ in ours["shapes"] if layer != SUPPLY_LAYER}
        if off_layer:
            supply_faults.append(f"{name} on {', '.join(sorted(off_layer))}")
        if ours["use"] != layout["pins"][name]["use"]:
            supply_faults.append(f"{name} use {ours['use']}")
        if sorted(ours["shapes"]) != sorted(layout["pins"][name]["shapes"] or []):
            supply_faults.append(f"{name} has {len(ours['shapes'])} shapes, the layout "
                                 f"{len(layout['pins'][name]['shapes'] or [])}")
    report.check("supply pins", supplies and not supply_faults, "; ".join(supply_faults) or
                 ", ".join(f"{name} {len(lef['pins'][name]['shapes'])} straps on {SUPPLY_LAYER}"
                           for name in sorted(supplies)))

    # TopMetal2 belongs to the top
    top_owned = ["obstruction" for _ in lef["obstructions"].get(TOP_OWNED, [])]
    top_owned += [name for name, pin in lef["pins"].items() for layer, _ in pin["shapes"] if layer == TOP_OWNED]
    if TOP_OWNED in layout["extent"]:
        top_owned.append("layout wires")
    report.check(TOP_OWNED, not top_owned, f"shapes: {', '.join(top_owned[:3])}" if top_owned else "no shape")

    # Obstructions over every layer that holds shapes in the layout
    faults = []
    for layer, box in sorted(layout["extent"].items(), key=lambda item: LAYERS.index(item[0])):
        if layer == TOP_OWNED:
            continue
        gap = uncovered_area(box, lef["obstructions"].get(layer, []))
        if gap > 1.0:
            faults.append(f"{layer} leaves {gap:.0f} um2 of the layout's shapes open")
    unused = sorted(set(lef["obstructions"]) - set(layout["extent"]))
    if unused:
        faults.append(f"obstructions on {', '.join(unused)}, where the layout has nothing")
    report.check("obstructions", not faults, "; ".join(faults) or
                 "over " + ", ".join(sorted(lef["obstructions"], key=LAYERS.index)))

    # Antenna figures on every pin that reaches a cell
    lacking = []
    for name in signals:
        pin = lef["pins"].get(name)
        if pin is None or layout["pins"][name]["loads"] == 0:
            continue
        wanted = "ANTENNAGATEAREA" if pin["direction"] == "INPUT" else "ANTENNADIFFAREA"
        if wanted not in pin["antenna"]:
            lacking.append(f"{name} has no {wanted}")
    unconnected = [name for name in signals if layout["pins"][name]["loads"] == 0]
    report.check("antenna", not lacking, "; ".join(lacking[:3]) or
                 f"figures on every connected pin; unconnected: {', '.join(unconnected) or 'none'}")
    check_models(report, layout, models, figures)
    return report


# Area of each timing model against the die, to the model's three places, and leakage against the power run
def check_models(report, layout, models, figures):
    die_area = f"{layout['area']:.3f}"
    for text in models:
        model = read_model(text)
        corner = model["library"].removeprefix(f"{DESIGN}_")
        area = None if model["area"] is None else f"{model['area']:.3f}"
        report.check(f"area {corner}", area == die_area,
                     f"cell area {area or 'missing'} um2, die {layout['size'][0]:.3f} x {layout['size'][1]:.3f} um "
                     f"= {die_area} um2")

        figure = figures.get(f"leakage_{corner}_w")
        if model["unit"] is None or model["leakage"] is None or figure is None or figure <= 0.0:
            report.check(f"leakage {corner}", False,
                         f"leakage unit {'declared' if model['unit'] else 'missing'}, cell leakage "
                         f"{'given' if model['leakage'] is not None else 'missing'}, power run's figure "
                         f"{'missing' if figure is None else figure}")
            continue
        leakage = model["leakage"] * model["unit"]
        difference = leakage / figure - 1.0
        sram = figures.get(f"leakage_{corner}_sram_w")
        report.check(f"leakage {corner}", abs(difference) <= LEAKAGE_TOLERANCE,
                     f"{leakage * 1e6:.3f} uW in the model ({model['leakage']:.1f} x {model['unit']:.0e} W), "
                     f"{figure * 1e6:.3f} uW by the power run"
                     + (f" (SRAMs {sram * 1e6:.3f} uW)" if sram is not None else "")
                     + f", {difference * 100:+.2f}% (limit {LEAKAGE_TOLERANCE * 100:.0f}%)")


# Spoil a copy of the abstract, of the first timing model or of the power run's figures in each way that the
# check must catch
def selftest(lef_text, layout, models, figures):
    def first_pin(text, prefix):
        return re.search(rf"  PIN ({prefix}\S*)\n(.*?)  END \1\n", text, re.S)

    def shift_pin(text, prefix, dx, dy):
        match = first_pin(text, prefix)
        body = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+)",
                      lambda m: f"RECT  {float(m[1]) + dx:.3f} {float(m[2]) + dy:.3f} "
                                f"{float(m[3]) + dx:.3f} {float(m[4]) + dy:.3f}", match.group(2))
        return text[:match.start(2)] + body + text[match.end(2):]

    height = layout["size"][1]
    spoils = {
        "size": lambda t: re.sub(r"SIZE (\S+) BY", lambda m: f"SIZE {float(m[1]) + 0.48:.3f} BY", t, count=1),
        "pins": lambda t: shift_pin(t, "trk_data", 0.0, 0.42),
        "edges": lambda t: shift_pin(t, "res_valid", -0.48, 0.0),
        "north edge": lambda t: shift_pin(t, "ahb_hwdata", 0.0, height - 0.72),
        TOP_OWNED: lambda t: t.replace("  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  10 10 20 20 ;\n", 1),
        "supply pins": lambda t: re.sub(r"(PIN VDD.*?LAYER )TopMetal1", r"\1Metal5", t, count=1, flags=re.S),
        "obstructions": lambda t: re.sub(r"(  OBS\n(?:.*\n)*?)    LAYER Metal4 ;\n(     RECT .*\n)+", r"\1", t,
                                         count=1),
        "antenna": lambda t: re.sub(r"(PIN trk_valid\n(?:.*\n)*?)    ANTENNAGATEAREA .*\n", r"\1", t, count=1),
    }
    caught = 0
    for name, spoil in spoils.items():
        spoiled = spoil(lef_text)
        print(f"selftest: spoiled {name}", flush=True)
        report = run(spoiled, layout, models, figures)
        ok = spoiled != lef_text and name in report.failures
        caught += ok
        print(f"{'PASS' if ok else 'FAIL'}  selftest, spoiled {name}: "
              f"{'caught' if ok else 'not caught'} (failed: {', '.join(report.failures) or 'nothing'})", flush=True)

    # Spoil the first timing model, or the power run's figures of its corner
    corner = read_model(models[0])["library"].removeprefix(f"{DESIGN}_")
    sram = figures.get(f"leakage_{corner}_sram_w", 0.0)

    def scale_leakage(text, factor, offset=0.0):
        unit = read_model(text)["unit"] or 1.0
        return re.sub(rf"(cell_leakage_power\s*:\s*)({NUMBER})",
                      lambda m: f"{m[1]}{float(m[2]) * factor + offset / unit:.1f}", text, count=1)

    model_spoils = {
        "area of the cells": (f"area {corner}", lambda t: re.sub(
            rf"(\n\s*cell\s*\([^)]*\)\s*\{{\s*area\s*:\s*){NUMBER}", r"\g<1>5655514.377", t, count=1), None),
        "area 0.001 um2 over": (f"area {corner}", lambda t: re.sub(
            rf"(\n\s*cell\s*\([^)]*\)\s*\{{\s*area\s*:\s*)({NUMBER})",
            lambda m: f"{m[1]}{float(m[2]) + 0.001:.3f}", t, count=1), None),
        "leakage 2% high": (f"leakage {corner}", lambda t: scale_leakage(t, 1.02), None),
        "SRAM leakage left out": (f"leakage {corner}", lambda t: scale_leakage(t, 1.0, -sram), None),
        "leakage unit nW": (f"leakage {corner}", lambda t: re.sub(
            r"(leakage_power_unit\s*:\s*\"?\d+)[fpnum]?W", r"\1nW", t, count=1), None),
        "cell leakage left out": (f"leakage {corner}", lambda t: re.sub(
            r"\n\s*cell_leakage_power\s*:[^;]*;", "", t, count=1), None),
        "power run's figure missing": (f"leakage {corner}", None,
                                       lambda f: {k: v for k, v in f.items() if k != f"leakage_{corner}_w"}),
    }
    for name, (failing, spoil_model, spoil_figures) in model_spoils.items():
        spoiled = [spoil_model(models[0])] + models[1:] if spoil_model else models
        spoiled_figures = spoil_figures(figures) if spoil_figures else figures
        print(f"selftest: spoiled {name}", flush=True)
        report = run(lef_text, layout, spoiled, spoiled_figures)
        changed = spoiled[0] != models[0] or spoiled_figures != figures
        ok = changed and failing in report.failures
        caught += ok
        print(f"{'PASS' if ok else 'FAIL'}  selftest, spoiled {name}: {failing} "
              f"{'failed as it must' if ok else 'passed'} (failed: {', '.join(report.failures) or 'nothing'})",
              flush=True)
    total = len(spoils) + len(model_spoils)
    print(f"{caught} passed, {total - caught} failed")
    return 0 if caught == total else 1


def main():
    parser = argparse.ArgumentParser(description="Hold the LEF abstract and the timing models' area and leakage "
                                                 "to the final layout and the power run.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="timing models, one for each corner")
    parser.add_argument("--leakage", required=True, help="the power run's leakage figures")
    parser.add_argument("--selftest", action="store_true", help="check that spoiled views and figures are caught")
    args = parser.parse_args()
    try:
        print(f"reading {args.def_path}", flush=True)
        layout = read_def(args.def_path)
        lef_text = Path(args.lef).read_text()
        models = [Path(path).read_text() for path in args.liberty]
        print(f"reading {args.leakage}", flush=True)
        figures = read_figures(args.leakage)
        if args.selftest:
            return selftest(lef_text, layout, models, figures)
        print(f"checking {args.lef} and {', '.join(args.liberty)}", flush=True)
        report = run(lef_text, layout, models, figures)
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        return 1
    print(f"{'FAIL' if report.failures else 'PASS'}  abstract and models: {len(report.failures)} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
