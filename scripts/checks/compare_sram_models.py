#!/usr/bin/env python3
# Testbench logs with two SRAM models

import argparse
import difflib
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)$")
NOTE = re.compile(r"^\[(\d+\.\d) ns\] (\S+): (.*)$")

# The kit's models have no fault input, so a run that sticks an SRAM bit cannot be compared
FAULT_PLUSARG = "+sram_fault"


class CompareError(Exception):
    pass


@dataclass
class Run:
    index: int
    plusargs: list
    name: str = ""

    def __post_init__(self):
        tests = [word.split("=", 1)[1] for word in self.plusargs if word.startswith("+test=")]
        self.name = f"{self.index:02d}_{tests[0] if tests else 'default'}"

    def label(self):
        return " ".join(word for word in self.plusargs if word.startswith("+test=")) or "(no +test)"


@dataclass
class Log:
    path: Path
    status: str = "missing"
    exit_code: int = None
    seconds: float = 0.0
    verdict: str = ""
    figures: list = field(default_factory=list)
    lines: list = field(default_factory=list)
    problems: list = field(default_factory=list)


# Read the design description
def read_design(path):
    try:
        design = json.loads(Path(path).read_text())
        bench = design["bench"]
        files = list(design["files"]) + list(bench["files"])
        plusargs = [shlex.split(entry) for entry in bench["plusargs"]]
        defines = list(bench.get("defines", []))
        top = bench["top"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CompareError(f"cannot read the bench of {path}: {error}")
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        raise CompareError(f"files of {path} not found: {', '.join(missing[:4])}")
    if not plusargs:
        raise CompareError(f"{path} lists no bench runs")
    return top, files, defines, [Run(index + 1, words) for index, words in enumerate(plusargs)]


# Write one source list: shared models, SRAM models, design and bench
def write_sources(path, defines, common, models, files):
    for name in common + models:
        if not Path(os.path.expandvars(name)).is_file():
            raise CompareError(f"model file not found: {name}")
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"+define+{name}" for name in defines] + common + models + files
    path.write_text("\n".join(lines) + "\n")


# Run one simulation under the time limit, with its own process group
def simulate(command, log_path, limit):
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            exit_code = process.wait(timeout=limit)
            status = "ended"
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            exit_code = process.wait()
            status = "timeout"
    return status, exit_code, time.monotonic() - start


# Sort every line of a log into verdicts, figures and result lines
def parse_log(log, error_line, simulator_line):
    if not log.path.is_file():
        log.status = "missing"
        log.problems.append(f"no log {log.path}")
        return log
    last_kind = ""
    for number, text in enumerate(log.path.read_text(errors="replace").splitlines(), 1):
        match = VERDICT.match(text)
        if match:
            log.verdict = match.group(1)
            last_kind = "verdict"
            continue
        match = FIGURE.match(text)
        if match:
            log.figures.append((match.group(1), int(match.group(2))))
            log.lines.append((number, f"FIGURE {match.group(1)} {match.group(2)}"))
            last_kind = "figure"
            continue
        match = NOTE.match(text)
        if match:
            log.lines.append((number, text))
            last_kind = "note"
            continue
        match = error_line.match(text) if error_line else None
        if match:
            log.lines.append((number, f"error: {match.group('text')}"))
            last_kind = "error"
            continue
        if simulator_line and simulator_line.match(text):
            log.lines.append((number, text.strip()))
            continue
        log.problems.append(f"{log.path.name} line {number} not understood: {text[:120]}")
    if log.status == "timeout":
        log.problems.append(f"{log.path.name}: stopped at the time limit")
    elif log.exit_code is not None and log.exit_code < 0:
        log.problems.append(f"{log.path.name}: ended by signal {-log.exit_code}")
    elif not log.verdict or last_kind != "verdict":
        log.problems.append(f"{log.path.name}: the run did not finish with a verdict line")
    return log


def show_figures(figures):
    return ", ".join(f"{name} {value}" for name, value in figures) or "none"


