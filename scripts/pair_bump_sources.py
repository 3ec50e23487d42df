#!/usr/bin/env python3
"""Write the feed points of the pair's grid, placed like the tensor core's bumps, into its sign-off configurations."""

import argparse
import re
import sys

# Bump array (um). Pads stand in columns and in rows that alternate between
# VDD and VSS, starting with VDD in the south row. The array is the largest
# one centred on the die whose pads all lie on the die, with an odd number of
# columns, so that one column runs over the blocks' centre line. The drop
# solver takes each block's current at the block's centre, and the parent
# aligns its bumps with the column of blocks in the same way.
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
    return int(units[1]), [int(value) for value in die.groups()], straps


# Centres of the largest centred row of pads that fits in [low, high], in database units, an odd
# number of them where asked
def centred(low, high, pitch, pad, odd=False):
    count = int((high - low - pad) // pitch) + 1
    if odd and count % 2 == 0:
        count -= 1
    if count < 1:
        sys.exit("FAIL the die is smaller than one pad")
    middle = (low + high) / 2
    return [round(middle + pitch * (index - (count - 1) / 2)) for index in range(count)]


def sources(units, die, straps):
    x0, y0, x1, y1 = die
    pad = PAD * units
    columns = centred(x0, x1, COLUMN_PITCH * units, pad, odd=True)
    rows = centred(y0, y1, ROW_PITCH * units, pad)
    points = {net: [] for net in NETS}
    for index, row in enumerate(rows):
        net = NETS[index % 2]
        for column in columns:
            covered = sorted({x for x, low, high in straps[net] if column - pad / 2 <= x <= column + pad / 2})
            for x in covered:
                for height in FEED_HEIGHTS:
                    y = row + round(height * units)
                    if not any(strap_x == x and low <= y <= high for strap_x, low, high in straps[net]):
                        sys.exit(f"FAIL the {net} strap at x = {x / units:.3f} um does not reach y = {y / units:.3f} um")
                    points[net].append((x, y))
    for net in NETS:
        if not points[net]:
            sys.exit(f"FAIL no pad of {net} covers a strap of its net")
    return points


def line(net, points, units):
    entries = ", ".join(f'["{LAYER}", {x / units:.3f}, {y / units:.3f}]' for x, y in points)
    return f"sources.{net} = [{entries}]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the pair's DEF")
    parser.add_argument("configs", nargs="+", help="sign-off configurations whose [power] sources are written")
    arguments = parser.parse_args()

    units, die, straps = read_def(arguments.def_file)
    points = sources(units, die, straps)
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
