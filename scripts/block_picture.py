"""Floorplan picture of a placed or routed block: outline, SRAMs by name, the units' regions and spare groups."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Units by instance name, and their colours. Only registers keep their names
# through synthesis, so a tile takes the unit that owns most of its registers.
# The long-token cell's units stand under its u_core level.
CORE_LEVEL = re.compile(r"^u_core\.")
UNITS = [
    ("chain and pass-through band", re.compile(r"^u_(passthru|chain)\."), 0x4477AA),
    ("MAC columns 0 to 3", re.compile(r"^gen_column\\\[[0-3]\\\]"), 0xCC6677),
    ("MAC columns 4 to 7", re.compile(r"^gen_column\\\[[4-7]\\\]"), 0xEE8866),
    ("activation input, divider, quantizer", re.compile(r"^u_(act_in|recip|quant|act_buf)\."), 0x228833),
    ("weight buffer", re.compile(r"^u_weight_buf\."), 0xAA3377),
    ("rescaler, result queue, AXI, control", re.compile(r"^u_(rescale|result_out|axi_regs|ctrl)\."), 0xCCBB44),
]
OTHER_COLOUR = 0xD8D8D8
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SRAM_COLOUR = 0x555555
SPARE_COLOUR = 0x000000
SPARE_GROUP = re.compile(r"^(spare_[a-z_]+_\d+)_")


def read_def(path):
    """Die box, and (name, master, x, y) of every placed component, in DEF units."""
    units = 1000
    die = None
    components = []
    in_components = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                statement += line
                if ";" in line:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     statement, re.S)
                    if match:
                        components.append((match[1], match[2], int(match[3]), int(match[4])))
                    statement = ""
    if die is None or not components:
        sys.exit(f"ERROR: no die area or no placed components in {path}")
    return units, die, components


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--tile", type=float, default=2.16, help="tile edge in um")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    units, die, components = read_def(args.def_file)
    macro_sizes = read_macro_sizes(args.macro_lef)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("block")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    other_layer = layout.layer(50, 0)
    sram_layer = layout.layer(60, 0)
    outline_layer = layout.layer(70, 0)
    text_layer = layout.layer(80, 0)

    # Tiles coloured by the unit that owns most of their registers
    tile = int(round(args.tile * units))
    votes = defaultdict(Counter)
    occupied = set()
    srams = []
    for name, master, x, y in components:
        if master in macro_sizes:
            srams.append((name, master, x, y))
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        key = (x // tile, y // tile)
        occupied.add(key)
        unit_name = CORE_LEVEL.sub("", name)
        for index, (_, pattern, _) in enumerate(UNITS):
            if pattern.search(unit_name):
                votes[key][index] += 1
                break
    # Spare groups, each drawn as a square around its cells
    spare_groups = defaultdict(list)
    for name, master, x, y in components:
        match = SPARE_GROUP.match(name)
        if match:
            spare_groups[match[1]].append((x, y))
    spare_layer = layout.layer(65, 0)
    margin = int(1.5 * units)
    for points in spare_groups.values():
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        top.shapes(spare_layer).insert(db.Box(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))

    regions = [db.Region() for _ in UNITS]
    other = db.Region()
    for key in occupied:
        box = db.Box(key[0] * tile, key[1] * tile, (key[0] + 1) * tile, (key[1] + 1) * tile)
        if votes[key]:
            regions[votes[key].most_common(1)[0][0]].insert(box)
        else:
            other.insert(box)
    for index, region in enumerate(regions):
        top.shapes(layers[index]).insert(region.merged())
    top.shapes(other_layer).insert(other.merged())

    # SRAMs with their names, taken from the wrapper instance
    text_size = int(6 * units)
    for name, master, x, y in srams:
        width, height = macro_sizes[master]
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        top.shapes(sram_layer).insert(box)
        match = re.search(r"u_sram_([a-z0-9]+)", name)
        label = match[1].upper() if match else name
        text = db.Text(label, db.Trans(box.center()))
        text.size = text_size
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
    top.shapes(outline_layer).insert(db.Box(*die))

    # Legend under the outline, two columns
    legend_layer = layout.layer(90, 0)
    entries = [(label, index + 1) for index, (label, _, _) in enumerate(UNITS)]
    entries += [("other logic", 50), ("SRAM", 60)]
    if spare_groups:
        entries.append(("spare cell group", 65))
    swatch = int(4 * units)
    row_pitch = int(7 * units)
    column_pitch = (die[2] - die[0]) // 2
    rows = (len(entries) + 1) // 2
    legend_top = die[1] - int(4 * units)
    for position, (label, layer_number) in enumerate(entries):
        x = die[0] + (position // rows) * column_pitch
        y = legend_top - (position % rows) * row_pitch - swatch
        top.shapes(layout.layer(layer_number, 0)).insert(db.Box(x, y, x + swatch, y + swatch))
        text = db.Text(label, db.Trans(db.Vector(x + swatch + int(2 * units), y + swatch // 2)))
        text.size = text_size
        text.halign = db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        top.shapes(legend_layer).insert(text)
    legend_bottom = legend_top - rows * row_pitch

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(6.0))
    view.set_config("apply-text-trans", "true")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

    def add(layer_index, colour, fill=True, width=1, frame=None):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer_index}/0@1"
        node.fill_color = colour
        node.frame_color = frame if frame is not None else (colour if fill else 0x000000)
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for index, (_, _, colour) in enumerate(UNITS):
        add(index + 1, colour)
    add(50, OTHER_COLOUR)
    add(60, SRAM_COLOUR, width=3, frame=0xFFFFFF)
    add(65, SPARE_COLOUR)
    add(70, 0x000000, fill=False, width=2)
    text_node = lay.LayerPropertiesNode()
    text_node.source = "80/0@1"
    text_node.frame_color = 0xFFFFFF
    text_node.text_color = 0xFFFFFF
    view.insert_layer(view.end_layers(), text_node)
    legend_node = lay.LayerPropertiesNode()
    legend_node.source = "90/0@1"
    legend_node.text_color = 0x000000
    view.insert_layer(view.end_layers(), legend_node)

    view.max_hier()
    view.zoom_box(db.DBox(die[0] / units - 2, legend_bottom / units - 2, die[2] / units + 2, die[3] / units + 2))
    height = int(args.width * (die[3] - legend_bottom + 4 * units) / (die[2] - die[0] + 4 * units))
    view.save_image(args.png, args.width, height)

    for index, (label, _, colour) in enumerate(UNITS):
        print(f"#{colour:06x}  {label}  {regions[index].merged().area() / units / units:.0f} um2 of tiles")
    print(f"#{OTHER_COLOUR:06x}  tiles with no named register")
    print(f"wrote {args.png}: {len(srams)} SRAMs, {len(occupied)} occupied tiles, {len(spare_groups)} spare groups")


if __name__ == "__main__":
    main()
