#!/usr/bin/env python3
# Density check with the kit's deck

import argparse
import json
import os
import re
import resource
import shutil
import signal
import subprocess
import sys
import threading
import time
import traceback
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK_PATH = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc"

# Exit status: rules met, a rule of the block's area missed, or no judgement possible
PASSED = 0
RULE_FAILED = 1
NOT_JUDGED = 2

# Window rules of the deck: layer and the side of the limit
WINDOW_RULES = {"AFil.g2": ("Activ", "min"), "AFil.g3": ("Activ", "max")}
for metal in range(1, 6):
    WINDOW_RULES[f"M{metal}Fil.h"] = (f"Metal{metal}", "min")
    WINDOW_RULES[f"M{metal}Fil.k"] = (f"Metal{metal}", "max")

# Global rules, over the whole area that the deck takes as the chip
GLOBAL_RULES = {
    "AFil.g": ("Activ", "min"),
    "AFil.g1": ("Activ", "max"),
    "GFil.g": ("GatPoly", "min"),
}
for metal in range(1, 6):
    GLOBAL_RULES[f"M{metal}.j"] = (f"Metal{metal}", "min")
    GLOBAL_RULES[f"M{metal}.k"] = (f"Metal{metal}", "max")
GLOBAL_RULES.update({
    "TM1.c": ("TopMetal1", "min"),
    "TM1.d": ("TopMetal1", "max"),
    "TM2.c": ("TopMetal2", "min"),
    "TM2.d": ("TopMetal2", "max"),
    "LBE.i": ("LBE", "max"),
})

# Slit density of every metal plate wider than 35 um, judged plate by plate, so it fails as a window
# rule does
PLATE_RULES = {f"Slt.i_{name}": name for name in ["M1", "M2", "M3", "M4", "M5", "TM1", "TM2"]}

# Markers of an ambiguous chip area, which would make every share meaningless
BOUNDARY_RULES = {"DEN.BND.1", "DEN.BND.2", "DEN.BND.3"}

# Lines of the deck's log
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
LOG_START = re.compile(r"Starting running IHP-SG13G2 Klayout DRC Density runset on (\S+)")
LOG_THREADS = re.compile(r"Configured KLayout worker thread\(s\): (\d+)\.")
LOG_AREA_SOURCES = {
    "Using prBoundary (189/0) for chip area": "the prBoundary",
    "Using EdgeSeal.boundary (39/4) for chip area": "the seal ring boundary",
    "No prBoundary found. Using layout extent for chip area": "the layout's extent, as no boundary layer is drawn",
}
LOG_BBOX = re.compile(rf"Using bbox \(({NUMBER}),({NUMBER});({NUMBER}),({NUMBER})\) for density window origin")
LOG_TOTAL = re.compile(rf"Total Area\s+=\s+({NUMBER}) um\^2")
LOG_LAYER = re.compile(rf": (\w+)\s+Density % =\s*({NUMBER})%\s*(.*)$")
LOG_LIMIT = re.compile(rf"(Min|Max) = ({NUMBER})%")
LOG_OUTSIDE = "Shapes exist outside boundary"
LOG_END = re.compile(rf"KLayout DRC run for density table completed in ({NUMBER}) seconds")
LOG_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]

# Text values of a density marker
MARKER_FIELD = re.compile(r"^text: '(\w+)\s*: (.*)'$")
FIGURE_TOLERANCE = 0.01


class CheckError(Exception):
    pass


def log(text):
    print("density: " + text, flush=True)


# Run the deck from the kit with its log and report in the output folder
def run_deck(arguments, deck, report_path, log_path):
    klayout = shutil.which("klayout")
    if klayout is None:
        raise CheckError("klayout is not on PATH")
    for stale in (report_path, log_path):
        stale.unlink(missing_ok=True)

    command = [klayout, "-b", "-r", str(deck),
               "-rd", f"input={arguments.gds.resolve()}",
               "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report_path.resolve()}",
               "-rd", f"log={log_path.resolve()}",
               "-rd", f"threads={arguments.threads}",
               "-rd", "density_sanity=true"]
    output_path = arguments.out / "deck.out"
    log(f"running the kit's density deck on {arguments.gds} with {arguments.threads} threads")

    start = time.monotonic()
    with open(output_path, "w") as output:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", start_new_session=True)

        # Copy the deck's output and show the rule that it works on
        def relay():
            for line in process.stdout:
                output.write(line)
                match = re.search(r"Executing rule (\S+)", line)
                if match:
                    log(f"deck at rule {match.group(1)}")
        reader = threading.Thread(target=relay, daemon=True)
        reader.start()

        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            reader.join(timeout=10)
            raise CheckError(f"the deck did not end within {arguments.timeout} s and was stopped")
        reader.join(timeout=60)

    seconds = time.monotonic() - start
    peak_gib = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024.0 / 1024.0
    log(f"deck took {seconds:.0f} s, peak memory {peak_gib:.2f} GiB")
    if status != 0:
        tail = output_path.read_text(errors="replace").splitlines()[-15:]
        for line in tail:
            print("  " + line)
        raise CheckError(f"the deck ended with exit status {status} (output in {output_path})")
    return {"deck_seconds": round(seconds, 1), "peak_memory_gib": round(peak_gib, 2)}


