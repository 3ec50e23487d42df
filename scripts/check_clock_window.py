#!/usr/bin/env python3
"""Hold the clock latency of every register to the insertion window, the skew limit and the port-register spread."""

import argparse
import csv
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("latencies", help="clock, corner, latency_ps, port, register; one line a register and corner")
    parser.add_argument("--window-corner", default="ss")
    parser.add_argument("--window", nargs=2, type=float, default=[250.0, 350.0], metavar=("LOW", "HIGH"))
    parser.add_argument("--max-skew", type=float, default=80.0)
    parser.add_argument("--port-spread", type=float, default=25.0, help="largest distance of a port register from its clock's mean")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "axi_clk"])
    arguments = parser.parse_args()

    groups = defaultdict(list)
    with open(arguments.latencies) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            groups[(row["clock"], row["corner"])].append((float(row["latency_ps"]), row["port"] == "1", row["register"]))

    failures = 0

    def verdict(passed, text):
        nonlocal failures
        print(("PASS " if passed else "FAIL ") + text)
        failures += 0 if passed else 1

    for clock in arguments.clocks:
        for corner in arguments.corners:
            registers = groups.get((clock, corner), [])
            if not registers:
                verdict(False, f"{clock} at {corner}: no registers in {arguments.latencies}")
                continue
            latencies = [latency for latency, _, _ in registers]
            mean = sum(latencies) / len(latencies)
            low, high = min(latencies), max(latencies)
            print(f"{clock} at {corner}: {len(registers)} registers, {low:.1f} to {high:.1f} ps, mean {mean:.1f} ps")

            if corner == arguments.window_corner:
                outside = [(latency, name) for latency, _, name in registers
                           if not arguments.window[0] <= latency <= arguments.window[1]]
                example = f", such as {outside[0][1]} at {outside[0][0]:.1f} ps" if outside else ""
                verdict(not outside, f"{clock} at {corner}: every register within {arguments.window[0]:.0f} to "
                        f"{arguments.window[1]:.0f} ps ({len(outside)} outside{example})")
            verdict(high - low <= arguments.max_skew,
                    f"{clock} at {corner}: skew {high - low:.1f} ps within {arguments.max_skew:.0f} ps")

            ports = [(abs(latency - mean), name) for latency, port, name in registers if port]
            if not ports:
                verdict(False, f"{clock} at {corner}: no port registers listed")
                continue
            worst = max(ports)
            verdict(worst[0] <= arguments.port_spread,
                    f"{clock} at {corner}: {len(ports)} port registers within {arguments.port_spread:.0f} ps of the mean "
                    f"(worst {worst[1]} at {worst[0]:.1f} ps)")

    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
