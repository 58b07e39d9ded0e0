#!/usr/bin/env python3
# Gated-flop share

import argparse
import os
import re
import sys
import tempfile
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import LibertyError, NetlistError, read_liberty, read_netlist  # noqa: E402

KIT_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
MACRO_LIBS = (
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib",
)
CLOCK_PORTS = ("clk_core", "clk_ahb")


def kit_libraries():
    root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    return [root / KIT_LIB] + [root / path for path in MACRO_LIBS]


# Follow a flop's clock net back to a port through clock gates and buffers
def trace_clock(net, netlist, cells, drivers, cache):
    seen = []
    gates = 0
    outcome = None
    while outcome is None:
        if net in cache:
            port, further_gates, blocker = cache[net]
            outcome = (port, gates + further_gates, blocker)
            break
        seen.append((net, gates))
        if net is None:
            outcome = (None, gates, "an unconnected clock pin")
        elif net in netlist.aliases:
            net = netlist.aliases[net]
        elif net in netlist.inputs:
            outcome = (net, gates, None)
        elif net in drivers:
            instance, pin = drivers[net]
            cell = cells[instance.cell]
            if cell.clock_gate and pin == cell.gate_output_pin:
                gates += 1
                net = instance.pins.get(cell.gate_clock_pin)
            elif cell.buffer:
                net = instance.pins.get(next(iter(cell.inputs)))
            else:
                outcome = (None, gates, f"{instance.cell} {instance.name}")
        else:
            outcome = (None, gates, f"undriven net {net}")
        if len(seen) > 10000:
            outcome = (None, gates, "a loop in the clock path")
    port, total, blocker = outcome
    for visited, gates_before in seen:
        cache[visited] = (port, total - gates_before, blocker)
    return outcome


def module_of(instance_name):
    parts = re.split(r"[./]", instance_name)
    module = ".".join(parts[:-1]) or "(top)"
    return re.sub(r"\[\d+\]", "[*]", module)


