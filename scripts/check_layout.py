#!/usr/bin/env python3
# Routed layout check

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PENDING = REPO / "signoff" / "pending"
CORNERS = ("slow", "fast")
MANUFACTURING_GRID = 5


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.failures = 0

    def check(self, name, passed, detail, key=None):
        if passed:
            verdict = "PASS"
        elif key and key in self.pending:
            verdict = "OPEN"
            detail += f" (pending: {self.pending[key]})"
        else:
            verdict = "FAIL"
            self.failures += 1
        print(f"{verdict}  {name}: {detail}", flush=True)


# Rows of signoff/pending whose key has no colon belong to the project's own checks
def read_pending(path):
    pending = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    return figures


# Unconstrained endpoints as the timer's setup check lists them
def read_unconstrained(path):
    endpoints = []
    listing = False
    for line in path.read_text().splitlines():
        if re.search(r"unconstrained endpoints", line):
            listing = True
        elif listing and line.startswith("  "):
            endpoints.append(line.strip())
        else:
            listing = False
    return endpoints


# Input ports of the layout, from the DEF
def read_input_ports(def_path):
    text = Path(def_path).read_text()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    ports = set()
    for statement in section.split(";"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-" and "INPUT" in words:
            ports.add(words[1].replace("\\", ""))
    return ports


# Blocks of the layout with their place, from the DEF and the macros' LEF sizes
def read_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["CLASS"] and words[1] == "BLOCK":
                sizes.setdefault(name, None)
            elif name and words[:1] == ["SIZE"] and name in sizes:
                sizes[name] = (float(words[1]), float(words[3]))
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    macros = []
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in sizes:
            continue
        status, x, y, orient = "UNPLACED", 0, 0, "N"
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status, x, y, orient = word, int(words[i + 2]), int(words[i + 3]), words[i + 5]
        width, height = (round(v * units) for v in sizes[words[2]])
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        macros.append({"name": words[1].replace("\\", ""), "status": status, "box": (x, y, x + width, y + height)})
    return macros, (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))


def check_macros(report, macros, die):
    faults = []
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        if macro["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{macro['name']} is {macro['status']}")
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            faults.append(f"{macro['name']} leaves the die")
        if x0 % MANUFACTURING_GRID or y0 % MANUFACTURING_GRID:
            faults.append(f"{macro['name']} off the manufacturing grid")
    for i, first in enumerate(macros):
        for second in macros[i + 1:]:
            a, b = first["box"], second["box"]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append(f"{first['name']} overlaps {second['name']}")
    report.check("macros", macros and not faults, "; ".join(faults[:3]) or
                 f"{len(macros)} macros fixed inside the die, on the grid, apart")


def run(layout_dir, stage, pending_path):
    report = Report(read_pending(pending_path))
    reports = layout_dir / "reports"
    figures_path = reports / f"{stage}.figures"
    setup_path = reports / f"{stage}_check_setup.txt"
    def_path = layout_dir / f"{stage}.def"
    missing = [str(p) for p in (figures_path, setup_path, def_path) if not p.is_file()]
    report.check("inputs", not missing, f"missing {', '.join(missing)}" if missing else
                 f"figures, setup check and DEF of {stage}")
    if missing:
        return report
    print(f"reading the reports of {stage} in {layout_dir}", flush=True)
    figures = read_figures(figures_path)

    # Endpoints that no constraint reaches
    # The timer also lists input ports that drive nothing, which end no path.
    endpoints = read_unconstrained(setup_path)
    unused = sorted(set(endpoints) & read_input_ports(def_path))
    if unused:
        print(f"note  input ports without loads: {', '.join(unused)}", flush=True)
    endpoints = [endpoint for endpoint in endpoints if endpoint not in unused]
    report.check("constrained endpoints", not endpoints,
                 f"{len(endpoints)} unconstrained, such as {', '.join(endpoints[:3])}" if endpoints
                 else "every endpoint is constrained")

    # Macros
    lefs = subprocess.run(["tclsh"], input=f"source {{{REPO / 'flow' / 'settings.tcl'}}}\nputs $macro_lefs\n",
                          capture_output=True, text=True, check=True).stdout.split()
    macros, die = read_macros(def_path, lefs)
    check_macros(report, macros, die)

    # Supplies and wires
    needed = ["unconnected_supply_pins", "unrouted_nets", "router_violations", "antenna_violations"]
    needed += [f"{check}_wns_{corner}_ns" for check in ("setup", "hold") for corner in CORNERS]
    absent = [name for name in needed if name not in figures]
    report.check("figures", not absent, f"{stage} lacks {', '.join(absent)}" if absent else "all present")
    if absent:
        return report
    supply = int(figures["unconnected_supply_pins"])
    report.check("supplies", supply == 0, f"{supply} supply pins on no supply net")
    unrouted = int(figures["unrouted_nets"])
    report.check("routed nets", unrouted == 0, f"{unrouted} signal nets without wires")
    violations = int(figures["router_violations"])
    report.check("router violations", violations == 0, f"{violations} left by the router",
                 key="layout_router_violations")
    antennas = int(figures["antenna_violations"])
    report.check("antennas", antennas == 0, f"{antennas} nets over the antenna ratios",
                 key="layout_antenna_violations")

    # Slack at both corners
    for check in ("setup", "hold"):
        for corner in CORNERS:
            slack = float(figures[f"{check}_wns_{corner}_ns"])
            tns = figures.get(f"{check}_tns_{corner}_ns", "?")
            report.check(f"{check} slack {corner}", slack >= 0, f"worst {slack:.3f} ns, total {tns} ns",
                         key=f"layout_{check}_{corner}")
    return report