# Read the figures of the deck's log, which gives every global density whether met or not
def read_log(log_path):
    if not log_path.is_file():
        raise CheckError(f"no deck log {log_path}")
    text = log_path.read_text(errors="replace")
    if not text.strip():
        raise CheckError(f"the deck log {log_path} is empty")

    figures = {"layers": {}}
    for line in text.splitlines():
        if match := LOG_START.search(line):
            figures["input"] = match.group(1)
        elif match := LOG_THREADS.search(line):
            figures["threads"] = int(match.group(1))
        elif source := [label for text, label in LOG_AREA_SOURCES.items() if text in line]:
            figures["area_source"] = source[0]
        elif match := LOG_BBOX.search(line):
            figures["bbox"] = [float(value) for value in match.groups()]
        elif match := LOG_TOTAL.search(line):
            figures["area"] = float(match.group(1))
        elif match := LOG_LAYER.search(line):
            limits = {side.lower(): float(value) for side, value in LOG_LIMIT.findall(match.group(3))}
            figures["layers"][match.group(1)] = {"percent": float(match.group(2)), "limits": limits}
        elif match := LOG_END.search(line):
            figures["deck_seconds_logged"] = float(match.group(1))
        elif LOG_OUTSIDE in line:
            figures["outside"] = line.split(" : ", 1)[-1]

    if "deck_seconds_logged" not in figures:
        raise CheckError(f"the deck log {log_path} lacks its closing line, so the deck did not run to its end")
    for key, label in [("area", "total area"), ("bbox", "window origin box"), ("area_source", "chip area source")]:
        if key not in figures:
            raise CheckError(f"no {label} in the deck log {log_path}")
    missing = [layer for layer in LOG_LAYERS if layer not in figures["layers"]]
    if missing:
        raise CheckError(f"no density figure in the deck log for {', '.join(missing)}")
    return figures


def category_name(text):
    name = (text or "").strip()
    if len(name) >= 2 and name[0] == name[-1] == "'":
        name = name[1:-1]
    return name


