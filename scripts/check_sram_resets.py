#!/usr/bin/env python3
"""SRAM pin resets."""

import argparse
import json
import sys
from collections import defaultdict

SEQUENTIAL = ("$dff", "$adff", "$aldff", "$adffe", "$aldffe", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
              "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff")
ASYNC_PINS = ("ARST", "ALOAD", "AD", "SET", "CLR")
CLOCK_PINS = ("A_CLK", "A_BIST_CLK")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened netlist in Yosys JSON, after proc")
    parser.add_argument("--top", default="nnt_slice")
    parser.add_argument("--macro", action="append", required=True, help="SRAM macro cell type")
    parser.add_argument("--reset-copy", required=True, help="instance of the clk_core reset copy")
    parser.add_argument("--static-port", action="append", default=[], help="static input port that may reach a pin")
    args = parser.parse_args()

    # Read the flat netlist
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        module = design["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the netlist: {error}")
    cells = module["cells"]
    ports = module["ports"]

    # Map each bit to its drivers
    drivers = defaultdict(list)
    for name, port in ports.items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                drivers[bit].append(("port", name, index))
    memory_writes = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} of type {cell['type']} has no port directions")
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    drivers[bit].append(("cell", name, pin))
        if cell["type"] in ("$memwr", "$memwr_v2"):
            memory_writes[cell["parameters"]["MEMID"]].append(name)

    # Find the net of the reset copy
    copy_bits = set()
    for name, cell in cells.items():
        if name.startswith(args.reset_copy + "."):
            directions = cell["port_directions"]
            if cell["type"].startswith("sg13g2_") and any(directions[pin] == "output" for pin in cell["connections"]):
                for pin, bits in cell["connections"].items():
                    if directions[pin] == "output":
                        copy_bits.update(bits)
    if len(copy_bits) != 1:
        fail(f"expected one output bit of a kit cell in {args.reset_copy}, found {len(copy_bits)}")
    print(f"reset copy: {args.reset_copy}, net bit {next(iter(copy_bits))}")

    # Walk back from each SRAM input pin to registers, ports and cells
    macros = {name: cell for name, cell in cells.items() if cell["type"] in args.macro}
    if not macros:
        fail("no SRAM macro found")
    problems = []
    register_count = 0
    pin_count = 0
    for macro_name, macro in sorted(macros.items()):
        directions = macro["port_directions"]
        for pin, bits in sorted(macro["connections"].items()):
            if directions.get(pin) != "input" or pin in CLOCK_PINS:
                continue
            pin_count += 1
            seen_bits = set()
            seen_cells = set()
            registers = set()
            leaves = set()
            stack = [bit for bit in bits if isinstance(bit, int)]
            while stack:
                bit = stack.pop()
                if bit in seen_bits:
                    continue
                seen_bits.add(bit)
                for kind, name, where in drivers.get(bit, []):
                    if kind == "port":
                        leaves.add(("port", name))
                        continue
                    if name in seen_cells:
                        continue
                    seen_cells.add(name)
                    cell = cells[name]
                    kind = cell["type"]
                    if kind in SEQUENTIAL:
                        registers.add(name)
                    elif kind in ("$memrd", "$memrd_v2"):
                        if cell["parameters"].get("CLK_ENABLE", "0").strip("0") != "":
                            registers.add(name)
                        else:
                            registers.update(memory_writes[cell["parameters"]["MEMID"]])
                            for input_pin in ("ADDR", "EN"):
                                stack.extend(b for b in cell["connections"].get(input_pin, []) if isinstance(b, int))
                    elif not kind.startswith("$"):
                        leaves.add(("cell", name))
                    else:
                        for input_pin, input_bits in cell["connections"].items():
                            if cell["port_directions"][input_pin] == "input":
                                stack.extend(b for b in input_bits if isinstance(b, int))

            # Judge the registers and the other sources of the pin
            for register in sorted(registers):
                cell = cells[register]
                register_count += 1
                if cell["type"] in ("$memwr", "$memwr_v2"):
                    continue
                async_bits = set()
                for async_pin in ASYNC_PINS:
                    if async_pin in ("AD",):
                        continue
                    async_bits.update(b for b in cell["connections"].get(async_pin, []) if isinstance(b, int))
                if async_bits and async_bits != copy_bits:
                    problems.append(f"{macro_name}.{pin}: register {register} ({cell['type']}) is cleared by a "
                                    f"net other than the reset copy")
            for kind, name in sorted(leaves):
                if kind == "port" and name not in args.static_port:
                    problems.append(f"{macro_name}.{pin}: input port {name} reaches the pin without a register")
                elif kind == "cell":
                    problems.append(f"{macro_name}.{pin}: kit cell {name} ({cells[name]['type']}) drives the pin's "
                                    f"logic")
            print(f"{macro_name}.{pin}: {len(registers)} registers, {len(leaves)} other sources")

    # Report
    for problem in problems:
        print(f"error: {problem}")
    print(f"{len(macros)} macros, {pin_count} input pins, {register_count} register sources, "
          f"{len(problems)} problems")
    if problems:
        fail("a reset other than the clk_core copy reaches an SRAM pin without a register")
    print("PASS  every register that reaches an SRAM pin without a register takes the clk_core reset copy")


if __name__ == "__main__":
    main()
