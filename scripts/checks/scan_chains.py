#!/usr/bin/env python3
# Scan chain lengths from the stitch report

import argparse
import re
import sys
from pathlib import Path

FLOP_LINE = re.compile(r"^chain (\d+) flop (\S+) (\S+)$")
LOCKUP_LINE = re.compile(r"^chain (\d+) lockup (\S+) (\S+) -> (\S+)$")


class ReportError(Exception):
    pass


def read_report(path, chains):
    flops = {chain: [] for chain in range(chains)}
    lockups = {chain: 0 for chain in range(chains)}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        flop = FLOP_LINE.match(line)
        lockup = LOCKUP_LINE.match(line)
        match = flop or lockup
        if not match:
            raise ReportError(f"{path}:{number}: unread line: {line[:80]}")
        chain = int(match.group(1))
        if chain not in flops:
            raise ReportError(f"{path}:{number}: chain {chain} outside 0 to {chains - 1}")
        if flop:
            flops[chain].append(flop.group(2).replace("\\", ""))
        else:
            lockups[chain] += 1
    empty = [str(chain) for chain, members in flops.items() if not members]
    if empty:
        raise ReportError(f"{path}: no flops in chains {', '.join(empty)}")
    return flops, lockups


# Write a task that compares every flop's output with the bit that the shift left there
def write_order(flops, path):
    lines = ["// Chain order check", "", "task automatic check_order(input int shifted);"]
    for chain, members in flops.items():
        for position, name in enumerate(members):
            lines.append(f"  check_flop({chain}, {position}, shifted, dut.\\{name} .Q);")
    lines += ["endtask", ""]
    Path(path).write_text("\n".join(lines))


# Tie the scan enable of one flop in the middle of a chain low, so that the chain breaks there
def break_chain(netlist, output, flop):
    text = Path(netlist).read_text()
    start = text.find(f"\\{flop} ")
    if start < 0:
        start = text.find(f" {flop} (")
    if start < 0:
        raise ReportError(f"{netlist}: no instance {flop}")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SCE\(\s*[^)]*?\s*\)", ".SCE(1'b0)", text[start:end])
    if count != 1:
        raise ReportError(f"{netlist}: instance {flop} has no scan enable pin")
    Path(output).write_text(text[:start] + statement + text[end:])


def main():
    parser = argparse.ArgumentParser(description="Read the scan chains and write their lengths as plusargs")
    parser.add_argument("--report", required=True, help="the stitch report")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--plusargs", required=True, help="file to write the lengths to")
    parser.add_argument("--order", required=True, help="file to write the order check to")
    parser.add_argument("--break-chain", type=int, help="chain to break in a copy of the netlist")
    parser.add_argument("--netlist", help="netlist to copy with the broken chain")
    parser.add_argument("--output", help="the copy with the broken chain")
    arguments = parser.parse_args()
    try:
        flops, lockups = read_report(arguments.report, arguments.chains)
        lengths = [len(flops[chain]) for chain in range(arguments.chains)]
        for chain in range(arguments.chains):
            print(f"scan: chain {chain:2d}  {lengths[chain]:5d} flops  {lockups[chain]} lock-up latches")
        print(f"scan: {sum(lengths)} flops in {arguments.chains} chains of {min(lengths)} to {max(lengths)}")
        Path(arguments.plusargs).write_text(
            " ".join(f"+chain{chain}={lengths[chain]}" for chain in range(arguments.chains)) + "\n")
        write_order(flops, arguments.order)
        if arguments.break_chain is not None:
            if not arguments.netlist or not arguments.output:
                raise ReportError("--break-chain needs --netlist and --output")
            members = flops[arguments.break_chain]
            victim = members[len(members) // 2]
            break_chain(arguments.netlist, arguments.output, victim)
            print(f"scan: chain {arguments.break_chain} broken at {victim} in {arguments.output}")
    except (ReportError, OSError, ValueError) as error:
        print(f"FAIL  scan chains not read: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
