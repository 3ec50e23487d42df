#!/usr/bin/env python3
"""Draw the routing congestion of a globally routed block from its global route segments."""

import argparse
import math
import re
import struct
import sys
import zlib
from collections import Counter


def read_lef(paths):
    layers = {}
    macros = {}
    for path in paths:
        layer = None
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and macro is None:
                    layer = words[1]
                    layers.setdefault(layer, {})
                elif words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == layer:
                        layer = None
                    elif words[1] == macro:
                        macro = None
                elif layer and words[0] == "DIRECTION":
                    layers[layer]["direction"] = words[1]
                elif layer and words[0] == "PITCH":
                    layers[layer]["pitch"] = float(words[1])
                elif macro and words[0] == "SIZE":
                    macros[macro] = (float(words[1]), float(words[3]))
    return layers, macros


def read_def(path, macros):
    units = 1000.0
    die = None
    blocks = []
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(r"\s*-\s+\S+\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if found and found.group(1) in macros:
                    width, height = macros[found.group(1)]
                    if found.group(4) in ("R90", "R270", "MXR90", "MYR90"):
                        width, height = height, width
                    x = float(found.group(2)) / units
                    y = float(found.group(3)) / units
                    blocks.append((x, y, x + width, y + height))
    if die is None:
        sys.exit("congestion_map: no DIEAREA in " + path)
    return units, die, blocks


def read_segments(path, units):
    """Wires of the global routes as (x0, y0, x1, y1, layer) in microns, vias left out."""
    wires = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) != 6 or words[2] != words[5]:
                continue
            x0, y0, x1, y1 = (float(words[i]) / units for i in (0, 1, 3, 4))
            if (x0, y0) != (x1, y1):
                wires.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), words[2]))
    if not wires:
        sys.exit("congestion_map: no wires in " + path)
    return wires


def color(ratio):
    """Blue through green and yellow to red at full use, white above it."""
    if ratio >= 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 60)), (0.4, (30, 90, 200)), (0.6, (40, 180, 60)), (0.8, (240, 220, 40)), (1.0, (230, 40, 30))]
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_color, high_color))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the macros' LEFs")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--segments", required=True, help="global routes as written by write_global_route_segments")
    parser.add_argument("--gcell", type=float, required=True, help="gcell size in um")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--adjustment", type=float, default=0.25, help="share of each layer's tracks held back in global routing")
    parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    layers, macros = read_lef(arguments.lef)
    units, die, blocks = read_def(arguments.def_file, macros)
    wires = read_segments(arguments.segments, units)

    # Each wire runs between gcell centres and uses one track on every gcell
    # edge that it crosses. An edge holds as many tracks as fit across the
    # gcell.
    gcell = arguments.gcell
    columns = int(math.ceil(die[0] / gcell))
    rows = int(math.ceil(die[1] / gcell))
    crossings = {layer: Counter() for layer in arguments.layers}
    for x0, y0, x1, y1, layer in wires:
        if layer not in crossings:
            continue
        if y0 == y1:
            row = int(y0 / gcell)
            for column in range(int(x0 / gcell), int(x1 / gcell)):
                crossings[layer][(column, row)] += 1
        else:
            column = int(x0 / gcell)
            for row in range(int(y0 / gcell), int(y1 / gcell)):
                crossings[layer][(column, row)] += 1

    tracks = {}
    for layer in arguments.layers:
        if layer not in layers or "pitch" not in layers[layer]:
            sys.exit(f"congestion_map: no pitch for {layer} in the LEF")
        tracks[layer] = math.floor(gcell / layers[layer]["pitch"] + 1e-6)

    # The picture shows the use of all tracks, so red is near full and white
    # is over. The report also counts the edges over the share that global
    # routing keeps for itself.
    usage = [0.0] * (columns * rows)
    overflow = Counter()
    over_adjusted = Counter()
    peak = Counter()
    for layer, counts in crossings.items():
        for (column, row), count in counts.items():
            if row < rows and column < columns:
                index = row * columns + column
                usage[index] = max(usage[index], count / tracks[layer])
            peak[layer] = max(peak[layer], count / tracks[layer])
            if count > tracks[layer]:
                overflow[layer] += 1
            if count > tracks[layer] * (1.0 - arguments.adjustment):
                over_adjusted[layer] += 1

    # Picture, north up, macro outlines in grey
    scale = arguments.scale
    width = columns * scale
    height = rows * scale
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            rgb = color(usage[row * columns + column])
            for dy in range(scale):
                y = height - 1 - (row * scale + dy)
                start = (y * width + column * scale) * 3
                pixels[start:start + scale * 3] = bytes(rgb) * scale
    for x0, y0, x1, y1 in blocks:
        left, right = int(x0 / gcell * scale), min(width - 1, int(x1 / gcell * scale))
        bottom, top = int(y0 / gcell * scale), min(height - 1, int(y1 / gcell * scale))
        for x in range(left, right + 1):
            for y in (bottom, top):
                start = ((height - 1 - y) * width + x) * 3
                pixels[start:start + 3] = b"\xa0\xa0\xa0"
        for y in range(bottom, top + 1):
            for x in (left, right):
                start = ((height - 1 - y) * width + x) * 3
                pixels[start:start + 3] = b"\xa0\xa0\xa0"
    write_png(arguments.png, pixels, width, height)

    with open(arguments.report, "w") as report:
        report.write(f"gcell_um {gcell:.3f}\n")
        report.write(f"gcells {columns} x {rows}\n")
        report.write("layer tracks peak_use_pct mean_use_pct edges_over_adjusted edges_over_all_tracks\n")
        for layer in arguments.layers:
            used = sum(crossings[layer].values())
            mean = 100.0 * used / (columns * rows * tracks[layer])
            report.write(f"{layer} {tracks[layer]} {100.0 * peak[layer]:.0f} {mean:.1f} {over_adjusted[layer]} {overflow[layer]}\n")
    print(f"congestion_map: {columns} x {rows} gcells of {gcell:.3f} um, peak use {100.0 * max(usage):.0f}%, "
          f"{sum(overflow.values())} edges over all their tracks")


if __name__ == "__main__":
    main()
