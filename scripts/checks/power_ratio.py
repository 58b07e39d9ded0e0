#!/usr/bin/env python3
# Power ratios at idle and partial load

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import LibertyError, NetlistError, read_liberty, read_netlist  # noqa: E402
from power_saif import ActivityError, read_activity, write_pin_activity  # noqa: E402

KIT = "ihp-sg13g2/libs.ref"
PLATFORM = "platforms/ihp-sg13g2"

# Libraries of each corner, below the kit or the platform
# The slow and fast corners take those that the timing models are written from, the platform's standard
# cells among them.
CORNER_LIBS = {
    "typical": (
        ("kit", "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
        ("kit", "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"),
        ("kit", "sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib"),
    ),
    "slow": (
        ("platform", "lib/sg13g2_stdcell_slow_1p08V_125C.lib"),
        ("kit", "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"),
        ("kit", "sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib"),
    ),
    "fast": (
        ("platform", "lib/sg13g2_stdcell_fast_1p32V_m40C.lib"),
        ("kit", "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"),
        ("kit", "sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib"),
    ),
}
LEAKAGE_CORNERS = ("slow", "fast")
KIT_LEFS = (
    "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef",
)
RUNS = ("workload", "partial", "idle")
SCOPE = ["nnt_slice_tb", "dut"]
CLOCK_PORT = "clk_core"
CLOCK_MHZ = 1e3 / 7.86
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
COLUMNS = ("internal", "switching", "leakage", "total")


class MeasureError(Exception):
    pass


@dataclass
class Run:
    name: str
    activity_path: Path
    window_ns: float = 0.0
    duration_ns: float = 0.0
    pins: int = 0
    annotated: int = 0
    groups: dict = None

    def standard_cells(self):
        return [total - macro for total, macro in zip(self.groups["Total"], self.groups["Macro"])]


def kit_files(corner="typical"):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / KIT
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / PLATFORM
    libs = [(kit if root == "kit" else platform) / path for root, path in CORNER_LIBS[corner]]
    lefs = [platform / "lef/sg13g2_tech.lef"] + [kit / path for path in KIT_LEFS]
    missing = [str(path) for path in libs + lefs if not path.is_file()]
    if missing:
        raise MeasureError(f"missing {', '.join(missing)}")
    return libs, lefs, platform / "setRC.tcl"


# Read the traffic window that the simulation printed beside its activity
def read_window(activity_path):
    path = Path(activity_path).with_suffix(".window")
    if not path.is_file():
        raise MeasureError(f"no traffic window {path}")
    figures = dict(line.split() for line in path.read_text().splitlines() if line.strip())
    try:
        return float(figures["traffic_end_ns"]) - float(figures["traffic_start_ns"])
    except (KeyError, ValueError):
        raise MeasureError(f"{path}: unreadable traffic window") from None


# Turn each run's net activity into pin activity and check that it covers its window at the core clock
def prepare_activities(runs, netlist, work):
    activities = []
    for run in runs:
        print(f"power: reading {run.activity_path}", flush=True)
        run.window_ns = read_window(run.activity_path)
        activity = read_activity(run.activity_path, SCOPE)
        run.duration_ns = activity.duration_ns
        if abs(run.duration_ns - run.window_ns) > 8.0:
            raise MeasureError(f"{run.name}: the activity spans {run.duration_ns:.1f} ns of a "
                               f"{run.window_ns:.0f} ns window")
        if CLOCK_PORT not in activity.nets:
            raise MeasureError(f"{run.name}: no activity of {CLOCK_PORT}")
        clock_mhz = activity.toggle_rate(CLOCK_PORT) / 2e6
        if abs(clock_mhz / CLOCK_MHZ - 1.0) > 0.01:
            raise MeasureError(f"{run.name}: {CLOCK_PORT} ran at {clock_mhz:.2f} MHz, not {CLOCK_MHZ:.2f} MHz")
        toggling = sum(1 for values in activity.nets.values() if values[3] > 0)
        unknown = sum(1 for values in activity.nets.values() if values[2] > 0)
        print(f"power: {run.name}: {run.duration_ns:.0f} ns at {clock_mhz:.2f} MHz, {len(activity.nets)} nets, "
              f"{toggling} toggling, {unknown} unknown for part of the window", flush=True)
        pin_path = Path(work) / f"{run.name}.pins.saif"
        run.pins = write_pin_activity(activity, netlist, pin_path)
        run.activity_path = pin_path
        print(f"power: {run.name}: wrote {run.pins} pin activities to {pin_path}", flush=True)
        activities.append(activity)
    return activities


# Run the power analysis at one corner and echo its progress
# Each corner has a session of its own, because the timer took the leakage of the first corner's cells
# at every corner when all three were defined in one session.
def analyse(runs, module, design_def, spef, sdc, work, threads, limit, corner="typical"):
    libs, lefs, rc_script = kit_files(corner)
    log_path = Path(work) / f"power_report_{corner}.log"
    unannotated = Path(work) / f"unannotated_parasitics_{corner}.txt"
    unannotated.unlink(missing_ok=True)
    environment = dict(os.environ,
                       POWER_DEF=str(design_def), POWER_SPEF=str(spef or ""), POWER_SDC=str(sdc),
                       POWER_RC_SCRIPT=str(rc_script), POWER_UNANNOTATED=str(unannotated),
                       POWER_LEFS=" ".join(map(str, lefs)), POWER_LIBS=" ".join(map(str, libs)),
                       POWER_SCOPE=module,
                       POWER_RUNS=" ".join(f"{run.name} {run.activity_path}" for run in runs))
    script = Path(__file__).resolve().parent / "power_report.tcl"
    command = ["timeout", str(limit), "openroad", "-threads", str(threads), "-no_splash", "-exit", str(script)]
    print(f"power: analysis of {design_def} at the {corner} corner, log in {log_path}", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("power:") or line.startswith("[ERROR"):
                print(line.rstrip(), flush=True)
        status = process.wait()
    print(f"power: analysis took {time.time() - start:.0f} s", flush=True)
    if status == 124:
        raise MeasureError(f"the analysis ran past the limit of {limit} s")
    if status != 0:
        raise MeasureError(f"the analysis exited with {status}, see {log_path}")
    return log_path.read_text(), unannotated


def read_report(text, runs):
    for run in runs:
        match = re.search(rf"^power: run {run.name}( from .*)?$.*?^power: end of run {run.name}$", text, re.S | re.M)
        if not match:
            raise MeasureError(f"no power report of {run.name}")
        section = match.group(0)
        annotated = re.search(r"^saif\s+(\d+)$", section, re.M)
        if run.activity_path is not None and not annotated:
            raise MeasureError(f"{run.name}: no activity annotation count")
        run.annotated = int(annotated.group(1)) if annotated else 0
        run.groups = {}
        for group in GROUPS:
            row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", section, re.M)
            if not row:
                raise MeasureError(f"{run.name}: no {group} row in the power report")
            try:
                run.groups[group] = [float(value) for value in row.groups()]
            except ValueError:
                raise MeasureError(f"{run.name}: unreadable {group} row in the power report") from None


# Check that every driver with parasitics in part sits on a net that never toggles
# The layout names some scan enable buffers like their nets, and the parasitics then lose their pins.
def check_parasitics(unannotated, netlist, activities):
    if not unannotated.is_file():
        raise MeasureError(f"no parasitics annotation report {unannotated}")
    text = unannotated.read_text()
    counts = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", text, re.M)
    counts = {kind: int(number) for number, kind in counts}
    if len(counts) != 2:
        raise MeasureError(f"{unannotated}: unreadable report")
    if counts["unannotated"]:
        raise MeasureError(f"{counts['unannotated']} drivers have no parasitics")
    nets = {(instance.name, pin): net for instance in netlist.instances for pin, net in instance.pins.items()}
    toggling = []
    for line in text.splitlines():
        match = re.fullmatch(r" (\S+)/(\w+)", line)
        if not match:
            continue
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        net = nets.get((name, match.group(2)))
        if net is None or any(activity.nets.get(net, (0, 0, 0, 1))[3] for activity in activities):
            toggling.append(f"{name}/{match.group(2)}")
    print(f"power: {counts['partially unannotated']} drivers "
          f"with parasitics in part, {len(toggling)} of them on toggling nets", flush=True)
    if toggling:
        raise MeasureError(f"{len(toggling)} drivers with parasitics in part toggle, {toggling[0]} first")


def show(runs):
    def row(label, values):
        return f"  {label:<16}" + "".join(f"{value * 1e3:12.4f}" for value in values)

    print("power: powers in mW at the typical corner")
    print(f"  {'':<16}" + "".join(f"{column:>12}" for column in COLUMNS))
    for run in runs:
        print(f"  {run.name}: window {run.window_ns:.0f} ns, activity {run.duration_ns:.0f} ns, "
              f"{run.annotated} pins annotated")
        print(row("standard cells", run.standard_cells()))
        print(row("macros", run.groups["Macro"]))
        print(row("total", run.groups["Total"]))
        split = ", ".join(f"{group.lower()} {run.groups[group][3] * 1e3:.3f}"
                          for group in ("Sequential", "Combinational", "Clock"))
        print(f"  {'':<16}standard cells by group: {split}")


def measure(arguments, activity_paths):
    for path in (arguments.netlist, arguments.layout, arguments.sdc):
        if not Path(path).is_file():
            raise MeasureError(f"no file {path}")
    if arguments.spef and not Path(arguments.spef).is_file():
        raise MeasureError(f"no parasitics {arguments.spef}")
    runs = [Run(name, Path(activity_paths[name])) for name in RUNS]
    for run in runs:
        if not run.activity_path.is_file():
            raise MeasureError(f"no activity file {run.activity_path}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read the netlist and map each run's activity onto its pins
    libs, _, _ = kit_files()
    print(f"power: reading {arguments.netlist}", flush=True)
    netlist = read_netlist(arguments.netlist, read_liberty(libs))
    activities = prepare_activities(runs, netlist, work)

    # Report the power of every run and check what it rests on
    text, unannotated = analyse(runs, netlist.module, arguments.layout, arguments.spef, arguments.sdc, work,
                                arguments.threads, arguments.timeout)
    read_report(text, runs)
    if arguments.spef:
        check_parasitics(unannotated, netlist, activities)
    for run in runs:
        if run.annotated != run.pins:
            raise MeasureError(f"{run.name}: {run.annotated} of {run.pins} pin activities annotated")
        if min(run.standard_cells()[3], run.groups["Total"][3]) <= 0.0:
            raise MeasureError(f"{run.name}: no standard-cell power")
    if runs[0].groups["Macro"][3] <= 0.0:
        raise MeasureError("workload: no macro power")
    show(runs)

    # Compare the standard-cell power of each run with full load
    full = runs[0].standard_cells()[3]
    passed = True
    for run, limit in ((runs[2], arguments.idle_limit), (runs[1], arguments.partial_limit)):
        ratio = 100.0 * run.standard_cells()[3] / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        passed = passed and verdict == "PASS"
        print(f"{verdict}  standard-cell power at {run.name} {ratio:.2f}% of full load (limit {limit:.0f}%)",
              flush=True)
    return passed, runs


# Leakage of the layout at the corners of the timing models, at the timer's default signal probabilities
# The corners run side by side, with the threads shared out between them.
def measure_leakage(arguments):
    for path in (arguments.netlist, arguments.layout, arguments.sdc):
        if not Path(path).is_file():
            raise MeasureError(f"no file {path}")
    if arguments.spef and not Path(arguments.spef).is_file():
        raise MeasureError(f"no parasitics {arguments.spef}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    threads = max(1, arguments.threads // len(LEAKAGE_CORNERS))
    with ThreadPoolExecutor(max_workers=len(LEAKAGE_CORNERS)) as pool:
        sessions = {corner: pool.submit(analyse, [], "", arguments.layout, arguments.spef, arguments.sdc, work,
                                        threads, arguments.timeout, corner) for corner in LEAKAGE_CORNERS}
        reports = {corner: session.result()[0] for corner, session in sessions.items()}

    lines = [f"# Leakage in W of {arguments.layout} without activity"]
    for corner in LEAKAGE_CORNERS:
        run = Run("default", None)
        read_report(reports[corner], [run])
        total, macro = run.groups["Total"][2], run.groups["Macro"][2]
        if total <= 0.0 or macro <= 0.0:
            raise MeasureError(f"{corner}: no leakage of the standard cells or of the SRAMs")
        print(f"power: leakage at the {corner} corner {total * 1e6:.3f} uW: standard cells "
              f"{(total - macro) * 1e6:.3f} uW, SRAMs {macro * 1e6:.3f} uW", flush=True)
        lines += [f"leakage_{corner}_w {total:.6e}", f"leakage_{corner}_sram_w {macro:.6e}"]
    Path(arguments.leakage).write_text("\n".join(lines) + "\n")
    print(f"power: wrote {arguments.leakage}", flush=True)


def run_check(arguments, activity_paths):
    try:
        passed, runs = measure(arguments, activity_paths)
    except (MeasureError, ActivityError, LibertyError, NetlistError, OSError) as error:
        print(f"FAIL  power ratios not measured: {error}", flush=True)
        return False, None
    return passed, runs


# Show a failure on a missing activity file and on the full-load and idle activities swapped
def selftest(arguments, activity_paths):
    failures = 0
    missing = dict(activity_paths, idle=str(Path(arguments.work) / "absent" / "idle.saif"))
    print("selftest: a missing idle activity file must fail", flush=True)
    passed, runs = run_check(argparse.Namespace(**dict(vars(arguments), work=f"{arguments.work}/missing")), missing)
    if passed or runs is not None:
        print("selftest: the missing file was not noticed")
        failures += 1
    swapped = dict(activity_paths, workload=activity_paths["idle"], idle=activity_paths["workload"])
    print("selftest: idle activity taken as full load and full load as idle must fail", flush=True)
    passed, runs = run_check(argparse.Namespace(**dict(vars(arguments), work=f"{arguments.work}/swapped")), swapped)
    if passed or runs is None:
        print("selftest: the swapped activities passed or were not measured")
        failures += 1
    elif runs[2].standard_cells()[3] <= runs[0].standard_cells()[3]:
        print("selftest: the swapped idle power was not above full load")
        failures += 1
    print(f"selftest: {'PASS' if failures == 0 else 'FAIL'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power at idle and partial load against full load")
    parser.add_argument("--netlist", required=True, help="the netlist that was simulated")
    parser.add_argument("--layout", required=True, help="DEF of the same stage")
    parser.add_argument("--spef", default="", help="parasitics of the same stage; estimated when left out")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--activity-dir", default="", help="folder with NAME.saif and NAME.window of each run")
    parser.add_argument("--work", required=True, help="folder for the pin activities and the analysis log")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the analysis may take")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="percent of full load")
    parser.add_argument("--partial-limit", type=float, default=40.0, help="percent of full load")
    parser.add_argument("--selftest", action="store_true", help="show failures on bad activity inputs")
    parser.add_argument("--leakage", help="write the leakage at the slow and fast corners to this file instead")
    arguments = parser.parse_args()
    if arguments.leakage:
        try:
            measure_leakage(arguments)
        except (MeasureError, OSError) as error:
            print(f"FAIL  leakage not measured: {error}", flush=True)
            return 1
        return 0
    if not arguments.activity_dir:
        parser.error("the power ratios need --activity-dir")
    activity_paths = {name: str(Path(arguments.activity_dir) / f"{name}.saif") for name in RUNS}
    if arguments.selftest:
        return 0 if selftest(arguments, activity_paths) else 1
    passed, _ = run_check(arguments, activity_paths)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
