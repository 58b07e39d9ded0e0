#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.01
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
GRID_WIRE_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
EXPECTED_ORIENTATION = {"bank0": "R0", "bank1": "R0", "bank2": "R0", "bank3": "MX", "bank4": "R0",
                        "bank5": "MX", "bank6": "MX", "bank7": "MX",
                        "tanh_a": "R0", "tanh_b": "MX", "recip": "R0"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


# Settings, read by the same Tcl that the flow sources
def read_settings():
    script = ('source {%s}\n'
              'foreach name [info vars] {\n'
              '  if {![array exists $name] && $name ni {env argv argv0 argc tcl_interactive}} {\n'
              '    puts "$name\\t[set $name]"\n'
              '  }\n'
              '}\n') % (REPO / "flow" / "settings.tcl")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(value):
    return [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", value)]


# LEF sizes, classes and pin directions
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


# DEF statements of the sections that the checks read
def read_def(path):
    text = Path(path).read_text()
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "blockages": [],
              "vias": {}, "special_layers": set(), "special_vias": set(), "net_layers": set(), "nets": {}}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    design["die"] = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def statements(body):
        for statement in body.split(";"):
            words = statement.split()
            if words and words[0] == "-":
                yield words[1:]

    for words in statements(section("VIAS")):
        layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4] if "LAYERS" in words else []
        design["vias"][words[0]] = layers
    for words in statements(section("COMPONENTS")):
        entry = {"master": words[1], "source": "", "status": "", "x": 0, "y": 0, "orient": "N"}
        for i, word in enumerate(words):
            if word == "SOURCE":
                entry["source"] = words[i + 1]
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["x"], entry["y"], entry["orient"] = int(words[i + 2]), int(words[i + 3]), words[i + 5]
        design["components"][words[0]] = entry
    for words in statements(section("PINS")):
        entry = {"net": "", "direction": "", "use": "SIGNAL", "layers": set(), "x": None, "y": None}
        for i, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[i + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[i + 1]
            elif word == "USE":
                entry["use"] = words[i + 1]
            elif word == "LAYER":
                entry["layers"].add(words[i + 1])
            elif word in ("PLACED", "FIXED") and entry["x"] is None:
                entry["x"], entry["y"] = int(words[i + 2]), int(words[i + 3])
        design["pins"][words[0]] = entry
    for words in statements(section("BLOCKAGES")):
        if words[0] == "PLACEMENT" and "RECT" in words:
            numbers = [int(v) for v in words[words.index("RECT"):] if re.fullmatch(r"-?\d+", v)]
            design["blockages"].append((tuple(numbers[:4]), "SOFT" in words))
    for words in statements(section("SPECIALNETS")):
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and words[i + 2] != "0":
                design["special_layers"].add(words[i + 1])
            elif word == ")" and i + 1 < len(words) and words[i + 1] in design["vias"]:
                design["special_vias"].add(words[i + 1])
    for words in statements(section("NETS")):
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                design["net_layers"].add(words[i + 1])
        design["nets"][words[0]] = [(words[i + 1], words[i + 2]) for i, word in enumerate(words)
                                    if word == "(" and i + 3 < len(words) and words[i + 3] == ")"]
    return design


# Geometry helpers, in microns
def union_area(rects, clip):
    cx0, cy0, cx1, cy1 = clip
    clipped = []
    for x0, y0, x1, y1 in rects:
        x0, y0, x1, y1 = max(x0, cx0), max(y0, cy0), min(x1, cx1), min(y1, cy1)
        if x1 > x0 and y1 > y0:
            clipped.append((x0, y0, x1, y1))
    xs = sorted({cx0, cx1} | {r[0] for r in clipped} | {r[2] for r in clipped})
    area = 0.0
    for xa, xb in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= xa and r[2] >= xb)
        covered, top = 0.0, -1e30
        for y0, y1 in spans:
            if y1 > top:
                covered += y1 - max(y0, top)
                top = y1
        area += covered * (xb - xa)
    return area