def measure(netlist_path, liberty_paths, limit, aim):
    print(f"gated flops: reading {len(liberty_paths)} Liberty files", flush=True)
    cells = read_liberty(liberty_paths)
    gate_cells = sorted(name for name, cell in cells.items() if cell.clock_gate)
    print(f"gated flops: clock gate cells {', '.join(gate_cells) or 'none'}", flush=True)
    print(f"gated flops: reading {netlist_path}", flush=True)
    netlist = read_netlist(netlist_path, cells)

    # Map each net to the instance pin that drives it
    drivers = {}
    for instance in netlist.instances:
        for pin in cells[instance.cell].outputs:
            net = instance.pins.get(pin)
            if net is not None:
                drivers[net] = (instance, pin)

    # Trace every flop's clock pin
    flops = [instance for instance in netlist.instances if cells[instance.cell].flop]
    if not flops:
        raise NetlistError(f"{netlist_path}: no flops found")
    cache = {}
    gated = 0
    levels = Counter()
    ungated = Counter()
    for instance in flops:
        cell = cells[instance.cell]
        if not cell.clock_pin:
            raise LibertyError(f"{instance.cell} has no clocked_on pin")
        port, gates, blocker = trace_clock(instance.pins.get(cell.clock_pin), netlist, cells, drivers, cache)
        levels[gates] += 1
        if port in CLOCK_PORTS and blocker is None and gates >= 1:
            gated += 1
            continue
        if blocker is not None:
            reason = f"clock through {re.sub(r' .*', '', blocker)}" if " " in blocker else blocker
        elif port not in CLOCK_PORTS:
            reason = f"clocked from port {port}"
        else:
            reason = f"{port}, no gate"
        ungated[(module_of(instance.name), reason)] += 1

    # Report the share and the ungated flops
    share = 100.0 * gated / len(flops)
    print(f"gated flops: {len(flops)} flops, {gated} behind clock gates, {len(flops) - gated} ungated")
    print("gated flops: gates between port and flop: "
          + ", ".join(f"{count} flops behind {level}" for level, count in sorted(levels.items())))
    if ungated:
        print("gated flops: ungated flops by module")
        for (module, reason), count in sorted(ungated.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {count:6d}  {module}  ({reason})")
    verdict = "PASS" if share >= limit else "FAIL"
    note = "" if share >= aim or verdict == "FAIL" else f", below the aim of {aim:.0f}%"
    print(f"{verdict}  gated-flop share {share:.2f}% (limit {limit:.0f}%{note})", flush=True)
    return verdict == "PASS"


# Build small netlists for the self-test, one mostly gated and one mostly not
SELFTEST_NETLIST = """module top (clk_core, clk_ahb, enable, d, q);
  input clk_core;
  input clk_ahb;
  input enable;
  input d;
  output [{last}:0] q;
  wire gated;
  wire buffered;
  wire inverted;
  sg13g2_buf_4 clock_buffer (.A(clk_core), .X(buffered));
  sg13g2_slgcp_1 \\u_unit.u_gate.u_cell  (.CLK(buffered), .GATE(enable), .SCE(1'b0), .GCLK(gated));
  sg13g2_inv_1 clock_inverter (.A(clk_ahb), .Y(inverted));
{flops}
endmodule
"""


def selftest_netlist(directory, name, gated, direct):
    lines = []
    for index in range(gated + direct + 1):
        if index < gated:
            clock = "gated"
        elif index < gated + direct:
            clock = "clk_core"
        else:
            clock = "inverted"
        lines.append(f"  sg13g2_dfrbpq_1 \\u_unit.u_store.q_reg[{index}]  "
                     f"(.CLK({clock}), .D(d), .RESET_B(1'b1), .Q(q[{index}]));")
    path = Path(directory) / name
    path.write_text(SELFTEST_NETLIST.format(last=gated + direct, flops="\n".join(lines)))
    return path


def selftest(liberty_paths, limit, aim):
    failures = 0
    with tempfile.TemporaryDirectory() as directory:
        good = selftest_netlist(directory, "mostly_gated.v", 98, 1)
        bad = selftest_netlist(directory, "mostly_direct.v", 8, 91)
        print("selftest: a netlist with 98 of 100 flops behind a gate must pass")
        if not measure(good, liberty_paths, limit, aim):
            print("selftest: the good netlist failed")
            failures += 1
        print("selftest: a netlist with 8 of 100 flops behind a gate must fail")
        if measure(bad, liberty_paths, limit, aim):
            print("selftest: the bad netlist passed")
            failures += 1
    print(f"selftest: {'PASS' if failures == 0 else 'FAIL'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Share of flops clocked through clock gates")
    parser.add_argument("netlist", nargs="?", help="flat gate-level netlist")
    parser.add_argument("--liberty", action="append", help="Liberty file; the kit's slow corner by default")
    parser.add_argument("--limit", type=float, default=90.0, help="least share in percent")
    parser.add_argument("--aim", type=float, default=95.0, help="aimed share in percent")
    parser.add_argument("--selftest", action="store_true", help="show a pass and a failure on small netlists")
    arguments = parser.parse_args()
    liberty_paths = arguments.liberty or kit_libraries()
    try:
        missing = [str(path) for path in liberty_paths if not Path(path).is_file()]
        if missing:
            raise LibertyError(f"missing {', '.join(missing)}")
        if arguments.selftest:
            passed = selftest(liberty_paths, arguments.limit, arguments.aim)
        else:
            if not arguments.netlist or not Path(arguments.netlist).is_file():
                raise NetlistError(f"no netlist at {arguments.netlist}")
            passed = measure(arguments.netlist, liberty_paths, arguments.limit, arguments.aim)
    except (LibertyError, NetlistError, OSError, ValueError) as error:
        print(f"FAIL  gated-flop share not measured: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
