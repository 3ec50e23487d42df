#!/usr/bin/env python3
"""Hold the placed Oise-MXU block and the layout settings to the floorplan and scan targets."""

import argparse
import glob
import re
import sys
from collections import defaultdict

from check_views import Unreadable, read_pin_order

# The outline's die, starting utilization, pin spans and band depth come from the command line
ASPECT = 1.6
HEIGHT_GRID = 2.16
MIN_CHANNEL = 10.0
HALO_X = 3.0
HALO_Y = 1.08
BAND_TOLERANCE = 5.0
STACK_GAP = 0.48
TOLERANCE = 0.0005
CHAIN_COUNT = 16
PIN_LAYERS = {"M4", "M5", "M6", "M7"}
SIDE_LAYER = "M4"
TOP_SIGNAL_LAYER = 7
PIN_ESCAPE = 3.0
SITE_WIDTH = 0.054
PIN_GRID = 0.048
POCKET_ROWS = 28.4
# Keep-out on the pin face of the long-token cell's A0 and A1
FACE_HALO = 5.0
SHORTEST_ROW = 14.0
# Repair also buffers data nets with the kit's clock inverters
BUFFERS = r"(BUF|INV|HB|CKINVDC)"


class Outline:
    """The cell that an outline lays out, and how its SRAMs stand."""

    def __init__(self, ports, sram, prefix, arrangement):
        self.ports = ports
        self.sram = sram
        self.prefix = prefix
        self.arrangement = arrangement


