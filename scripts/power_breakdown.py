#!/usr/bin/env python3
"""Power of a signed-off block by cell class and by unit, each cell in the unit of the registers it drives."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

# Units by the name prefix of their registers
UNITS = ["u_act_in", "u_act_buf", "u_quant", "u_recip"] + [f"gen_column[{index}]" for index in range(8)] \
    + ["u_weight_buf", "u_rescale", "u_result_out", "u_axi_regs", "u_ctrl", "band"]
UNIT_PREFIX = re.compile(r"^(u_act_in|u_act_buf|u_quant|u_recip|gen_column\[[0-7]\]|u_weight_buf|u_rescale|u_result_out"
                         r"|u_axi_regs|u_ctrl|u_chain|u_passthru)[._]")
# The long-token cell's units stand under its u_core level, and cells that the layout names after
# a net start with u_core_
CORE_LEVEL = re.compile(r"^u_core[._]")
NO_UNIT = "none"
UNIT_ORDER = {name: index for index, name in enumerate(UNITS)}
UNIT_ORDER[NO_UNIT] = len(UNITS)

BUFFER_OR_INVERTER = re.compile(r"^(BUF|INV|CKINV|HB)")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_GATE = re.compile(r"^ICG")
SPARE = re.compile(r"^spare_")
DELAY_CLASSES = ["scan", "sram", "crossing", "band", "port", "functional", "unreached"]
POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"]

# Rows of the class table, and the column of the unit table that each falls in
LOGIC_CLASSES = (["clock tree buffers", "clock gates", "flops, gated", "flops, ungated"]
                 + [f"delay cells, {name}" for name in DELAY_CLASSES]
                 + ["port buffers", "datapath", "spare cells and ties"])
SRAM_CLASS = "SRAM macros, Liberty"
SRAM_ADDED = "SRAM macros, added"
PHYSICAL_CLASS = "physical-only"
UNIT_COLUMNS = ["clock", "flops gated", "flops ungated", "delay", "port buf", "datapath", "spare", "SRAM", "total"]


def unit_column(name):
    if name in ("clock tree buffers", "clock gates"):
        return "clock"
    if name.startswith("delay cells"):
        return "delay"
    return {"flops, gated": "flops gated", "flops, ungated": "flops ungated", "port buffers": "port buf",
            "datapath": "datapath", "spare cells and ties": "spare", SRAM_CLASS: "SRAM", SRAM_ADDED: "SRAM"}[name]


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


def open_input(path, what):
    try:
        return open(path)
    except OSError as error:
        raise Failure(f"cannot read the {what} {path}: {error.strerror}")


def read_lefs(paths):
    """Per master: LEF class, and per pin its direction and use."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open_input(path, "LEF") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master = {"class": "", "pins": {}}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = {"direction": "", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) >= 2:
                    pin = None
    for master in masters.values():
        master["signal_pins"] = [name for name, pin in master["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    return masters


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Database units, components (master, x, y), port directions and the connections of every net."""
    units = None
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = ""
    net_name = None
    net_pins = None
    reading = False
    with open_input(path, "DEF") as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if line.startswith("END "):
                if section == "NETS" and net_name is not None:
                    nets[net_name] = net_pins
                section = None
                statement = ""
                continue

            if section == "COMPONENTS":
                statement += line
                if ";" not in line:
                    continue
                match = COMPONENT.match(statement)
                if not match:
                    raise Failure(f"unparsed component in {path}: {statement.strip()[:120]}")
                x = int(match[3]) if match[3] is not None else None
                y = int(match[4]) if match[4] is not None else None
                components[unescape(match[1])] = (match[2], x, y)
                statement = ""
            elif section == "PINS":
                statement += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
                use = re.search(r"\+\s+USE\s+(\S+)", statement)
                if not match:
                    raise Failure(f"unparsed pin in {path}: {statement.strip()[:120]}")
                if not use or use[1] not in ("POWER", "GROUND"):
                    ports[unescape(match[1])] = direction[1] if direction else ""
                statement = ""
            else:
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    if net_name is not None:
                        nets[net_name] = net_pins
                    words = stripped.split(None, 2)
                    net_name = unescape(words[1])
                    net_pins = []
                    rest = words[2] if len(words) > 2 else ""
                    reading = True
                elif not reading:
                    continue
                else:
                    rest = line
                # Connections stand before the first '+', and wires after it
                plus = rest.find("+")
                if plus >= 0:
                    rest = rest[:plus]
                    reading = False
                if ";" in rest:
                    rest = rest[:rest.index(";")]
                    reading = False
                for instance, pin in CONNECTION.findall(rest):
                    net_pins.append((unescape(instance), unescape(pin)))
    if units is None:
        raise Failure(f"no UNITS DISTANCE MICRONS line in {path}")
    if not components:
        raise Failure(f"no COMPONENTS section in {path}")
    if not nets:
        raise Failure(f"no NETS section in {path}")
    return units, components, ports, nets


def read_power(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open_input(path, "power table") as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise Failure(f"{path} does not start with the header {' '.join(header)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                raise Failure(f"unparsed line {number} of {path}: {line.strip()[:120]}")
            if fields[0] in rows:
                raise Failure(f"{path} lists {fields[0]} twice")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 + 1e-6 * abs(total):
                raise Failure(f"line {number} of {path}: {fields[0]} has a total of {total:.6f} mW, but its parts "
                              f"sum to {internal + switching + leakage:.6f} mW")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Failure(f"{path} has no instances")
    return rows


def read_delay_cells(path):
    cells = {}
    with open_input(path, "delay-cell table") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in ("cell", "class", "port_buffer"):
            if column not in header:
                raise Failure(f"{path} has no column {column}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"unparsed line {number} of {path}: {line.strip()[:120]}")
            row = dict(zip(header, fields))
            if row["class"] not in DELAY_CLASSES:
                raise Failure(f"line {number} of {path}: unknown delay class {row['class']}")
            cells[row["cell"]] = (row["class"], row["port_buffer"] == "1")
    if not cells:
        raise Failure(f"{path} lists no delay cells")
    return cells


def read_figures(path):
    with open_input(path, "sign-off report") as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure(f"{path} is not JSON: {error}")
    figures = report.get("figures") or {}
    absent = [key for key in POWER_FIGURES if not isinstance(figures.get(key), (int, float))]
    if absent:
        raise Failure(f"{path} has no figure {', '.join(absent)}; the power check did not run")
    keys = [key for key in figures if key.endswith("_mw") or key.startswith("workload_")]
    return report.get("name", "?"), {key: figures[key] for key in keys}


def lef_pin(masters, master, pin):
    return masters.get(master, {}).get("pins", {}).get(pin)


def trace_clock_tree(clock_ports, components, masters, nets, ports, sink_pins):
    """Clock tree buffers, and per clock sink whether a clock gate lies before it."""
    net_of_pin = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN":
                net_of_pin[(instance, pin)] = name
    tree = set()
    sinks = {}
    strays = []
    queue = []
    for port in clock_ports:
        net = next((name for name, pins in nets.items() if ("PIN", port) in pins), None)
        if net is None or ports.get(port) != "INPUT":
            raise Failure(f"clock port {port} is not an input port on a net of the DEF")
        queue.append((net, False))
    seen = set()
    while queue:
        net, gated = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            master = components[instance][0]
            pin_view = lef_pin(masters, master, pin)
            if pin_view is None or pin_view["direction"] == "OUTPUT":
                continue
            outputs = [name for name, other in masters[master]["pins"].items()
                       if other["direction"] == "OUTPUT" and (instance, name) in net_of_pin]
            if CLOCK_GATE.match(master) and pin_view["use"] == "CLOCK":
                queue += [(net_of_pin[(instance, name)], True) for name in outputs]
            elif BUFFER_OR_INVERTER.match(master):
                tree.add(instance)
                queue += [(net_of_pin[(instance, name)], gated) for name in outputs]
            elif pin_view["use"] == "CLOCK" or (masters[master]["class"] == "BLOCK" and pin in sink_pins):
                sinks[instance] = gated
            else:
                strays.append(f"{instance}/{pin}")
    if strays:
        raise Failure(f"the clock tree reaches {len(strays)} pins that are no clock pins, such as {strays[0]}")
    return tree, sinks


# Registers, clock gates and SRAMs carry their unit in their names. Every other cell takes the unit
# that most of its loads have, found backwards from the named cells one logic level at a time. A
# cell that reaches no named cell (an output port buffer, an unused spare, a tie cell) takes the
# unit that owns most registers in its tile, or in the nearest ring of tiles that holds any.
def assign_units(components, masters, nets, tile):
    units = {}
    for name in components:
        match = UNIT_PREFIX.match(CORE_LEVEL.sub("", name))
        if match:
            units[name] = "band" if match[1] in ("u_chain", "u_passthru") else match[1]

    # Drivers of each instance's input nets
    driver_of = {}
    inputs_of = defaultdict(list)
    for net, pins in nets.items():
        driver = None
        for instance, pin in pins:
            if instance == "PIN":
                continue
            pin_view = lef_pin(masters, components[instance][0], pin)
            if pin_view and pin_view["direction"] == "OUTPUT":
                driver = instance
        if driver is None:
            continue
        driver_of[net] = driver
        for instance, pin in pins:
            if instance != "PIN" and instance != driver:
                inputs_of[instance].append(net)

    # One logic level at a time, backwards from the named cells
    by_loads = {}
    layer = list(units)
    while layer:
        votes = defaultdict(Counter)
        for instance in layer:
            unit = units.get(instance) or by_loads[instance]
            for net in inputs_of[instance]:
                driver = driver_of[net]
                if driver not in units and driver not in by_loads:
                    votes[driver][unit] += 1
        layer = []
        for driver, counter in votes.items():
            by_loads[driver] = max(counter, key=lambda unit: (counter[unit], -UNIT_ORDER[unit]))
            layer.append(driver)
    units.update(by_loads)

    # Tiles voted by the registers in them
    tile_votes = defaultdict(Counter)
    for name, unit in units.items():
        master, x, y = components[name]
        if x is not None and any(pin["use"] == "CLOCK" for pin in masters[master]["pins"].values()):
            tile_votes[(x // tile, y // tile)][unit] += 1
    by_tile = 0
    for name, (master, x, y) in components.items():
        if name in units or not signal_pins(masters, master) or x is None:
            continue
        column, row = x // tile, y // tile
        for radius in range(0, 50):
            counter = Counter()
            for key in ring(column, row, radius):
                counter.update(tile_votes.get(key, {}))
            if counter:
                units[name] = max(counter, key=lambda unit: (counter[unit], -UNIT_ORDER[unit]))
                by_tile += 1
                break
    return units, len(by_loads), by_tile


def ring(column, row, radius):
    if radius == 0:
        return [(column, row)]
    keys = []
    for offset in range(-radius, radius + 1):
        keys += [(column + offset, row - radius), (column + offset, row + radius)]
    for offset in range(-radius + 1, radius):
        keys += [(column - radius, row + offset), (column + radius, row + offset)]
    return keys


def signal_pins(masters, master):
    return masters[master]["signal_pins"]


# Classes are tried in this order, so that every instance falls in exactly one:
#   physical-only  masters without signal pins (fill, tap, decap), counted and kept out of the sums
#   SRAM macros    LEF class BLOCK
#   spare cells    names spare_*, the spare gates and flops with their tie cells
#   clock gates    ICG* cells
#   clock tree     buffers and inverters reached from the clock ports through buffers, inverters and
#                  clock gates, up to the clock pins of flops, clock gates and SRAMs
#   flops          cells with a clock pin, gated where a clock gate lies between port and pin
#   delay cells    cells of the delay-cell table, by its class
#   port buffers   buffers whose input net holds an input port or whose output net an output port
#   datapath       every other cell
def classify(name, master, masters, tree, sinks, delay_cells, port_buffers):
    if not signal_pins(masters, master):
        return PHYSICAL_CLASS
    if masters[master]["class"] == "BLOCK":
        return SRAM_CLASS
    if SPARE.match(name):
        return "spare cells and ties"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if name in tree:
        return "clock tree buffers"
    if any(pin["use"] == "CLOCK" for pin in masters[master]["pins"].values()):
        if name not in sinks:
            raise Failure(f"flop {name} has a clock pin that no clock port reaches")
        return "flops, gated" if sinks[name] else "flops, ungated"
    if name in delay_cells:
        return f"delay cells, {delay_cells[name][0]}"
    if name in port_buffers:
        return "port buffers"
    return "datapath"


def find_port_buffers(components, masters, nets, ports):
    """Buffers whose input net holds an input port or whose output net an output port."""
    found = defaultdict(list)
    for net, pins in nets.items():
        port_directions = {ports.get(pin) for instance, pin in pins if instance == "PIN"}
        if not port_directions:
            continue
        for instance, pin in pins:
            if instance == "PIN" or not BUFFER.match(components[instance][0]):
                continue
            pin_view = lef_pin(masters, components[instance][0], pin)
            if pin_view is None:
                continue
            if (pin_view["direction"] == "INPUT" and "INPUT" in port_directions) or \
                    (pin_view["direction"] == "OUTPUT" and "OUTPUT" in port_directions):
                found[instance].append(net)
    return found


def heading(title, underline):
    return [title, underline * len(title), ""]


def rst_table(header, rows, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) if align == "l" else str(cell).rjust(width)
                         for cell, width, align in zip(cells, widths, aligns)).rstrip()

    return "\n".join([border, line(header), border] + [line(row) for row in rows] + [border])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that the run read")
    parser.add_argument("--delay-cells", required=True, help="delay-cell table of the same layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", default=["clk", "axi_clk"])
    parser.add_argument("--sram-clock-pin", nargs="+", default=["clk"])
    parser.add_argument("--tile", type=float, default=2.16, help="tile edge in um for the unit vote")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--out", required=True, help="output path without suffix; .txt and .tsv are written")
    arguments = parser.parse_args()
    try:
        text, tsv = breakdown(arguments)
    except Failure as failure:
        print(f"POWER BREAKDOWN FAIL: {failure}")
        sys.exit(1)
    with open(arguments.out + ".txt", "w") as handle:
        handle.write(text)
    with open(arguments.out + ".tsv", "w") as handle:
        handle.write(tsv)
    print(text, end="")


def breakdown(arguments):
    run_name, figures = read_figures(arguments.report)
    power = read_power(arguments.instances)
    delay_cells = read_delay_cells(arguments.delay_cells)
    masters = read_lefs(arguments.lef)
    def_units, components, ports, nets = read_def(arguments.def_file)

    # Inputs against each other
    missing = [name for name in power if name not in components]
    if missing:
        raise Failure(f"{len(missing)} instances of {arguments.instances} are not in {arguments.def_file}, "
                      f"such as {missing[0]}")
    unlisted = [name for name in components if name not in power]
    if unlisted:
        raise Failure(f"{len(unlisted)} components of {arguments.def_file} are not in {arguments.instances}, "
                      f"such as {unlisted[0]}")
    unknown = sorted({master for master, _, _ in components.values() if master not in masters})
    if unknown:
        raise Failure(f"{len(unknown)} masters have no LEF view, such as {unknown[0]}")
    for name, (master, _) in power.items():
        if components[name][0] != master:
            raise Failure(f"{name} is a {master} in the power table and a {components[name][0]} in the DEF")
    absent = [name for name in delay_cells if name not in components]
    if absent:
        raise Failure(f"{len(absent)} delay cells are not in {arguments.def_file}, such as {absent[0]}")

    tree, sinks = trace_clock_tree(arguments.clock, components, masters, nets, ports, set(arguments.sram_clock_pin))
    port_buffers = find_port_buffers(components, masters, nets, ports)
    units, unit_by_loads, unit_by_tile = assign_units(components, masters, nets, int(round(arguments.tile * def_units)))

    # Sums by class, unit and cell type
    classes = {}
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    by_master = defaultdict(lambda: [0, 0.0])
    port_delay = [0, 0.0]
    for name, (master, values) in power.items():
        name_class = classify(name, master, masters, tree, sinks, delay_cells, port_buffers)
        classes[name] = name_class
        row = totals[name_class]
        row[0] += 1
        for index, value in enumerate(values):
            row[index + 1] += value
        if name_class == PHYSICAL_CLASS:
            if values[3] != 0.0:
                raise Failure(f"physical-only cell {name} ({master}) draws {values[3]:.6f} mW")
            continue
        by_unit[units.get(name, NO_UNIT)][unit_column(name_class)] += values[3]
        if name_class != SRAM_CLASS:
            by_master[master][0] += 1
            by_master[master][1] += values[3]
        if name_class.startswith("delay cells") and delay_cells[name][1]:
            port_delay[0] += 1
            port_delay[1] += values[3]

    # Every rule must match
    required = ["clock tree buffers", "clock gates", "flops, gated", "flops, ungated", "port buffers", "datapath",
                SRAM_CLASS, PHYSICAL_CLASS]
    empty = [name for name in required if totals[name][0] == 0]
    if not any(totals[f"delay cells, {name}"][0] for name in DELAY_CLASSES):
        empty.append("delay cells")
    if empty:
        raise Failure(f"no instance falls in {', '.join(empty)}")
    outranked = [name for name in delay_cells if not classes[name].startswith("delay cells")]

    # The sign-off run adds power.macro_mw to each SRAM beyond what Liberty gives. The difference
    # between its power_mw and the table is shared equally, which holds while the block has one
    # SRAM master.
    table = [sum(values[index] for _, values in power.values()) for index in range(4)]
    srams = [name for name in power if classes[name] == SRAM_CLASS]
    added = figures["power_mw"] - table[3]
    totals[SRAM_ADDED] = [len(srams), 0.0, 0.0, 0.0, added]
    for name in srams:
        by_unit[units.get(name, NO_UNIT)]["SRAM"] += added / len(srams)

    rows_summed = LOGIC_CLASSES + [SRAM_CLASS]
    class_total = sum(totals[name][4] for name in rows_summed)
    sram_power = totals[SRAM_CLASS][4] + added
    logic_power = figures["power_mw"] - sram_power
    checks = [(abs(class_total - table[3]) <= 0.01,
               f"classes sum to {class_total:.4f} mW, the power table to {table[3]:.4f} mW")]
    for index, part in enumerate(["internal", "switching", "leakage"]):
        checks.append((abs(table[index] - figures[f"{part}_power_mw"]) <= 0.01,
                       f"{part} power of the table {table[index]:.4f} mW, {part}_power_mw {figures[f'{part}_power_mw']:.4f} mW"))
    checks.append((abs(sram_power - figures["macro_power_mw"]) <= 0.01,
                   f"SRAM macros {totals[SRAM_CLASS][4]:.4f} mW in the table and {added:.4f} mW added, "
                   f"macro_power_mw {figures['macro_power_mw']:.4f} mW"))

    # Text
    out = heading(f"Power of {run_name} by class and unit", "=")
    out.append(f"Figures of the sign-off run ({arguments.report}):")
    out.append("")
    out.append(rst_table(["figure", "value"],
                         [[key, f"{value:.4f}" if isinstance(value, float) else value] for key, value in sorted(figures.items())],
                         "lr"))
    out += ["", f"Logic power is power_mw less the SRAM macros, {logic_power:.3f} mW. The SRAM macros' power rests on the "
            f"kit's typical-only abstract and is an estimate. Their second row is the power that the run adds to each "
            f"of them, {added / len(srams):.3f} mW, beyond the abstract's Liberty figures.", ""]

    rows = []
    for name in LOGIC_CLASSES + [SRAM_CLASS, SRAM_ADDED]:
        count, internal, switching, leakage, total = totals[name]
        if count == 0 and name.startswith("delay cells"):
            continue
        parts = ["-"] * 3 if name == SRAM_ADDED else [f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}"]
        share = "-" if name.startswith("SRAM") else f"{100 * total / logic_power:.1f}"
        rows.append([name, count if name != SRAM_ADDED else "-"] + parts + [f"{total:.3f}", share])
    rows.append(["total", sum(totals[name][0] for name in rows_summed), f"{table[0]:.3f}", f"{table[1]:.3f}",
                 f"{table[2]:.4f}", f"{figures['power_mw']:.3f}", "-"])
    out += heading("By class", "-")
    out.append(rst_table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "% of logic"],
                         rows, "lrrrrrr"))
    clock = totals["clock tree buffers"][4] + totals["clock gates"][4]
    out += ["", f"{totals[PHYSICAL_CLASS][0]} physical-only cells (fill, tap, decap) draw no power and stand outside the sums. "
            f"{port_delay[0]} of the delay cells are port buffers that the flow made delay cells, {port_delay[1]:.3f} mW. "
            f"{len(outranked)} cells of the delay-cell table fall in an earlier class"
            + (f", such as {outranked[0]} ({classes[outranked[0]]})." if outranked else "."),
            f"The clock tree and gates draw {clock:.3f} mW, and the run's clock_power_mw is "
            f"{figures.get('clock_power_mw', float('nan')):.3f} mW.", ""]

    unit_rows = []
    for unit in sorted(by_unit, key=lambda unit: UNIT_ORDER[unit]):
        sums = by_unit[unit]
        sums["total"] = sum(sums[column] for column in UNIT_COLUMNS[:-1])
        unit_rows.append([unit] + [f"{sums[column]:.3f}" for column in UNIT_COLUMNS])
    unit_rows.append(["total"] + [f"{sum(by_unit[unit][column] for unit in by_unit):.3f}" for column in UNIT_COLUMNS])
    out += heading("By unit, mW", "-")
    out.append(rst_table(["unit"] + UNIT_COLUMNS, unit_rows, "l" + "r" * len(UNIT_COLUMNS)))
    without = sum(1 for name in power if classes[name] != PHYSICAL_CLASS and name not in units)
    out += ["", f"{unit_by_loads} cells take their unit from their loads, {unit_by_tile} from their tile, "
            f"and {without} have none.", ""]

    largest = sorted(((values[3], name) for name, (_, values) in power.items() if classes[name] != SRAM_CLASS),
                     reverse=True)[:arguments.top]
    out += heading(f"Largest {arguments.top} standard cells", "-")
    out.append(rst_table(["instance", "cell", "class", "unit", "total uW"],
                         [[name, power[name][0], classes[name], units.get(name, NO_UNIT), f"{value * 1e3:.2f}"]
                          for value, name in largest], "llllr"))
    ranked = sorted(by_master.items(), key=lambda item: item[1][1], reverse=True)
    out += [""] + heading(f"Largest {arguments.top} cell types", "-")
    out.append(rst_table(["cell", "cells", "total mW", "% of logic"],
                         [[master, count, f"{total:.3f}", f"{100 * total / logic_power:.1f}"]
                          for master, (count, total) in ranked[:arguments.top]], "lrrr"))
    out += [""] + heading("Checks, each within 0.01 mW", "-")
    out += [("PASS " if passed else "FAIL ") + text for passed, text in checks]
    text = "\n".join(out) + "\n"

    # Table
    tsv = ["table\tname\tclass\tunit\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"]
    for name in LOGIC_CLASSES + [SRAM_CLASS, SRAM_ADDED, PHYSICAL_CLASS]:
        count, internal, switching, leakage, total = totals[name]
        tsv.append(f"class\t{name}\t{name}\tall\t{count}\t{internal:.6f}\t{switching:.6f}\t{leakage:.6f}\t{total:.6f}")
    for unit in sorted(by_unit, key=lambda unit: UNIT_ORDER[unit]):
        for column in UNIT_COLUMNS[:-1]:
            tsv.append(f"unit\t{unit}\t{column}\t{unit}\t\t\t\t\t{by_unit[unit][column]:.6f}")
    for master, (count, total) in ranked:
        tsv.append(f"cell_type\t{master}\tall\tall\t{count}\t\t\t\t{total:.6f}")
    for _, name in largest:
        internal, switching, leakage, total = power[name][1]
        tsv.append(f"instance\t{name}\t{classes[name]}\t{units.get(name, NO_UNIT)}\t1\t{internal:.6f}\t{switching:.6f}"
                   f"\t{leakage:.6f}\t{total:.6f}")
    tsv = "\n".join(tsv) + "\n"

    failed = [message for passed, message in checks if not passed]
    if failed:
        print(text, end="")
        raise Failure(failed[0])
    return text, tsv


if __name__ == "__main__":
    main()
