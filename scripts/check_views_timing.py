#!/usr/bin/env python3
# Timing model check against the final netlist

import argparse
import fnmatch
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
SESSION = REPO / "flow" / "views_compare.tcl"
DESIGN = "nnt_slice"

# One percent of the core clock period, in ns
TOLERANCE = 0.0786
ARRIVAL_TOLERANCE = 0.001

# Port groups at the block's edges, with the clock of their arcs
GROUPS = [
    ("west inputs", "trk_*", "input", "clk_core"),
    ("east outputs", "res_*", "output", "clk_core"),
    ("AHB inputs", "ahb_*", "input", "clk_ahb"),
    ("AHB outputs", "ahb_*", "output", "clk_ahb"),
]
CLOCKS = ("clk_core", "clk_ahb")

# Inputs that reach no register, so that their pin carries no arc
UNREAD = {
    "ahb_htrans[0]": "HTRANS[0] tells SEQ from NONSEQ, and the slave serves both alike",
}

# Differences between the model and the flat top that have a known cause
# Each applies to a port where the model agrees with the block's own netlist, which is timed with the
# same parasitics as the top but with every port net whole.
REASONS = {
    "port net resistance": "read_spef -path joins no driver to the block's port nets, so the flat top "
                           "times them without their wire resistance",
}


class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, detail):
        verdict = "PASS" if passed else "FAIL"
        if not passed:
            self.failures.append(name)
        print(f"{verdict}  {name}: {detail}", flush=True)


