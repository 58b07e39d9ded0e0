#!/usr/bin/env python3
"""Causes of the transition misses"""

import argparse
import collections
import concurrent.futures
import csv
import os
import re
import statistics
import sys

STAGES = ["1_floorplan", "4_scan_swap", "6_scan_stitch", "7_place", "8_cts", "9_grt", "10_drt", "11_fill",
          "12_final", "13_eco", "14_bist_eco", "15_metal_fill"]

STAGE_STEPS = {
    "1_floorplan": "synthesis",
    "4_scan_swap": "scan swap",
    "6_scan_stitch": "scan stitch",
    "7_place": "placement repair_design",
    "8_cts": "clock tree stage",
    "9_grt": "global route repair",
    "10_drt": "detailed route",
    "11_fill": "fill",
    "12_final": "final",
    "13_eco": "ECO repair",
    "14_bist_eco": "BIST ECO",
    "15_metal_fill": "metal fill",
}

# Repair cell prefixes and the step that names them
PREFIX_STEPS = [
    ("clkbuf", "clock tree buffer"),
    ("clkload", "clock tree load"),
    ("rebuffer", "setup repair buffer"),
    ("remap", "setup repair logic rebuild"),
    ("split", "setup repair load split"),
    ("clone", "setup repair clone"),
    ("hold", "hold repair buffer"),
    ("load_slew", "repair_design slew buffer"),
    ("max_cap", "repair_design capacitance buffer"),
    ("max_length", "repair_design length buffer"),
    ("fanout", "repair_design fanout buffer"),
    ("wire", "repair_design wire buffer"),
    ("input", "input port buffer"),
    ("output", "output port buffer"),
    ("port_buffer", "input port buffer"),
    ("scan", "scan enable tree"),
    ("eco_bist", "BIST ECO"),
]

MEMORY_LIMIT_PATTERN = re.compile(r"max_transition\s*:\s*\"?([0-9.]+)")
MEMORY_GROUP_PATTERN = re.compile(r"^\s*(pin|bus)\s*\(\s*([A-Za-z_0-9]+)")

SETUP_FLAG = 0.40


def progress(text):
    print(f"slew_cause: {text}", flush=True)


def read_components(path):
    """Instance name to master from the COMPONENTS section of a DEF"""
    components = {}
    inside = False
    with open(path, errors="replace") as channel:
        for line in channel:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return components
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "-":
                components[fields[1].replace("\\", "")] = fields[2]
    raise ValueError(f"no complete COMPONENTS section in {path}")


def read_origins(layout_dir, processes):
    """Stage that made each instance of the last stage, and the stage of its last size change"""
    paths = [os.path.join(layout_dir, f"{stage}.def") for stage in STAGES]
    for path in paths:
        if not os.path.exists(path):
            raise FileNotFoundError(path)
    with concurrent.futures.ProcessPoolExecutor(max_workers=processes) as pool:
        tables = list(pool.map(read_components, paths))
    for stage, table in zip(STAGES, tables):
        progress(f"{stage}: {len(table)} components")
    final = tables[-1]
    origins = {}
    for name, master in final.items():
        made = len(STAGES) - 1
        while made > 0 and name in tables[made - 1]:
            made -= 1
        sized = None
        for index in range(max(made + 1, STAGES.index("7_place")), len(STAGES)):
            if tables[index].get(name) != tables[index - 1].get(name):
                sized = index
        origins[name] = (STAGES[made], tables[made][name], None if sized is None else STAGES[sized])
    return origins


def creation_step(name, stage):
    # Timing-driven global placement keeps the buffers of its own repair, under the resizer's names
    if stage == "7_place" and name.startswith("rebuffer"):
        return "timing-driven placement buffer"
    for prefix, step in PREFIX_STEPS:
        if re.match(rf"{prefix}_?[0-9]", name) or name.startswith(prefix + "_"):
            return step
    if stage in ("1_floorplan",):
        return "synthesis"
    return STAGE_STEPS[stage]


