#!/usr/bin/env python3
"""SLVT share and utilization of a floorplanned or placed block, from its DEF and the LEF views."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import union_area

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Cells outside the RTL's hierarchy, by the prefix that the layout tools give their names
ADDED_CELL_GROUPS = (("clkbuf", "clock tree"), ("clk_", "clock tree"), ("hold", "hold repair"),
                     ("input", "port buffers"), ("output", "port buffers"), ("rebuffer", "timing repair"),
                     ("split", "timing repair"), ("wire", "timing repair"), ("max_", "timing repair"),
                     ("spare_", "spare cells"))


def unit_of(instance):
    """RTL unit of an instance, or the kind of cell that layout added. The long-token cell's units
    stand under its u_core level."""
    name = re.sub(r"^u_core\.", "", instance.replace("\\", ""))
    if "." in name:
        return re.sub(r"\[\d+\]", "", name.split(".", 1)[0])
    for prefix, group in ADDED_CELL_GROUPS:
        if name.startswith(prefix):
            return group
    return "top level"

# Physical-only classes: they carry no logic, and fill and decap cells would inflate the area
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                kind = words[0]
                name = words[1]
                if kind == "MACRO":
                    masters[name] = {"class": "", "width": 0.0, "height": 0.0}
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["width"], masters[name]["height"] = size
                else:
                    sites[name] = size
            elif name and kind == "MACRO" and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
    return masters, sites


def def_statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ValueError(f"{path} gives no distance units")
    dbu = float(units.group(1))

    components = []
    placements = {}
    for words in def_statements(text, "COMPONENTS"):
        if words[0] == "-" and len(words) >= 3:
            components.append((words[1], words[2]))
            for status in ("PLACED", "FIXED", "FIRM"):
                at = words.index(status) if status in words else len(words)
                if at + 5 < len(words):
                    placements[words[1]] = (int(words[at + 2]) / dbu, int(words[at + 3]) / dbu, words[at + 5])

    blockages = []
    for words in def_statements(text, "BLOCKAGES"):
        if words[:3] == ["-", "PLACEMENT", "RECT"]:
            numbers = [int(word) / dbu for word in words if re.fullmatch(r"-?\d+", word)]
            blockages.append(tuple(numbers[:4]))

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / dbu, int(y) / dbu, int(count_x), int(count_y),
                     int(step_x or 0) / dbu, int(step_y or 0) / dbu))
    return components, placements, blockages, rows


def core_box(rows, sites):
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise ValueError(f"site {site} is in no LEF given")
        width, height = sites[site]
        x0 = min(x0, x)
        y0 = min(y0, y)
        x1 = max(x1, x + max(count_x - 1, 0) * step_x + width)
        y1 = max(y1, y + max(count_y - 1, 0) * step_y + height)
    return x0, y0, x1, y1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--utilization-pct", type=float,
                        help="expected utilization of cells and macros over the core")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0,
                        help="allowed distance from --utilization-pct, in points")
    args = parser.parse_args()

    try:
        masters, sites = read_lef(args.lef)
        components, placements, blockages, rows = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"check_cells: {error}")
        print("CHECK CELLS FAIL")
        return 1

    problems = []
    if not components:
        problems.append("the DEF has no components")
    if not rows:
        problems.append("the DEF has no rows")

    logic = {"SL": 0, "L": 0, "R": 0}
    units = {}
    physical = 0
    macros = 0
    cell_area = 0.0
    macro_area = 0.0
    macro_boxes = []
    unknown = set()
    for instance, master_name in components:
        master = masters.get(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macros += 1
            macro_area += area
            if instance not in placements:
                problems.append(f"macro {instance} is not placed")
                continue
            x, y, orient = placements[instance]
            width, height = master["width"], master["height"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macro_boxes.append((x, y, x + width, y + height))
        elif master["class"].startswith(PHYSICAL_CLASSES):
            physical += 1
        else:
            vt = VT_SUFFIX.search(master_name)
            if not vt:
                problems.append(f"{master_name} has no threshold voltage in its name")
                continue
            logic[vt.group(1)] += 1
            unit = units.setdefault(unit_of(instance), {"SL": 0, "L": 0, "R": 0})
            unit[vt.group(1)] += 1
            cell_area += area
    if unknown:
        problems.append(f"{len(unknown)} masters are in no LEF given, such as {sorted(unknown)[0]}")

    logic_cells = sum(logic.values())
    slvt_pct = 100.0 * logic["SL"] / logic_cells if logic_cells else 0.0
    print(f"logic cells      {logic_cells:8d}  (LVT {logic['L']}, SLVT {logic['SL']}, RVT {logic['R']})")
    print(f"physical cells   {physical:8d}")
    print(f"macros           {macros:8d}")
    print(f"slvt_share_pct   {slvt_pct:8.2f}  limit {args.max_slvt_pct:.2f}")
    print(f"{'unit':<16} {'cells':>7} {'SLVT':>6} {'share %':>8} {'of all SLVT %':>14}")
    for unit, counts in sorted(units.items(), key=lambda item: -item[1]["SL"]):
        total = sum(counts.values())
        print(f"{unit:<16} {total:7d} {counts['SL']:6d} {100.0 * counts['SL'] / total:8.1f}"
              f" {100.0 * counts['SL'] / max(logic['SL'], 1):14.1f}")
    if slvt_pct > args.max_slvt_pct:
        problems.append(f"SLVT share {slvt_pct:.2f}% is over {args.max_slvt_pct:.2f}%")

    if rows:
        x0, y0, x1, y1 = core_box(rows, sites)
        core_area = (x1 - x0) * (y1 - y0)
        utilization = 100.0 * (cell_area + macro_area) / core_area
        print(f"core             {x1 - x0:8.3f} x {y1 - y0:.3f} um")
        print(f"cell_area_um2    {cell_area:8.1f}")
        print(f"macro_area_um2   {macro_area:8.1f}")
        # Cell density over the core less the SRAMs and their placement keep-outs
        taken = [(max(b[0], x0), max(b[1], y0), min(b[2], x1), min(b[3], y1)) for b in macro_boxes + blockages]
        placeable = core_area - union_area([b for b in taken if b[2] > b[0] and b[3] > b[1]])
        print(f"placeable_um2    {placeable:8.1f}")
        print(f"cell_density_pct {100.0 * cell_area / placeable:8.2f}")
        if args.utilization_pct is None:
            print(f"utilization_pct  {utilization:8.2f}")
        else:
            print(f"utilization_pct  {utilization:8.2f}  expected {args.utilization_pct:.2f}"
                  f" +- {args.utilization_tolerance:.2f}")
            if abs(utilization - args.utilization_pct) > args.utilization_tolerance:
                problems.append(f"utilization {utilization:.2f}% is more than {args.utilization_tolerance:.2f}"
                                f" points from {args.utilization_pct:.2f}%")

    for problem in problems:
        print(f"check_cells: {problem}")
    print("CHECK CELLS FAIL" if problems else "CHECK CELLS PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
