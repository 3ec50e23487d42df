#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and write them as a ScanDEF file."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_GATE = re.compile(r"^AND2x")
IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*$")
STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])*;")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
ELEMENT = re.compile(r"\\\S+\s|[^,\s{}]+")


class Unreadable(Exception):
    pass


class Broken(Exception):
    pass


def read_directions(paths):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[:2] == ["END", macro]:
                macro = pin = None
    if not directions:
        raise Unreadable("no macros in the LEF files")
    return directions


def plain(name):
    """Net or instance name without the escape of a Verilog escaped identifier."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def net_name(token):
    # An escaped name that is a plain identifier is the same net as that identifier, while an
    # escaped name with brackets is a scalar and differs from the bus bit spelled alike.
    token = token.strip()
    if token.startswith("\\") and IDENTIFIER.match(token[1:]):
        return token[1:]
    return token


class Netlist:
    def __init__(self, path, top, directions):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
        if not header:
            raise Unreadable(f"no module {top}")
        body = text[text.index(";", header.end()) + 1:]
        end = re.search(r"\bendmodule\b", body)
        if not end:
            raise Unreadable(f"module {top} has no endmodule")
        body = body[:end.start()]

        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        for match in STATEMENT.finditer(body):
            statement = match.group(0)[:-1].strip()
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.read_port(words[0], words[1] if len(words) > 1 else "")
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                raise Unreadable(f"assign statements are not traced: '{statement[:60]}'")
            else:
                self.read_instance(statement, directions)
        if not self.instances:
            raise Unreadable(f"module {top} has no instances")

    def read_port(self, direction, text):
        bus = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", text, re.S)
        names = bus.group(3) if bus else text
        for name in (n.strip() for n in names.split(",")):
            if not name:
                continue
            if bus:
                msb, lsb = int(bus.group(1)), int(bus.group(2))
                self.widths[name] = abs(msb - lsb) + 1
                bits = [f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]
            else:
                self.widths[name] = 1
                bits = [name]
            for bit in bits:
                self.ports[bit] = direction
                if direction == "input":
                    self.drivers.setdefault(bit, []).append((None, bit))

    def read_instance(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Unreadable(f"cannot read '{statement[:60]}'")
        master, name, connections = match.groups()
        if master not in directions:
            raise Unreadable(f"{master} of {plain(name)} is in no LEF file")
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if not net.startswith("{"):
                bits = [(pin, net)] if net.strip() else []
            else:
                # A bus pin takes its nets most significant bit first
                nets = ELEMENT.findall(net[1:-1])
                bits = [(f"{pin}[{len(nets) - 1 - position}]", bit_net) for position, bit_net in enumerate(nets)]
            for bit, bit_net in bits:
                if bit not in directions[master]:
                    raise Unreadable(f"{master} has no pin {bit}")
                if re.match(r"\d", bit_net):
                    raise Unreadable(f"{plain(name)}/{bit} is tied to a constant, which is not traced")
                pins[bit] = net_name(bit_net)
        if CONNECTION.sub("", connections).replace(",", "").strip():
            raise Unreadable(f"cannot read the connections of {plain(name)}")
        name = plain(name)
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                self.drivers.setdefault(net, []).append((name, pin))

    def trace_back(self, net, through_gates=False):
        """Driver of a net through buffers and inverters (and clock gates), with the inversions on the way."""
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise Broken(f"buffers in a loop at net {plain(net)}")
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                names = ", ".join(f"{inst}/{pin}" if inst else f"port {pin}" for inst, pin in drivers)
                raise Broken(f"net {plain(net)} has {len(drivers)} drivers{' (' + names + ')' if names else ''}")
            inst, pin = drivers[0]
            if inst is None:
                return None, pin, inversions
            master, pins = self.instances[inst]
            if BUFFER.match(master):
                following = "A"
            elif INVERTER.match(master):
                following = "A"
                inversions += 1
            elif through_gates and CLOCK_GATE.match(master) and pin == "GCLK":
                following = "CLK"
            else:
                return inst, pin, inversions
            if following not in pins:
                raise Broken(f"{inst}/{following} ({master}) is not connected")
            net = pins[following]


def trace_chains(netlist):
    """Chains from each scan_in bit, in shift order, and the faults found on the way."""
    faults = []
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in netlist.widths:
            raise Broken(f"the netlist has no port {port}")
    count = netlist.widths["scan_in"]
    if netlist.widths["scan_out"] != count:
        faults.append(f"scan_in has {count} bits and scan_out {netlist.widths['scan_out']}")
    flops = sorted(name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master))

    # Where each scan input comes from
    links = {}
    for flop in flops:
        master, pins = netlist.instances[flop]
        if "SI" not in pins:
            faults.append(f"SI of {flop} is not connected")
            continue
        try:
            source, pin, inversions = netlist.trace_back(pins["SI"])
        except Broken as error:
            faults.append(f"SI of {flop}: {error}")
            continue
        if source is None and not re.fullmatch(r"scan_in\[\d+\]", pin):
            faults.append(f"SI of {flop} comes from port {pin}, not from a scan_in port")
        elif source is not None and (pin != "QN" or not SCAN_FLOP.match(netlist.instances[source][0])):
            faults.append(f"SI of {flop} comes from {source}/{pin} ({netlist.instances[source][0]}), "
                          f"not from a scan flop's QN or a scan_in port")
        else:
            links.setdefault(source or pin, []).append((flop, inversions))

    # What drives each scan output: an AND with scan_en, whose other input is a chain's end
    ends = {}
    for index in range(netlist.widths["scan_out"]):
        port = f"scan_out[{index}]"
        try:
            gate, pin, after_gate = netlist.trace_back(port)
            if gate is None or not OUTPUT_GATE.match(netlist.instances[gate][0]) or pin != "Y":
                raise Broken(f"it is driven by {gate or 'port'}/{pin}, not by an AND with scan_en")
            inputs = netlist.instances[gate][1]
            if set(inputs) != {"A", "B", "Y"}:
                raise Broken(f"{gate} has an open input")
            sources = {pin: netlist.trace_back(inputs[pin]) for pin in ("A", "B")}
            enables = [pin for pin, (inst, name, inversions) in sources.items()
                       if inst is None and name == "scan_en" and inversions % 2 == 0]
            if len(enables) != 1:
                raise Broken(f"{gate} is not gated by scan_en on exactly one input")
            last, last_pin, before_gate = sources["B" if enables == ["A"] else "A"]
            if last is None or last_pin != "QN" or not SCAN_FLOP.match(netlist.instances[last][0]):
                raise Broken(f"{gate} passes {last or 'port'}/{last_pin}, not a scan flop's QN")
        except Broken as error:
            faults.append(f"{port} ends no chain: {error}")
            continue
        ends.setdefault(last, []).append((port, before_gate + after_gate))

    # Each chain from its scan_in bit, one scan input at a time
    chains = []
    on_chain = {}
    for index in range(count):
        start = f"scan_in[{index}]"
        stop = f"scan_out[{index}]"
        following = links.get(start, [])
        if len(following) != 1:
            faults.append(f"{start} reaches {len(following)} scan inputs")
            continue
        flop, inversions = following[0]
        order = []
        while True:
            if flop in on_chain:
                kind = "a loop" if on_chain[flop] == index else f"chain {on_chain[flop]}"
                faults.append(f"chain {index} runs into {kind} at {flop}")
                break
            on_chain[flop] = index
            order.append(flop)
            inversions += 1
            targets = links.get(flop, []) + ends.get(flop, [])
            if len(targets) > 1:
                faults.append(f"QN of {flop} reaches {len(targets)} scan inputs or scan_out ports")
                break
            if not targets:
                faults.append(f"chain {index} does not end on a scan_out port: "
                              f"it stops at {flop}, whose QN reaches no scan input")
                break
            target, step = targets[0]
            inversions += step
            if target in netlist.ports:
                if target != stop:
                    faults.append(f"chain {index} ends on {target}, not on {stop}")
                chains.append({"index": index, "start": start, "stop": target, "flops": order,
                               "inverting": inversions % 2 == 1})
                break
            flop = target

    # Flops that no scan_in reaches, and whether they close on themselves
    astray = [flop for flop in flops if flop not in on_chain]
    if astray:
        faults.append(f"{len(astray)} scan flops are on no chain from a scan_in port, such as {astray[0]}")
        looped = find_loop(astray, links)
        if looped:
            faults.append(f"scan flops form a loop through {looped}")

    # The clock of each chain at a clock port, through the tree's buffers and gates
    clocks = {}
    for chain in chains:
        found = set()
        for flop in chain["flops"]:
            pins = netlist.instances[flop][1]
            net = pins.get("CLK")
            if net not in clocks:
                try:
                    source, pin, inversions = netlist.trace_back(net, through_gates=True) if net else (None, None, 0)
                    if source is not None or pin is None:
                        raise Broken(f"it comes from {source}/{pin}, not from a clock port")
                    clocks[net] = pin if inversions % 2 == 0 else f"{pin} falling"
                except Broken as error:
                    faults.append(f"clock of {flop}: {error}")
                    clocks[net] = None
            found.add(clocks[net])
        if len(found) != 1 or None in found:
            faults.append(f"chain {chain['index']} has the clocks {', '.join(sorted(map(str, found)))}")
        chain["clock"] = sorted(map(str, found))[0]
    return chains, flops, faults


def find_loop(flops, links):
    """A flop on a loop of scan links among the given flops, or None."""
    done = set()
    for first in flops:
        path = set()
        flop = first
        while flop not in done:
            if flop in path:
                return flop
            path.add(flop)
            targets = links.get(flop, [])
            if len(targets) != 1:
                break
            flop = targets[0][0]
        done.update(path)
    return None


def def_name(name):
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def write_scandef(path, design, chains, netlist_name):
    lines = [
        f"# Scan chains of {design}, generated by scripts/write_scandef.py from {netlist_name}",
        "# Each flop passes QN to the next SI. A chain that inverts delivers at its scan_out the",
        "# complement of the bit shifted in as many edges earlier as it has flops.",
        "#",
        "# chain    clock     flops  scan_in       scan_out       inverting",
    ]
    for chain in chains:
        lines.append(f"# {'scan_' + str(chain['index']):8} {chain['clock']:9} {len(chain['flops']):5}  "
                     f"{chain['start']:13} {chain['stop']:14} {'yes' if chain['inverting'] else 'no'}")
    lines += [
        "",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {design} ;",
        "",
        f"SCANCHAINS {len(chains)} ;",
    ]
    for chain in chains:
        lines += [
            f"- scan_{chain['index']}",
            f"  + PARTITION {chain['clock'].replace(' ', '_')}",
            "  + COMMONSCANPINS ( IN SI ) ( OUT QN )",
            f"  + START PIN {chain['start']}",
            "  + ORDERED",
        ]
        lines += [f"    {def_name(flop)}" for flop in chain["flops"]]
        lines.append(f"  + STOP PIN {chain['stop']} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the block")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for pin directions")
    parser.add_argument("--top", default="oise_mxu")
    parser.add_argument("--out", required=True, help="ScanDEF file to write")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top, read_directions(args.lef))
        chains, flops, faults = trace_chains(netlist)
    except (Unreadable, Broken, OSError, UnicodeDecodeError) as error:
        print(f"write_scandef: {error}")
        print("SCAN TRACE FAIL")
        return 1
    if faults:
        for fault in faults[:20]:
            print(f"write_scandef: {fault}")
        if len(faults) > 20:
            print(f"write_scandef: and {len(faults) - 20} more")
        print(f"SCAN TRACE FAIL: {len(faults)} faults")
        return 1

    write_scandef(args.out, args.top, chains, Path(args.netlist).name)
    lengths = sorted({len(chain["flops"]) for chain in chains})
    print(f"write_scandef: {len(chains)} chains, {len(flops)} scan flops, "
          f"lengths {lengths[0]} to {lengths[-1]}, in {args.out}")
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