# Spoil a copy of the reports in each way that the check must catch
def selftest(layout_dir, stage):
    reports = layout_dir / "reports"
    spoils = {
        "setup slack slow": ("figures", r"^setup_wns_slow_ns \S+$", "setup_wns_slow_ns -0.250"),
        "router violations": ("figures", r"^router_violations \S+$", "router_violations 7"),
        "antennas": ("figures", r"^antenna_violations \S+$", "antenna_violations 3"),
        "routed nets": ("figures", r"^unrouted_nets \S+$", "unrouted_nets 1"),
        "supplies": ("figures", r"^unconnected_supply_pins \S+$", "unconnected_supply_pins 2"),
        "constrained endpoints": ("setup", r"\Z", "Warning: There are 1 unconstrained endpoints.\n  spoiled/D\n"),
        "macros": ("def", r"(- \S*u_macro RM_IHPSG13_\S+ .*?\+ \w+ \( )(-?\d+)", r"\g<1>-400000"),
    }
    caught = 0
    for name, (kind, pattern, replacement) in spoils.items():
        with tempfile.TemporaryDirectory() as folder:
            copy = Path(folder)
            (copy / "reports").mkdir()
            sources = {"figures": reports / f"{stage}.figures", "setup": reports / f"{stage}_check_setup.txt",
                       "def": layout_dir / f"{stage}.def"}
            targets = {"figures": copy / "reports" / f"{stage}.figures",
                       "setup": copy / "reports" / f"{stage}_check_setup.txt", "def": copy / f"{stage}.def"}
            for key in sources:
                if key != kind:
                    shutil.copyfile(sources[key], targets[key])
            text = sources[kind].read_text()
            spoiled = re.sub(pattern, replacement, text, count=1, flags=re.M | re.S)
            targets[kind].write_text(spoiled)
            result = subprocess.run([sys.executable, __file__, "--layout-dir", str(copy), "--stage", stage,
                                     "--pending", str(copy / "none")], capture_output=True, text=True)
        fails = [line for line in result.stdout.splitlines() if line.startswith(f"FAIL  {name}:")]
        ok = spoiled != text and result.returncode == 1 and bool(fails)
        caught += ok
        print(f"{'PASS' if ok else 'FAIL'}  selftest, spoiled {name}: {fails[0] if fails else 'not caught'}",
              flush=True)
    return 0 if caught == len(spoils) else 1


def main():
    parser = argparse.ArgumentParser(description="Hold a routed stage of the layout to its own reports.")
    parser.add_argument("--layout-dir", default=str(REPO / "build" / "layout"))
    parser.add_argument("--stage", default="13_eco")
    parser.add_argument("--pending", default=str(PENDING))
    parser.add_argument("--selftest", action="store_true", help="check that spoiled reports are caught")
    args = parser.parse_args()
    layout_dir = Path(args.layout_dir)
    try:
        if args.selftest:
            return selftest(layout_dir, args.stage)
        report = run(layout_dir, args.stage, Path(args.pending))
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        return 1
    print(f"{'FAIL' if report.failures else 'PASS'}  routed layout: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
