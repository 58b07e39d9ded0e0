#!/usr/bin/env python3
"""Sample the machine's memory in use until stopped, and keep the peak."""

import argparse
import json
import os
import signal
import sys
import time


def meminfo():
    values = {}
    with open("/proc/meminfo") as source:
        for line in source:
            name, rest = line.split(":", 1)
            values[name] = int(rest.split()[0]) * 1024
    return values


def processes():
    found = []
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/status") as source:
                fields = dict(line.split(":", 1) for line in source if ":" in line)
            with open(f"/proc/{entry}/cmdline", "rb") as source:
                command = source.read().replace(b"\0", b" ").decode(errors="replace").strip()
        except OSError:
            continue
        rss = int(fields.get("VmRSS", "0 kB").split()[0]) * 1024
        if rss > 0:
            found.append((rss, int(entry), command[:160]))
    return sorted(found, reverse=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="JSON file of the peak, rewritten at each new peak")
    parser.add_argument("--interval", type=float, default=5.0)
    args = parser.parse_args()

    stop = []
    signal.signal(signal.SIGTERM, lambda *_: stop.append(1))
    signal.signal(signal.SIGINT, lambda *_: stop.append(1))
    start = time.time()
    peak = {"used_gib": 0.0}
    samples = 0
    while not stop:
        info = meminfo()
        used = info["MemTotal"] - info["MemAvailable"]
        swap = info["SwapTotal"] - info["SwapFree"]
        samples += 1
        if used + swap > (peak["used_gib"] + peak.get("swap_gib", 0.0)) * 2**30:
            top = processes()[:8]
            peak = {
                "used_gib": round(used / 2**30, 2),
                "swap_gib": round(swap / 2**30, 2),
                "total_gib": round(info["MemTotal"] / 2**30, 2),
                "seconds_from_start": round(time.time() - start),
                "largest_processes": [
                    {"rss_gib": round(rss / 2**30, 2), "pid": pid, "command": command} for rss, pid, command in top
                ],
            }
            with open(args.out, "w") as out:
                json.dump(peak, out, indent=1)
        time.sleep(args.interval)
    peak["samples"] = samples
    peak["seconds"] = round(time.time() - start)
    with open(args.out, "w") as out:
        json.dump(peak, out, indent=1)
    print(f"memory: peak {peak['used_gib']} GiB in use, {peak.get('swap_gib', 0)} GiB swap, "
          f"{samples} samples over {peak['seconds']} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
