#!/usr/bin/env python3
"""Timer correlation of the layout flow against sign-off."""

import argparse
import csv
import json
import math
import statistics
import sys
from pathlib import Path

CHECKS = (("setup", "max", "slow"), ("hold", "min", "fast"))


def fail(message):
    print(f"timer-compare: FAIL {message}")
    sys.exit(1)


def read_flow(path):
    rows = {"setup": {}, "hold": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in rows:
            fail(f"{path}:{number}: unparsed line: {line!r}")
        check, corner, slack, endpoint = fields
        if endpoint in rows[check]:
            fail(f"{path}:{number}: {check} endpoint {endpoint} listed twice")
        rows[check][endpoint] = (float(slack), endpoint, corner)
    for check, found in rows.items():
        if not found:
            fail(f"{path} holds no {check} endpoint")
    return {check: list(found.values()) for check, found in rows.items()}


# Worst slack of each endpoint pin on one side, from sign-off's timing facts
def read_signoff(path, side):
    worst = {}
    with path.open() as facts:
        for line in facts:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"{path}: unparsed slack line: {line!r}")
            if fields[1] != side:
                continue
            slack = float(fields[4])
            pin = fields[5]
            if pin not in worst or slack < worst[pin]:
                worst[pin] = slack
    if not worst:
        fail(f"{path} holds no {side} slack")
    return worst


def spread(values):
    return {
        "mean": statistics.fmean(values),
        "min": min(values),
        "max": max(values),
        "stdev": statistics.pstdev(values),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, required=True, help="endpoint slacks written by flow/timer_compare.tcl")
    parser.add_argument("--signoff", type=Path, required=True, help="run folder of a whole sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slow", default="slow_1p08V_125C")
    parser.add_argument("--fast", default="fast_1p32V_m40C")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--tolerance", type=float, default=0.020, help="largest difference of the worst slack, ns")
    parser.add_argument("--endpoint-tolerance", type=float, default=0.100,
                        help="largest difference on any listed endpoint, ns")
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--summary", type=Path)
    args = parser.parse_args()

    report = json.loads((args.signoff / "report.json").read_text())
    figures = report.get("figures", {})
    corners = {"slow": args.slow, "fast": args.fast}
    flow = read_flow(args.flow)

    table = []
    summary = {"flow": str(args.flow), "signoff": str(args.signoff), "tolerance_ns": args.tolerance,
               "endpoint_tolerance_ns": args.endpoint_tolerance, "checks": {}}
    for check, side, role in CHECKS:
        corner = corners[role]
        facts = args.signoff / "timing" / args.mode / corner / "sta.tsv"
        print(f"timer-compare: reading {facts}")
        signoff = read_signoff(facts, side)

        # Sign-off's own worst figure must come out of its facts to the ps
        figure = f"{check}_slack_{args.mode}_{corner}_ns"
        if figure not in figures:
            fail(f"report.json has no figure {figure}")
        signoff_worst = min(signoff.values())
        if abs(signoff_worst - figures[figure]) > 0.0005:
            fail(f"{check}: worst of {facts} is {signoff_worst:.4f} ns, report.json gives {figures[figure]:.4f} ns")

        ranked = sorted(flow[check])
        if any(row[2] != role for row in ranked):
            fail(f"{check}: the flow's endpoints are not all at its {role} corner")
        if len(ranked) < args.count:
            fail(f"{check}: the flow listed {len(ranked)} endpoints, {args.count} are needed")
        differences = []
        for rank, (slack, endpoint, _) in enumerate(ranked[:args.count], 1):
            if endpoint not in signoff:
                fail(f"{check}: sign-off did not time endpoint {endpoint}")
            difference = slack - signoff[endpoint]
            differences.append(difference)
            table.append((check, corner, rank, endpoint, slack, signoff[endpoint], difference))

        flow_worst = ranked[0][0]
        worst_difference = flow_worst - signoff_worst
        outside = [d for d in differences if abs(d) > args.tolerance]
        beyond = [d for d in differences if abs(d) > args.endpoint_tolerance]
        summary["checks"][check] = {
            "corner": corner,
            "endpoints": args.count,
            "flow_worst_ns": flow_worst,
            "signoff_worst_ns": signoff_worst,
            "worst_difference_ns": worst_difference,
            "difference_ns": spread(differences),
            "outside_tolerance": len(outside),
            "outside_endpoint_tolerance": len(beyond),
        }
        stats = summary["checks"][check]["difference_ns"]
        print(f"timer-compare: {check} at {corner}: worst flow {flow_worst:.3f} ns, sign-off {signoff_worst:.3f} ns, "
              f"difference {worst_difference * 1e3:+.0f} ps")
        print(f"timer-compare: {check} over {args.count} endpoints: difference mean {stats['mean'] * 1e3:+.1f} ps, "
              f"from {stats['min'] * 1e3:+.1f} to {stats['max'] * 1e3:+.1f} ps, deviation {stats['stdev'] * 1e3:.1f} ps, "
              f"{len(outside)} outside {args.tolerance * 1e3:.0f} ps")

    args.csv.parent.mkdir(parents=True, exist_ok=True)
    with args.csv.open("w", newline="") as output:
        output.write(f"# Generated by scripts/timer_compare.py from the endpoints that flow/timer_compare.tcl wrote "
                     f"and the sign-off run in {args.signoff.name}; do not edit\n")
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(["check", "corner", "rank", "endpoint", "flow_slack_ns", "signoff_slack_ns", "difference_ns"])
        for check, corner, rank, endpoint, slack, signoff_slack, difference in table:
            writer.writerow([check, corner, rank, endpoint, f"{slack:.4f}", f"{signoff_slack:.4f}", f"{difference:+.4f}"])
    print(f"timer-compare: wrote {args.csv}")
    if args.summary:
        args.summary.write_text(json.dumps(summary, indent=1) + "\n")

    # Judge the agreement
    missed = []
    for check, result in summary["checks"].items():
        if abs(result["worst_difference_ns"]) > args.tolerance:
            missed.append(f"{check} worst differs by {result['worst_difference_ns'] * 1e3:+.0f} ps")
        if result["outside_endpoint_tolerance"]:
            missed.append(f"{check}: {result['outside_endpoint_tolerance']} endpoints differ by more than "
                          f"{args.endpoint_tolerance * 1e3:.0f} ps")
    if not all(math.isfinite(row[6]) for row in table):
        missed.append("a slack is not a number")
    if missed:
        fail("; ".join(missed))
    print(f"timer-compare: PASS, worst slack within {args.tolerance * 1e3:.0f} ps and every endpoint within "
          f"{args.endpoint_tolerance * 1e3:.0f} ps")


if __name__ == "__main__":
    main()
