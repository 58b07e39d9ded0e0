# Routed wire density of a layout by layer

import argparse
import json
import re
import sys


def log(text):
    print("fill: " + text, flush=True)


def layer_widths(tech_lef):
    """Default width of each routing layer, in um."""
    widths = {}
    layer = None
    with open(tech_lef) as channel:
        for line in channel:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and words[-1] == ";" and len(words) == 3:
                widths.setdefault(layer, float(words[1]))
    return widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    widths = layer_widths(args.tech_lef)
    if "Metal2" not in widths:
        sys.exit("fill: no Metal2 width in %s" % args.tech_lef)

    # Sum the segment lengths of every routed net by layer and by use
    units = None
    die = None
    length = {}
    nets = 0
    use = "SIGNAL"
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")
    segment = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+|STYLE\s+\S+\s+)?"
                         r"(\([^)]*\))\s*(\([^)]*\))?")
    with open(args.def_file) as channel:
        for line in channel:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (values[2] - values[0], values[3] - values[1])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    nets += 1
                    use = "SIGNAL"
                if "+ USE " in text:
                    use = text.split("+ USE ")[1].split()[0]
                found = segment.search(text)
                if not found or found.group(3) is None:
                    continue
                layer = found.group(1)
                start = point.match(found.group(2)).groups()
                end = point.match(found.group(3)).groups()
                x1, y1 = float(start[0]), float(start[1])
                x2 = x1 if end[0] == "*" else float(end[0])
                y2 = y1 if end[1] == "*" else float(end[1])
                key = (layer, "clock" if use == "CLOCK" else "signal")
                length[key] = length.get(key, 0.0) + abs(x2 - x1) + abs(y2 - y1)
    if units is None or die is None or nets == 0 or not length:
        sys.exit("fill: no units, outline or routed nets in %s" % args.def_file)

    # Turn the lengths into area and density of the die
    die_area = die[0] * die[1] / units / units
    report = {"def": args.def_file, "nets": nets, "die_area_um2": round(die_area), "layers": {}}
    for (layer, kind), value in sorted(length.items()):
        microns = value / units
        area = microns * widths.get(layer, 0.0)
        entry = report["layers"].setdefault(layer, {})
        entry[kind + "_length_um"] = round(microns)
        entry[kind + "_density_pct"] = round(100.0 * area / die_area, 2)
        log("%-9s %-6s wires %10.0f um, %5.2f%% of the die" % (layer, kind, microns, 100.0 * area / die_area))
    with open(args.out, "w") as channel:
        json.dump(report, channel, indent=1)
    log("wrote %s" % args.out)


if __name__ == "__main__":
    main()
