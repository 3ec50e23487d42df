#!/usr/bin/env python3
"""Run the floorplan check on damaged copies of its inputs, one case per check, and expect each to fail."""

import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_views import read_pin_order

SRAM_ROLES = ("a0", "a1", "a2", "b0h0", "b0h1", "b1h0", "b1h1")
# Units of the cell, under the long-token cell's u_core level where it has one
UNIT = r"(?:\w+\.)?"


def macro_sizes(command):
    """Sizes in database units of the macros in the LEF files that the check reads."""
    paths = []
    if "--lef" in command:
        for word in command[command.index("--lef") + 1:]:
            if word.startswith("--"):
                break
            paths.append(word)
    sizes = {}
    for path in paths:
        found = re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", Path(path).read_text(), re.M | re.S)
        sizes.update({name: (round(float(width) * 1000), round(float(height) * 1000)) for name, width, height in found})
    return sizes


class Inputs:
    """Texts of the check's inputs, with functions that find objects by name or role."""

    def __init__(self, paths, sizes):
        self.paths = paths
        self.sizes = sizes
        self.texts = {}

    def text(self, key):
        if key not in self.texts:
            self.texts[key] = Path(self.paths[key]).read_text()
        return self.texts[key]

    def component(self, key, name):
        match = re.search(rf"^    - {re.escape(name)} (\S+) \+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;$",
                          self.text(key), re.M)
        if not match:
            raise LookupError(f"no component {name} in {self.paths[key]}")
        return match

    def sram(self, key, role):
        match = re.search(rf"^    - (\S*u_sram_{role}\.u_macro) ", self.text(key), re.M)
        if not match:
            raise LookupError(f"no SRAM {role} in {self.paths[key]}")
        return self.component(key, match.group(1))

    def sram_box(self, key, role):
        """SRAM corners in database units; the macro stands upright."""
        match = self.sram(key, role)
        if match.group(1) not in self.sizes:
            raise LookupError(f"no LEF size for {match.group(1)}")
        width, height = self.sizes[match.group(1)]
        x, y = int(match.group(3)), int(match.group(4))
        return x, y, x + width, y + height

    def core_x(self, key):
        rows = re.findall(r"^ROW \S+ \S+ (-?\d+) ", self.text(key), re.M)
        if not rows:
            raise LookupError(f"no rows in {self.paths[key]}")
        return min(int(x) for x in rows)

    def statement(self, key, section, name):
        """Span of one statement of a DEF section, from its dash to its semicolon."""
        text = self.text(key)
        start = text.index(f"\n{section} ")
        end = text.index(f"\nEND {section}", start)
        found = re.compile(rf"^    - {re.escape(name)} ", re.M).search(text, start, end)
        if not found:
            raise LookupError(f"no {name} among the {section} of {self.paths[key]}")
        return found.start(), text.index(";", found.start()) + 1

    def move(self, key, name, dx=0, dy=0, orient=None):
        match = self.component(key, name)
        line = (f"    - {name} {match.group(1)} + {match.group(2)} ( {int(match.group(3)) + dx} "
                f"{int(match.group(4)) + dy} ) {orient or match.group(5)} ;")
        self.replace(key, match.start(), match.end(), line)

    def place(self, key, name, x, y):
        match = self.component(key, name)
        self.replace(key, match.start(), match.end(),
                     f"    - {name} {match.group(1)} + {match.group(2)} ( {x} {y} ) {match.group(5)} ;")

    def edit(self, key, section, name, old, new, count=1):
        start, end = self.statement(key, section, name)
        text = self.text(key)
        part = text[start:end]
        changed = re.sub(old, new, part, count=count)
        if changed == part:
            raise LookupError(f"'{old}' not in {name} of {self.paths[key]}")
        self.replace(key, start, end, changed)

    def remove(self, key, section, name):
        start, end = self.statement(key, section, name)
        self.replace(key, start, end + 1, "")

    def replace(self, key, start, end, new):
        text = self.text(key)
        self.texts[key] = text[:start] + new + text[end:]

    def substitute(self, key, old, new, count=1):
        text = self.text(key)
        changed = re.sub(old, new, text, count=count, flags=re.M)
        if changed == text:
            raise LookupError(f"'{old}' not in {self.paths[key]}")
        self.texts[key] = changed


# Damage, one function a case

def die_widened(inputs):
    inputs.substitute("floorplan", r"^DIEAREA \( 0 0 \) \( (\d+) ",
                      lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) + 21600} ")


