# Engine schedule table and its conflict check

import argparse
import sys
from collections import defaultdict
from dataclasses import dataclass

INTERVAL = 32
GROUPS = 8
TOKENS = 9
CONTEXTS = 3
ENTRY_OFFSET = -3
RESULT_OFFSET = 76
SOFTMAX_DEPTH = 8


@dataclass
class LaneJob:
    layer: str
    label: str
    lanes: list
    first: int
    out: int


@dataclass
class RowRead:
    row: int
    offset: int
    register: str
    layer: str
    uses: list


@dataclass
class UnitUse:
    layer: str
    unit: str
    offsets: list


# Schedule at 144 lanes

def lane_jobs():
    tokens = [(g, t) for g in range(GROUPS) for t in range(TOKENS)]
    jobs = [
        LaneJob("embedding", "", tokens, 0, 3),
        LaneJob("queries/keys", "", tokens, 5, 13),
        LaneJob("scores", "", [(i % GROUPS, i // GROUPS) for i in range(TOKENS * TOKENS)], 14, 18),
        LaneJob("values", "", tokens, 18, 26),
    ]
    for t in range(TOKENS):
        jobs.append(LaneJob("attention", f"q{t}", [(g, 9 + t) for g in range(GROUPS)], 27 + t, 36 + t))
    jobs.append(LaneJob("hidden", "", [(g, 9 + m) for g in range(GROUPS) for m in range(8)], 50, 54))
    return jobs


def row_reads():
    reads = [
        RowRead(0, -3, "R0", "embedding", [0, 1, 2, 3]),
        RowRead(1, -2, "R1", "embedding", [3]),
        RowRead(2, 3, "R0", "queries/keys", list(range(5, 13))),
        RowRead(3, 12, "R0", "values", list(range(18, 26))),
        RowRead(8, 46, "R1", "head", [48]),
    ]
    for k in range(4):
        reads.append(RowRead(4 + k, 48 + k, "R1", "hidden", [50 + k]))
    reads.append(RowRead(9, 52, "R1", "head", [54]))
    reads.append(RowRead(10, 53, "R1", "head", [55]))
    return reads


def unit_uses():
    return [
        UnitUse("entry", "track entry", [ENTRY_OFFSET]),
        UnitUse("softmax", "softmax unit", list(range(19, 28))),
        UnitUse("softmax", "recip table", list(range(21, 30))),
        UnitUse("pool", "pool adder", [45, 46]),
        UnitUse("head", "head bias buffer", list(range(48, 76))),
        UnitUse("head", "head weight buffer", list(range(54, 74))),
        UnitUse("tanh", "tanh_a table", list(range(56, 72))),
        UnitUse("tanh", "tanh_b table", list(range(56, 72))),
        UnitUse("output", "head MACs", list(range(58, 74))),
        UnitUse("output", "head rounding", [74, 75]),
        UnitUse("output", "result register", [RESULT_OFFSET]),
    ]


def dependencies(jobs, units):
    """Producer ready offset (registered at its end) and consumer first offset."""
    def first(layer, label=None):
        return min(j.first for j in jobs if j.layer == layer and label in (None, j.label))

    def out(layer, label=None):
        return max(j.out for j in jobs if j.layer == layer and label in (None, j.label))

    def unit(name):
        return next(u.offsets for u in units if u.unit == name)

    pairs = [
        ("embedding out", out("embedding"), "queries/keys MAC", first("queries/keys")),
        ("embedding out", out("embedding"), "values MAC", first("values")),
        ("embedding out", out("embedding"), "attention residual", first("attention")),
        ("queries/keys out", out("queries/keys"), "scores MAC", first("scores")),
        ("scores out", out("scores"), "softmax entry", unit("softmax unit")[0]),
        ("values out", out("values"), "attention MAC", first("attention")),
        ("attention out", out("attention"), "pool", unit("pool adder")[0]),
        ("pool", unit("pool adder")[-1], "hidden MAC", first("hidden")),
        ("hidden out", out("hidden"), "tanh read", unit("tanh_a table")[0]),
        ("head MACs", unit("head MACs")[-1], "head rounding", unit("head rounding")[0]),
        ("head rounding", unit("head rounding")[-1], "result register", unit("result register")[0]),
    ]
    entries = unit("softmax unit")
    for t in range(TOKENS):
        pairs.append((f"softmax p[{t}]", entries[t] + SOFTMAX_DEPTH - 1, f"attention q{t}", first("attention", f"q{t}")))
    reads = unit("tanh_a table")
    for k, offset in enumerate(unit("head MACs")):
        pairs.append((f"tanh pair {k}", reads[k] + 1, f"head MAC {k}", offset))
    return pairs


# Claims and checks

def move(jobs, reads, units, moves):
    for layer, delta in moves.items():
        known = {j.layer for j in jobs} | {u.layer for u in units}
        if layer not in known:
            raise SystemExit(f"unknown layer '{layer}', choose from {sorted(known)}")
        for job in jobs:
            if job.layer == layer:
                job.first += delta
                job.out += delta
        for read in reads:
            if read.layer == layer:
                read.uses = [u + delta for u in read.uses]
        for use in units:
            if use.layer == layer:
                use.offsets = [o + delta for o in use.offsets]


def build_claims(jobs, reads, units, banks=GROUPS):
    claims = []
    for job in jobs:
        name = f"{job.layer} {job.label}".strip()
        for g, l in job.lanes:
            for offset in range(job.first, job.out):
                claims.append((("lane", g, l, "acc"), offset, f"{name} MAC"))
            claims.append((("lane", g, l, "out"), job.out, f"{name} out"))
    for read in reads:
        claims.append((("row port",), read.offset, f"row {read.row} read"))
        for bank in range(banks):
            # Hold the register from the clock after it loads to the last use of its row
            for offset in range(read.offset + 2, max(read.uses) + 1):
                claims.append((("row register", bank, read.register), offset, f"row {read.row}"))
    for use in units:
        for offset in use.offsets:
            claims.append(((use.unit,), offset, use.layer))
    return claims


def check(jobs, reads, units, lanes):
    errors = []
    per_group = lanes // GROUPS
    if lanes % GROUPS or not 48 <= lanes <= 160:
        errors.append(f"LANES = {lanes} is not a multiple of {GROUPS} within 48 to 160")

    # Lanes inside their group
    for job in jobs:
        name = f"{job.layer} {job.label}".strip()
        for g, l in job.lanes:
            if l >= per_group:
                errors.append(f"{name} uses lane ({g}, {l}) outside the {per_group} lanes of group {g}")

    # Rows loaded before use
    for read in reads:
        early = [u for u in read.uses if u < read.offset + 2]
        if early:
            errors.append(f"row {read.row} read at offset {read.offset} is used at {early}, before its register holds it")

    # One owner per resource and slot
    owners = defaultdict(list)
    for resource, offset, what in build_claims(jobs, reads, units):
        owners[(resource, offset % INTERVAL)].append(f"{what} at {offset}")
    for (resource, slot), users in sorted(owners.items(), key=lambda item: (item[0][1], str(item[0][0]))):
        if len(users) > 1:
            errors.append(f"slot {slot}: {' '.join(map(str, resource))} claimed by {', '.join(users)}")

    # Data ready before use
    for producer, ready, consumer, start in dependencies(jobs, units):
        if start <= ready:
            errors.append(f"{consumer} starts at {start}, but {producer} is registered only at the end of {ready}")

    # Track contexts
    for slot in range(INTERVAL):
        tracks = sum(1 for k in range(ENTRY_OFFSET, RESULT_OFFSET + 1) if k % INTERVAL == slot)
        if tracks > CONTEXTS:
            errors.append(f"slot {slot}: {tracks} tracks in flight, the engine holds {CONTEXTS}")
    return errors, owners


# Reports

def lane_totals(owners, lanes):
    totals = []
    for slot in range(INTERVAL):
        used = {(r[1], r[2]) for (r, s) in owners if s == slot and r[0] == "lane"}
        groups = [sum(1 for g, _ in used if g == group) for group in range(GROUPS)]
        totals.append((len(used), max(groups)))
    return totals


def slot_summary(jobs, reads, units):
    rows = []
    for slot in range(INTERVAL):
        work = defaultdict(list)
        for job in jobs:
            for offset in range(job.first, job.out + 1):
                if offset % INTERVAL == slot:
                    kind = "out" if offset == job.out else "MAC"
                    work[(job.layer, kind, offset)].append(job.label)
        lane_text = []
        for (layer, kind, offset), labels in sorted(work.items(), key=lambda item: item[0][2]):
            labels = [x for x in labels if x]
            span = f" {labels[0]}" if len(labels) == 1 else f" {labels[0]}-{labels[-1]}" if labels else ""
            lane_text.append(f"{layer}{span} {kind} ({offset})")
        row_text = [f"row {r.row} to {r.register} ({r.offset})" for r in reads if r.offset % INTERVAL == slot]
        unit_text = [f"{SHOWN_UNITS[u.unit]} ({o})" for u in units for o in u.offsets
                     if o % INTERVAL == slot and u.unit in SHOWN_UNITS]
        rows.append((slot, ", ".join(lane_text) or "none", ", ".join(row_text) or "none",
                     ", ".join(unit_text) or "none"))
    return rows


SHOWN_UNITS = {
    "track entry": "track entry",
    "softmax unit": "softmax",
    "recip table": "recip",
    "pool adder": "pool",
    "tanh_a table": "tanh_a and tanh_b",
    "head MACs": "head MACs",
    "head rounding": "head rounding",
    "result register": "result register",
}


def print_rst(summary, totals):
    header = ("Slot", "Lanes", "Group", "Lane work (offset)", "Row read (offset)", "Units (offset)")
    table = [header] + [(str(s), str(t[0]), str(t[1]), w, r, u) for (s, w, r, u), t in zip(summary, totals)]
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 6 7 7 38 16 26")
    print()
    for row in table:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


def parse_moves(items):
    moves = {}
    for item in items:
        layer, _, delta = item.partition("=")
        try:
            moves[layer] = moves.get(layer, 0) + int(delta)
        except ValueError:
            raise SystemExit(f"--move takes LAYER=CLOCKS, not '{item}'")
    return moves


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the 32-slot engine schedule for resource conflicts.")
    parser.add_argument("--lanes", type=int, default=144, help="lane count to check the table against")
    parser.add_argument("--move", action="append", default=[], metavar="LAYER=CLOCKS",
                        help="shift one layer by a number of clocks before the check")
    parser.add_argument("--rst", action="store_true", help="print the slot table as reStructuredText")
    args = parser.parse_args(argv)

    jobs, reads, units = lane_jobs(), row_reads(), unit_uses()
    move(jobs, reads, units, parse_moves(args.move))
    log = sys.stderr if args.rst else sys.stdout
    print(f"checking {len(jobs)} lane jobs, {len(reads)} row reads and {len(units)} unit uses at LANES = {args.lanes}",
          file=log)
    errors, owners = check(jobs, reads, units, args.lanes)
    totals = lane_totals(owners, args.lanes)

    if args.rst:
        print_rst(slot_summary(jobs, reads, units), totals)
    else:
        for slot, (used, group) in enumerate(totals):
            print(f"slot {slot:2d}: {used:3d} lanes, at most {group:2d} in a group")
    busiest = max(t[0] for t in totals)
    print(f"largest slot {busiest} of {args.lanes} lanes, at most {max(t[1] for t in totals)} of "
          f"{args.lanes // GROUPS} in a group, {sum(t[0] for t in totals)} lane-clocks an interval", file=log)

    for error in errors:
        print(f"CONFLICT {error}", file=log)
    if errors:
        print(f"FAIL: {len(errors)} conflicts", file=log)
        return 1
    print("PASS: the schedule closes", file=log)
    return 0


if __name__ == "__main__":
    sys.exit(main())
