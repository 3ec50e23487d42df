#!/usr/bin/env python3
"""Shapes that differ between two GDS files of one block, layer by layer, with the kit's layer names."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(lyp_path):
    """Layer and datatype to name, from the names of the kit's layer properties ("19 / 0 M1 drawing")."""
    names = {}
    for properties in ElementTree.parse(lyp_path).getroot().iter("properties"):
        found = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s+(.+?)\s*", properties.findtext("name") or "")
        if found:
            names[(int(found.group(1)), int(found.group(2)))] = found.group(3)
    return names


def flat_region(layout, top, layer_index):
    region = db.Region(top.begin_shapes_rec(layer_index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--lyp", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--out", required=True, help="table of differing layers")
    arguments = parser.parse_args()

    names = layer_names(arguments.lyp)
    layouts = []
    for path in (arguments.base, arguments.changed):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"layer_diff: {path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    rows = []
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(flat_region(layout, layout.top_cells()[0], index))
        only_base = regions[0] - regions[1]
        only_changed = regions[1] - regions[0]
        unit = layouts[0].dbu
        rows.append((names.get((layer, datatype), f"{layer}/{datatype}"), layer, datatype,
                     only_base.count(), only_base.area() * unit * unit,
                     only_changed.count(), only_changed.area() * unit * unit))

    with open(arguments.out, "w") as table:
        table.write("layer\tgds\tremoved_shapes\tremoved_um2\tadded_shapes\tadded_um2\n")
        for name, layer, datatype, removed, removed_area, added, added_area in rows:
            table.write(f"{name}\t{layer}/{datatype}\t{removed}\t{removed_area:.4f}\t{added}\t{added_area:.4f}\n")
    changed = [row for row in rows if row[3] or row[5]]
    for name, layer, datatype, removed, removed_area, added, added_area in changed:
        print(f"{name:16s} {layer}/{datatype}: {removed} shapes ({removed_area:.3f} um2) only in the base, "
              f"{added} shapes ({added_area:.3f} um2) only in the change")
    print(f"{len(changed)} of {len(rows)} layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