# Read every category and marker of the report database
def read_report(report_path):
    if not report_path.is_file():
        raise CheckError(f"no report {report_path}")
    if report_path.stat().st_size == 0:
        raise CheckError(f"the report {report_path} is empty")
    try:
        root = ElementTree.parse(report_path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"the report {report_path} does not parse: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise CheckError(f"the report {report_path} is no marker database")

    categories = {}
    for category in root.find("categories").findall("category"):
        name = category_name(category.findtext("name"))
        if not name:
            raise CheckError(f"a category without a name in {report_path}")
        if category.find("categories/category") is not None:
            raise CheckError(f"the category {name} in {report_path} has subcategories")
        categories[name] = []

    for item in root.find("items").findall("item"):
        name = category_name(item.findtext("category"))
        if name not in categories:
            raise CheckError(f"a marker of the undeclared category '{name}' in {report_path}")
        values = [value.text or "" for value in item.iter("value")]
        categories[name].append(values)
    return categories


# Fields of the text lines that the deck attaches to a density marker
def marker_fields(rule, values):
    fields = {}
    for value in values:
        if match := MARKER_FIELD.match(value):
            fields[match.group(1)] = match.group(2)
    try:
        percent = float(fields["ratio_percent"])
        limit, side = re.fullmatch(rf"({NUMBER}) \((min|max)\)", fields["limit_percent"]).groups()
    except (KeyError, TypeError, AttributeError, ValueError):
        raise CheckError(f"a marker of {rule} without a readable ratio and limit: {values}")
    window = fields.get("window_bbox_um") or fields.get("chip_bbox_um", "")
    return {"percent": percent, "limit": float(limit), "side": side, "window": window}


def classify(categories):
    unknown = sorted(name for name in categories
                     if name not in WINDOW_RULES and name not in GLOBAL_RULES
                     and name not in PLATE_RULES and name not in BOUNDARY_RULES)
    if unknown:
        raise CheckError(f"the report holds rules that this check cannot classify: {', '.join(unknown)}")


# Judge every window rule by its markers
def judge_windows(categories, result):
    failed = []
    for rule, (layer, side) in WINDOW_RULES.items():
        markers = [marker_fields(rule, values) for values in categories.get(rule, [])]
        if any(marker["side"] != side for marker in markers):
            raise CheckError(f"a marker of {rule} carries a limit other than {side}")
        direction = "under" if side == "min" else "over"
        if not markers:
            result["windows"][rule] = {"layer": layer, "windows": 0}
            log(f"pass  {rule:8} {layer:9} no window {direction} the limit")
            continue

        pick = min if side == "min" else max
        worst = pick(markers, key=lambda marker: marker["percent"])
        result["windows"][rule] = {"layer": layer, "windows": len(markers), "worst_percent": worst["percent"],
                                   "limit_percent": worst["limit"], "worst_window": worst["window"]}
        failed.append(rule)
        log(f"FAIL  {rule:8} {layer:9} {len(markers):2} windows {direction} {worst['limit']:.2f}%, "
            f"worst {worst['percent']:.2f}% in {worst['window']}")
    return failed


# Print each global rule with the block's share, checked against the deck's own markers
def judge_globals(categories, figures, result):
    for rule, (layer, side) in GLOBAL_RULES.items():
        entry = figures["layers"][layer]
        if side not in entry["limits"]:
            raise CheckError(f"the deck log gives no {side} limit of {layer} for {rule}")
        percent, limit = entry["percent"], entry["limits"][side]
        met = percent >= limit if side == "min" else percent <= limit

        markers = [marker_fields(rule, values) for values in categories.get(rule, [])]
        if met == bool(markers):
            raise CheckError(f"the deck log and report disagree on {rule}: {percent:.2f}% against "
                             f"{side} {limit:.2f}% with {len(markers)} markers")
        for marker in markers:
            if abs(marker["percent"] - percent) > FIGURE_TOLERANCE:
                raise CheckError(f"the marker of {rule} gives {marker['percent']:.3f}% and the log {percent:.2f}%")

        result["globals"][rule] = {"layer": layer, "percent": percent, "side": side, "limit_percent": limit,
                                   "met": met}
        log(f"{'met   ' if met else 'missed'} {rule:8} {layer:9} block {percent:6.2f}%, {side} {limit:.2f}%")


def judge_others(categories, result):
    failed = []
    for rule in sorted(PLATE_RULES) + sorted(BOUNDARY_RULES):
        count = len(categories.get(rule, []))
        result["others"][rule] = count
        if count:
            failed.append(rule)
            log(f"FAIL  {rule:8} {count} markers")
    if not failed:
        log("pass  slit density of wide plates and the chip boundary: no markers")
    return failed


def check(arguments):
    report_path = arguments.out / "density.lyrdb"
    log_path = arguments.out / "density.log"
    result = {"report": str(report_path), "windows": {}, "globals": {}, "others": {}}

    if arguments.no_run:
        log(f"reading the report and log in {arguments.out} without running the deck")
    else:
        if arguments.gds is None or not arguments.gds.is_file():
            raise CheckError(f"no GDS {arguments.gds}")
        if "PDK_ROOT" not in os.environ:
            raise CheckError("PDK_ROOT is not set")
        deck = Path(os.environ["PDK_ROOT"]) / DECK_PATH
        if not deck.is_file():
            raise CheckError(f"no density deck {deck}")
        arguments.out.mkdir(parents=True, exist_ok=True)
        result.update(run_deck(arguments, deck, report_path, log_path))

    figures = read_log(log_path)
    if not arguments.no_run:
        if figures.get("input") != str(arguments.gds.resolve()):
            raise CheckError(f"the deck log names the input {figures.get('input')}, not {arguments.gds.resolve()}")
        if figures.get("threads") != arguments.threads:
            raise CheckError(f"the deck ran {figures.get('threads')} threads, not {arguments.threads}")
    categories = read_report(report_path)
    log(f"deck read {figures.get('input')} with {figures.get('threads')} threads, "
        f"{sum(len(markers) for markers in categories.values())} markers in {len(categories)} rules")

    # Take the area that the deck divides by, and hold it to the block's outline
    x0, y0, x1, y1 = figures["bbox"]
    log(f"area {figures['area']:.0f} um2 from ({x0}, {y0}) to ({x1}, {y1}), taken from {figures['area_source']}")
    if arguments.die:
        width, height = arguments.die
        if abs(x1 - x0 - width) > 0.001 or abs(y1 - y0 - height) > 0.001:
            raise CheckError(f"the deck's area is {x1 - x0:.3f} x {y1 - y0:.3f} um, not the block's "
                             f"{width:.3f} x {height:.3f} um")
    if "outside" in figures:
        raise CheckError(f"shapes lie outside the area that the deck divides by: {figures['outside']}")
    result["area_um2"] = figures["area"]

    classify(categories)
    failed = judge_windows(categories, result)
    log("global rules as the block's share of its own area, from the deck's log (these do not fail the check)")
    judge_globals(categories, figures, result)
    failed += judge_others(categories, result)
    result["failed"] = failed
    (arguments.out / "density.json").write_text(json.dumps(result, indent=2) + "\n")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Run the kit's density deck on a GDS and judge its report")
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--top", default="nnt_slice")
    parser.add_argument("--out", type=Path, required=True, help="folder of the report, log and figures")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="block outline in um, which the deck's area must match")
    parser.add_argument("--no-run", action="store_true", help="judge the report and log already in --out")
    arguments = parser.parse_args()

    try:
        failed = check(arguments)
    except CheckError as error:
        log(f"ERROR {error}")
        log("NOT JUDGED")
        return NOT_JUDGED
    except Exception:
        traceback.print_exc()
        log("ERROR the check crashed")
        log("NOT JUDGED")
        return NOT_JUDGED
    if failed:
        log(f"FAIL {len(failed)} rules: {' '.join(failed)}")
        return RULE_FAILED
    log("PASS every window rule met")
    return PASSED


if __name__ == "__main__":
    sys.exit(main())
