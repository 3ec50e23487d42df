"""Cells and threshold-voltage flavours of a flat netlist by RTL unit.

Synthesis flattens the design, so only registers keep their unit in their names. Every other cell is
counted with the unit of the nearest register (or output port) that it feeds, found by a search
backwards from all register inputs at once.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|fakeram)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")


def unit_of(register):
    # The long-token cell's units stand under its u_core level
    name = re.sub(r"^u_core\.", "", register.lstrip("\\"))
    if "." in name:
        return re.sub(r"\[\d+\]", "", name.split(".", 1)[0])
    if name.startswith("spare_"):
        return "spare cells"
    return "top level"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    drivers = {}
    inputs = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if PHYSICAL.match(master):
            continue
        cells[name] = master
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                inputs[name].append(net)
    if not cells:
        sys.exit(f"FAIL no cell instances in {args.netlist}")

    unit = {}
    queue = collections.deque()
    for name, master in cells.items():
        if SEQUENTIAL.match(master):
            unit[name] = unit_of(name)
            queue.append(name)
    for port in re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+);", text, re.M):
        for net, driver in drivers.items():
            if (net == port or net.startswith(port + "[")) and driver not in unit:
                unit[driver] = "output ports"
                queue.append(driver)
    while queue:
        name = queue.popleft()
        for net in inputs[name]:
            driver = drivers.get(net)
            if driver is not None and driver not in unit:
                unit[driver] = unit[name]
                queue.append(driver)

    counts = collections.defaultdict(lambda: {"SL": 0, "L": 0, "R": 0})
    for name, master in cells.items():
        vt = VT_SUFFIX.search(master)
        if not vt:
            continue
        counts[unit.get(name, "no load")][vt.group(1)] += 1
    total = {flavour: sum(c[flavour] for c in counts.values()) for flavour in ("SL", "L", "R")}
    cells_total = sum(total.values())
    print(f"cells {cells_total}, SLVT {total['SL']} ({100.0 * total['SL'] / cells_total:.1f}%)")
    print(f"{'unit':<16} {'cells':>7} {'SLVT':>6} {'share %':>8} {'of all SLVT %':>14}")
    for name, c in sorted(counts.items(), key=lambda item: -item[1]["SL"]):
        n = sum(c.values())
        print(f"{name:<16} {n:7d} {c['SL']:6d} {100.0 * c['SL'] / n:8.1f} {100.0 * c['SL'] / max(total['SL'], 1):14.1f}")


if __name__ == "__main__":
    main()
