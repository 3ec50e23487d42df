#!/usr/bin/env python3
"""Static IR drop of two sign-off runs of the block: maps, their difference, worst points and drop by region."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import numpy as np

RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LOG_FIELDS = {"Supply voltage": "supply", "Worstcase IR drop": "worst", "Percentage drop": "percent"}
SPARE_GROUP = re.compile(r"^(spare_[a-z_]+_\d+)_")

# Units by register name, as in the floorplan picture, under the long-token cell's u_core level
# where it has one
CORE_LEVEL = re.compile(r"^u_core\.")
UNITS = [
    ("chain and pass-through band", re.compile(r"^u_(passthru|chain)\.")),
    ("MAC columns 0 to 3", re.compile(r"^gen_column\[[0-3]\]")),
    ("MAC columns 4 to 7", re.compile(r"^gen_column\[[4-7]\]")),
    ("activation input and buffers", re.compile(r"^u_(act_in|act_buf)\.")),
    ("divider and quantizer", re.compile(r"^u_(recip|quant)\.")),
    ("weight buffer", re.compile(r"^u_weight_buf\.")),
    ("rescaler and result queue", re.compile(r"^u_(rescale|result_out)\.")),
    ("AXI slave and control", re.compile(r"^u_(axi_regs|ctrl)\.")),
]


def fail(message):
    sys.exit(f"ir_map: {message}")


def open_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} does not exist")
    return path.open()


def read_log(path):
    """Supply, worst drop and percentage that the drop analysis printed for one rail."""
    figures = {}
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*(Supply voltage|Worstcase IR drop|Percentage drop)\s*:\s*(\S+)", line)
            if match:
                figures[LOG_FIELDS[match[1]]] = float(match[2])
    missing = [label for label, key in LOG_FIELDS.items() if key not in figures]
    if missing:
        fail(f"{path} lacks the lines {missing}")
    return figures


def read_voltages(path):
    """Instance names, their supply terminal's x and y in um, and its voltage."""
    names = []
    values = []
    with open_text(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != VOLTAGE_HEADER:
            fail(f"{path}: header {header}, expected {VOLTAGE_HEADER}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 6:
                    raise ValueError(f"{len(row)} fields")
                values.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError as error:
                fail(f"{path}:{number}: can't read {row} ({error})")
            names.append(row[0].replace("\\", ""))
    if not names:
        fail(f"{path} holds no voltages")
    table = np.array(values)
    return names, table[:, 0], table[:, 1], table[:, 2]


def read_power(path):
    watts = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            fail(f"{path}: header {header}, expected {POWER_HEADER}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                watts[fields[0].replace("\\", "")] = float(fields[5])
            except ValueError as error:
                fail(f"{path}:{number}: can't read {line.strip()!r} ({error})")
    if not watts:
        fail(f"{path} holds no instances")
    return watts


def read_report(path):
    """The sign-off run's drop figures and the text of its ir items."""
    with open_text(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
    figures = report.get("figures", {})
    if not isinstance(figures.get("ir_drop_pct"), (int, float)) or not isinstance(figures.get("ir_drop_mv"), (int, float)):
        fail(f"{path} gives no ir_drop_pct and ir_drop_mv")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    return {"ir_drop_pct": figures["ir_drop_pct"], "ir_drop_mv": figures["ir_drop_mv"],
            "items": [item.get("text", "") for item in items]}


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail(f"no MACRO with a SIZE in {paths}")
    return sizes


def read_def(path, macro_sizes, strap_layer):
    """Die, macro boxes, spare cell places, the supply pins' boxes and the x of each rail's straps, all in um."""
    units = None
    die = None
    macros = {}
    spares = defaultdict(list)
    pins = {rail: [] for rail in RAILS}
    straps = {rail: set() for rail in RAILS}
    section = None
    statement = ""
    components = 0
    net = None
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) / units for value in re.findall(r"-?\d+", line)][:4]
            elif re.match(r"(COMPONENTS|PINS|SPECIALNETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "SPECIALNETS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match[1]
                match = re.search(rf"(?:ROUTED|NEW)\s+{strap_layer}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+"
                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", line)
                if match and net in RAILS and match[3] in (match[1], "*"):
                    straps[net].add(int(match[1]) / units)
            elif section:
                statement += line
                if ";" not in line:
                    continue
                if section == "COMPONENTS":
                    components += 1
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                     statement, re.S)
                    if match:
                        name = match[1].replace("\\", "")
                        x = int(match[3]) / units
                        y = int(match[4]) / units
                        if match[2] in macro_sizes:
                            width, height = macro_sizes[match[2]]
                            if match[5] in ("E", "W", "FE", "FW"):
                                width, height = height, width
                            macros[name] = (x, y, x + width, y + height)
                        group = SPARE_GROUP.match(name)
                        if group:
                            spares[group[1]].append((x, y))
                elif section == "PINS":
                    match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
                    if match and match[2] in RAILS:
                        origin = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
                        if not origin or origin[3] != "N":
                            fail(f"{path}: supply pin {match[1]} is not placed with orientation N")
                        for layer, *corners in re.findall(
                                r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                            x0, y0, x1, y1 = (int(value) for value in corners)
                            dx, dy = int(origin[1]), int(origin[2])
                            pins[match[2]].append((layer, (dx + x0) / units, (dy + y0) / units,
                                                   (dx + x1) / units, (dy + y1) / units))
                statement = ""
    if units is None or die is None or len(die) != 4:
        fail(f"{path}: no UNITS or DIEAREA")
    if not components or not macros:
        fail(f"{path}: no placed components or no macro of {sorted(macro_sizes)}")
    for rail in RAILS:
        if not pins[rail]:
            fail(f"{path}: no pin of net {rail}")
        if not straps[rail]:
            fail(f"{path}: no vertical {strap_layer} strap of net {rail}")
    return die, macros, dict(spares), pins, {rail: np.array(sorted(straps[rail])) for rail in RAILS}


class Run:
    def __init__(self, label, signoff_dir, def_path, macro_sizes, macro_watts, strap_layer):
        self.label = label
        folder = Path(signoff_dir)
        self.logs = {rail: read_log(folder / "ir" / f"{rail}.log") for rail in RAILS}
        self.supply = max(self.logs[rail]["supply"] for rail in RAILS)
        self.report = read_report(folder / "report.json")
        self.rails = {}
        for rail in RAILS:
            names, x, y, volts = read_voltages(folder / "ir" / f"{rail}.voltage.csv")
            drop = np.abs(volts - self.logs[rail]["supply"])
            self.rails[rail] = {"names": names, "x": x, "y": y, "drop": drop}
        self.watts = read_power(folder / "power" / "instances.tsv")
        self.die, self.macros, self.spares, self.pins, self.straps = read_def(def_path, macro_sizes, strap_layer)

        # Power at each instance's place on the VDD map. Each macro also gets
        # the extra power that the drop analysis adds to its own.
        vdd = self.rails["VDD"]
        missing = [name for name in vdd["names"] if name not in self.watts]
        if len(missing) > len(vdd["names"]) // 100:
            fail(f"{label}: {len(missing)} instances of the map have no power, such as {missing[:3]}")
        self.power = np.array([self.watts.get(name, 0.0) for name in vdd["names"]])
        for index, name in enumerate(vdd["names"]):
            if name in self.macros:
                self.power[index] += macro_watts
        self.units = {rail: np.array([unit_of(name) for name in self.rails[rail]["names"]], dtype=object) for rail in RAILS}

    def power_of(self, rail):
        """Power of each instance of a rail's map, in the map's order."""
        names = self.rails[rail]["names"]
        if names == self.rails["VDD"]["names"]:
            return self.power
        place = {name: index for index, name in enumerate(self.rails["VDD"]["names"])}
        return np.array([self.power[place[name]] if name in place else 0.0 for name in names])

    def percent(self, volts):
        return 100.0 * volts / self.supply


def worst_points(run, count, spacing):
    """The worst drops, at least spacing um apart on each rail."""
    picked = []
    for rail in RAILS:
        data = run.rails[rail]
        kept = []
        for index in np.argsort(-data["drop"]):
            x, y = data["x"][index], data["y"][index]
            if all(abs(x - a) > spacing or abs(y - b) > spacing for a, b in kept):
                kept.append((x, y))
                picked.append((data["drop"][index], rail, x, y, data["names"][index]))
            if len(kept) == count:
                break
    return sorted(picked, reverse=True)[:count]


def tile_table(run, tile):
    """Per tile: worst drop of each rail, and power in mW."""
    columns = int(np.ceil(run.die[2] / tile))
    rows = int(np.ceil(run.die[3] / tile))
    table = {}
    for rail in RAILS:
        data = run.rails[rail]
        worst = np.zeros((columns, rows))
        column = np.clip((data["x"] / tile).astype(int), 0, columns - 1)
        row = np.clip((data["y"] / tile).astype(int), 0, rows - 1)
        np.maximum.at(worst, (column, row), data["drop"])
        table[rail] = worst
    vdd = run.rails["VDD"]
    column = np.clip((vdd["x"] / tile).astype(int), 0, columns - 1)
    row = np.clip((vdd["y"] / tile).astype(int), 0, rows - 1)
    power = np.zeros((columns, rows))
    np.add.at(power, (column, row), run.power)
    table["power"] = power * 1e3
    return table


def inside(data, box, margin):
    x0, y0, x1, y1 = box
    return (data["x"] >= x0 - margin) & (data["x"] <= x1 + margin) & (data["y"] >= y0 - margin) & (data["y"] <= y1 + margin)


def region_figures(run, box, margin):
    """Worst drop of each rail and power in mW of the instances within margin of a box."""
    figures = {}
    for rail in RAILS:
        data = run.rails[rail]
        chosen = inside(data, box, margin)
        figures[rail] = float(data["drop"][chosen].max()) if chosen.any() else float("nan")
    figures["power"] = float(run.power[inside(run.rails["VDD"], box, margin)].sum()) * 1e3
    return figures


def pin_distance(run, rail):
    """Distance in um from each instance to the nearest block pin of its own rail."""
    data = run.rails[rail]
    distance = np.full(len(data["x"]), np.inf)
    for _, x0, y0, x1, y1 in run.pins[rail]:
        dx = np.maximum(np.maximum(x0 - data["x"], data["x"] - x1), 0.0)
        dy = np.maximum(np.maximum(y0 - data["y"], data["y"] - y1), 0.0)
        distance = np.minimum(distance, np.hypot(dx, dy))
    return distance


def rail_spans(run, rail):
    """Power and worst drop of the cells on each stretch of row rail between two neighbouring straps, macros left out."""
    data = run.rails[rail]
    straps = run.straps[rail]
    span = np.searchsorted(straps, data["x"])
    power = run.power_of(rail)
    spans = defaultdict(lambda: [0.0, 0.0, 0])
    for index in range(len(data["x"])):
        if data["names"][index] in run.macros:
            continue
        key = (round(float(data["y"][index]), 3), int(span[index]))
        entry = spans[key]
        entry[0] += power[index]
        entry[1] = max(entry[1], data["drop"][index])
        entry[2] += 1
    table = []
    for (y, index), (watts, drop, count) in spans.items():
        left = straps[index - 1] if index > 0 else run.die[0]
        right = straps[index] if index < len(straps) else run.die[2]
        table.append((watts, drop, count, y, left, right))
    return sorted(table, reverse=True)


def unit_of(name):
    name = CORE_LEVEL.sub("", name)
    for label, pattern in UNITS:
        if pattern.search(name):
            return label
    return None


def print_summary(runs):
    print("Figures")
    print(f"  {'run':6} {'report.json':>22} {'rail':5} {'log worst':>10} {'log %':>7} {'map worst':>10} {'map %':>7} {'map mean':>9}")
    for run in runs:
        for rail in RAILS:
            log = run.logs[rail]
            drop = run.rails[rail]["drop"]
            reported = f"{run.report['ir_drop_pct']:.2f}% {run.report['ir_drop_mv']:.2f} mV"
            print(f"  {run.label:6} {reported:>22} {rail:5} {log['worst'] * 1e3:7.2f} mV {log['percent']:6.2f}% "
                  f"{drop.max() * 1e3:7.2f} mV {run.percent(drop.max()):6.2f}% {drop.mean() * 1e3:6.2f} mV")
        for text in run.report["items"]:
            print(f"  {run.label:6} report.json: {text}")
        print(f"  {run.label:6} power {run.power.sum() * 1e3:.1f} mW on the map, supply {run.supply:.3f} V")
    print()


def print_worst(runs, count, spacing):
    for run in runs:
        print(f"Worst points of {run.label}, at least {spacing:g} um apart on a rail")
        print(f"  {'rail':5} {'x um':>8} {'y um':>8} {'drop mV':>8} {'%':>6}  instance")
        for drop, rail, x, y, name in worst_points(run, count, spacing):
            print(f"  {rail:5} {x:8.2f} {y:8.2f} {drop * 1e3:8.2f} {run.percent(drop):6.3f}  {name}")
        print()


def print_tiles(runs, tile, count):
    tables = [tile_table(run, tile) for run in runs]
    before, after = tables
    worst = np.maximum(np.maximum(before["VDD"], before["VSS"]), np.maximum(after["VDD"], after["VSS"]))
    order = np.dstack(np.unravel_index(np.argsort(-worst, axis=None), worst.shape))[0][:count]
    names = [run.label for run in runs]
    print(f"Tiles of {tile:g} um with the worst drop in either run (drop in mV, power in mW)")
    print(f"  {'x um':>9} {'y um':>9} " + " ".join(f"{name + ' ' + rail:>9}" for rail in RAILS for name in names)
          + " " + " ".join(f"{'mW ' + name:>8}" for name in names))
    for column, row in order:
        cells = [f"{table[rail][column, row] * 1e3:9.2f}" for rail in RAILS for table in tables]
        powers = [f"{table['power'][column, row]:8.2f}" for table in tables]
        print(f"  {column * tile:4.0f}-{(column + 1) * tile:<4.0f} {row * tile:4.0f}-{(row + 1) * tile:<4.0f} "
              + " ".join(cells) + " " + " ".join(powers))
    print()

    rise = np.maximum(after["VDD"], after["VSS"]) - np.maximum(before["VDD"], before["VSS"])
    order = np.dstack(np.unravel_index(np.argsort(-np.abs(rise), axis=None), rise.shape))[0][:count]
    print(f"Tiles of {tile:g} um whose worst drop changed most, {names[0]} to {names[1]}")
    print(f"  {'x um':>9} {'y um':>9} {'mV ' + names[0]:>9} {'mV ' + names[1]:>9} {'change':>7} "
          f"{'mW ' + names[0]:>8} {'mW ' + names[1]:>8}")
    for column, row in order:
        old = max(before["VDD"][column, row], before["VSS"][column, row]) * 1e3
        new = max(after["VDD"][column, row], after["VSS"][column, row]) * 1e3
        print(f"  {column * tile:4.0f}-{(column + 1) * tile:<4.0f} {row * tile:4.0f}-{(row + 1) * tile:<4.0f} "
              f"{old:9.2f} {new:9.2f} {new - old:+7.2f} {before['power'][column, row]:8.2f} {after['power'][column, row]:8.2f}")
    print()


def print_spans(runs, count):
    for run in runs:
        print(f"Rail stretches of {run.label} between neighbouring straps, by the power of the cells on them")
        print(f"  {'rail':5} {'y um':>7} {'x um':>13} {'power uW':>9} {'cells':>6} {'worst mV':>9}")
        for rail in RAILS:
            table = rail_spans(run, rail)
            for watts, drop, cells, y, left, right in table[:count]:
                print(f"  {rail:5} {y:7.2f} {left:6.2f}-{right:<6.2f} {watts * 1e6:9.1f} {cells:6d} {drop * 1e3:9.2f}")
            worst = max(table, key=lambda entry: entry[1])
            rank = table.index(worst) + 1
            print(f"  {rail:5} the worst drop, {worst[1] * 1e3:.2f} mV, is on the stretch at y {worst[3]:.2f}, "
                  f"x {worst[4]:.2f}-{worst[5]:.2f} ({worst[0] * 1e6:.1f} uW, number {rank} by power)")
        print()


def print_regions(runs, margin):
    names = [run.label for run in runs]
    header = f"  {'':28} " + " ".join(f"{name + ' ' + rail:>9}" for name in names for rail in RAILS) \
        + " " + " ".join(f"{'mW ' + name:>8}" for name in names)

    def line(label, box):
        figures = [region_figures(run, box, margin) for run in runs]
        cells = [f"{figure[rail] * 1e3:9.2f}" for figure in figures for rail in RAILS]
        return f"  {label:28} " + " ".join(cells) + " " + " ".join(f"{figure['power']:8.2f}" for figure in figures)

    print(f"SRAMs: worst drop in mV of the cells within {margin:g} um, and their power with the SRAM's own")
    print(header)
    for name, box in sorted(runs[-1].macros.items()):
        print(line(name.replace(".u_macro", ""), box))
    print()

    groups = {}
    for run in runs:
        groups.update(run.spares)
    if groups:
        print(f"Spare groups: worst drop in mV within {margin:g} um of each group, and the power there")
        print(header)
        for group, points in sorted(groups.items()):
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            box = (min(xs), min(ys), max(xs), max(ys))
            print(line(f"{group} ({box[0]:.0f}, {box[1]:.0f})", box))
        print()

    print("Distance to the nearest block pin of the rail: worst and mean drop in mV")
    edges = [0.0, 1.0, 2.0, 3.0, 4.0, 5.0, 6.0, np.inf]
    print(f"  {'um':8} " + " ".join(f"{name + ' ' + rail:>17}" for name in names for rail in RAILS))
    distances = {(run.label, rail): pin_distance(run, rail) for run in runs for rail in RAILS}
    for low, high in zip(edges, edges[1:]):
        cells = []
        for run in runs:
            for rail in RAILS:
                chosen = (distances[(run.label, rail)] >= low) & (distances[(run.label, rail)] < high)
                drop = run.rails[rail]["drop"][chosen]
                cells.append(f"{drop.max() * 1e3:8.2f} {drop.mean() * 1e3:8.2f}" if chosen.any() else f"{'-':>17}")
        print(f"  {low:3.0f}-{high:<4.0f} " + " ".join(cells))
    print()

    print("Units, by their registers: worst and mean drop in mV, power in mW of all their named cells")
    print(f"  {'':36} " + " ".join(f"{name + ' worst':>10} {name + ' mean':>9} {'mW':>6}" for name in names))
    for label, _ in UNITS:
        cells = []
        for run in runs:
            data = run.rails["VDD"]
            chosen = run.units["VDD"] == label
            worst = max(run.rails[rail]["drop"][run.units[rail] == label].max() for rail in RAILS) if chosen.any() else float("nan")
            mean = data["drop"][chosen].mean() if chosen.any() else float("nan")
            cells.append(f"{worst * 1e3:10.2f} {mean * 1e3:9.2f} {run.power[chosen].sum() * 1e3:6.2f}")
        print(f"  {label:36} " + " ".join(cells))
    print()


def drop_grid(run, rail, pixel):
    """Worst drop of the cells in each pixel, NaN where none stands."""
    data = run.rails[rail]
    cells = np.array([name not in run.macros for name in data["names"]])
    columns = int(np.ceil(run.die[2] / pixel))
    rows = int(np.ceil(run.die[3] / pixel))
    grid = np.full((columns, rows), -np.inf)
    column = np.clip((data["x"][cells] / pixel).astype(int), 0, columns - 1)
    row = np.clip((data["y"][cells] / pixel).astype(int), 0, rows - 1)
    np.maximum.at(grid, (column, row), data["drop"][cells])
    grid[np.isinf(grid)] = np.nan
    return grid


# Colour steps: light to dark for the drop, blue through white to red for its change
DROP_COLOURS = [0xFFFFCC, 0xFFEDA0, 0xFED976, 0xFEB24C, 0xFD8D3C, 0xFC4E2A, 0xE31A1C, 0xBD0026, 0x800026, 0x400013]
CHANGE_COLOURS = [0x2166AC, 0x4393C3, 0x92C5DE, 0xD1E5F0, 0xF7F7F7, 0xFDDBC7, 0xF4A582, 0xD6604D, 0xB2182B]


def draw(path, panels, edges, colours, title, legend_unit, width):
    """Panels side by side: each a grid of values with the die, SRAMs, spare groups and worst point drawn over it."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    scale = 1000
    gap = 20.0
    step_layers = [layout.layer(index + 1, 0) for index in range(len(colours))]
    outline_layer = layout.layer(50, 0)
    macro_layer = layout.layer(51, 0)
    spare_layer = layout.layer(52, 0)
    marker_layer = layout.layer(53, 0)
    text_layer = layout.layer(60, 0)

    def text(label, x, y, size=5.0, align="left"):
        item = db.Text(label, db.Trans(db.Vector(int(x * scale), int(y * scale))))
        item.size = int(size * scale)
        item.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter}[align]
        item.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(item)

    die_width = max(panel["die"][2] for panel in panels)
    die_height = max(panel["die"][3] for panel in panels)
    for number, panel in enumerate(panels):
        left = number * (die_width + gap)
        grid = panel["grid"]
        pixel = panel["pixel"]
        steps = np.digitize(grid, edges[1:-1])
        regions = [db.Region() for _ in colours]
        for (column, row), value in np.ndenumerate(grid):
            if np.isnan(value):
                continue
            x = left + column * pixel
            y = row * pixel
            regions[steps[column, row]].insert(
                db.Box(int(x * scale), int(y * scale), int((x + pixel) * scale), int((y + pixel) * scale)))
        for layer, region in zip(step_layers, regions):
            top.shapes(layer).insert(region.merged())
        x0, y0, x1, y1 = panel["die"]
        top.shapes(outline_layer).insert(db.Box(int((left + x0) * scale), int(y0 * scale), int((left + x1) * scale), int(y1 * scale)))
        for box in panel["macros"]:
            top.shapes(macro_layer).insert(db.Box(*(int(value * scale) for value in (left + box[0], box[1], left + box[2], box[3]))))
        for points in panel["spares"]:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            top.shapes(spare_layer).insert(db.Box(int((left + min(xs) - 1.5) * scale), int((min(ys) - 1.5) * scale),
                                                  int((left + max(xs) + 1.5) * scale), int((max(ys) + 1.5) * scale)))
        if panel.get("worst"):
            x, y, label = panel["worst"]
            marker = db.Region(db.Box(int((left + x - 3) * scale), int((y - 3) * scale), int((left + x + 3) * scale), int((y + 3) * scale)))
            marker -= db.Region(db.Box(int((left + x - 2) * scale), int((y - 2) * scale), int((left + x + 2) * scale), int((y + 2) * scale)))
            top.shapes(marker_layer).insert(marker)
            text(label, left, -8.0)
        text(panel["title"], left + (x1 - x0) / 2, die_height + 7.0, size=6.0, align="center")

    # Legend of the colour steps
    legend_y = -22.0
    swatch = 6.0
    text(title, 0, legend_y + 9.0)
    pitch = (len(panels) * (die_width + gap) - gap) / len(colours)
    for index, colour in enumerate(colours):
        x = index * pitch
        top.shapes(step_layers[index]).insert(db.Box(int(x * scale), int((legend_y - swatch / 2) * scale),
                                                     int((x + swatch) * scale), int((legend_y + swatch / 2) * scale)))
        low, high = edges[index], edges[index + 1]
        if np.isinf(low):
            label = f"< {high:g}"
        elif np.isinf(high):
            label = f">= {low:g}"
        else:
            label = f"{low:g} to {high:g}"
        text(label, x + swatch + 1.0, legend_y, size=4.0)
    text(legend_unit, 0, legend_y - 8.0, size=4.0)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

    def add(layer, colour, fill=True, line_width=1, frame=None):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@1"
        node.fill_color = colour
        node.frame_color = colour if frame is None else frame
        node.text_color = colour
        node.dither_pattern = 0 if fill else 1
        node.width = line_width
        view.insert_layer(view.end_layers(), node)

    for number, colour in enumerate(colours):
        add(number + 1, colour)
    add(50, 0x000000, fill=False, line_width=2)
    add(51, 0x606060, fill=False, line_width=2)
    add(52, 0x000000)
    add(53, 0x00A0FF)
    add(60, 0x000000, fill=False)

    view.max_hier()
    total_width = len(panels) * (die_width + gap) - gap
    view.zoom_box(db.DBox(-4.0, legend_y - 14.0, total_width + 4.0, die_height + 14.0))
    height = int(width * (die_height + 28.0 - legend_y) / (total_width + 8.0))
    view.save_image(str(path), width, height)
    print(f"wrote {path}")


def panels_of(run, grids, pixel):
    panels = []
    for rail in RAILS:
        data = run.rails[rail]
        index = int(np.argmax(data["drop"]))
        worst = data["drop"][index]
        panels.append({
            "title": f"{run.label} {rail}",
            "grid": grids[rail],
            "pixel": pixel,
            "die": run.die,
            "macros": list(run.macros.values()),
            "spares": list(run.spares.values()),
            "worst": (data["x"][index], data["y"][index],
                      f"worst {worst * 1e3:.2f} mV ({run.percent(worst):.2f}%) at ({data['x'][index]:.1f}, {data['y'][index]:.1f}) um"),
        })
    return panels


def draw_pictures(runs, prefix, pixel, width):
    grids = [{rail: drop_grid(run, rail, pixel) * 1e3 for rail in RAILS} for run in runs]
    top = max(np.nanmax(grid[rail]) for grid in grids for rail in RAILS)
    step = max(0.1, np.ceil(top / len(DROP_COLOURS) * 10) / 10)
    edges = [-np.inf] + [step * index for index in range(1, len(DROP_COLOURS))] + [np.inf]
    for run, grid in zip(runs, grids):
        draw(f"{prefix}_{run.label}.png", panels_of(run, grid, pixel), edges, DROP_COLOURS,
             f"static drop of {run.label}, worst instance in each {pixel:g} um square", "mV", width)

    before, after = runs
    change = {rail: grids[1][rail] - grids[0][rail] for rail in RAILS}
    panels = []
    for rail in RAILS:
        panels.append({"title": f"{after.label} - {before.label} {rail}", "grid": change[rail], "pixel": pixel,
                       "die": after.die, "macros": list(after.macros.values()), "spares": list(after.spares.values())})
    # The middle step, white, holds changes within 0.25 mV either way
    half = len(CHANGE_COLOURS) // 2
    spread = max(np.nanmax(np.abs(change[rail])) for rail in RAILS)
    step = max(0.5, np.ceil(spread / half * 2) / 2)
    outer = [step * index for index in range(1, half)]
    edges = [-np.inf] + [-value for value in reversed(outer)] + [-0.25, 0.25] + outer + [np.inf]
    draw(f"{prefix}_{before.label}_{after.label}.png", panels, edges, CHANGE_COLOURS,
         f"change of the worst drop in each {pixel:g} um square, {after.label} minus {before.label}", "mV", width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "SIGNOFF_DIR", "DEF"),
                        help="a run's label, the --out folder of its sign-off run, and its final DEF; give two, the older first")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the macros")
    parser.add_argument("--macro-mw", type=float, default=0.0,
                        help="power added to each macro's own in the drop analysis, as the limits set it")
    parser.add_argument("--strap-layer", default="M5", help="layer of the vertical straps that tap the row rails")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um for the region table")
    parser.add_argument("--margin", type=float, default=5.0, help="um around an SRAM or spare group")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--spacing", type=float, default=2.0, help="um between two worst points of a rail")
    parser.add_argument("--pictures", help="file name prefix of the PNG maps")
    parser.add_argument("--pixel", type=float, default=2.0, help="um per square in the maps")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    arguments = parser.parse_args()
    if len(arguments.run) != 2:
        fail("give exactly two runs")

    macro_sizes = read_macro_sizes(arguments.lef)
    runs = [Run(label, folder, def_path, macro_sizes, arguments.macro_mw * 1e-3, arguments.strap_layer)
            for label, folder, def_path in arguments.run]

    print_summary(runs)
    print_worst(runs, arguments.worst, arguments.spacing)
    print_tiles(runs, arguments.tile, 12)
    print_spans(runs, 8)
    print_regions(runs, arguments.margin)
    if arguments.pictures:
        draw_pictures(runs, arguments.pictures, arguments.pixel, arguments.width)


if __name__ == "__main__":
    main()
