#!/usr/bin/env python3
"""Write the feed points of the pair's grid, placed like the tensor core's bumps, into its sign-off configurations."""

import argparse
import math
import re
import sys

# Bump array (um). Pads stand in columns and in rows that alternate between
# VDD and VSS. The parent may align the array with the pair in any way, so
# each rail is fed at the alignment that is worst for it: the blocks' centre
# line midway between two columns, and the rail's own rows placed with one
# block's centre midway between two of them. The drop solver takes each
# block's current on the block's centre line, so that is where a rail drops
# most. The other block's centre then stands equally far from its nearest
# row whichever block is taken, so the two choices differ only through the
# die's edges. Each outline names the block that drops more on each rail,
# as its layout record found with both.
PAD = 16.0
COLUMN_PITCH = 50.0
ROW_PITCH = 25.0
FEED_HEIGHTS = (-6.0, 0.0, 6.0)
LAYER = "M9"
NETS = ("VDD", "VSS")


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    start = text.find("\nSPECIALNETS ")
    end = text.find("\nEND SPECIALNETS", start)
    if not units or not die or start < 0 or end < 0:
        sys.exit(f"FAIL {path} has no units, die area or special nets")

    # Vertical M9 stripes of each supply net: centre x and y extent
    straps = {net: [] for net in NETS}
    net = None
    for line in text[start:end].split("\n"):
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match[1]
            continue
        match = re.search(rf"(?:ROUTED|NEW) {LAYER} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match and net in straps:
            x0, y0, x1, y1 = map(int, match.groups())
            if x0 == x1:
                straps[net].append((x0, min(y0, y1), max(y0, y1)))
    for name, found in straps.items():
        if not found:
            sys.exit(f"FAIL {path} has no {LAYER} strap of {name}")

    # Lower left corner of each block
    blocks = {}
    for name in ("u_south", "u_north"):
        found = re.search(rf"^\s*- {name} \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", text, re.M)
        if not found:
            sys.exit(f"FAIL {path} has no {name} placed in orientation N")
        blocks[name] = (int(found[1]), int(found[2]))
    return int(units[1]), [int(value) for value in die.groups()], straps, blocks


def read_size(path, cell):
    text = open(path).read()
    size = re.search(rf"^MACRO {cell}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
    if not size:
        sys.exit(f"FAIL {path} gives no size of {cell}")
    return float(size[1]), float(size[2])


# Centres of the pads of one row or column through anchor, at the pitch, that lie wholly on [low, high]
def aligned(low, high, pitch, pad, anchor):
    first = math.ceil((low + pad / 2 - anchor) / pitch)
    last = math.floor((high - pad / 2 - anchor) / pitch)
    if last < first:
        sys.exit("FAIL the die is smaller than one pad")
    return [round(anchor + pitch * index) for index in range(first, last + 1)]


def sources(units, die, straps, blocks, midway, size):
    x0, y0, x1, y1 = die
    pad = PAD * units
    points = {net: [] for net in NETS}
    for net in NETS:
        block = blocks[midway[net]]
        centre_x = block[0] + size[0] * units / 2
        centre_y = block[1] + size[1] * units / 2
        columns = aligned(x0, x1, COLUMN_PITCH * units, pad, centre_x + COLUMN_PITCH * units / 2)

        # Rows of one rail stand two row pitches apart
        rail_pitch = 2 * ROW_PITCH * units
        for row in aligned(y0, y1, rail_pitch, pad, centre_y + rail_pitch / 2):
            for column in columns:
                covered = sorted({x for x, low, high in straps[net] if column - pad / 2 <= x <= column + pad / 2})
                for x in covered:
                    for height in FEED_HEIGHTS:
                        y = row + round(height * units)
                        if not any(strap_x == x and low <= y <= high for strap_x, low, high in straps[net]):
                            sys.exit(f"FAIL the {net} strap at x = {x / units:.3f} um does not reach y = {y / units:.3f} um")
                        points[net].append((x, y))
        if not points[net]:
            sys.exit(f"FAIL no pad of {net} covers a strap of its net")
    return points


def line(net, points, units):
    entries = ", ".join(f'["{LAYER}", {x / units:.3f}, {y / units:.3f}]' for x, y in points)
    return f"sources.{net} = [{entries}]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the pair's DEF")
    parser.add_argument("--lef", required=True, help="the block's LEF")
    parser.add_argument("--cell", required=True, help="the block's cell name")
    parser.add_argument("--midway", nargs=2, metavar=("VDD_BLOCK", "VSS_BLOCK"), choices=("u_south", "u_north"),
                        required=True, help="the block whose centre stands midway between two rows, for each rail")
    parser.add_argument("configs", nargs="+", help="sign-off configurations whose [power] sources are written")
    arguments = parser.parse_args()

    units, die, straps, blocks = read_def(arguments.def_file)
    midway = dict(zip(NETS, arguments.midway))
    points = sources(units, die, straps, blocks, midway, read_size(arguments.lef, arguments.cell))
    for config in arguments.configs:
        lines = open(config).read().split("\n")
        written = set()
        for number, text in enumerate(lines):
            for net in NETS:
                if text.startswith(f"sources.{net} = "):
                    lines[number] = line(net, points[net], units)
                    written.add(net)
        missing = [net for net in NETS if net not in written]
        if missing:
            sys.exit(f"FAIL no sources line of {', '.join(missing)} in {config}")
        open(config, "w").write("\n".join(lines))
        print(f"wrote {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points in {config}")


if __name__ == "__main__":
    main()