# Release 1.3's cell in its own outline and the compact one, and the long-token cell, which wraps
# the core as u_core and stands its SRAMs in a west column and a south row
OUTLINES = {
    "base": Outline(3143, "fakeram7_64x256", "", "stacked"),
    "compact": Outline(3143, "fakeram7_64x256", "", "stacked"),
    "long": Outline(3147, "fakeram7_256x256", "u_core.", "row"),
}


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def clean(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_ports = {}
        self.blockages = []
        self.wire_layers = set()
        self.tracks = {}
        section = None
        statement = []
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                        self.die = [n / self.units for n in numbers[:4]]
                    elif words[0] == "ROW":
                        self.read_row(words)
                    elif words[0] == "TRACKS":
                        self.read_tracks(words)
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    getattr(self, "read_" + section.lower())(statement)
                    statement = []

    def um(self, value):
        return float(value) / self.units

    def read_row(self, words):
        x, y = self.um(words[3]), self.um(words[4])
        count, step = int(words[7]), self.um(words[11])
        self.rows.append((x, y, x + count * step, y + 0.27))

    def read_tracks(self, words):
        """Track grids in database units, by layer and the coordinate that they fix."""
        if len(words) < 9 or words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
            raise ValueError(f"cannot read the track line: {' '.join(words)}")
        axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
        for layer in words[8:]:
            if layer != ";":
                self.tracks.setdefault((layer, axis), []).append((start, count, step))

    def read_components(self, words):
        if words[0] != "-":
            return
        name, master = clean(words[1]), words[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM"):
            if status in words:
                at = words.index(status)
                place = (self.um(words[at + 2]), self.um(words[at + 3]), words[at + 5])
        self.components[name] = (master, place)

    def read_pins(self, words):
        if words[0] != "-":
            return
        name = clean(words[1])
        pin = {"direction": "", "layer": None, "at": None, "use": ""}
        if "DIRECTION" in words:
            pin["direction"] = words[words.index("DIRECTION") + 1]
        if "USE" in words:
            pin["use"] = words[words.index("USE") + 1]
        if "LAYER" in words:
            at = words.index("LAYER")
            pin["layer"] = words[at + 1]
            shape = [self.um(words[at + k]) for k in (3, 4, 7, 8)]
            pin["shape"] = shape
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                pin["at"] = (self.um(words[at + 2]), self.um(words[at + 3]))
        self.pins[name] = pin

    def read_nets(self, words):
        if words[0] != "-":
            return
        name = clean(words[1])
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        self.nets[name] = [(clean(inst), pin) for inst, pin in connections if not re.fullmatch(r"-?\d+|\*", inst)]
        self.net_ports[name] = [pin for inst, pin in self.nets[name] if inst == "PIN"]
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(words):
                self.wire_layers.add(words[at + 1])

    def read_blockages(self, words):
        if "PLACEMENT" in words and "RECT" in words:
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
            self.blockages.append([n / self.units for n in numbers[:4]])

    def core(self):
        """The extent of the rows. Rows are cut under the SRAMs, but never a whole edge of the core."""
        return (min(b[0] for b in self.rows), min(b[1] for b in self.rows),
                max(b[2] for b in self.rows), max(b[3] for b in self.rows))

    def box(self, name, macros):
        master, place = self.components[name]
        width, height = macros[master]["size"]
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        # Rounded to the database unit, so that abutted macros meet exactly
        return tuple(round(value, 4) for value in (x, y, x + width, y + height))


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, label, detail="", figure=""):
        if ok:
            self.passed += 1
            print(f"PASS {label}{': ' + figure if figure else ''}")
        else:
            self.failed += 1
            print(f"FAIL {label}{': ' + (detail or figure) if detail or figure else ''}")


def overlaps(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def srams_by_role(layout, outline):
    roles = {}
    pattern = re.compile(rf"{re.escape(outline.prefix)}"
                         r"(?:u_act_buf[./]u_sram_(a[0-2])|u_weight_buf[./]u_sram_(b[01]h[01]))[./]u_macro")
    for name, (master, place) in layout.components.items():
        match = pattern.fullmatch(name)
        if master == outline.sram and match:
            roles[match.group(1) or match.group(2)] = name
    return roles


def union_area(boxes):
    """Area covered by a set of boxes, each counted once."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, core):
    clipped = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
    return clipped if clipped[2] > clipped[0] and clipped[3] > clipped[1] else None


def cell_area(layout, macros):
    """Standard cells with logic, and the macros, in um2; taps carry none."""
    cells = blocks = 0.0
    for master, _ in layout.components.values():
        kind = macros[master]["class"]
        width, height = macros[master]["size"]
        if kind.startswith("BLOCK"):
            blocks += width * height
        elif kind.startswith("CORE") and "WELLTAP" not in kind:
            cells += width * height
    return cells, blocks


def placeable_area(layout, macros):
    """Core area less the SRAMs and the placement keep-outs around them."""
    core = layout.core()
    taken = [layout.box(name, macros) for name, (master, place) in layout.components.items()
             if place and macros[master]["class"].startswith("BLOCK")]
    taken += layout.blockages
    taken = [box for box in (clip(box, core) for box in taken) if box]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return core_area, core_area - union_area(taken)


def check_outline(report, plan, macros, die, utilization_pct, tolerance):
    x0, y0, x1, y1 = plan.die
    report.check(abs(x1 - x0 - die[0]) < TOLERANCE and abs(y1 - y0 - die[1]) < TOLERANCE,
                 f"die is the outline's {die[0]:.3f} x {die[1]:.3f} um", f"{x1 - x0:.3f} x {y1 - y0:.3f} um")
    steps = round((y1 - y0) / HEIGHT_GRID)
    report.check(abs(y1 - y0 - steps * HEIGHT_GRID) < TOLERANCE, f"die height on the {HEIGHT_GRID} um grid",
                 f"{y1 - y0:.3f} um is {(y1 - y0) / HEIGHT_GRID:.3f} steps", figure=f"{steps} steps")
    aspect = (x1 - x0) / (y1 - y0)
    report.check(abs(aspect - ASPECT) <= 0.01 * ASPECT, "outline aspect 1.6 : 1", figure=f"{aspect:.4f}")

    cells, blocks = cell_area(plan, macros)
    core_area, placeable = placeable_area(plan, macros)
    utilization = 100.0 * (cells + blocks) / core_area
    report.check(abs(utilization - utilization_pct) <= tolerance,
                 f"starting utilization {utilization_pct:.1f}% +- {tolerance:.1f} of cells and SRAMs over the core",
                 figure=f"{utilization:.2f}% ({cells:.1f} um2 of cells and {blocks:.1f} um2 of SRAMs "
                 f"in {core_area:.1f} um2)")
    print(f"INFO placeable core {placeable:.1f} um2, the core less the SRAMs and their keep-outs "
          f"({core_area - placeable:.1f} um2)")
    print(f"INFO starting cell density {100.0 * cells / placeable:.2f}% over the placeable core")


def check_macros(report, layout, macros, outline):
    core = layout.core()
    roles = srams_by_role(layout, outline)
    others = sum(1 for master, _ in layout.components.values()
                 if macros[master]["class"].startswith("BLOCK") and master != outline.sram)
    report.check(len(roles) == 7, "seven SRAMs found by role", ", ".join(sorted(roles))
                 + (f"; {others} SRAMs of another master than {outline.sram}" if others else ""))
    if len(roles) != 7:
        return {}
    boxes = {role: layout.box(name, macros) for role, name in roles.items()}
    orient = {role: layout.components[name][1][2] for role, name in roles.items()}

    names = sorted(boxes)
    clash = [f"{a}/{b}" for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check(not clash, "SRAMs do not overlap", " ".join(clash))
    outside = [r for r, b in boxes.items() if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6
               or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6]
    report.check(not outside, "SRAMs inside the core", " ".join(outside))

    # Pins on the west edge in N, the east edge in FN. The 10 um in front of
    # them must be core area free of other SRAMs.
    blocked = []
    for role, box in boxes.items():
        if orient[role] == "N":
            front = (box[0] - MIN_CHANNEL, box[1], box[0], box[3])
        elif orient[role] == "FN":
            front = (box[2], box[1], box[2] + MIN_CHANNEL, box[3])
        else:
            blocked.append(f"{role} in {orient[role]}")
            continue
        if front[0] < core[0] or front[2] > core[2] or any(overlaps(front, boxes[o]) for o in boxes if o != role):
            blocked.append(role)
    report.check(not blocked, "SRAM pins face the logic", " ".join(blocked))

    if outline.arrangement == "row":
        check_sram_row(report, core, boxes, orient)
    else:
        check_sram_stacks(report, core, boxes, orient)
    return boxes


def check_sram_stacks(report, core, boxes, orient):
    west = [r for r in ("a0", "a1") if abs(boxes[r][0] - core[0]) > 0.01 or orient[r] != "FN"]
    stacked = boxes["a0"][1] >= boxes["a1"][3] - 1e-6
    report.check(not west and stacked, "A0 and A1 flush west, mirrored, A0 on top", " ".join(west))
    core_height = core[3] - core[1]
    if abs(boxes["a2"][0] - core[0]) <= 0.01:
        report.check(orient["a2"] == "FN" and boxes["a1"][1] >= boxes["a2"][3] - 1e-6,
                     "A2 flush west under A1, mirrored")
    else:
        report.check(core_height < 144.0 and orient["a2"] == "N" and boxes["a2"][1] - core[1] < 0.1,
                     "A2 east of the act logic, facing west, only in a core under 144 um",
                     f"core height {core_height:.2f} um")

    south = all(boxes[r][1] - core[1] < 0.1 for r in ("b1h0", "b1h1"))
    # Bank 0 stands on bank 1 with at most the stacking gap between them
    banks = all(0.0 <= boxes[f"b0h{h}"][1] - boxes[f"b1h{h}"][3] <= STACK_GAP + 0.01 for h in (0, 1))
    halves = all(orient[f"b{b}h0"] == "N" and orient[f"b{b}h1"] == "FN"
                 and abs(boxes[f"b{b}h0"][2] - boxes[f"b{b}h1"][0]) < 0.01 for b in (0, 1))
    report.check(south and banks and halves,
                 "weight SRAMs back to back on the south edge, bank 0 on top, half 0 facing west")


def check_sram_row(report, core, boxes, orient):
    """The long-token cell: A0 over A1 in a column near the west edge, then A2 and the weight
    SRAMs in one row along the south edge."""
    column = []
    for role in ("a0", "a1"):
        inset = boxes[role][0] - core[0]
        if not PIN_ESCAPE - TOLERANCE <= inset < PIN_ESCAPE + SITE_WIDTH or orient[role] != "FN":
            column.append(f"{role} {inset:.3f} um in, {orient[role]}")
    if core[3] - boxes["a0"][3] >= PIN_GRID:
        column.append(f"a0 {core[3] - boxes['a0'][3]:.3f} um below the top")
    if abs(boxes["a0"][1] - boxes["a1"][3] - STACK_GAP) > 0.01:
        column.append(f"a0 {boxes['a0'][1] - boxes['a1'][3]:.3f} um above a1")
    report.check(not column, f"A0 and A1 {PIN_ESCAPE:.0f} um in from the west edge, mirrored, stacked from the top",
                 "; ".join(column))

    # A2 faces A1 across the pocket of the activation logic
    pocket = boxes["a2"][0] - boxes["a1"][2] - FACE_HALO - HALO_X
    report.check(orient["a2"] == "N" and boxes["a2"][1] - core[1] < 0.1 and boxes["a2"][3] > boxes["a1"][1]
                 and pocket >= POCKET_ROWS - TOLERANCE,
                 f"A2 on the south edge facing A1 across at least {POCKET_ROWS} um of rows",
                 f"{orient['a2']}, {boxes['a2'][1] - core[1]:.3f} um up, {pocket:.3f} um of rows",
                 figure=f"{pocket:.3f} um of rows")

    # Each half's bank 0 faces its bank 1 across a channel, and the backs abut
    order = ("b0h0", "b1h0", "b0h1", "b1h1")
    faults = [role for role in order if boxes[role][1] - core[1] >= 0.1
              or orient[role] != ("FN" if role.startswith("b0") else "N")]
    faults += [f"{one}/{two} apart" for one, two in (("a2", "b0h0"), ("b1h0", "b0h1"))
               if abs(boxes[two][0] - boxes[one][2]) >= 0.01]
    channels = [boxes[f"b1h{half}"][0] - boxes[f"b0h{half}"][2] for half in (0, 1)]
    faults += [f"channel {half} {width:.3f} um" for half, width in enumerate(channels)
               if width <= 2 * HALO_X + SHORTEST_ROW]
    report.check(not faults, "weight SRAMs in one row on the south edge, each half's banks facing across a channel",
                 "; ".join(faults), figure=f"channels {channels[0]:.3f} and {channels[1]:.3f} um")


def channels(boxes):
    """Gaps under the minimum channel width between two SRAMs."""
    found = []
    items = list(boxes.values())
    for box in items:
        x0, y0, x1, y1 = box
        for other in items:
            ox0, oy0, ox1, oy1 = other
            if max(x0, ox0) < min(x1, ox1) and y1 <= oy0 < y1 + MIN_CHANNEL:
                found.append((max(x0, ox0), y1, min(x1, ox1), oy0))
            if max(y0, oy0) < min(y1, oy1) and x1 <= ox0 < x1 + MIN_CHANNEL:
                found.append((x1, max(y0, oy0), ox0, min(y1, oy1)))
    return [gap for gap in found if gap[2] > gap[0] and gap[3] > gap[1]]


def check_keepouts(report, layout, macros, boxes, outline):
    core = layout.core()
    gaps = channels(boxes)
    halos = [clip((b[0] - HALO_X, b[1] - HALO_Y, b[2] + HALO_X, b[3] + HALO_Y), core) for b in boxes.values()]
    if outline.arrangement == "row":
        halos += [clip((boxes[r][2], boxes[r][1] - HALO_Y, boxes[r][2] + FACE_HALO, boxes[r][3] + HALO_Y), core)
                  for r in ("a0", "a1")]
    intruders = []
    for name, (master, place) in layout.components.items():
        kind = macros[master]["class"]
        if not kind.startswith("CORE") or "WELLTAP" in kind or place is None:
            continue
        width, height = macros[master]["size"]
        cell = (place[0], place[1], place[0] + width, place[1] + height)
        if any(overlaps(cell, box) for box in halos + gaps if box):
            intruders.append(name)
    report.check(not intruders, f"no cell on an SRAM, its keep-out or in the {len(gaps)} channels",
                 f"{len(intruders)} cells, such as {intruders[:3]}")

    cells, _ = cell_area(layout, macros)
    _, placeable = placeable_area(layout, macros)
    print(f"INFO placed cell density {100.0 * cells / placeable:.2f}% over the placeable core ({cells:.1f} um2)")


def pin_side(layout, pin):
    x, y = pin["at"]
    die = layout.die
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get), min(distances.values())


def check_pins(report, layout, boxes, groups, outline):
    signal = {n: p for n, p in layout.pins.items() if p["use"] not in ("POWER", "GROUND")}
    report.check(len(signal) == outline.ports, f"{outline.ports:,} signal ports", str(len(signal)))
    unplaced = [n for n, p in signal.items() if p["at"] is None or p["layer"] is None]
    report.check(not unplaced, "every port has a pin", " ".join(unplaced[:5]))
    if unplaced:
        return

    wrong_layer = [n for n, p in signal.items() if p["layer"] not in PIN_LAYERS]
    report.check(not wrong_layer, "pins on M4 to M7 only", " ".join(wrong_layer[:5]))

    expected = {}
    for name in signal:
        if name.startswith(("chain_in_", "pt_in")):
            expected[name] = ("north", {"M5", "M7"})
        elif name.startswith(("chain_out_", "pt_out")):
            expected[name] = ("south", {"M5", "M7"})
        elif name.startswith("act_"):
            expected[name] = ("west", {SIDE_LAYER})
        else:
            expected[name] = ("east", {SIDE_LAYER})
    misplaced = []
    for name, (side, layers) in expected.items():
        actual, distance = pin_side(layout, signal[name])
        if actual != side or distance > 0.5 or signal[name]["layer"] not in layers:
            misplaced.append(f"{name} {actual} {signal[name]['layer']}")
    report.check(not misplaced, "pin sides and layers", "; ".join(misplaced[:5]))

    unmatched = []
    for name, pin in signal.items():
        if expected[name][0] != "north":
            continue
        twin = name.replace("chain_in_", "chain_out_").replace("pt_in", "pt_out")
        other = signal.get(twin)
        if other is None or abs(other["at"][0] - pin["at"][0]) > 1e-6 or other["layer"] != pin["layer"]:
            unmatched.append(name)
    report.check(not unmatched, "south pins at the x and layer of their north pins", " ".join(unmatched[:5]))

    check_pin_order(report, layout, signal, groups)

    # M4 on the west edge only where no SRAM stands in front. An SRAM that leaves the pin escape
    # strip free lets the wires climb over it, as the long-token cell's A0 and A1 do.
    shielded = [b for b in boxes.values() if b[0] - layout.core()[0] < PIN_ESCAPE - TOLERANCE]
    covered = [n for n, p in signal.items() if expected[n][0] == "west" and p["layer"] == "M4"
               and any(b[1] <= p["at"][1] <= b[3] for b in shielded)]
    report.check(not covered, "west M4 pins only where no SRAM stands in front", " ".join(covered[:5]))

    check_side_grid(report, layout, {n: p for n, p in signal.items() if expected[n][0] in ("west", "east")})


def pin_centre(pin):
    x, y = pin["at"]
    shape = pin["shape"]
    return x + (shape[0] + shape[2]) / 2, y + (shape[1] + shape[3]) / 2


def check_pin_order(report, layout, signal, groups):
    """Each pin on the edge and a layer of its group in the pin order, and inside the group's span."""
    listed = [port for group in groups for port in group["ports"]]
    twice = sorted({port for port in listed if listed.count(port) > 1}) if len(listed) != len(set(listed)) else []
    unlisted = sorted(set(signal) - set(listed))
    unknown = sorted(set(listed) - set(signal))
    report.check(not twice and not unlisted and not unknown, "pin order lists every port once",
                 "; ".join(part for part in (f"twice: {' '.join(twice[:5])}" if twice else "",
                                             f"not listed: {' '.join(unlisted[:5])}" if unlisted else "",
                                             f"not in the layout: {' '.join(unknown[:5])}" if unknown else "") if part))

    astray = []
    spans = set()
    for group in groups:
        if group["span"] != "north":
            spans.add((group["edge"], group["span"]))
        for port in group["ports"]:
            pin = signal.get(port)
            if pin is None:
                continue
            side, _ = pin_side(layout, pin)
            x, y = pin_centre(pin)
            at = x if group["edge"] in ("north", "south") else y
            if side != group["edge"] or pin["layer"] not in group["layers"]:
                astray.append(f"{port} {side} {pin['layer']}")
            elif group["span"] != "north" and not \
                    group["span"][0] - TOLERANCE <= at <= group["span"][1] + TOLERANCE:
                astray.append(f"{port} at {at:.3f} outside {group['span'][0]:.3f} to {group['span'][1]:.3f}")
    figure = ", ".join(f"{edge} {low:.3f} to {high:.3f}" for edge, (low, high) in sorted(spans))
    report.check(not astray, "pins on the edge, layers and span of their pin-order group",
                 "; ".join(astray[:5]), figure=figure)


def check_side_grid(report, layout, pins):
    """West and east pins on the horizontal track grid of their layer, and
    that grid the same in every instance of a stack at the die height."""
    grids = layout.tracks.get((SIDE_LAYER, "Y"), [])
    report.check(len(grids) == 1, f"one {SIDE_LAYER} track grid in y", f"{len(grids)} grids")
    if len(grids) != 1:
        return
    start, count, step = grids[0]
    units = layout.units

    off = []
    for name, pin in sorted(pins.items()):
        centre = round((pin["at"][1] + (pin["shape"][1] + pin["shape"][3]) / 2) * units)
        track, rest = divmod(centre - start, step)
        if pin["layer"] != SIDE_LAYER or rest != 0 or not 0 <= track < count:
            off.append(f"{name} at y {centre / units:.3f}")
    report.check(not off, f"{len(pins)} west and east pins on the {SIDE_LAYER} track grid",
                 f"{len(off)} off it, such as {'; '.join(off[:3])}")

    height = round((layout.die[3] - layout.die[1]) * units)
    tracks, rest = divmod(height, step)
    report.check(rest == 0 and count == tracks,
                 f"{SIDE_LAYER} grid repeats at the die height, {tracks} tracks of {step / units:.3f} um "
                 f"in {height / units:.3f} um",
                 f"{rest / units:.3f} um left over, {count} tracks in the DEF")


def master_of(layout, name):
    """Master of a component; a name that only a net mentions has none."""
    return layout.components.get(name, ("", None))[0]


def driver(layout, net_name, index):
    for inst, pin in layout.nets.get(net_name, []):
        if inst == "PIN":
            continue
        if pin in ("Y", "QN", "GCLK", "CON", "SN"):
            return inst, pin
    return None


def through_buffers(layout, index, inst, pin, depth=20):
    """Follow a net from a cell input back through buffers and inverters."""
    net = index.get((inst, pin))
    for _ in range(depth):
        if net is None:
            return None, None
        found = driver(layout, net, index)
        if found is None:
            return net, None
        cell, out = found
        master = master_of(layout, cell)
        if re.match(BUFFERS, master):
            net = index.get((cell, "A"))
            continue
        return net, found
    return net, None


def clock_root(layout, index, inst):
    net = index.get((inst, "CLK"))
    for _ in range(40):
        if net is None:
            return None
        ports = layout.net_ports.get(net, [])
        if ports:
            return ports[0]
        found = driver(layout, net, index)
        if found is None:
            return None
        cell, _ = found
        master = master_of(layout, cell)
        net = index.get((cell, "CLK")) if master.startswith("ICG") else index.get((cell, "A"))
    return None


def check_band(report, layout, index, band_depth, prefix):
    die_top = layout.die[3]
    strays = []
    depths = []
    count = 0
    for name, pin in layout.pins.items():
        if not name.startswith(("pt_out", "chain_out_")):
            continue
        net = index.get(("PIN", name))
        found = driver(layout, net, index) if net else None
        while found and re.match(BUFFERS, master_of(layout, found[0])):
            found = driver(layout, index.get((found[0], "A")), index)
        if found and name == "chain_out_valid" and not master_of(layout, found[0]).startswith("SDFH"):
            # The forwarded valid is gated by the core reset behind its register. The gate's other
            # input comes from a register of the reset tree, so only the chain's own register counts.
            gate = found[0]
            found = None
            for gate_pin in ("A", "B", "A1", "A2"):
                _, source = through_buffers(layout, index, gate, gate_pin)
                if source and source[0].startswith(prefix + "u_chain.") \
                        and master_of(layout, source[0]).startswith("SDFH"):
                    found = source
                    break
        if found is None or not master_of(layout, found[0]).startswith("SDFH"):
            strays.append(f"{name} (no register)")
            continue
        count += 1
        x, y, _ = layout.components[found[0]][1]
        depth = die_top - y
        depths.append(depth)
        if abs(depth - band_depth) > BAND_TOLERANCE or abs(x - pin["at"][0]) > 10.0:
            strays.append(f"{name} at {x:.1f}, {depth:.1f} um down")
    figure = f"{min(depths):.2f} to {max(depths):.2f} um below the north edge" if depths else ""
    report.check(count > 0 and not strays,
                 f"{count} chain and pass-through registers in the band {band_depth:.1f} +- {BAND_TOLERANCE:.0f} um "
                 "below the north edge, under their pins", "; ".join(strays[:5]), figure=figure)


def check_chains(report, layout, index, chain_file):
    chains = []
    with open(chain_file) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]),
                               "in": words[4], "out": words[5], "flops": []})
            else:
                chains[-1]["flops"].append(clean(words[0]))

    report.check(len(chains) == CHAIN_COUNT, f"{CHAIN_COUNT} scan chains", str(len(chains)))
    scan_flops = {n for n, (master, _) in layout.components.items() if master.startswith("SDFH")}
    listed = [f for chain in chains for f in chain["flops"]]
    report.check(len(listed) == len(set(listed)) and set(listed) == scan_flops,
                 "every scan flop on exactly one chain",
                 f"{len(listed)} entries for {len(set(listed))} flops, {len(scan_flops)} in the layout")

    divided = [c for c in chains if c["clock"] == "axi_clk"]
    report.check(len(divided) == 1, "one chain for the axi_clk flops")

    broken = []
    mixed = []
    for chain in chains:
        previous = ("PIN", chain["in"])
        for flop in chain["flops"]:
            net, source = through_buffers(layout, index, flop, "SI")
            pins = layout.nets.get(net, [])
            if previous[0] == "PIN":
                if ("PIN", previous[1]) not in pins:
                    broken.append(f"chain {chain['index']} start")
            elif source != previous:
                broken.append(f"chain {chain['index']} at {flop}")
                break
            previous = (flop, "QN")
            if clock_root(layout, index, flop) != chain["clock"]:
                mixed.append(f"{flop} on chain {chain['index']}")
        out_net = index.get(("PIN", chain["out"]))
        source = driver(layout, out_net, index) if out_net else None
        while source and re.match(BUFFERS, master_of(layout, source[0])):
            source = driver(layout, index.get((source[0], "A")), index)
        # The chain's last QN reaches scan_out through an AND with the scan enable
        if source and master_of(layout, source[0]).startswith("AND2"):
            gate = source[0]
            _, source = through_buffers(layout, index, gate, "A")
            # Only a loop bound: with its setup no longer timed in the layout, scan_en's tree
            # reached chain 8's gate through 20 to 30 buffers and inverters in run r8.
            enable_net, enable_driver = through_buffers(layout, index, gate, "B", depth=64)
            if enable_driver is not None or ("PIN", "scan_en") not in layout.nets.get(enable_net, []):
                broken.append(f"chain {chain['index']} output gate not on scan_en")
        if source != previous:
            broken.append(f"chain {chain['index']} end")
    report.check(not broken, "chains connected in the layout as listed", "; ".join(broken[:5]))
    report.check(not mixed, "no chain crosses clocks", "; ".join(mixed[:5]))