# Compare a run's two logs; return the result word and the lines that explain it
def compare(reference, other, names):
    problems = reference.problems + other.problems
    if problems:
        return "broken", problems
    notes = []
    if reference.verdict != other.verdict:
        notes.append(f"verdict {reference.verdict} with {names[0]}, {other.verdict} with {names[1]}")
    if reference.exit_code != other.exit_code:
        notes.append(f"exit code {reference.exit_code} with {names[0]}, {other.exit_code} with {names[1]}")
    if reference.figures != other.figures:
        notes.append(f"figures {show_figures(reference.figures)} with {names[0]}, "
                     f"{show_figures(other.figures)} with {names[1]}")
    left = [text for _, text in reference.lines]
    right = [text for _, text in other.lines]
    if left != right:
        shown = 0
        matcher = difflib.SequenceMatcher(a=left, b=right, autojunk=False)
        for tag, first_a, last_a, first_b, last_b in matcher.get_opcodes():
            if tag == "equal":
                continue
            for position in range(first_a, min(last_a, first_a + 3)):
                notes.append(f"  {names[0]} line {reference.lines[position][0]}: {left[position]}")
            for position in range(first_b, min(last_b, first_b + 3)):
                notes.append(f"  {names[1]} line {other.lines[position][0]}: {right[position]}")
            shown += 1
            if shown == 4:
                notes.append("  (further differences not shown)")
                break
    if notes:
        return "differ", notes
    if reference.verdict != "PASS":
        return "broken", [f"BENCH {reference.verdict} with both models, so the run says nothing of them"]
    return "same", []


