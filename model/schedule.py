# Engine schedule table and its conflict check

import argparse
import sys
from collections import defaultdict
from dataclasses import dataclass

INTERVAL = 32
GROUPS = 8
TOKENS = 9
TOKEN_COLUMNS = 9
CONTEXTS = 3
ENTRY_OFFSET = -3
RESULT_OFFSET = 76
SOFTMAX_DEPTH = 7


@dataclass
class LaneJob:
    layer: str
    label: str
    lanes: list
    loads: dict
    macs: list
    out: int
    boundary: str
    start: str = "first"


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
    pairs = [(i % GROUPS, i // GROUPS) for i in range(TOKENS * TOKENS)]
    embedding_loads = {c - 1: f"R0 slot {c}, feature {c}" for c in range(3)}
    embedding_loads[2] = "bias"
    jobs = [
        LaneJob("embedding", "", tokens, embedding_loads, [0, 1, 2], 3, "S_emb, bias"),
        LaneJob("queries/keys", "", tokens, {4 + c: f"R0 slot {c}, embedding {c}" for c in range(8)},
                list(range(5, 13)), 13, "S_q narrow, S_k"),
        LaneJob("scores", "", pairs, {14 + o: f"query and key {o}" for o in range(4)},
                list(range(15, 19)), 19, "S_s"),
        LaneJob("values", "", tokens, {18 + c: f"R0 slot {c}, embedding {c}" for c in range(8)},
                list(range(19, 27)), 27, "S_v"),
    ]

    # Start every query from its residual at 28, then take key u at 29+t+u
    for t in range(TOKENS):
        loads = {27: "zero weight"}
        loads.update({28 + t + u: f"probability step {t + u}, values" for u in range(TOKENS)})
        macs = [28] + [29 + t + u for u in range(TOKENS)]
        jobs.append(LaneJob("attention", f"q{t}", [(g, 9 + t) for g in range(GROUPS)], loads, macs, 38 + t,
                            "shift 7", "residual"))

    # Load the hidden bias into the first half only, which adds its partner at the out
    pooled = {50 + k: f"R1, pooled {k}" for k in range(4)}
    for half in range(2):
        loads = dict(pooled)
        if half == 0:
            loads[54] = "R1 bias"
        lanes = [(g, 9 + 4 * half + m) for g in range(GROUPS) for m in range(4)]
        jobs.append(LaneJob("hidden", "", lanes, loads, list(range(51, 55)), 55, "S_h, bias, partner"))
    return jobs


def row_reads():
    reads = [
        RowRead(0, -3, "R0", "embedding", [-1, 0, 1, 2]),
        RowRead(1, -2, "R1", "embedding", [2]),
        RowRead(2, 2, "R0", "queries/keys", list(range(4, 12))),
        RowRead(3, 12, "R0", "values", list(range(18, 26))),
    ]
    for k in range(4):
        reads.append(RowRead(4 + k, 48 + k, "R1", "hidden", [50 + k]))
    reads.append(RowRead(8, 52, "R1", "hidden", [54]))
    reads.append(RowRead(9, 53, "R1", "head", [55]))
    reads.append(RowRead(10, 54, "R1", "head", [56]))
    return reads


def unit_uses():
    return [
        UnitUse("entry", "track entry", [ENTRY_OFFSET]),
        UnitUse("embedding", "embedding store", list(range(4, 29))),
        UnitUse("values", "value store", list(range(28, 45))),
        UnitUse("softmax", "softmax entry", list(range(20, 29))),
        UnitUse("softmax", "recip table", list(range(23, 32))),
        UnitUse("softmax", "probability store", list(range(27, 45))),
        UnitUse("pool", "pool adder", list(range(39, 50))),
        UnitUse("head", "output bias register", list(range(55, 77))),
        UnitUse("head", "output weight buffer", list(range(56, 74))),
        UnitUse("tanh", "hidden store", list(range(56, 72))),
        UnitUse("tanh", "tanh_a table", list(range(56, 72))),
        UnitUse("tanh", "tanh_b table", list(range(56, 72))),
        UnitUse("output", "head MACs", list(range(59, 75))),
        UnitUse("output", "head rounding", [75, 76]),
        UnitUse("output", "result register", [RESULT_OFFSET]),
    ]


def dependencies(jobs, reads, units):
    """Producer registered at the end of one offset, consumer starting at another."""
    def select(layer, label):
        return [j for j in jobs if j.layer == layer and label in (None, j.label)]

    def out(layer, label=None):
        return max(j.out for j in select(layer, label))

    def first_load(layer, label=None, operand=""):
        return min(o for j in select(layer, label) for o, s in j.loads.items() if s.startswith(operand))

    def first_mac(layer):
        return min(j.macs[0] for j in select(layer, None))

    def unit(name):
        return next(u.offsets for u in units if u.unit == name)

    output_weights = max(u for r in reads if r.row in (9, 10) for u in r.uses)
    pairs = [
        ("embedding out", out("embedding"), "queries/keys operands", first_load("queries/keys")),
        ("embedding out", out("embedding"), "values operands", first_load("values")),
        ("embedding out", out("embedding"), "attention residual", first_mac("attention")),
        ("queries/keys out", out("queries/keys"), "scores operands", first_load("scores")),
        ("scores out", out("scores"), "softmax entry", unit("softmax entry")[0]),
        ("values out", out("values"), "attention operands", first_load("attention", operand="probability")),
        ("pool", unit("pool adder")[-1], "hidden operands", first_load("hidden")),
        ("hidden out", out("hidden"), "tanh read", unit("tanh_a table")[0]),
        ("head MACs", unit("head MACs")[-1], "head rounding", unit("head rounding")[0]),
        ("head sum", unit("head rounding")[0], "result register", unit("result register")[0]),
    ]
    entries = unit("softmax entry")
    adds = unit("pool adder")
    for t in range(TOKENS):
        pairs.append((f"softmax p[{t}]", entries[t] + SOFTMAX_DEPTH - 1, f"attention q{t}",
                      first_load("attention", f"q{t}", "probability")))
        pairs.append((f"attention q{t} out", out("attention", f"q{t}"), f"pool add {t}", adds[t]))

    # Count two clocks from a tanh read to the interpolated y in front of the head MACs
    reads = unit("tanh_a table")
    pairs.append(("output weight copy", output_weights, "head operands", reads[0] + 2))
    for k, offset in enumerate(unit("head MACs")):
        pairs.append((f"tanh pair {k}", reads[k] + 2, f"head MAC {k}", offset))
    return pairs


# Claims and checks

def move(jobs, reads, units, moves):
    known = {j.layer for j in jobs} | {r.layer for r in reads} | {u.layer for u in units}
    for layer, delta in moves.items():
        if layer not in known:
            raise SystemExit(f"unknown layer '{layer}', choose from {sorted(known)}")
        for job in jobs:
            if job.layer == layer:
                job.loads = {o + delta: s for o, s in job.loads.items()}
                job.macs = [o + delta for o in job.macs]
                job.out += delta
        for read in reads:
            if read.layer == layer:
                read.uses = [u + delta for u in read.uses]
        for use in units:
            if use.layer == layer:
                use.offsets = [o + delta for o in use.offsets]


def columns(job):
    return sorted({"token lanes" if l < TOKEN_COLUMNS else "query lanes" for _, l in job.lanes})


def build_claims(jobs, reads, units):
    """Claims of (resource, offset, owner, setting). A setting of None needs the resource alone."""
    claims = []
    for job in jobs:
        name = f"{job.layer} {job.label}".strip()

        # Claim the operand registers when they load and the accumulator while it holds a sum
        for g, l in job.lanes:
            for offset in job.loads:
                claims.append((("lane", g, l, "operands"), offset, f"{name} operands", None))
            for offset in range(job.macs[0] + 1, job.out + 1):
                claims.append((("lane", g, l, "accumulator"), offset, f"{name} sum", None))

        # Share the selects, accumulate mode and boundary function of a column class
        for side in columns(job):
            for offset, setting in job.loads.items():
                claims.append((("operand select", side), offset, f"{name} operands", setting))
            for offset in job.macs:
                mode = job.start if offset == job.macs[0] else "add"
                claims.append((("accumulate mode", side), offset, f"{name} MAC", mode))
            claims.append((("boundary", side), job.out, f"{name} out", job.boundary))

    for read in reads:
        claims.append((("row port",), read.offset, f"row {read.row} read", None))
        for bank in range(GROUPS):
            # Hold the register from the clock after it loads to the last use of its row
            for offset in range(read.offset + 2, max(read.uses) + 1):
                claims.append((("row register", bank, read.register), offset, f"row {read.row}", None))

    for use in units:
        for offset in use.offsets:
            claims.append(((use.unit,), offset, use.layer, None))
    return claims


def clashes(users):
    settings = {setting for _, setting in users}
    return len(users) > 1 and (None in settings or len(settings) > 1)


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

    # One owner or one setting per resource and slot
    owners = defaultdict(list)
    for resource, offset, what, setting in build_claims(jobs, reads, units):
        owners[(resource, offset % INTERVAL)].append((f"{what} at {offset}", setting))
    for (resource, slot), users in sorted(owners.items(), key=lambda item: (item[0][1], str(item[0][0]))):
        if clashes(users):
            shown = dict.fromkeys(what if setting is None else f"{what} ({setting})" for what, setting in users)
            errors.append(f"slot {slot}: {' '.join(map(str, resource))} claimed by {', '.join(shown)}")

    # Data ready before use
    for producer, ready, consumer, start in dependencies(jobs, reads, units):
        if start <= ready:
            errors.append(f"{consumer} starts at {start}, but {producer} is registered only at the end of {ready}")

    # Track contexts
    for slot in range(INTERVAL):
        tracks = sum(1 for k in range(ENTRY_OFFSET, RESULT_OFFSET + 1) if k % INTERVAL == slot)
        if tracks > CONTEXTS:
            errors.append(f"slot {slot}: {tracks} tracks in flight, the engine holds {CONTEXTS}")
    return errors


# Reports

def busy_offsets(job):
    return set(job.loads) | set(range(job.macs[0], job.out + 1))


def lane_totals(jobs):
    busy = [set() for _ in range(INTERVAL)]
    for job in jobs:
        for offset in busy_offsets(job):
            busy[offset % INTERVAL].update(job.lanes)
    totals = []
    for used in busy:
        groups = [sum(1 for g, _ in used if g == group) for group in range(GROUPS)]
        totals.append((len(used), max(groups)))
    return totals


def load_text(setting):
    if "bias" in setting:
        return "bias"
    if setting == "zero weight":
        return "zero weight"
    return "operands"


def label_span(labels):
    labels = [x for x in labels if x]
    if not labels:
        return ""
    if len(labels) == 1:
        return f" {labels[0]}"
    return f" {labels[0]}-{labels[-1]}"


def slot_summary(jobs, reads, units):
    rows = []
    for slot in range(INTERVAL):
        work = defaultdict(list)
        for job in jobs:
            for offset, setting in job.loads.items():
                if offset % INTERVAL == slot:
                    work[(offset, 0, job.layer, load_text(setting))].append(job.label)
            for offset in job.macs:
                if offset % INTERVAL == slot:
                    kind = job.start if offset == job.macs[0] and job.start != "first" else "MAC"
                    work[(offset, 1, job.layer, kind)].append(job.label)
            if job.out % INTERVAL == slot:
                work[(job.out, 2, job.layer, "out")].append(job.label)
        lane_text = [f"{layer}{label_span(labels)} {kind} ({offset})"
                     for (offset, _, layer, kind), labels in sorted(work.items())]
        row_text = [f"row {r.row} to {r.register} ({r.offset})" for r in reads if r.offset % INTERVAL == slot]
        unit_text = [f"{SHOWN_UNITS[u.unit]} ({o})" for u in units for o in u.offsets
                     if o % INTERVAL == slot and u.unit in SHOWN_UNITS]
        rows.append((slot, ", ".join(lane_text) or "none", ", ".join(row_text) or "none",
                     ", ".join(unit_text) or "none"))
    return rows


SHOWN_UNITS = {
    "track entry": "track entry",
    "softmax entry": "softmax",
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
    print("   :widths: 6 7 7 40 16 24")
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
    errors = check(jobs, reads, units, args.lanes)
    totals = lane_totals(jobs)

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
