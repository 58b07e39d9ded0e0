#!/usr/bin/env python3
"""Cut the outline, rows, tracks, pins and macros out of a DEF."""

import argparse
import re
import sys

KEPT_LINES = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW|TRACKS) ")


def cut(lines, macro_prefix):
    kept = []
    macros = []
    pin_names = []
    in_pins = False
    in_components = False
    pins = 0
    for line in lines:
        if in_components:
            fields = line.split()
            if line.startswith("END COMPONENTS"):
                in_components = False
            elif len(fields) > 2 and fields[0] == "-" and fields[2].startswith(macro_prefix):
                macros.append(line)
            continue
        if line.startswith("COMPONENTS "):
            in_components = True
            continue
        if in_pins:
            kept.append(line)
            if line.startswith("END PINS"):
                in_pins = False
            elif line.lstrip().startswith("- "):
                pins += 1
                pin_names.append(line.split()[1])
            continue
        if line.startswith("PINS "):
            in_pins = True
            kept.append(line)
        elif KEPT_LINES.match(line):
            kept.append(line)
    return kept, pins, macros, pin_names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--title", required=True, help="first comment line of the output")
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro-prefix", default="RM_IHPSG13", help="masters of the components to keep")
    args = parser.parse_args()

    with open(args.def_file) as source:
        lines = source.readlines()
    kept, pins, macros, pin_names = cut(lines, args.macro_prefix)

    # Refuse a DEF without an outline, rows or pins
    declared = [line for line in kept if line.startswith("PINS ")]
    faults = []
    if not any(line.startswith("DIEAREA ") for line in kept):
        faults.append("no DIEAREA")
    if not any(line.startswith("ROW ") for line in kept):
        faults.append("no ROW")
    if len(declared) != 1 or int(declared[0].split()[1]) != pins or pins == 0:
        faults.append(f"PINS section declares {declared[0].split()[1] if declared else 'nothing'}, holds {pins}")
    if not kept or not kept[-1].startswith("END PINS"):
        faults.append("no END PINS after the pins")
    if not macros:
        faults.append(f"no component of a master named {args.macro_prefix}*")
    if faults:
        print(f"cut: FAIL, {args.def_file}: {', '.join(faults)}")
        return 1

    with open(args.out, "w") as out:
        out.write(f"# {args.title}\n")
        out.write(f"# Written by scripts/cut_frozen_def.py from {args.def_file}\n")
        out.writelines(kept)
        out.write(f"COMPONENTS {len(macros)} ;\n")
        out.writelines(macros)
        out.write("END COMPONENTS\n")
        signal_pins = [name for name in pin_names if name not in ("VDD", "VSS")]
        out.write(f"NETS {len(signal_pins)} ;\n")
        for name in signal_pins:
            out.write(f"    - {name} ( PIN {name} ) ;\n")
        out.write("END NETS\n")
        out.write("END DESIGN\n")
    rows = sum(line.startswith("ROW ") for line in kept)
    print(f"cut: wrote {args.out} with the outline, {rows} rows, {pins} pins and {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