# Spare groups by region, the units whose cells make each region, and the clocks of each
# group's flops (Oise-MXU specification, section Spare cells)
SPARE_REGIONS = {
    "act_path": (4, ("u_act_in", "u_act_buf", "u_quant"), ["clk", "clk"]),
    "mac_columns": (4, ("gen_column",), ["clk", "clk"]),
    "rescaler": (2, ("u_rescale", "u_recip"), ["clk", "clk"]),
    "result_port": (2, ("u_result_out",), ["clk", "clk"]),
    "axi_slave": (2, ("u_axi_regs",), ["axi_clk", "axi_clk", "axi_clk", "clk"]),
    "control": (2, ("u_ctrl",), ["clk", "clk"]),
}
SPARE_GATES = {"inv": 3, "nand2": 2, "nor2": 2, "and2": 2, "or2": 1, "aoi21": 1, "oai21": 1, "ao22": 1,
               "buf": 1, "delay": 1}
SPARE_REACH = 10.0
SPARE_NEIGHBOURS = 10


def check_spares(report, layout, index, prefix):
    groups = defaultdict(lambda: defaultdict(list))
    for name, (master, place) in layout.components.items():
        found = re.fullmatch(r"spare_([a-z_]+)_(\d+)_([a-z0-9]+)_(\d+)", name)
        if found:
            region, group, kind = found.group(1), int(found.group(2)), found.group(3)
            groups[(region, group)][kind].append(name)

    counts = defaultdict(int)
    for region, _ in groups:
        counts[region] += 1
    wrong = [f"{region} {counts[region]} for {expected}" for region, (expected, _, _) in SPARE_REGIONS.items()
             if counts[region] != expected]
    wrong += [f"unknown region {region}" for region in counts if region not in SPARE_REGIONS]
    report.check(not wrong, f"{sum(n for n, _, _ in SPARE_REGIONS.values())} spare groups by region",
                 "; ".join(wrong) or ", ".join(f"{r} {counts[r]}" for r in SPARE_REGIONS))

    short = []
    for (region, group), kinds in sorted(groups.items()):
        want = dict(SPARE_GATES, flop=len(SPARE_REGIONS.get(region, (0, (), []))[2]))
        for kind, count in want.items():
            if len(kinds.get(kind, [])) != count:
                short.append(f"{region}_{group} has {len(kinds.get(kind, []))} {kind} for {count}")
    report.check(not short, "each spare group holds its mix", "; ".join(short[:5]))

    strays = []
    for (region, group), kinds in sorted(groups.items()):
        if region not in SPARE_REGIONS:
            continue
        prefixes = tuple(prefix + unit for unit in SPARE_REGIONS[region][1])
        points = [place[:2] for name, (master, place) in layout.components.items()
                  if place and name.startswith(prefixes)]
        for kind, names in kinds.items():
            for name in names:
                x, y = layout.components[name][1][:2]
                near = sum(1 for px, py in points if abs(px - x) <= SPARE_REACH and abs(py - y) <= SPARE_REACH)
                if near < SPARE_NEIGHBOURS:
                    strays.append(f"{name} at ({x:.1f}, {y:.1f}) with {near} cells of {region} near")
    report.check(not strays, f"spare cells among at least {SPARE_NEIGHBOURS} cells of their region within {SPARE_REACH:.0f} um", "; ".join(strays[:5]))

    loose = []
    clocks = []
    ties = {net for net, connections in layout.nets.items()
            if any(inst != "PIN" and master_of(layout, inst).startswith("TIELO") and pin == "L"
                   for inst, pin in connections)}
    inputs = defaultdict(list)
    for inst, pin in index:
        if pin != "Y":
            inputs[inst].append(pin)
    for (region, group), kinds in sorted(groups.items()):
        for kind, names in kinds.items():
            if kind == "tie":
                continue
            for name in names:
                tied = ["D"] if kind == "flop" else inputs[name]
                loose += [f"{name}/{pin}" for pin in tied if index.get((name, pin)) not in ties]
        want = SPARE_REGIONS.get(region, (0, (), []))[2]
        found = sorted(clock_root(layout, index, name) or "none" for name in kinds.get("flop", []))
        if found != sorted(want):
            clocks.append(f"{region}_{group}: {', '.join(found)}")
    report.check(not loose, "spare inputs tied low", "; ".join(loose[:5]))
    report.check(not clocks, "spare flops on their clocks", "; ".join(clocks[:5]))


