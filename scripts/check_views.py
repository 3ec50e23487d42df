#!/usr/bin/env python3
"""Hold the hand-off views of the block to each other and to its frozen outline."""

import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

PIN_LAYERS = ("M4", "M5", "M6", "M7")
ROUTING_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.0005
ABUTTED = (("chain_in_", "chain_out_"), ("pt_in", "pt_out"))


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, label, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {label}")
        else:
            self.failed += 1
            print(f"FAIL {label}{': ' + detail if detail else ''}")


def bit_name(base, index):
    return base if index is None else f"{base}[{index}]"


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def listing(names, count=4):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# LEF

def read_lef(path, block):
    tokens = re.sub(r"#[^\n]*", " ", Path(path).read_text()).split()
    lef = {"size": None, "pins": {}, "obstructions": {}}
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def shapes(owner, stop):
        """LAYER and RECT statements up to END, into owner[layer]."""
        nonlocal position
        layer = None
        while tokens[position] != "END":
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
                owner.setdefault(layer, [])
            elif words[0] == "RECT" and layer and len(words) == 5:
                owner[layer].append(tuple(float(w) for w in words[1:]))
            else:
                raise Unreadable(f"{stop}: cannot read '{' '.join(words)}'")
        position += 1

    found = False
    try:
        while position < len(tokens):
            word = tokens[position]
            if word == "MACRO":
                name = tokens[position + 1]
                position += 2
                if name != block:
                    raise Unreadable(f"macro {name}, expected {block}")
                found = True
                while not (tokens[position] == "END" and tokens[position + 1] == name):
                    word = tokens[position]
                    if word == "PIN":
                        pin_name = tokens[position + 1]
                        position += 2
                        pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
                        while not (tokens[position] == "END" and tokens[position + 1] == pin_name):
                            if tokens[position] == "PORT":
                                position += 1
                                shapes(pin["shapes"], f"pin {pin_name}")
                                continue
                            words = statement()
                            if words[0] == "DIRECTION":
                                pin["direction"] = words[1]
                            elif words[0] == "USE":
                                pin["use"] = words[1]
                            elif words[0] not in ("SHAPE", "ANTENNADIFFAREA", "ANTENNAGATEAREA",
                                                  "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
                                raise Unreadable(f"pin {pin_name}: cannot read '{' '.join(words)}'")
                        position += 2
                        lef["pins"][pin_name] = pin
                    elif word == "OBS":
                        position += 1
                        shapes(lef["obstructions"], "OBS")
                    else:
                        words = statement()
                        if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                            lef["size"] = (float(words[1]), float(words[3]))
                        elif words[0] not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                            raise Unreadable(f"macro {name}: cannot read '{' '.join(words)}'")
                position += 2
            elif word == "UNITS":
                position = tokens.index("END", position) + 2
            elif word == "END" and tokens[position + 1] == "LIBRARY":
                position += 2
            elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                statement()
            else:
                raise Unreadable(f"cannot read '{' '.join(tokens[position:position + 4])}'")
    except (IndexError, ValueError) as error:
        raise Unreadable(f"cut short or malformed near token {position}: {error}")
    if not found:
        raise Unreadable(f"no MACRO {block}")
    return lef


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    \s*(?:
      (?P<group>[A-Za-z_][\w.]*)\s*\((?P<group_args>[^()]*)\)\s*\{
    | (?P<close>\})
    | (?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;
    | (?P<complex>[A-Za-z_][\w.]*)\s*\((?:"[^"]*"|[^()"])*\)\s*;?
    )""", re.X | re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S).replace("\\\n", "  ")
    root = Group("file", "")
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"line {line}: cannot read '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group("group"):
            group = Group(match.group("group"), match.group("group_args").strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise Unreadable(f"line {text.count(chr(10), 0, position) + 1}: a brace closes nothing")
            stack.pop()
        elif match.group("simple"):
            stack[-1].attributes[match.group("simple")] = match.group("value").strip('"')
    if len(stack) != 1:
        raise Unreadable(f"{len(stack) - 1} groups are not closed")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Unreadable(f"{len(libraries)} library groups")
    return libraries[0]


def liberty_ports(library, block):
    """Bit-level ports, bus ranges and supply pins of the block's cell."""
    cells = [cell for cell in library.find("cell") if cell.args == block]
    if len(cells) != 1:
        raise Unreadable(f"{len(cells)} cells named {block}")
    cell = cells[0]
    types = {}
    for group in library.find("type"):
        try:
            types[group.args] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
        except (KeyError, ValueError):
            raise Unreadable(f"type {group.args} has no bit range")
    ports = {}
    buses = {}
    for pin in cell.find("pin"):
        ports[pin.args] = pin.attributes.get("direction")
    for bus in cell.find("bus"):
        kind = bus.attributes.get("bus_type")
        if kind not in types:
            raise Unreadable(f"bus {bus.args} has an unknown type {kind}")
        buses[bus.args] = types[kind]
        for pin in bus.find("pin"):
            ports[pin.args] = pin.attributes.get("direction", bus.attributes.get("direction"))
    supplies = {pin.args for pin in cell.find("pg_pin")}
    return ports, buses, supplies