def drive_strength(master):
    match = re.search(r"_([0-9]+)$", master)
    return int(match.group(1)) if match else 0


def read_memory_limits(paths):
    """Liberty max_transition of each memory pin, by macro and pin name"""
    limits = {}
    for path in paths:
        macro = re.sub(r"_(slow|fast)_.*$", r"_\1", os.path.basename(path))
        group = None
        default = None
        with open(path) as channel:
            for line in channel:
                found = MEMORY_GROUP_PATTERN.match(line)
                if found:
                    group = re.sub(r"\[.*", "", found.group(2))
                    continue
                if "default_max_transition" in line:
                    default = float(re.search(r"([0-9.]+)", line.split(":")[1]).group(1))
                    continue
                limit = MEMORY_LIMIT_PATTERN.search(line)
                if limit and group:
                    limits[(macro, group)] = float(limit.group(1))
        limits[(macro, None)] = default
    return limits


def net_kind(row):
    """Kind of net from the names around it"""
    pin = row["pin"].rsplit("/", 1)[-1]
    sources = row["sources"]
    sinks = row["sinks"]
    driver = row["driver"]
    if row["kind"] == "clock":
        return "clock network"
    if re.match(r"scan_enable", row["net"]) or re.match(r"scan_enable", driver) or pin == "SCE":
        return "scan enable"
    if row["over_sinks"] <= {"SCD"}:
        return "scan chain"
    if driver.startswith("hold") or row["over_sinks"] <= {"hold"}:
        return "hold buffers"
    if "u_macro" in sinks or "u_macro" in sources or "u_macro" in row["instance"] or "u_macro" in driver:
        return "SRAM pins"
    if "port:" in sources or "port:" in sinks:
        return "port nets"
    if "u_bank.row" in sources:
        return "weight broadcast"
    if "u_lane.acc[]" in sinks:
        return "accumulators"
    if "u_lane.act[]" in sinks or "u_lane.weight[]" in sinks:
        return "lane operands"
    if "u_lane." in sources:
        return "lane results"
    return "other"


def cause_class(row):
    """Cause class from the kind of net, its driver and where the driver came from"""
    kind = row["net_kind"]
    if kind == "clock network":
        return "clock tree"
    if kind == "hold buffers":
        return "hold buffers"
    if kind in ("scan chain", "scan enable"):
        return "scan"
    if row["driver_step"] == "timing-driven placement buffer":
        return "placement buffers on long nets"
    if row["driver_step"] in ("setup repair buffer", "setup repair logic rebuild", "setup repair load split",
                              "setup repair clone"):
        return "setup repair cells on long nets"
    if row["driver_step"] in ("synthesis", "scan swap", "scan stitch"):
        return "synthesis cells on long nets"
    return "other repair cells"


def summary_rows(rows, key):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[key(row)].append(row)
    table = []
    for name, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        slews = [float(row["slew"]) for row in members]
        nets = {row["net"] for row in members}
        lengths = {row["net"]: float(row["wire_um"]) for row in members}
        drivers = collections.Counter(row["driver_master"] for row in {row["net"]: row for row in members}.values())
        slacks = [float(row["setup_slack"]) for row in members if row["setup_slack"] != "-"]
        table.append({
            "group": name,
            "pins": len(members),
            "nets": len(nets),
            "inputs": sum(1 for row in members if row["direction"] == "input"),
            "worst": max(slews),
            "median": statistics.median(slews),
            "median_wire_um": statistics.median(lengths.values()),
            "near_setup": sum(1 for slack in slacks if slack < SETUP_FLAG),
            "drivers": ", ".join(f"{master} {count}" for master, count in drivers.most_common(3)),
        })
    return table


def write_table(channel, title, table, columns):
    channel.write(f"\n{title}\n")
    channel.write("\t".join(columns) + "\n")
    for entry in table:
        values = []
        for column in columns:
            value = entry[column]
            values.append(f"{value:.3f}" if isinstance(value, float) else str(value))
        channel.write("\t".join(values) + "\n")