def die_off_grid(inputs):
    inputs.substitute("floorplan", r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                      lambda m: f"DIEAREA ( 0 0 ) ( {m.group(1)} {int(m.group(2)) + 1080} )")


def cells_doubled(inputs):
    text = inputs.text("floorplan")
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    body = re.sub(r"^(    - )(\S+)( .*)$", r"\g<0>\n\1\2_copy\3", text[start:end], flags=re.M)
    inputs.replace("floorplan", start, end, body)


def sram_renamed(inputs):
    name = inputs.sram("placed", "a2").group(0).split()[1]
    inputs.substitute("placed", rf"^    - {re.escape(name)} ", f"    - {name.replace('u_sram_a2', 'u_sram_a9')} ")


def sram_on_sram(inputs):
    x, y, _, _ = inputs.sram_box("placed", "b0h0")
    inputs.place("placed", inputs.sram("placed", "b0h1").group(0).split()[1], x + 16000, y)


def sram_off_core(inputs):
    inputs.move("placed", inputs.sram("placed", "a2").group(0).split()[1], dy=-20000)


def sram_turned(inputs):
    inputs.move("placed", inputs.sram("placed", "a0").group(0).split()[1], orient="N")


def a0_moved_east(inputs):
    inputs.move("placed", inputs.sram("placed", "a0").group(0).split()[1], dx=1080)


def a2_mirrored(inputs):
    inputs.move("placed", inputs.sram("placed", "a2").group(0).split()[1], orient="FN")


def bank_lifted(inputs):
    inputs.move("placed", inputs.sram("placed", "b1h1").group(0).split()[1], dy=1080)


def cell_in_keepout(inputs):
    _, y, x1, _ = inputs.sram_box("placed", "a0")
    name = re.search(rf"^    - ({UNIT}u_act_in\.\S+) \S+ \+ PLACED ", inputs.text("placed"), re.M).group(1)
    inputs.place("placed", name, x1 + 1000, y + 10260)


def port_dropped(inputs):
    inputs.remove("placed", "PINS", "res_valid")


def pin_unplaced(inputs):
    inputs.edit("placed", "PINS", "act_valid", r"\s*\+ FIXED \( -?\d+ -?\d+ \) \S+", "")


def pin_on_m3(inputs):
    inputs.edit("placed", "PINS", "res_valid", r"LAYER M4 ", "LAYER M3 ")


def pin_on_m6(inputs):
    inputs.edit("placed", "PINS", "res_valid", r"LAYER M4 ", "LAYER M6 ")


def south_pin_moved(inputs):
    inputs.edit("placed", "PINS", "pt_out[0]", r"FIXED \( (\d+) ", lambda m: f"FIXED ( {int(m.group(1)) + 480} ")


def port_unlisted(inputs):
    inputs.substitute("pin_order", r" res_valid ", " ")


def north_pin_early(inputs):
    start = min(group["span"][0] for group in read_pin_order(inputs.paths["pin_order"])
                if group["edge"] == "north" and group["span"] != "north")
    x = round((start - 10.0) * 1000)
    inputs.edit("placed", "PINS", "pt_in[0]", r"FIXED \( (\d+) ", f"FIXED ( {x} ")