# Netlist

def read_netlist(path, block):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    header = re.search(r"\bmodule\s+(\S+)\s*\(([^;]*)\)\s*;", text)
    if not header:
        raise Unreadable("no module header")
    if header.group(1) != block:
        raise Unreadable(f"first module is {header.group(1)}, expected {block}")
    listed = [name.strip() for name in header.group(2).split(",") if name.strip()]
    body = text[header.end():text.index("endmodule", header.end())]
    ports = {}
    buses = {}
    declared = set()
    declarations = re.compile(r"^\s*(input|output|inout)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
    for match in declarations.finditer(body):
        direction, msb, lsb, names = match.groups()
        for name in (n.strip() for n in names.split(",")):
            declared.add(name)
            if msb is None:
                ports[name] = direction
                continue
            buses[name] = (int(msb), int(lsb))
            step = 1 if int(lsb) >= int(msb) else -1
            for index in range(int(msb), int(lsb) + step, step):
                ports[bit_name(name, index)] = direction
    missing = [name for name in listed if name not in declared]
    if missing:
        raise Unreadable(f"ports without a declaration: {listing(missing)}")
    return ports, buses


# Pin order and pin positions

def expand(token):
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+):(\d+)\])?", token)
    if not match:
        raise Unreadable(f"cannot read the port entry {token}")
    base, first, last = match.groups()
    if first is None:
        return [base]
    first, last = int(first), int(last)
    step = 1 if last >= first else -1
    return [bit_name(base, index) for index in range(first, last + step, step)]


def read_pin_order(path):
    groups = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 4 or words[0] not in ("north", "south", "west", "east"):
            raise Unreadable(f"line {number}: cannot read '{line.strip()}'")
        edge, span, layers = words[:3]
        if span != "north":
            match = re.fullmatch(r"([0-9.]+)\.\.([0-9.]+)", span)
            if not match:
                raise Unreadable(f"line {number}: cannot read the span {span}")
            span = (float(match.group(1)), float(match.group(2)))
        ports = [name for token in words[3:] for name in expand(token)]
        groups.append({"edge": edge, "span": span, "layers": layers.split(","), "ports": ports, "line": number})
    if not groups:
        raise Unreadable("no groups")
    return groups


def read_positions(path):
    positions = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or words[0] not in ("north", "south", "west", "east"):
            raise Unreadable(f"line {number}: cannot read '{line.strip()}'")
        try:
            positions[words[3]] = (words[0], words[1], float(words[2]))
        except ValueError:
            raise Unreadable(f"line {number}: cannot read the position {words[2]}")
    if not positions:
        raise Unreadable("no pins")
    return positions


# Scan description