def print_table(rows, names):
    header = ("Run", names[0], names[1], "Lines", "Figures", "Seconds", "Result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    print(rule)
    print("  ".join(str(value).ljust(width) for value, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
    print(rule, flush=True)


def check(arguments, names, model_files, work):
    started = time.monotonic()
    top, files, defines, runs = read_design(arguments.design)
    for name in arguments.define:
        if name not in defines:
            defines.append(name)
    compared = [run for run in runs if not any(word.startswith(FAULT_PLUSARG) for word in run.plusargs)]
    aside = [run for run in runs if run not in compared]
    print(f"sram-models: {len(compared)} of {len(runs)} runs of {arguments.design} with {names[0]} and "
          f"{names[1]}, at most {arguments.jobs} at once", flush=True)
    for run in aside:
        print(f"sram-models: set aside {run.label()}, which needs a stuck SRAM bit", flush=True)

    sources = {}
    for name in names:
        sources[name] = work / f"{name}.f"
        write_sources(sources[name], defines, arguments.common, model_files[name], files)
    logs_dir = work / "logs"
    logs_dir.mkdir(parents=True, exist_ok=True)

    # Run every simulation, at most jobs at once
    logs = {}
    jobs = []
    for run in compared:
        for name in names:
            log = Log(logs_dir / f"{run.name}.{name}.log")
            log.path.unlink(missing_ok=True)
            logs[run.name, name] = log
            command = shlex.split(arguments.simulate.format(sources=sources[name], top=top))
            jobs.append((run, name, log, command + run.plusargs))

    def start(job):
        run, name, log, command = job
        print(f"sram-models: start {run.label()} with {name}", flush=True)
        log.status, log.exit_code, log.seconds = simulate(command, log.path, arguments.timeout)
        print(f"sram-models: end   {run.label()} with {name} after {log.seconds:.1f} s, "
              f"{log.status}, exit code {log.exit_code}", flush=True)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(start, jobs))

    # Parse and compare
    error_line = re.compile(arguments.error_line) if arguments.error_line else None
    simulator_line = re.compile(arguments.simulator_line) if arguments.simulator_line else None
    rows = []
    results = {}
    for run in compared:
        pair = [parse_log(logs[run.name, name], error_line, simulator_line) for name in names]
        result, notes = compare(pair[0], pair[1], names)
        results[run.name] = result
        rows.append((run.label(), pair[0].verdict or "-", pair[1].verdict or "-", len(pair[0].lines),
                     len(pair[0].figures), f"{pair[0].seconds:.1f} / {pair[1].seconds:.1f}", result))
        if notes:
            print(f"{run.label()}: {result}")
            for note in notes:
                print(f"  {note}")
    for run in aside:
        rows.append((run.label(), "-", "-", "-", "-", "-", "set aside"))
    print_table(rows, names)
    seconds = time.monotonic() - started
    print(f"sram-models: wall time {seconds:.0f} s for {len(jobs)} simulations", flush=True)
    return results, logs


def parse_models(entries):
    names = []
    files = {}
    for entry in entries:
        name, _, path = entry.partition("=")
        if not name or not path:
            raise CompareError(f"--model wants NAME=FILE: {entry}")
        if name not in files:
            names.append(name)
            files[name] = []
        files[name].append(path)
    if len(names) != 2:
        raise CompareError("give the files of exactly two models, the reference first")
    return names, files


# Show that broken logs fail: missing, cut short, holding a foreign line or a changed figure
def log_selftest(arguments, logs, names):
    failures = 0
    error_line = re.compile(arguments.error_line) if arguments.error_line else None
    simulator_line = re.compile(arguments.simulator_line) if arguments.simulator_line else None
    reference = next((log for (run, name), log in logs.items()
                      if name == names[0] and not log.problems and log.figures), None)
    if reference is None:
        print("selftest: no clean log to build the broken ones from")
        return 1
    text = reference.path.read_text()
    folder = Path(arguments.work) / "broken"
    folder.mkdir(parents=True, exist_ok=True)
    cases = {
        "missing": None,
        "cut short": "\n".join(text.splitlines()[:-3]) + "\n",
        "foreign line": text.replace("\n", "\nsegmentation fault\n", 1),
        "changed figure": re.sub(r"^(FIGURE \w+ )(-?\d+)$", lambda match: f"{match.group(1)}{int(match.group(2)) + 1}",
                                 text, count=1, flags=re.M),
    }
    for case, content in cases.items():
        path = folder / f"{case.replace(' ', '_')}.log"
        path.unlink(missing_ok=True)
        if content is not None:
            path.write_text(content)
        good = parse_log(Log(reference.path, status="ended", exit_code=reference.exit_code), error_line,
                         simulator_line)
        bad = parse_log(Log(path, status="ended", exit_code=reference.exit_code), error_line, simulator_line)
        result, notes = compare(good, bad, names)
        seen = result != "same"
        print(f"selftest: {case} log: {result}{', ' + notes[0].strip() if notes else ''}")
        failures += 0 if seen else 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the testbench runs with two SRAM models")
    parser.add_argument("--design", required=True, help="design description with the bench run list")
    parser.add_argument("--work", required=True, help="folder for source lists and logs")
    parser.add_argument("--model", action="append", default=[],
                        help="NAME=FILE, once for each file of a model; the first model is the reference")
    parser.add_argument("--common", action="append", default=[], help="model file that both runs read first")
    parser.add_argument("--define", action="append", default=[], help="define added to those of the bench")
    parser.add_argument("--simulate", required=True,
                        help="simulation command with {sources} and {top}; the run's plusargs are appended")
    parser.add_argument("--error-line", default="", help="regular expression of an error line, group 'text'")
    parser.add_argument("--simulator-line", default="",
                        help="regular expression of other lines that are compared as they are")
    parser.add_argument("--jobs", type=int, default=6, help="simulations at once")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a simulation may take")
    parser.add_argument("--expect-difference", action="store_true",
                        help="self-test: pass only if some run differs and every log is whole")
    arguments = parser.parse_args()

    try:
        names, model_files = parse_models(arguments.model)
        results, logs = check(arguments, names, model_files, Path(arguments.work))
    except CompareError as error:
        print(f"FAIL  SRAM model comparison: {error}")
        return 1

    counts = {word: list(results.values()).count(word) for word in ("same", "differ", "broken")}
    summary = f"{counts['same']} same, {counts['differ']} differ, {counts['broken']} broken"
    if arguments.expect_difference:
        failures = log_selftest(arguments, logs, names)
        if counts["differ"] == 0 or counts["broken"] != 0:
            print(f"selftest: no difference alone told {names[0]} and {names[1]} apart ({summary})")
            failures += 1
        else:
            print(f"selftest: the comparison tells {names[0]} and {names[1]} apart ({summary})")
        print(f"selftest: {'PASS' if failures == 0 else 'FAIL'}")
        return 0 if failures == 0 else 1
    if counts["same"] == len(results) and results:
        print(f"PASS  SRAM models {names[0]} and {names[1]} give the same runs ({summary})")
        return 0
    print(f"FAIL  SRAM models {names[0]} and {names[1]} ({summary})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