# A1 is first moved flush against the west edge, where release 1.3's arrangement already has it.
# The long-token cell's M4 pins over A1 then have no strip to climb in.
def west_pin_behind_sram(inputs):
    a1 = inputs.sram("placed", "a1")
    inputs.place("placed", a1.group(0).split()[1], inputs.core_x("placed"), int(a1.group(4)))
    _, y0, _, _ = inputs.sram_box("placed", "a1")
    track = re.search(r"^TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER M4 ;", inputs.text("placed"), re.M)
    start, step = int(track.group(1)), int(track.group(2))
    y = start + step * ((y0 + 20000 - start) // step)
    inputs.edit("placed", "PINS", "act_data[0]", r"FIXED \( (-?\d+) (-?\d+) ", lambda m: f"FIXED ( {m.group(1)} {y} ")


def second_m4_grid(inputs):
    inputs.substitute("placed", r"^(TRACKS Y .* LAYER M4 ;)$", r"\1\n\1")


def m4_grid_short(inputs):
    inputs.substitute("placed", r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M4 ;$",
                      lambda m: f"TRACKS Y {m.group(1)} DO {int(m.group(2)) - 1} STEP {m.group(3)} LAYER M4 ;")


def west_pin_off_grid(inputs):
    inputs.edit("placed", "PINS", "act_data[0]", r"FIXED \( (-?\d+) (-?\d+) ",
                lambda m: f"FIXED ( {m.group(1)} {int(m.group(2)) + 24} ")


def valid_out_of_band(inputs):
    name = re.search(rf"^    - ({UNIT}u_chain\.forward_valid\$\S*) ", inputs.text("placed"), re.M).group(1)
    inputs.move("placed", name, dy=12960)


def chain_dropped(inputs):
    text = inputs.text("chains")
    inputs.replace("chains", text.rindex("\nchain "), len(text), "\n")


def flop_listed_twice(inputs):
    first = re.search(r"^chain 1 .*\n(  \S+)$", inputs.text("chains"), re.M).group(1)
    inputs.substitute("chains", r"^(chain 0 .*)$", lambda m: f"{m.group(1)}\n{first}")


def axi_chain_relabelled(inputs):
    inputs.substitute("chains", r"^chain (\d+) axi_clk ", r"chain \1 clk ")


def chain_flops_swapped(inputs):
    text = inputs.text("chains")
    start = text.index("\nchain 0 ")
    lines = text[start + 1:].split("\n")
    lines[10], lines[11] = lines[11], lines[10]
    inputs.replace("chains", start + 1, len(text), "\n".join(lines))


def spare_group_renamed(inputs):
    for key in ("placed", "chains"):
        inputs.substitute(key, r"\bspare_control_1_", "spare_misc_1_", count=0)


def spare_cell_removed(inputs):
    inputs.remove("placed", "COMPONENTS", "spare_axi_slave_0_inv_0")


def spare_moved(inputs):
    inputs.move("placed", "spare_axi_slave_0_nand2_0", dx=-150000)


def spare_tie_high(inputs):
    inputs.substitute("placed", r"^(    - spare_axi_slave_0_tie_0 )TIELOx1_ASAP7_75t_L ", r"\1TIEHIx1_ASAP7_75t_L ")


def spare_flop_unclocked(inputs):
    inputs.substitute("placed", r" \( spare_axi_slave_0_flop_0 CLK \)", "")


def flow_routes_m8(inputs):
    inputs.substitute("groute", r"set_routing_layers -signal M2-M7", "set_routing_layers -signal M2-M8")


def wire_on_m8(inputs):
    inputs.edit("placed", "NETS", "_000001_", r" \+ USE SIGNAL ;", " + ROUTED M8 ( 10000 10000 ) ( 20000 * ) + USE SIGNAL ;")


# Case name, its damage, and the failures that it must show
CASES = [
    ("die_widened", die_widened, ["die is the outline's", "outline aspect 1.6 : 1"]),
    ("die_off_grid", die_off_grid, ["die is the outline's", "die height on the 2.16 um grid"]),
    ("cells_doubled", cells_doubled, ["starting utilization"]),
    ("sram_renamed", sram_renamed, ["seven SRAMs found by role"]),
    ("sram_on_sram", sram_on_sram, ["SRAMs do not overlap"]),
    ("sram_off_core", sram_off_core, ["SRAMs inside the core"]),
    ("sram_turned", sram_turned, ["SRAM pins face the logic"]),
    ("a0_moved_east", a0_moved_east, ["A0 and A1 (flush west|3 um in from the west edge)"]),
    ("a2_mirrored", a2_mirrored, ["A2 (east of the act logic|on the south edge facing A1)"]),
    ("bank_lifted", bank_lifted, ["weight SRAMs (back to back|in one row) on the south edge"]),
    ("cell_in_keepout", cell_in_keepout, ["no cell on an SRAM, its keep-out"]),
    ("port_dropped", port_dropped, ["3,14[37] signal ports"]),
    ("pin_unplaced", pin_unplaced, ["every port has a pin: act_valid"]),
    ("pin_on_m3", pin_on_m3, ["pins on M4 to M7 only: res_valid"]),
    ("pin_on_m6", pin_on_m6, ["pin sides and layers: res_valid east M6"]),
    ("south_pin_moved", south_pin_moved, ["south pins at the x and layer of their north pins: pt_in\\[0\\]"]),
    ("port_unlisted", port_unlisted, ["pin order lists every port once: not listed: res_valid"]),
    ("north_pin_early", north_pin_early, ["pins on the edge, layers and span of their pin-order group: pt_in\\[0\\] at"]),
    ("west_pin_behind_sram", west_pin_behind_sram, ["west M4 pins only where no SRAM stands in front: act_data\\[0\\]"]),
    ("second_m4_grid", second_m4_grid, ["one M4 track grid in y"]),
    ("m4_grid_short", m4_grid_short, ["M4 grid repeats at the die height"]),
    ("west_pin_off_grid", west_pin_off_grid, [".* west and east pins on the M4 track grid: 1 off it"]),
    ("valid_out_of_band", valid_out_of_band, [".* registers in the band .*: chain_out_valid at"]),
    ("chain_dropped", chain_dropped, ["16 scan chains"]),
    ("flop_listed_twice", flop_listed_twice, ["every scan flop on exactly one chain"]),
    ("axi_chain_relabelled", axi_chain_relabelled, ["one chain for the axi_clk flops", "no chain crosses clocks"]),
    ("chain_flops_swapped", chain_flops_swapped, ["chains connected in the layout as listed: chain 0 at"]),
    ("spare_group_renamed", spare_group_renamed, [".* spare groups by region"]),
    ("spare_cell_removed", spare_cell_removed, ["each spare group holds its mix: axi_slave_0 has 2 inv for 3"]),
    ("spare_moved", spare_moved, ["spare cells among .*: spare_axi_slave_0_nand2_0 at"]),
    ("spare_tie_high", spare_tie_high, ["spare inputs tied low: spare_axi_slave_0_"]),
    ("spare_flop_unclocked", spare_flop_unclocked, ["spare flops on their clocks: axi_slave_0"]),
    ("flow_routes_m8", flow_routes_m8, ["the flow routes signals up to M7: .*M8"]),
    ("wire_on_m8", wire_on_m8, ["no signal wire above M7: M8"]),
]


def run_case(case, paths, sizes, out_dir, command):
    name, damage, expected = case
    folder = out_dir / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    inputs = Inputs(paths, sizes)
    try:
        damage(inputs)
    except (LookupError, ValueError, AttributeError, OSError) as error:
        return False, f"{name}: the damage could not be made: {error}"

    given = dict(paths)
    if "groute" in inputs.texts:
        flow = folder / "flow"
        shutil.copytree(paths["flow"], flow)
        given["flow"] = str(flow)
        given["groute"] = str(flow / Path(paths["groute"]).relative_to(paths["flow"]))
    for key, text in inputs.texts.items():
        if text == Path(paths[key]).read_text():
            return False, f"{name}: {paths[key]} is not damaged"
        if key != "groute":
            given[key] = str(folder / Path(paths[key]).name)
        Path(given[key]).write_text(text)

    log = out_dir / f"{name}.log"
    arguments = command + ["--floorplan-def", given["floorplan"], "--placed-def", given["placed"],
                           "--chains", given["chains"], "--flow-dir", given["flow"], "--pin-order", given["pin_order"]]
    with open(log, "w") as output:
        status = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT).returncode
    lines = log.read_text().splitlines()
    if status == 0:
        return False, f"{name}: the check passed a damaged input, see {log}"
    missing = [label for label in expected if not any(re.match(f"FAIL {label}", line) for line in lines)]
    if not lines or not re.fullmatch(r"\d+ passed, \d+ failed", lines[-1]):
        return False, f"{name}: the check stopped before its count (exit {status}), see {log}"
    if status != 1 or missing:
        return False, f"{name}: failed without 'FAIL {missing[0] if missing else '...'}' (exit {status}), see {log}"
    failures = [line for line in lines if line.startswith("FAIL ")]
    shown = next(line for line in lines if re.match(f"FAIL {expected[0]}", line))
    shutil.rmtree(folder)
    return True, f"{name}: failed as expected, {len(failures)} failed: {shown[:110]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="the check and its settings, after --, without the five inputs above")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no check command given")

    paths = {"floorplan": args.floorplan_def, "placed": args.placed_def, "chains": args.chains,
             "flow": args.flow_dir, "pin_order": args.pin_order,
             "groute": str(Path(args.flow_dir) / "oise_mxu" / "groute.tcl")}
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    try:
        sizes = macro_sizes(command)
    except OSError as error:
        print(f"the check's LEF files could not be read: {error}")
        return 1
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: run_case(case, paths, sizes, out_dir, command), CASES))
    for _, message in results:
        print(message)
    wrong = sum(1 for ok, _ in results if not ok)
    print(f"{len(CASES) - wrong} of {len(CASES)} damaged inputs failed as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