def check_settings(report, layout, flow_dir):
    tops = {}
    for path in sorted(glob.glob(f"{flow_dir}/**/*.tcl", recursive=True)):
        with open(path) as script:
            for line in script:
                match = re.match(r"\s*set_routing_layers\s.*-signal\s+M(\d+)-M(\d+)", line)
                if match:
                    tops[path] = max(tops.get(path, 0), int(match.group(2)))
    high = sorted(f"{path} M{top}" for path, top in tops.items() if top > TOP_SIGNAL_LAYER)
    report.check(tops and not high and max(tops.values()) == TOP_SIGNAL_LAYER, "the flow routes signals up to M7",
                 "; ".join(high) if tops else "no set_routing_layers found", figure=f"{len(tops)} scripts")
    high = [layer for layer in layout.wire_layers if re.fullmatch(r"M(\d+)", layer) and int(layer[1:]) > TOP_SIGNAL_LAYER]
    report.check(not high, "no signal wire above M7", " ".join(sorted(high)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", required=True, choices=sorted(OUTLINES))
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEF files")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitching")
    parser.add_argument("--flow-dir", required=True, help="folder of the layout scripts")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="the outline's die in um")
    parser.add_argument("--pin-order", required=True, help="the outline's pin order file")
    parser.add_argument("--utilization-pct", type=float, required=True,
                        help="the outline's starting utilization of cells and SRAMs over the core")
    parser.add_argument("--utilization-tolerance", type=float, required=True, help="in points")
    parser.add_argument("--band-depth", type=float, required=True,
                        help="depth of the register band's centre below the north edge in um")
    args = parser.parse_args()

    outline = OUTLINES[args.outline]
    macros = read_lef_macros(args.lef)
    plan = Def(args.floorplan_def)
    layout = Def(args.placed_def)
    missing = sorted({m for d in (plan, layout) for m, _ in d.components.values()} - set(macros))
    if missing:
        print(f"FAIL no LEF for {', '.join(missing[:5])}")
        return 1
    try:
        groups = read_pin_order(args.pin_order)
    except (Unreadable, OSError) as error:
        print(f"FAIL pin order read: {args.pin_order}: {error}")
        return 1

    index = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            index[connection] = net

    report = Report()
    check_outline(report, plan, macros, args.die, args.utilization_pct, args.utilization_tolerance)
    boxes = check_macros(report, layout, macros, outline)
    if boxes:
        check_keepouts(report, layout, macros, boxes, outline)
    check_pins(report, layout, boxes, groups, outline)
    check_band(report, layout, index, args.band_depth, outline.prefix)
    check_chains(report, layout, index, args.chains)
    check_spares(report, layout, index, outline.prefix)
    check_settings(report, layout, args.flow_dir)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
