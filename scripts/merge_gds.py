#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts, using KLayout's Python module."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--empty", nargs="*", default=[], help="macros that have no layout and stay empty cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    technology = kdb.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options

    # The LEF paths in the technology file count from the DEF's folder, so
    # they are given here in full. Cells are taken from the kit's layouts,
    # never from LEF outlines.
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = arguments.gds
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: expected one top cell, found {len(tops)}")
    top = tops[0]

    # Every placed cell must have a layout, the named macros aside
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in arguments.empty:
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    # Without timestamps, so that the same layout gives the same GDS to the byte, and a sign-off
    # run that judged it still matches after a rebuild
    save_options = kdb.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments.out, save_options)
    print(f"merge_gds: {arguments.out} with top cell {top.name} and {len(list(top.called_cells()))} cells below it")


if __name__ == "__main__":
    main()