def read_scandef(path, block):
    """Scan ports at the start and stop of each chain of a ScanDEF file."""
    tokens = re.sub(r"#[^\n]*", " ", Path(path).read_text()).split()
    design = tokens[tokens.index("DESIGN") + 1] if "DESIGN" in tokens else None
    if design != block:
        raise Unreadable(f"design {design}, expected {block}")
    try:
        start = tokens.index("SCANCHAINS")
        end = tokens.index("END", start)
        chains = []
        for position in range(start + 3, end):
            if tokens[position] == "-":
                chains.append({"name": tokens[position + 1]})
            elif tokens[position] in ("START", "STOP") and tokens[position - 1] == "+":
                if not chains or tokens[position + 1] != "PIN":
                    raise Unreadable(f"a {tokens[position]} that is not a pin, near token {position}")
                chains[-1][tokens[position]] = tokens[position + 2]
    except (ValueError, IndexError):
        raise Unreadable("no complete SCANCHAINS section")
    if str(len(chains)) != tokens[start + 1]:
        raise Unreadable(f"SCANCHAINS {tokens[start + 1]} with {len(chains)} chains listed")
    for chain in chains:
        if "START" not in chain or "STOP" not in chain:
            raise Unreadable(f"chain {chain['name']} has no START or STOP pin")
    return chains


# GDS

def read_gds(path, tech, block):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise Unreadable(f"no klayout module in this Python: {error}")
    layer_map = re.search(r"DIEAREA\s*:\s*(\d+)/(\d+)", Path(tech).read_text())
    if not layer_map:
        raise Unreadable(f"no DIEAREA layer in {tech}")
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != block:
        raise Unreadable(f"top cells {[cell.name for cell in tops]}, expected only {block}")
    top = tops[0]
    outline_layer = layout.find_layer(int(layer_map.group(1)), int(layer_map.group(2)))
    if outline_layer is None:
        raise Unreadable(f"no shapes on the outline layer {layer_map.group(1)}/{layer_map.group(2)}")
    outline = [shape.dbox for shape in top.shapes(outline_layer).each() if shape.is_box() or shape.is_polygon()]
    everything = top.dbbox()
    return [(box.left, box.bottom, box.right, box.top) for box in outline], \
        (everything.left, everything.bottom, everything.right, everything.top)


# Checks

def pin_box(pin):
    """Layer and box of a pin with shapes on one layer."""
    layers = [(layer, rects) for layer, rects in pin["shapes"].items() if rects]
    if len(layers) != 1:
        return None, None
    layer, rects = layers[0]
    return layer, (min(r[0] for r in rects), min(r[1] for r in rects),
                   max(r[2] for r in rects), max(r[3] for r in rects))


def pin_edge(box, size):
    width, height = size
    if abs(box[3] - height) < TOLERANCE:
        return "north", (box[0] + box[2]) / 2
    if abs(box[1]) < TOLERANCE:
        return "south", (box[0] + box[2]) / 2
    if abs(box[0]) < TOLERANCE:
        return "west", (box[1] + box[3]) / 2
    if abs(box[2] - width) < TOLERANCE:
        return "east", (box[1] + box[3]) / 2
    return None, None


def compare_ports(report, views, reference_name):
    reference = views[reference_name]["ports"]
    for name, view in views.items():
        if name == reference_name:
            continue
        ports = view["ports"]
        missing = set(reference) - set(ports)
        extra = set(ports) - set(reference)
        detail = "; ".join(part for part in (
            f"{len(missing)} missing ({listing(missing)})" if missing else "",
            f"{len(extra)} not in the {reference_name} ({listing(extra)})" if extra else "") if part)
        report.check(not missing and not extra, f"ports of the {name} match the {reference_name}", detail)

        if view.get("directions"):
            wrong = [f"{port} {ports[port]}" for port in set(ports) & set(reference)
                     if ports[port] != reference[port]]
            report.check(not wrong, f"directions of the {name} match the {reference_name}", listing(wrong))


def compare_buses(report, views, reference_name):
    reference = views[reference_name]["buses"]
    for name, view in views.items():
        if name == reference_name:
            continue
        buses = view["buses"]
        wrong = []
        for base in set(reference) | set(buses):
            if base not in buses or base not in reference:
                wrong.append(f"{base} only in the {name if base in buses else reference_name}")
                continue
            ours, theirs = buses[base], reference[base]
            ordered = view.get("ordered", True)
            if (ours if ordered else tuple(sorted(ours))) != (theirs if ordered else tuple(sorted(theirs))):
                wrong.append(f"{base} {ours[0]}:{ours[1]} against {theirs[0]}:{theirs[1]}")
        report.check(not wrong, f"bus widths of the {name} match the {reference_name}", listing(wrong))