# Boxes that only touch do not overlap, whatever the rounding of their sums
def overlaps(a, b, tolerance=1e-6):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def component_box(entry, lef, units):
    width, height = lef[entry["master"]]["size"]
    if entry["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = entry["x"] / units, entry["y"] / units
    return (x, y, x + width, y + height)


def core_box(design):
    units = design["units"]
    ys = sorted({row[1] for row in design["rows"]})
    row_height = min(b - a for a, b in zip(ys, ys[1:]))
    x0 = min(row[0] for row in design["rows"])
    x1 = max(row[0] + row[2] * row[4] for row in design["rows"])
    return (x0 / units, ys[0] / units, x1 / units, (ys[-1] + row_height) / units), row_height / units


def is_macro(entry, lef):
    return lef[entry["master"]]["class"].startswith("BLOCK")


def plain(name):
    return name.replace("\\", "")


def macro_roles(design, lef, settings):
    roles = {}
    table_order = tcl_list(settings["table_order"])
    for name, entry in design["components"].items():
        if entry["master"] == settings["bank_master"]:
            path = re.match(r"(.*bank[^.]*)", plain(name))
            match = re.search(r"([0-9]+)[^0-9]*$", path.group(1)) if path else None
            roles.setdefault("bank%s" % match.group(1) if match else "bank?", []).append(name)
        elif entry["master"] == settings["table_master"]:
            match = re.search("|".join(table_order), plain(name))
            index = re.search(r"table[^0-9]*([0-9]+)", plain(name))
            role = match.group(0) if match else table_order[int(index.group(1))] if index else "table?"
            roles.setdefault(role, []).append(name)
    return roles


# Floorplan checks
def check_floorplan(report, placed, stitched, lef, settings):
    units = placed["units"]
    halo = float(settings["macro_halo"])
    die = tuple(v / units for v in placed["die"])
    core, row_height = core_box(placed)
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    aspect = float(settings["aspect_ratio"])
    die_area = (die[2] - die[0]) * (die[3] - die[1])

    die_w, die_h = die[2] - die[0], die[3] - die[1]
    aspect_min, aspect_max = (float(v) for v in settings["die_aspect_range"].split())
    report.check("die aspect", aspect_min <= die_w / die_h <= aspect_max,
                 f"die {die_w:.2f} x {die_h:.2f} um, {die_w / die_h:.4f} against {aspect_min} to {aspect_max}")
    report.check("core aspect", abs(core_w / core_h - aspect) <= ASPECT_TOLERANCE * aspect,
                 f"core {core_w:.2f} x {core_h:.2f} um, {core_w / core_h:.4f} against {aspect} +- {ASPECT_TOLERANCE:.0%}")
    area_min, area_max = (float(v) for v in settings["die_area_range"].split())
    report.check("die area", area_min <= die_area <= area_max,
                 f"{die_area:.0f} um2 against {area_min:.0f} to {area_max:.0f}")
    margins = (core[0] - die[0], die[2] - core[2], core[1] - die[1], die[3] - core[3])
    rows_in_margin = margins[2] / row_height
    report.check("core inset", abs(margins[0] - margins[1]) < 1e-6 and abs(margins[2] - margins[3]) < 1e-6
                 and abs(rows_in_margin - round(rows_in_margin)) < 1e-6 and min(margins) > 0,
                 f"margins west {margins[0]:.2f}, east {margins[1]:.2f}, south {margins[2]:.2f}, "
                 f"north {margins[3]:.2f} um, rows of {row_height:.2f} um")

    macros = {name: entry for name, entry in placed["components"].items() if is_macro(entry, lef)}
    halo_boxes = {}
    for name, entry in macros.items():
        x0, y0, x1, y1 = component_box(entry, lef, units)
        halo_boxes[name] = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
    blockages = [tuple(v / units for v in box) for box, soft in placed["blockages"]]

    # Utilization of the scan-inserted netlist
    keepout = union_area(list(halo_boxes.values()) + blockages, core)
    cell_area = 0.0
    for entry in stitched["components"].values():
        if not is_macro(entry, lef):
            width, height = lef[entry["master"]]["size"]
            cell_area += width * height
    utilization = cell_area / (core_w * core_h - keepout)
    target = float(settings["target_utilization"])
    report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.3f} of the core less macros, halos and channel blockages "
                 f"(scan-inserted cells {cell_area:.0f} um2), against {target} +- {UTILIZATION_TOLERANCE}")
    placed_area = sum(lef[e["master"]]["size"][0] * lef[e["master"]]["size"][1]
                      for e in placed["components"].values() if not is_macro(e, lef))
    print(f"note  placed utilization with repair cells: {placed_area / (core_w * core_h - keepout):.3f}")

    # Keep-outs
    intruders = []
    for name, entry in placed["components"].items():
        if is_macro(entry, lef) or not entry["status"]:
            continue
        box = component_box(entry, lef, units)
        for macro, halo_box in halo_boxes.items():
            if overlaps(box, halo_box):
                intruders.append(f"{plain(name)} in the halo of {plain(macro)}")
    report.check("keep-outs", not intruders,
                 f"{len(intruders)} cells inside a macro halo" + (f", such as {intruders[0]}" if intruders else ""))

    # Macro orientation and position
    roles = macro_roles(placed, lef, settings)
    problems = [f"{role}: {len(names)} macros" for role, names in roles.items()
                if len(names) != 1 or role not in EXPECTED_ORIENTATION]
    problems += [f"{role}: missing" for role in EXPECTED_ORIENTATION if role not in roles]
    box = {}
    for role, names in roles.items():
        entry = placed["components"][names[0]]
        box[role] = component_box(entry, lef, units)
        if ORIENTATIONS.get(entry["orient"]) != EXPECTED_ORIENTATION.get(role):
            problems.append(f"{role} is {ORIENTATIONS.get(entry['orient'])}")
        if entry["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{role} is not fixed")
    report.check("macro orientation", not problems, "; ".join(problems) or
                 "north row R0, south row MX, east pair MX over R0, tanh_a R0 over tanh_b MX, recip R0")
    if problems:
        return

    site_w = float(settings["track_pitch_x"])
    grid = []
    for role, (x0, y0, x1, y1) in box.items():
        entry = placed["components"][roles[role][0]]
        if entry["x"] % 5 or entry["y"] % 5:
            grid.append(f"{role} off the manufacturing grid")
        if abs((x0 - core[0]) / site_w - round((x0 - core[0]) / site_w)) > 1e-6 or \
                abs((y0 - core[1]) / row_height - round((y0 - core[1]) / row_height)) > 1e-6:
            grid.append(f"{role} off the row grid")
    report.check("macro grid", not grid, "; ".join(grid) or "all macros on the manufacturing, site and row grid")

    position = []
    for role in ("bank0", "bank1", "bank2"):
        if core[3] - box[role][3] > row_height:
            position.append(f"{role} not on the north edge")
    for role in ("bank5", "bank6", "bank7"):
        if box[role][1] - core[1] > 1e-6:
            position.append(f"{role} not on the south edge")
    north = sorted(box[r] for r in ("bank0", "bank1", "bank2"))
    for left, right in zip(north, north[1:]):
        if right[0] - left[2] < float(settings["north_channel"]) - site_w:
            position.append(f"north channel of {right[0] - left[2]:.2f} um")
    south = sorted(box[r] for r in ("bank5", "bank6", "bank7"))
    for left, right in zip(south, south[1:]):
        window = right[0] - left[2] - 2 * halo
        if window < float(settings["south_window"]):
            position.append(f"south window of {window:.2f} um between halos")
    upper, lower = box["bank3"], box["bank4"]
    if core[2] - upper[2] > site_w or core[2] - lower[2] > site_w:
        position.append("east pair not on the east edge")
    if not (0 <= upper[1] - lower[3] <= 2 * halo) or abs(upper[0] - lower[0]) > 1e-6:
        position.append("banks 3 and 4 not back to back")
    middle = (core[1] + core[3]) / 2
    if abs((upper[1] + lower[3]) / 2 - middle) > 2 * row_height:
        position.append("east pair not at mid-height")
    band = (core[0], south[0][3] + halo, core[2], north[0][1] - halo)
    for role in ("tanh_a", "tanh_b", "recip"):
        x0, y0, x1, y1 = box[role]
        if y0 - halo < band[1] or y1 + halo > band[3]:
            position.append(f"{role} outside the middle band")
    if not (box["tanh_a"][1] > box["tanh_b"][3] and abs(box["tanh_a"][0] - box["tanh_b"][0]) < 1e-6):
        position.append("tanh_a and tanh_b not facing each other")
    report.check("macro positions", not position, "; ".join(position) or
                 "north row on the north edge, south row with its windows, east pair back to back "
                 "at mid-height, tables in the middle band")

    # Pin sides and windows
    sides = {"west": [], "east": [], "south": [], "north": []}
    wrong, layers = [], []
    west = tcl_list(settings["west_pins"])
    east = tcl_list(settings["east_pins"])
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {"TopMetal1"}:
                layers.append(f"supply pin {name} on {sorted(pin['layers'])}")
            continue
        if pin["x"] is None:
            wrong.append(f"{plain(name)} unplaced")
            continue
        x, y = pin["x"] / units, pin["y"] / units
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        sides[side].append((plain(name), x, y))
        expected = "west" if any(fnmatch.fnmatch(plain(name), p) for p in west) else \
            "east" if any(fnmatch.fnmatch(plain(name), p) for p in east) else "south"
        if side != expected:
            wrong.append(f"{plain(name)} on the {side} edge")
        if not pin["layers"] <= PIN_LAYERS:
            layers.append(f"{plain(name)} on {sorted(pin['layers'])}")
    for name, x, y in sides["south"]:
        for role in ("bank5", "bank6", "bank7"):
            if box[role][0] - halo < x < box[role][2] + halo:
                wrong.append(f"{name} in front of {role}")
    report.check("pin sides", not wrong,
                 f"{len(wrong)} misplaced" + (f", such as {wrong[0]}" if wrong else "") +
                 f"; west {len(sides['west'])}, east {len(sides['east'])}, south {len(sides['south'])}, "
                 f"north {len(sides['north'])}")

    # Routing layers
    special_via_layers = {layer for via in placed["special_vias"] for layer in placed["vias"].get(via, [])}
    if not placed["net_layers"] <= SIGNAL_LAYERS:
        layers.append(f"signal wires on {sorted(placed['net_layers'] - SIGNAL_LAYERS)}")
    if not placed["special_layers"] <= GRID_WIRE_LAYERS:
        layers.append(f"grid wires on {sorted(placed['special_layers'] - GRID_WIRE_LAYERS)}")
    if "TopMetal2" in special_via_layers | placed["special_layers"] | placed["net_layers"]:
        layers.append("TopMetal2 in use")
    pin_layers = sorted({layer for pin in placed["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                         for layer in pin["layers"]})
    report.check("routing layers", not layers, "; ".join(layers[:3]) or
                 f"signal pins on {pin_layers}, grid wires on {sorted(placed['special_layers'])}, "
                 "nothing on TopMetal2")


# Synchronizer instances named in the RTL
def sync_instances(settings):
    names = set()
    modules = tcl_list(settings["sync_modules"])
    for path in tcl_list(settings["rtl_files"]):
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for module in modules:
            for match in re.finditer(r"\b%s\b" % module, text):
                rest = text[match.end():].lstrip()
                if rest.startswith("#"):
                    depth = 0
                    for i in range(rest.index("("), len(rest)):
                        depth += {"(": 1, ")": -1}.get(rest[i], 0)
                        if depth == 0:
                            rest = rest[i + 1:].lstrip()
                            break
                found = re.match(r"(\w+)\s*\(", rest)
                if found:
                    names.add(found.group(1))
    return names


# Scan chain checks on the placed netlist
def check_scan(report, placed, lef, settings):
    components = placed["components"]
    nets = placed["nets"]
    pin_net = {}
    loads = defaultdict(list)
    driver = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if placed["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
            elif lef[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def master(instance):
        return components[instance]["master"]

    def is_buffer(instance):
        return re.match(r"sg13g2_(buf|inv)_", master(instance)) is not None

    def is_scan_flop(instance):
        return "SCD" in lef[master(instance)]["pins"]

    def is_lockup(instance):
        return master(instance) == settings["lockup_master"] and plain(instance).startswith(settings["scan_prefix"])

    def clock_port(net, depth=0):
        source = driver.get(net)
        if source is None or depth > 64:
            return None
        instance, pin = source
        if instance == "PIN":
            return pin
        for through in ("CLK", "A"):
            if (instance, through) in pin_net:
                return clock_port(pin_net[(instance, through)], depth + 1)
        return None

    def next_element(net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                if instance == "PIN" and plain(pin).startswith("scan_out"):
                    found.append((instance, pin))
                elif instance != "PIN" and pin == "SCD" and is_scan_flop(instance):
                    found.append((instance, pin))
                elif instance != "PIN" and pin == "D" and is_lockup(instance):
                    found.append((instance, pin))
                elif instance != "PIN" and pin == "A" and is_buffer(instance):
                    for output in ("X", "Y"):
                        if (instance, output) in pin_net:
                            queue.append(pin_net[(instance, output)])
        return found

    # Trace every chain from scan_in to scan_out
    chains = []
    faults = []
    count = int(settings["scan_chains"])
    for chain in range(count):
        head = f"scan_in[{chain}]"
        net = placed["pins"].get(head, {}).get("net")
        elements = []
        while net:
            found = next_element(net)
            if len(found) != 1:
                faults.append(f"chain {chain} forks or stops after {len(elements)} elements ({len(found)} ways)")
                break
            instance, pin = found[0]
            if instance == "PIN":
                if plain(pin) != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends on {plain(pin)}")
                break
            elements.append(instance)
            if len(elements) > len(components):
                faults.append(f"chain {chain} loops")
                break
            net = pin_net.get((instance, "Q"))
        chains.append(elements)
    flops = [[e for e in chain if is_scan_flop(e)] for chain in chains]
    lengths = [len(chain) for chain in flops]
    all_flops = {name for name in components if not is_macro(components[name], lef) and is_scan_flop(name)}
    stitched = [e for chain in flops for e in chain]
    if len(stitched) != len(set(stitched)) or set(stitched) != all_flops:
        faults.append(f"{len(set(stitched))} of {len(all_flops)} scan flops on the chains")
    report.check("scan chains", not faults and len(chains) == count,
                 "; ".join(faults[:3]) or f"{count} chains from scan_in to scan_out hold all {len(all_flops)} scan flops")
    if faults:
        return
    report.check("chain balance", max(lengths) - min(lengths) <= 1,
                 f"{min(lengths)} to {max(lengths)} flops a chain")

    # One clock port per segment, a lock-up latch at each change
    crossings = []
    latches = 0
    for index, chain in enumerate(chains):
        previous_port = None
        pending_latch = None
        for element in chain:
            if is_lockup(element):
                pending_latch = element
                latches += 1
                continue
            port = clock_port(pin_net.get((element, "CLK")))
            if port is None:
                crossings.append(f"chain {index}: clock of {plain(element)} reaches no port")
            elif previous_port and port != previous_port:
                if pending_latch is None:
                    crossings.append(f"chain {index}: {previous_port} to {port} without a lock-up latch")
                elif clock_port(pin_net.get((pending_latch, "GATE_N"))) != previous_port:
                    crossings.append(f"chain {index}: lock-up latch not clocked by {previous_port}")
            elif pending_latch is not None:
                crossings.append(f"chain {index}: lock-up latch without a change of clock port")
            previous_port = port
            pending_latch = None
    report.check("chain clock ports", not crossings,
                 "; ".join(crossings[:3]) or f"one clock port per segment, {latches} lock-up latches at the changes")

    # No chain ends on a synchronizer's first stage
    names = sync_instances(settings)
    groups = defaultdict(set)
    for name in all_flops:
        path = plain(name).split(".")
        for i, part in enumerate(path[:-1]):
            if re.sub(r"\[\d+\]$", "", part) in names:
                groups[".".join(path[:i + 1])].add(name)

    def source_through_buffers(net):
        source = driver.get(net)
        while source and source[0] != "PIN" and is_buffer(source[0]):
            source = driver.get(pin_net.get((source[0], "A")))
        return source[0] if source else None

    first_stages = {name for members in groups.values() for name in members
                    if source_through_buffers(pin_net.get((name, "D"))) not in members}
    endings = [f"chain {i} ends on {plain(chain[-1])}" for i, chain in enumerate(flops) if chain[-1] in first_stages]
    if not first_stages:
        detail = "no synchronizer first stage found from the RTL"
    elif endings:
        detail = "; ".join(endings)
    else:
        detail = f"no chain ends on one of the {len(first_stages)} first stages of {len(groups)} synchronizers"
    report.check("chain ends", not endings and bool(first_stages), detail)


def run(placed_path, stitched_path):
    report = Report()
    settings = read_settings()
    inputs = [Path(placed_path), Path(stitched_path)] + [Path(p) for p in tcl_list(settings["rtl_files"])]
    lefs = [settings["tech_lef"], settings["cell_lef"]] + tcl_list(settings["macro_lefs"])
    missing = [str(p) for p in inputs + [Path(p) for p in lefs] if not p.is_file()]
    report.check("inputs", not missing and tcl_list(settings["rtl_files"]),
                 f"missing {', '.join(missing)}" if missing else "layouts, LEF and RTL present")
    if report.failures:
        return report
    print(f"reading {placed_path} and {stitched_path}", flush=True)
    lef = read_lef(lefs)
    placed = read_def(placed_path)
    stitched = read_def(stitched_path)
    check_floorplan(report, placed, stitched, lef, settings)
    check_scan(report, placed, lef, settings)
    return report


# Move one west pin to the north edge of a copy, which must then fail the pin check
def selftest(placed_path, stitched_path):
    print("selftest: moving a track pin to the north edge of a copy", flush=True)
    text = Path(placed_path).read_text()
    die_top = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1))
    match = re.search(r"(- trk_valid \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))", text, re.S)
    if not match:
        print("FAIL  selftest: no placed trk_valid pin in the layout")
        return 1
    moved = text[:match.start(2)] + f"{1000000} {die_top}" + text[match.end(3):]
    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder) / "moved_pin.def"
        copy.write_text(moved)
        result = subprocess.run([sys.executable, __file__, "--placed", str(copy), "--stitched", stitched_path],
                                capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if "pin sides" in line]
    print("\n".join(lines))
    caught = result.returncode == 1 and lines and lines[0].startswith("FAIL") and "trk_valid on the north edge" in lines[0]
    print(f"{'PASS' if caught else 'FAIL'}  selftest: the moved pin is {'caught' if caught else 'missed'}")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description="Hold the placed layout to the floorplan and scan targets.")
    parser.add_argument("--placed", help="placed DEF, by default the flow's 7_place.def")
    parser.add_argument("--stitched", help="DEF of the scan-inserted netlist, by default 6_scan_stitch.def")
    parser.add_argument("--selftest", action="store_true", help="check that a moved pin is caught")
    args = parser.parse_args()
    try:
        layout_dir = read_settings()["layout_dir"]
        placed = args.placed or f"{layout_dir}/7_place.def"
        stitched = args.stitched or f"{layout_dir}/6_scan_stitch.def"
        if args.selftest:
            return selftest(placed, stitched)
        report = run(placed, stitched)
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        return 1
    print(f"{'FAIL' if report.failures else 'PASS'}  floorplan and scan: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