def read_over(path):
    pins = {}
    with open(path) as channel:
        for line in channel:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
            pins[fields[2]] = (fields[0], float(fields[1]))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout-dir", required=True)
    parser.add_argument("--slew-dir", required=True)
    parser.add_argument("--cause-dir", required=True)
    parser.add_argument("--memory-libs", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "scan_shift", "scan_capture", "bist"])
    parser.add_argument("--processes", type=int, default=3)
    arguments = parser.parse_args()

    # Find where each instance was made
    progress("reading the COMPONENTS of every stage")
    origins = read_origins(arguments.layout_dir, arguments.processes)

    # Classify the pins of both corners
    summary_path = os.path.join(arguments.cause_dir, "slew_cause.txt")
    summary = open(summary_path, "w")
    classified = {}
    for corner in ("slow", "fast"):
        path = os.path.join(arguments.cause_dir, f"func_{corner}_pins.tsv")
        with open(path) as channel:
            rows = list(csv.DictReader(channel, delimiter="\t"))
        if not rows:
            raise ValueError(f"no row in {path}")
        over = read_over(os.path.join(arguments.slew_dir, f"func_{corner}_over.txt"))
        if len(over) != len(rows):
            raise ValueError(f"{path} has {len(rows)} rows for {len(over)} pins over a limit")
        # Note which kinds of sink are over on each net
        over_sinks = collections.defaultdict(set)
        for row in rows:
            if row["direction"] == "input":
                instance, pin = row["pin"].rsplit("/", 1)
                over_sinks[row["net"]].add("hold" if instance.startswith("hold") else pin)
        for row in rows:
            row["over_sinks"] = over_sinks[row["net"]] or {"driver"}
            driver_instance = row["driver"].rsplit("/", 1)[0].replace("\\", "")
            if driver_instance.startswith("port:"):
                row["driver_stage"], row["driver_step"], row["driver_sized"] = "-", "port", "-"
                row["driver_first_master"] = "port"
            else:
                stage, first_master, sized = origins[driver_instance]
                row["driver_stage"] = stage
                row["driver_step"] = creation_step(driver_instance, stage)
                row["driver_first_master"] = first_master
                row["driver_sized"] = sized or "-"
            row["driver_strength"] = drive_strength(row["driver_master"])
            row["net_kind"] = net_kind(row)
            row["cause"] = cause_class(row)
            row["over_sinks"] = " ".join(sorted(row["over_sinks"]))
        classified[corner] = rows
        out_path = os.path.join(arguments.cause_dir, f"func_{corner}_classified.tsv")
        with open(out_path, "w", newline="") as channel:
            writer = csv.DictWriter(channel, fieldnames=list(rows[0].keys()), delimiter="\t", lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
        progress(f"func {corner}: {len(rows)} pins on {len({row['net'] for row in rows})} nets in {out_path}")

        columns = ["group", "pins", "nets", "inputs", "worst", "median", "median_wire_um", "near_setup", "drivers"]
        summary.write(f"\n## func {corner}: {len(rows)} pins over a limit, "
                      f"{len({row['net'] for row in rows})} nets\n")
        write_table(summary, f"Cause classes, func {corner}", summary_rows(rows, lambda row: row["cause"]), columns)
        write_table(summary, f"Kinds of net, func {corner}", summary_rows(rows, lambda row: row["net_kind"]), columns)
        write_table(summary, f"Driver step, func {corner}",
                    summary_rows(rows, lambda row: f"{row['driver_step']} ({row['driver_stage']})"), columns)
        write_table(summary, f"Driver strength, func {corner}",
                    summary_rows(rows, lambda row: f"strength {row['driver_strength']}"), columns)
        write_table(summary, f"Driver resized after it was made, func {corner}",
                    summary_rows(rows, lambda row: f"sized at {row['driver_sized']}"), columns)
        write_table(summary, f"Pin side, func {corner}", summary_rows(rows, lambda row: row["direction"]), columns)
        lengths = [(0, 200), (200, 400), (400, 600), (600, 1000), (1000, 100000)]
        write_table(summary, f"Routed length of the net, func {corner}",
                    summary_rows(rows, lambda row: next(f"{low}-{high} um" for low, high in lengths
                                                        if low <= float(row["wire_um"]) < high)), columns)

        # List every clock pin over the limit
        clocks = [row for row in rows if row["kind"] == "clock"]
        summary.write(f"\nClock pins over the limit, func {corner}: {len(clocks)}\n")
        summary.write("\t".join(["slew", "pin", "master", "driver", "driver_master", "fanout", "wire_um",
                                 "driver_step"]) + "\n")
        for row in clocks:
            summary.write("\t".join([row["slew"], row["pin"], row["master"], row["driver"], row["driver_master"],
                                     row["fanout"], row["wire_um"], row["driver_step"]]) + "\n")

    # Hold the memory inputs to their own Liberty limits
    limits = read_memory_limits(arguments.memory_libs)
    summary.write("\n## Memory inputs against their Liberty max_transition\n")
    summary.write("corner\tpins\tworst_pin\tworst_slew\tlimit\tover_own_limit\tover_0.50\n")
    for corner in ("slow", "fast"):
        path = os.path.join(arguments.cause_dir, f"func_{corner}_memory.tsv")
        with open(path) as channel:
            pins = list(csv.DictReader(channel, delimiter="\t"))
        over_own = 0
        worst = (0.0, "-", 0.0)
        for pin in pins:
            macro = "RM_IHPSG13_1P_512x64_c2_bm_bist" if "u_bank" in pin["pin"] else "RM_IHPSG13_1P_256x16_c2_bm_bist"
            base = re.sub(r"\[.*", "", pin["pin"].rsplit("/", 1)[1])
            limit = limits.get((macro + "_" + corner, base))
            if limit is None:
                limit = limits[(macro + "_" + corner, None)]
            slew = float(pin["slew"])
            if slew > limit:
                over_own += 1
            if slew - limit > worst[0] - worst[2] or worst[1] == "-":
                worst = (slew, pin["pin"], limit)
        over_half = sum(1 for pin in pins if float(pin["slew"]) > 0.50)
        summary.write(f"{corner}\t{len(pins)}\t{worst[1]}\t{worst[0]:.4f}\t{worst[2]}\t{over_own}\t{over_half}\n")
    summary.write("\nLiberty max_transition of the memory pins\n")
    for (macro, group), limit in sorted(limits.items(), key=lambda item: (item[0][0], str(item[0][1]))):
        summary.write(f"{macro}\t{group or 'default'}\t{limit}\n")

    # Compare the modes with the functional one
    summary.write("\n## Modes against func\n")
    summary.write("mode\tcorner\tpins\tonly_in_mode\tonly_in_func\tnew_pins\n")
    for corner in ("slow", "fast"):
        func = read_over(os.path.join(arguments.slew_dir, f"func_{corner}_over.txt"))
        for mode in arguments.modes:
            pins = read_over(os.path.join(arguments.slew_dir, f"{mode}_{corner}_over.txt"))
            extra = sorted(set(pins) - set(func))
            missing = sorted(set(func) - set(pins))
            summary.write(f"{mode}\t{corner}\t{len(pins)}\t{len(extra)}\t{len(missing)}\t"
                          f"{' '.join(extra[:6] + missing[:6])}\n")

    # Compare the corners
    slow = {row["pin"] for row in classified["slow"]}
    fast_only = [row["pin"] for row in classified["fast"] if row["pin"] not in slow]
    summary.write(f"\nfast pins not over at slow: {len(fast_only)}\n")
    summary.close()
    progress(f"tables in {summary_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