def bit_ranges(ports):
    """Bus ranges (high, low) from bit-level names; a bus with a gap is kept as found."""
    indices = {}
    for name in ports:
        base, index = split_bit(name)
        if index is not None:
            indices.setdefault(base, []).append(index)
    ranges = {}
    for base, found in indices.items():
        high, low = max(found), min(found)
        ranges[base] = (high, low) if len(set(found)) == high - low + 1 else (high, -1)
    return ranges


def check_lef(report, lef, die):
    size = lef["size"]
    report.check(size is not None and abs(size[0] - die[0]) < TOLERANCE and abs(size[1] - die[1]) < TOLERANCE,
                 f"LEF size is the frozen die {die[0]:.3f} x {die[1]:.3f} um",
                 f"{size[0]:.3f} x {size[1]:.3f} um" if size else "no SIZE")
    signal = {n: p for n, p in lef["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    wrong = []
    for name, pin in signal.items():
        layer, box = pin_box(pin)
        if layer not in PIN_LAYERS or pin_edge(box, size or die)[0] is None:
            wrong.append(f"{name} {layer}")
    report.check(not wrong, "every LEF signal pin has one shape on M4 to M7 at the die edge", listing(wrong))

    supplies = []
    for name, use in SUPPLY_PINS.items():
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use or not any(pin["shapes"].values()):
            supplies.append(name)
    report.check(not supplies, "LEF supply pins VDD and VSS with shapes", listing(supplies))

    bare = [layer for layer in ROUTING_LAYERS if not lef["obstructions"].get(layer)]
    report.check(not bare, "LEF obstructions on M1 to M7", "none on " + listing(bare) if bare else "")


def check_abutment(report, lef, die):
    signal = {n: p for n, p in lef["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    pairs = 0
    wrong = []
    for name, pin in signal.items():
        prefix = next((pair for pair in ABUTTED if name.startswith(pair[0])), None)
        if prefix is None:
            continue
        pairs += 1
        twin = prefix[1] + name[len(prefix[0]):]
        layer, box = pin_box(pin)
        if twin not in signal:
            wrong.append(f"{name} has no {twin}")
            continue
        twin_layer, twin_box = pin_box(signal[twin])
        if box is None or twin_box is None:
            wrong.append(f"{name} or {twin} has no single shape")
        elif pin_edge(box, die)[0] != "north" or pin_edge(twin_box, die)[0] != "south":
            wrong.append(f"{name} not north or {twin} not south")
        elif layer != twin_layer or abs(box[0] - twin_box[0]) > TOLERANCE or abs(box[2] - twin_box[2]) > TOLERANCE:
            wrong.append(f"{name} {layer} x {box[0]:.3f} against {twin} {twin_layer} x {twin_box[0]:.3f}")
    report.check(pairs > 0 and not wrong, f"{pairs} north and south pin pairs at matched x and layer in the LEF",
                 listing(wrong, 3) if wrong else "no pairs")


def check_pin_order(report, groups, lef, die):
    signal = {n: p for n, p in lef["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    astray = []
    disorder = []
    spans = {}
    for group in groups:
        spans.setdefault((group["edge"], group["span"]), []).extend(group["ports"])
        for port in group["ports"]:
            if port not in signal:
                continue
            layer, box = pin_box(signal[port])
            edge, at = pin_edge(box, die) if box else (None, None)
            if edge != group["edge"] or layer not in group["layers"]:
                astray.append(f"{port} {edge} {layer}")
            elif group["span"] != "north" and not group["span"][0] - TOLERANCE <= at <= group["span"][1] + TOLERANCE:
                astray.append(f"{port} at {at:.3f} outside {group['span'][0]:.3f} to {group['span'][1]:.3f}")
    report.check(not astray, "every pin on the edge, layers and span of its pin-order group", listing(astray, 3))

    # Pins of a span rise in the listed order on each of its layers
    for (edge, span), ports in spans.items():
        last = {}
        for port in ports:
            if port not in signal:
                continue
            layer, box = pin_box(signal[port])
            at = pin_edge(box, die)[1] if box else None
            if at is None:
                continue
            if layer in last and at <= last[layer][1]:
                disorder.append(f"{port} at {at:.3f} after {last[layer][0]} at {last[layer][1]:.3f}")
            last[layer] = (port, at)
    report.check(not disorder, "pins follow the pin order along each edge and layer", listing(disorder, 3))


def check_positions(report, positions, lef, die):
    signal = {n: p for n, p in lef["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    wrong = []
    for port, (edge, layer, at) in positions.items():
        if port not in signal:
            wrong.append(f"{port} not in the LEF")
            continue
        lef_layer, box = pin_box(signal[port])
        lef_edge, lef_at = pin_edge(box, die) if box else (None, None)
        if (edge, layer) != (lef_edge, lef_layer) or lef_at is None or abs(at - lef_at) > TOLERANCE:
            wrong.append(f"{port} {edge} {layer} {at:.3f} against {lef_edge} {lef_layer} {lef_at}")
    missing = set(signal) - set(positions)
    report.check(not wrong and not missing, f"{len(positions)} pin positions match the LEF",
                 "; ".join(filter(None, (listing(wrong, 3), f"not listed: {listing(missing)}" if missing else ""))))


def check_gds(report, gds, die):
    outline, extent = gds
    full = (0.0, 0.0, die[0], die[1])
    report.check(len(outline) == 1 and all(abs(a - b) < TOLERANCE for a, b in zip(outline[0], full)),
                 f"GDS outline is the frozen die {die[0]:.3f} x {die[1]:.3f} um",
                 f"outline shapes {outline}")
    inside = extent[0] >= -TOLERANCE and extent[1] >= -TOLERANCE and \
        extent[2] <= die[0] + TOLERANCE and extent[3] <= die[1] + TOLERANCE
    report.check(inside, "GDS shapes within the outline", f"extent {extent}")


def check_scan_ports(report, chains, ports):
    wrong = []
    for side, base, direction in (("START", "scan_in", "input"), ("STOP", "scan_out", "output")):
        bits = {port for port, found in ports.items() if split_bit(port)[0] == base and found == direction}
        used = [chain[side] for chain in chains]
        wrong += [f"{port} not a {base} port of the netlist" for port in set(used) - bits]
        wrong += [f"{port} {used.count(port)} times" for port in bits if used.count(port) != 1]
    report.check(bool(chains) and not wrong,
                 f"{len(chains)} scan chains of the ScanDEF start and stop on the netlist's scan ports, each once",
                 listing(wrong, 3))


def check_manifest(report, manifest, files):
    try:
        with open(manifest, newline="") as text:
            rows = list(csv.DictReader(text))
    except OSError as error:
        report.check(False, "manifest read", str(error))
        return
    columns = {"file", "bytes", "sha256", "run", "commit"}
    if not rows or not columns <= set(rows[0]):
        report.check(False, "manifest read", f"expected the columns {', '.join(sorted(columns))}")
        return
    listed = {row["file"]: row for row in rows}
    wrong = [name for name in (p.name for p in files) if name not in listed]
    for name, row in listed.items():
        path = Path(manifest).parent / name
        if not path.is_file():
            wrong.append(f"{name} listed but missing")
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        if str(path.stat().st_size) != row["bytes"] or digest.hexdigest() != row["sha256"]:
            wrong.append(f"{name} differs from its entry")
        if not row["run"] or not row["commit"]:
            wrong.append(f"{name} has no run or commit")
    runs = {(row["run"], row["commit"]) for row in rows}
    report.check(not wrong, f"manifest lists every view with its size and SHA-256 ({len(rows)} files, run "
                 f"{', '.join(f'{run} at {commit}' for run, commit in sorted(runs))})", listing(wrong, 3))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views-dir", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the outline layer")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    folder = Path(args.views_dir)
    block = args.block
    die = tuple(args.die)
    files = {
        "LEF": folder / f"{block}.lef",
        "netlist": folder / f"{block}.v",
        "pin order": folder / "pin_order.txt",
        "pin positions": folder / "pin_positions.txt",
        "GDS": folder / f"{block}.gds",
        "ScanDEF": folder / f"{block}.scandef",
    }
    for corner in args.corners:
        files[f"{corner.upper()} Liberty"] = folder / f"{block}_{corner}.lib"
    others = [folder / f"{block}_{corner}.spef" for corner in args.corners] + \
        [folder / f"{block}_{mode}.sdc" for mode in args.modes]

    report = Report()
    absent = [str(path) for path in list(files.values()) + others if not path.is_file() or path.stat().st_size == 0]
    report.check(not absent, f"{len(files) + len(others)} view files present", listing(absent, 3))

    readers = {
        "LEF": lambda path: read_lef(path, block),
        "netlist": lambda path: read_netlist(path, block),
        "pin order": read_pin_order,
        "pin positions": read_positions,
        "GDS": lambda path: read_gds(path, args.tech, block),
        "ScanDEF": lambda path: read_scandef(path, block),
    }
    parsed = {}
    for name, path in files.items():
        if str(path) in absent:
            continue
        reader = readers.get(name, read_liberty)
        try:
            parsed[name] = reader(path)
        except (Unreadable, OSError, UnicodeDecodeError) as error:
            report.check(False, f"{name} read", f"{path}: {error}")
            continue
        report.check(True, f"{name} read")

    views = {}
    if "netlist" in parsed:
        ports, buses = parsed["netlist"]
        views["netlist"] = {"ports": ports, "buses": buses, "directions": True}
    if "LEF" in parsed:
        lef = parsed["LEF"]
        ports = {n: p["direction"].lower() if p["direction"] else None
                 for n, p in lef["pins"].items() if p["use"] not in ("POWER", "GROUND")}
        views["LEF"] = {"ports": ports, "buses": bit_ranges(ports), "directions": True, "ordered": False}
    for corner in args.corners:
        name = f"{corner.upper()} Liberty"
        if name not in parsed:
            continue
        try:
            ports, buses, supplies = liberty_ports(parsed[name], block)
        except Unreadable as error:
            report.check(False, f"{name} cell {block}", str(error))
            continue
        views[name] = {"ports": ports, "buses": buses, "directions": True}
        report.check(set(SUPPLY_PINS) <= supplies, f"{name} supply pins VDD and VSS", listing(supplies))
        found = bit_ranges(ports)
        gaps = [base for base in buses if found.get(base, (0, 0))[1] < 0 or base not in found]
        report.check(not gaps, f"{name} buses have all their bits", listing(gaps))
    if "pin order" in parsed:
        listed = [port for group in parsed["pin order"] for port in group["ports"]]
        twice = {port for port in listed if listed.count(port) > 1} if len(listed) != len(set(listed)) else set()
        report.check(not twice, "pin order lists each port once", listing(twice))
        ports = {port: None for port in listed}
        views["pin order"] = {"ports": ports, "buses": bit_ranges(ports), "ordered": False}

    if "netlist" in views:
        compare_ports(report, views, "netlist")
        compare_buses(report, views, "netlist")
    else:
        report.check(False, "ports compared", "no readable netlist to compare with")

    if "LEF" in parsed:
        check_lef(report, parsed["LEF"], die)
        check_abutment(report, parsed["LEF"], die)
        if "pin order" in parsed:
            check_pin_order(report, parsed["pin order"], parsed["LEF"], die)
        if "pin positions" in parsed:
            check_positions(report, parsed["pin positions"], parsed["LEF"], die)
    if "GDS" in parsed:
        check_gds(report, parsed["GDS"], die)
    if "ScanDEF" in parsed and "netlist" in views:
        check_scan_ports(report, parsed["ScanDEF"], views["netlist"]["ports"])

    check_manifest(report, folder / "manifest.csv", list(files.values()) + others)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