# The top: the block once, every port wired to a top port of the same name
def write_top(netlist, path):
    text = Path(netlist).read_text()
    start = text.index(f"module {DESIGN} ")
    header = text[start:text.index("endmodule", start)]
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header, re.M)
    if not declarations:
        raise ValueError(f"no ports of {DESIGN} in {netlist}")
    names = [name for _, _, name in declarations]
    lines = ["module views_top (", "  " + ",\n  ".join(names) + ");"]
    lines += [f"  {direction} {bus + ' ' if bus else ''}{name};" for direction, bus, name in declarations]
    lines += [f"  {DESIGN} u_slice (", ",\n".join(f"    .{name}({name})" for name in names), "  );", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


# Spans of the groups 'keyword(...) { ... }' inside a span of a Liberty text
def liberty_groups(text, keyword, start=0, end=None):
    end = len(text) if end is None else end
    pattern = re.compile(rf"\b{keyword}\s*\(([^)]*)\)\s*\{{")
    spans = []
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return spans
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        spans.append((match.group(1).strip().strip('"'), match.end(), index - 1))
        position = index


# Pins of the model with their direction and arcs {related_pin, timing_type, values}
def read_liberty(path):
    text = Path(path).read_text()
    cells = liberty_groups(text, "cell")
    if len(cells) != 1 or cells[0][0] != DESIGN:
        raise ValueError(f"{path} holds cells {[cell[0] for cell in cells]}, not {DESIGN} alone")
    _, cell_start, cell_end = cells[0]
    pins = {}
    for name, start, end in liberty_groups(text, "pin", cell_start, cell_end):
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        arcs = []
        for _, arc_start, arc_end in liberty_groups(text, "timing", start, end):
            arc = text[arc_start:arc_end]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', arc)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            values = []
            for table in re.findall(r"(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{\s*"
                                    r"values\s*\(([^;]*)\)\s*;", arc):
                values += [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", table)]
            arcs.append({"related": related.group(1) if related else None,
                         "type": kind.group(1) if kind else "combinational", "values": values})
        pins[name] = {"direction": direction, "arcs": arcs}
    return pins


def group_of(name, direction):
    for label, pattern, wanted, clock in GROUPS:
        if fnmatch.fnmatchcase(name, pattern) and direction == wanted:
            return label, clock
    return None, None


# Arcs on the right ports and clocks, and clock-to-output times no shorter than the earliest clock arrival
def check_arcs(report, corner, pins, earliest):
    faults = []
    counts = {}
    for name, pin in sorted(pins.items()):
        label, clock = group_of(name, pin["direction"])
        if label is None:
            continue
        kinds = {(arc["related"], arc["type"]) for arc in pin["arcs"]}
        wanted = {(clock, "setup_rising"), (clock, "hold_rising")} if pin["direction"] == "input" \
            else {(clock, "rising_edge")}
        if name in UNREAD and not kinds:
            continue
        if kinds != wanted:
            faults.append(f"{name} has {sorted(kinds)}, wanted {sorted(wanted)}")
        counts[label] = counts.get(label, 0) + 1
    report.check(f"arcs {corner}", not faults and len(counts) == len(GROUPS), "; ".join(faults[:3]) or
                 ", ".join(f"{count} {label}" for label, count in counts.items()) +
                 f"; unread: {', '.join(UNREAD)}")

    short = []
    lowest = {}
    for name, pin in sorted(pins.items()):
        for arc in pin["arcs"]:
            if arc["type"] not in ("rising_edge", "falling_edge") or arc["related"] not in earliest:
                continue
            if not arc["values"]:
                short.append(f"{name} has an empty clock-to-output arc")
                continue
            value = min(arc["values"])
            label = group_of(name, pin["direction"])[0] or "other outputs"
            lowest[label] = min(lowest.get(label, value), value)
            if value < earliest[arc["related"]]:
                short.append(f"{name} {value:.3f} ns from {arc['related']}")
    report.check(f"insertion {corner}", not short and lowest, "; ".join(short[:3]) or
                 "clock-to-output at least the earliest register clock arrival (" +
                 ", ".join(f"{clock} {time:.3f} ns" for clock, time in earliest.items()) + "); shortest: " +
                 ", ".join(f"{label} {value:.3f} ns" for label, value in lowest.items()))


def run_session(timer, side, corner, args, work, liberty=None, arrival=None, tag=""):
    result = work / f"{side}_{corner}{tag}.txt"
    log = work / f"{side}_{corner}{tag}.log"
    environment = {
        "LAYOUT_DIR": args.layout_dir, "VIEWS_DIR": args.views_dir, "VIEWS_STAGE": args.stage,
        "VIEWS_SIDE": side, "VIEWS_CORNER": corner, "VIEWS_RESULT": str(result), "VIEWS_TOP": str(work / "top.v"),
        "VIEWS_SDC": args.sdc,
        "VIEWS_ARRIVAL": str(arrival or Path(args.views_dir) / f"{DESIGN}_{corner}_arrival.tcl"),
        "VIEWS_LIBERTY": str(liberty or Path(args.views_dir) / f"{DESIGN}_{corner}.lib"),
    }
    started = time.time()
    command = shlex.split(timer) + [str(SESSION)]
    with open(log, "w") as output:
        finished = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=1800,
                                  env={**os.environ, **environment})
    if finished.returncode != 0 or not result.is_file():
        tail = "".join(log.read_text().splitlines(True)[-15:])
        raise RuntimeError(f"{side} session at {corner} failed, see {log}:\n{tail}")
    print(f"timed the {side} side at the {corner} corner in {time.time() - started:.0f} s", flush=True)
    slack, arrival_figures = {}, {}
    for line in result.read_text().splitlines():
        words = line.split()
        if words[0] == "slack":
            slack[(words[1], words[3])] = (words[2], None if words[4] == "none" else float(words[4]))
        elif words[0] == "arrival":
            arrival_figures[words[1]] = (float(words[2]), float(words[3]))
    return slack, arrival_figures


def read_arrival(path):
    figures = dict(re.findall(r"_clock_arrival\((\w+)\)\s+(\S+)", Path(path).read_text()))
    return {clock: float(value) for clock, value in figures.items()}


def text_slack(value):
    return "none" if value is None else f"{value:.3f}"


# Worst slack of each port group in the model against the flat top
# The block's own netlist is the witness for the listed reason, and the ports that differ most are
# named for each group.
def compare(report, corner, flat, block, model):
    rows = []
    for label, pattern, direction, _ in GROUPS:
        for check in ("setup", "hold"):
            ports = sorted(name for (name, kind), (port_direction, _) in flat.items()
                           if kind == check and port_direction == direction and fnmatch.fnmatchcase(name, pattern))
            worst = {"flat": None, "block": None, "model": None}
            largest = {"flat": (0.0, ""), "block": (0.0, "")}
            beyond, missing = [], []
            for name in ports:
                values = {"flat": flat[(name, check)][1], "block": block.get((name, check), (0, None))[1],
                          "model": model.get((name, check), (0, None))[1]}
                for side, value in values.items():
                    if value is not None:
                        worst[side] = value if worst[side] is None else min(worst[side], value)
                if (values["flat"] is None) != (values["model"] is None):
                    missing.append(f"{name} {text_slack(values['flat'])} flat, {text_slack(values['model'])} model")
                    continue
                for side in ("flat", "block"):
                    if values["model"] is not None and values[side] is not None:
                        difference = values["model"] - values[side]
                        if abs(difference) > abs(largest[side][0]):
                            largest[side] = (difference, name)
                        if side == "block" and abs(difference) > TOLERANCE:
                            beyond.append(f"{name} {difference * 1000:+.0f} ps")
            faults = missing[:3]
            explained = False
            if None in (worst["model"], worst["flat"]):
                faults.append("no slack through these ports")
            elif abs(worst["model"] - worst["flat"]) > TOLERANCE:
                if worst["block"] is not None and abs(worst["model"] - worst["block"]) <= TOLERANCE:
                    explained = True
                else:
                    faults.append(f"worst {text_slack(worst['model'])} ns in the model against "
                                  f"{text_slack(worst['flat'])} flat")
            passed = bool(ports) and not faults
            detail = "; ".join(faults) or (
                f"worst {text_slack(worst['model'])} ns in the model, {text_slack(worst['flat'])} flat, "
                f"{text_slack(worst['block'])} in the block alone; largest port difference "
                f"{largest['flat'][0] * 1000:+.0f} ps at {largest['flat'][1] or 'none'}")
            if explained:
                detail += f"; explained by port net resistance: {REASONS['port net resistance']}"
            report.check(f"{corner} {label} {check}", passed, detail)
            if beyond:
                more = f" and {len(beyond) - 5} more" if len(beyond) > 5 else ""
                print(f"note  {corner} {label} {check}: {len(beyond)} ports beyond {TOLERANCE * 1000:.1f} ps of "
                      f"the block alone: {', '.join(beyond[:5])}{more}", flush=True)
            rows.append((corner, label, check, worst, largest, explained, passed))
    return rows


def print_table(rows):
    print("\ncorner  port group    check  flat     block    model    model-flat  model-block  largest port difference")
    for corner, label, check, worst, largest, explained, passed in rows:
        step = {side: None if worst["model"] is None or worst[side] is None else worst["model"] - worst[side]
                for side in ("flat", "block")}
        print(f"{corner:<7} {label:<13} {check:<6} {text_slack(worst['flat']):>7}  {text_slack(worst['block']):>7}  "
              f"{text_slack(worst['model']):>7}  " + "  ".join(
                  "   none   " if step[side] is None else f"{step[side] * 1000:+7.0f} ps " for side in ("flat", "block")) +
              f"  {largest['flat'][0] * 1000:+5.0f} ps {largest['flat'][1]:<15} {'PASS' if passed else 'FAIL'}"
              f"{' (listed reason)' if explained else ''}")
    print(flush=True)


def check_corner(report, args, work, corner, flat, block, liberty=None, arrival=None, tag=""):
    published = read_arrival(arrival or Path(args.views_dir) / f"{DESIGN}_{corner}_arrival.tcl")
    measured = block[1]
    faults = [f"{clock} published {published.get(clock)}, measured {measured.get(clock, ('none',))[0]}"
              for clock in CLOCKS if clock not in published or clock not in measured
              or abs(published[clock] - measured[clock][0]) > ARRIVAL_TOLERANCE]
    report.check(f"arrival {corner}", not faults, "; ".join(faults) or ", ".join(
        f"{clock} {published[clock]:.4f} ns" for clock in CLOCKS))

    pins = read_liberty(liberty or Path(args.views_dir) / f"{DESIGN}_{corner}.lib")
    check_arcs(report, corner, pins, {clock: measured[clock][1] for clock in CLOCKS})
    model, _ = run_session(args.timer, "liberty", corner, args, work, liberty, arrival, tag)
    return compare(report, corner, flat[0], block[0], model), model


def prepare(args):
    work = Path(args.work_dir or Path(args.layout_dir) / "views_check")
    work.mkdir(parents=True, exist_ok=True)
    write_top(Path(args.layout_dir) / f"{args.stage}.v", work / "top.v")
    netlists = {}
    for corner in args.corners.split():
        netlists[corner] = (run_session(args.timer, "flat", corner, args, work),
                            run_session(args.timer, "block", corner, args, work))
    return work, netlists


def run(args):
    report = Report()
    work, netlists = prepare(args)
    rows, models = [], {}
    for corner, (flat, block) in netlists.items():
        print(f"checking the {corner} model", flush=True)
        corner_rows, models[corner] = check_corner(report, args, work, corner, flat, block)
        rows += corner_rows
    print_table(rows)

    # Show the ports under set_max_delay -ignore_clock_latency beside the netlist without judging them
    # A model that holds the clock arrival in its arcs cannot leave it out, as the exception asks.
    for corner, (flat, _) in netlists.items():
        model = models[corner]
        others = {}
        for (name, check), (direction, value) in flat[0].items():
            if group_of(name, direction)[0] is None and check == "setup":
                key = re.sub(r"\[\d+\]", "[*]", name)
                pair = others.setdefault(key, [None, None])
                for index, side in enumerate((value, model.get((name, check), (0, None))[1])):
                    if side is not None and (pair[index] is None or side < pair[index]):
                        pair[index] = side
        print(f"note  {corner}: not compared, setup slack flat against model: " + ", ".join(
            f"{name} {text_slack(flat_value)}/{text_slack(model_value)}"
            for name, (flat_value, model_value) in sorted(others.items())
            if flat_value is not None or model_value is not None))
    return report


# Spoil copies of the models and arrival figures in each way that the check must catch
def selftest(args):
    work, netlists = prepare(args)
    spoiled_dir = work / "spoiled"
    spoiled_dir.mkdir(exist_ok=True)
    corner = args.corners.split()[0]
    other = args.corners.split()[-1]
    source = Path(args.views_dir) / f"{DESIGN}_{corner}.lib"
    arrival = Path(args.views_dir) / f"{DESIGN}_{corner}_arrival.tcl"
    shift = read_arrival(arrival)["clk_core"]

    def shift_arcs(text, pin_pattern, clock, offsets):
        cell = liberty_groups(text, "cell")[0]
        pieces, position = [], 0
        for name, start, end in liberty_groups(text, "pin", cell[1], cell[2]):
            if not fnmatch.fnmatchcase(name, pin_pattern):
                continue
            for _, arc_start, arc_end in liberty_groups(text, "timing", start, end):
                arc = text[arc_start:arc_end]
                kind = re.search(r"timing_type\s*:\s*(\w+)", arc).group(1)
                if f'"{clock}"' not in arc or kind not in offsets:
                    continue
                changed = re.sub(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{\s*"
                                 r"values\s*\()([^;]*)(\)\s*;)",
                                 lambda m: m[1] + re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                                                         lambda v: f"{float(v[0]) + offsets[kind]:.5f}", m[2]) + m[3],
                                 arc)
                pieces += [text[position:arc_start], changed]
                position = arc_end
        return "".join(pieces) + text[position:]

    def move_arcs(text, pin_name, clock, other_clock):
        cell = liberty_groups(text, "cell")[0]
        for name, start, end in liberty_groups(text, "pin", cell[1], cell[2]):
            if name == pin_name:
                return text[:start] + text[start:end].replace(f'"{clock}"', f'"{other_clock}"') + text[end:]
        return text

    def drop_arcs(text, pin_name, kind):
        cell = liberty_groups(text, "cell")[0]
        for name, start, end in liberty_groups(text, "pin", cell[1], cell[2]):
            if name == pin_name:
                for _, arc_start, arc_end in reversed(liberty_groups(text, "timing", start, end)):
                    if re.search(rf"timing_type\s*:\s*{kind}\s*;", text[arc_start:arc_end]):
                        opening = text.rindex("timing", start, arc_start)
                        text = text[:opening] + text[arc_end + 1:]
        return text

    spoils = [
        # The arcs leave out the clock tree: clock-to-output and hold shorter, setup longer
        ("insertion", f"insertion {corner}", "liberty",
         lambda text: shift_arcs(text, "*", "clk_core",
                                 {"rising_edge": -shift, "setup_rising": shift, "hold_rising": -shift})),
        ("east outputs 100 ps late", f"{corner} east outputs setup", "liberty",
         lambda text: shift_arcs(text, "res_*", "clk_core", {"rising_edge": 0.1})),
        ("AHB setup 100 ps longer", f"{corner} AHB inputs setup", "liberty",
         lambda text: shift_arcs(text, "ahb_*", "clk_ahb", {"setup_rising": 0.1})),
        ("results on the fabric clock", f"arcs {corner}", "liberty",
         lambda text: move_arcs(text, "res_valid", "clk_core", "clk_ahb")),
        ("track hold arc dropped", f"arcs {corner}", "liberty",
         lambda text: drop_arcs(text, "trk_valid", "hold_rising")),
        ("arrival 100 ps early", f"arrival {corner}", "arrival",
         lambda text: re.sub(r"(clk_core\)\s+)(\S+)", lambda m: f"{m[1]}{float(m[2]) - 0.1:.4f}", text)),
    ]
    if other != corner:
        spoils.append(("slow model at the fast corner", f"{other} east outputs hold", "corner", None))

    caught = 0
    for number, (name, failing, kind, spoil) in enumerate(spoils):
        print(f"selftest: spoiled {name}", flush=True)
        report = Report()
        tag = f"_spoiled{number}"
        liberty, spoiled_arrival, at = None, None, corner
        if kind == "liberty":
            liberty = spoiled_dir / f"{DESIGN}_{corner}{tag}.lib"
            liberty.write_text(spoil(source.read_text()))
        elif kind == "arrival":
            spoiled_arrival = spoiled_dir / f"{DESIGN}_{corner}{tag}_arrival.tcl"
            spoiled_arrival.write_text(spoil(arrival.read_text()))
        else:
            at = other
            liberty = spoiled_dir / f"{DESIGN}_{other}{tag}.lib"
            shutil.copyfile(source, liberty)
        flat, block = netlists[at]
        try:
            check_corner(report, args, work, at, flat, block, liberty, spoiled_arrival, tag)
        except Exception as error:
            print(f"FAIL  selftest, spoiled {name}: the check crashed: {error!r}", flush=True)
            continue
        ok = failing in report.failures
        caught += ok
        print(f"{'PASS' if ok else 'FAIL'}  selftest, spoiled {name}: {failing} "
              f"{'failed as it must' if ok else 'passed'} (failed: {', '.join(report.failures) or 'nothing'})",
              flush=True)
    print(f"{caught} passed, {len(spoils) - caught} failed")
    return 0 if caught == len(spoils) else 1


def main():
    parser = argparse.ArgumentParser(description="Hold the timing models to the final netlist at a small top.")
    parser.add_argument("--layout-dir", required=True)
    parser.add_argument("--views-dir", required=True)
    parser.add_argument("--stage", default="13_eco")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--sdc", default=str(REPO / "constraints" / "integration.sdc"))
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--work-dir", help="folder of the sessions; views_check in the layout folder by default")
    parser.add_argument("--selftest", action="store_true", help="check that spoiled models are caught")
    args = parser.parse_args()
    try:
        if args.selftest:
            return selftest(args)
        report = run(args)
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        return 1
    print(f"{'FAIL' if report.failures else 'PASS'}  timing models: {len(report.failures)} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
