#!/usr/bin/env python3
# Scan enable timing check

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
SESSION = REPO / "scripts" / "checks" / "scan_enable.tcl"
MODE = "scan_capture"
CORNERS = ("slow", "fast")

# Lines of a session's result, with the pattern of their fields
FIELDS = {
    "stage": r"\w+",
    "corner": r"slow|fast",
    "parasitics": r"extracted|placement",
    "enable_pins": r"\d+",
    "timed_pins": r"\d+",
    "other_endpoints": r"\d+",
    "untimed_pins": r"\d+",
    "hold_pins": r"\d+",
}
SLACKS = ("worst_slack", "hold_slack")
SINGLE = set(FIELDS) | set(SLACKS)

# The bound on scan_en in the scan capture constraints
BOUND = r"set_max_delay\s+7\.86\s+-ignore_clock_latency\s+-from\s+\[get_ports scan_en\]"


def parse(text):
    keys = [line.split("\t")[0] for line in text.splitlines()]
    repeated = sorted({key for key in keys if key in SINGLE and keys.count(key) > 1})
    if repeated:
        raise ValueError(f"{', '.join(repeated)} given more than once")
    figures = {"untimed_cells": {}}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("\t")
        key = words[0]
        if key in FIELDS and len(words) == 2 and re.fullmatch(FIELDS[key], words[1]):
            value = words[1]
            figures[key] = int(value) if value.isdigit() else value
        elif key in SLACKS and len(words) == 3 and (
                words[1:] == ["none", "none"] or re.fullmatch(r"-?\d+\.\d{3}", words[1])):
            figures[key] = (None, None) if words[1] == "none" else (float(words[1]), words[2])
        elif key == "untimed_cell" and len(words) == 3 and words[2].isdigit():
            figures["untimed_cells"][words[1]] = int(words[2])
        else:
            raise ValueError(f"line {number} is not understood: {line!r}")
    missing = SINGLE - set(figures)
    if missing:
        raise ValueError(f"no {', '.join(sorted(missing))}")
    return figures


def text_slack(figure):
    slack, endpoint = figure
    return "none" if slack is None else f"{slack:.3f} ns at {endpoint}"


# Verdict of one corner: the faults found, empty for a pass
def faults_of(figures):
    faults = []
    slack, endpoint = figures["worst_slack"]
    if figures["timed_pins"] == 0 or slack is None:
        faults.append("no constrained path from scan_en")
    if figures["untimed_pins"] > 0:
        cells = ", ".join(f"{count} {master}" for master, count in sorted(figures["untimed_cells"].items()))
        faults.append(f"{figures['untimed_pins']} of {figures['enable_pins']} SCE pins without a constrained path "
                      f"({cells})")
    if figures["timed_pins"] + figures["untimed_pins"] != figures["enable_pins"]:
        faults.append("timed and untimed pins do not add up to the SCE pins")
    if slack is not None and slack < 0:
        faults.append(f"negative slack {slack:.3f} ns at {endpoint}")
    hold, hold_endpoint = figures["hold_slack"]
    if figures["hold_pins"] != figures["enable_pins"] or hold is None:
        faults.append(f"hold after the tester's change timed at {figures['hold_pins']} of "
                      f"{figures['enable_pins']} SCE pins")
    if hold is not None and hold < 0:
        faults.append(f"negative hold slack {hold:.3f} ns after the tester's change at {hold_endpoint}")
    return faults


def run_session(timer, database, corner, sdc, spef, work):
    result = work / f"{corner}.txt"
    log = work / f"{corner}.log"
    environment = {
        "SCAN_ENABLE_DATABASE": str(database), "SCAN_ENABLE_CORNER": corner, "SCAN_ENABLE_SDC": str(sdc),
        "SCAN_ENABLE_SPEF": str(spef or ""), "SCAN_ENABLE_RESULT": str(result),
    }
    result.unlink(missing_ok=True)
    started = time.time()
    command = shlex.split(timer) + [str(SESSION)]
    try:
        with open(log, "w") as output:
            finished = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=1800,
                                      env={**os.environ, **environment})
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{corner} session stopped after 1800 s, see {log}")
    if finished.returncode != 0 or not result.is_file():
        tail = "".join(log.read_text().splitlines(True)[-15:])
        raise RuntimeError(f"{corner} session failed with exit {finished.returncode}, see {log}:\n{tail}")
    print(f"scan_enable: timed {database.name} at the {corner} corner in {time.time() - started:.0f} s", flush=True)
    try:
        return parse(result.read_text())
    except ValueError as error:
        raise RuntimeError(f"{result}: {error}")


# The layout folder, if its extracted wires belong to the stage, else nothing
# Every routed stage writes extracted_slow.spef and extracted_fast.spef into the layout folder before it
# saves its database, so a pair belongs to the first database saved after it.
def stage_spef_dir(layout_dir, stage):
    pair = [layout_dir / f"extracted_{corner}.spef" for corner in CORNERS]
    if not all(path.is_file() for path in pair):
        print(f"scan_enable: no extracted wires in {layout_dir}, estimating them from the placement", flush=True)
        return ""
    written = max(path.stat().st_mtime for path in pair)
    saved = sorted((database.stat().st_mtime, database.stem) for database in layout_dir.glob("*.odb")
                   if database.stat().st_mtime >= written)
    owner = saved[0][1] if saved else "none"
    if owner != stage:
        print(f"scan_enable: the extracted wires in {layout_dir} belong to stage {owner}, not {stage}, "
              f"estimating them from the placement", flush=True)
        return ""
    return str(layout_dir)


# Time every corner and print one row each; returns the faults by corner
def check(args, sdc, work, corners):
    work.mkdir(parents=True, exist_ok=True)
    database = Path(args.layout_dir) / f"{args.stage}.odb"
    if not database.is_file():
        raise RuntimeError(f"no {database}")
    spef_dir = args.spef_dir
    if args.stage_spef:
        spef_dir = stage_spef_dir(Path(args.layout_dir), args.stage)
    verdicts = {}
    for corner in corners:
        spef = None
        if spef_dir:
            spef = Path(spef_dir) / f"extracted_{corner}.spef"
            if not spef.is_file():
                raise RuntimeError(f"no {spef}")
        figures = run_session(args.timer, database, corner, sdc, spef, work)
        if figures["stage"] != args.stage or figures["corner"] != corner:
            raise RuntimeError(f"{corner} session reports stage {figures['stage']} at {figures['corner']}")
        faults = faults_of(figures)
        slack, endpoint = figures["worst_slack"]
        print(f"scan_enable: {args.stage} {MODE} {corner} ({figures['parasitics']} parasitics): "
              f"{figures['timed_pins']} of {figures['enable_pins']} SCE pins timed from scan_en, "
              f"{figures['other_endpoints']} other endpoints, worst setup slack {text_slack(figures['worst_slack'])}, "
              f"hold after the tester's change at 5 ns {text_slack(figures['hold_slack'])}", flush=True)
        for fault in faults:
            print(f"scan_enable: {corner}: {fault}", flush=True)
        verdicts[corner] = faults
    return verdicts


# Copy the constraints with scan_capture.sdc changed by one substitution
def changed_constraints(sdc_dir, work, pattern, replacement):
    folder = work / "constraints"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(sdc_dir, folder)
    path = folder / f"{MODE}.sdc"
    text, count = re.subn(pattern, replacement, path.read_text())
    if count != 1:
        raise RuntimeError(f"{sdc_dir}/{MODE}.sdc has {count} matches of {pattern!r}, not one")
    path.write_text(text)
    return path


def selftest(args):
    sdc_dir = Path(args.sdc).parent
    failures = []

    # Reject a result that the parser does not know
    good = "\n".join(["stage\t7_place", "corner\tslow", "parasitics\tplacement", "enable_pins\t2", "timed_pins\t2",
                      "other_endpoints\t0", "untimed_pins\t0", "hold_pins\t2", "worst_slack\t0.500\tu_a/SCE",
                      "hold_slack\t4.800\tu_b/SCE"])
    for label, text in [("unknown line", good + "\nslack 0.5"), ("missing slack", good.replace("\nworst_slack\t0.500\tu_a/SCE", "")),
                        ("repeated line", good + "\ntimed_pins\t2"), ("slack as text", good.replace("0.500", "n/a"))]:
        try:
            parse(text)
            failures.append(f"parser took a result with {label}")
        except ValueError as error:
            print(f"scan_enable: selftest: result with {label} refused ({error})", flush=True)
    if faults_of(parse(good)):
        failures.append("parser failed a good result")

    # Run the constraints of release 2.0, which hold scan_en by case analysis, an impossible bound, and a
    # false path that leaves the clock gates untimed
    cases = [
        ("case analysis", r"(?ms)^# Scan enable\n.*?^set_false_path -hold -from \[get_ports scan_en\]\n",
         "set_case_analysis 0 [get_ports scan_en]\n", "no constrained path"),
        ("bound of 0.5 ns", BOUND, "set_max_delay 0.5 -ignore_clock_latency -from [get_ports scan_en]",
         "negative slack"),
        ("clock gates cut out", r"(?m)^(set_false_path -hold -from \[get_ports scan_en\]\n)",
         r"\1set_false_path -from [get_ports scan_en] -to [get_pins -of_objects "
         r"[get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}] -filter {direction == input}]\n",
         "551 of"),
    ]
    for label, pattern, replacement, expected in cases:
        work = Path(args.work_dir) / "selftest" / label.replace(" ", "_").replace(".", "_")
        sdc = changed_constraints(sdc_dir, work, pattern, replacement)
        print(f"scan_enable: selftest: {label} in {sdc}", flush=True)
        verdicts = check(args, sdc, work, ["slow"])
        faults = verdicts["slow"]
        if not any(fault.startswith(expected) for fault in faults):
            failures.append(f"{label} gave no fault '{expected}' but {faults or 'a pass'}")
        else:
            print(f"scan_enable: selftest: {label} failed as it should", flush=True)

    for failure in failures:
        print(f"scan_enable: selftest: FAIL {failure}", flush=True)
    if failures:
        print(f"scan_enable: selftest FAIL, {len(failures)} faults not found", flush=True)
        return 1
    print("scan_enable: selftest PASS, every bad input failed", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check that scan_en is timed in scan capture at every corner")
    parser.add_argument("--layout-dir", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--sdc", required=True, help=f"the {MODE} constraints")
    parser.add_argument("--spef-dir", default="", help="folder with extracted_slow.spef and extracted_fast.spef")
    parser.add_argument("--stage-spef", action="store_true",
                        help="take the layout folder's extracted wires if they belong to the stage")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl session on the database")
    parser.add_argument("--work-dir", required=True)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if Path(args.sdc).name != f"{MODE}.sdc":
        parser.error(f"--sdc must name {MODE}.sdc")
    try:
        if args.selftest:
            return selftest(args)
        verdicts = check(args, Path(args.sdc), Path(args.work_dir), CORNERS)
    except RuntimeError as error:
        print(f"scan_enable: FAIL, {error}", flush=True)
        return 1
    failed = [corner for corner, faults in verdicts.items() if faults]
    if failed:
        print(f"scan_enable: FAIL at {', '.join(failed)}", flush=True)
        return 1
    print(f"scan_enable: PASS at {', '.join(CORNERS)}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
