"""Group the endpoints of a slack report (report_checks -format end) by unit and register."""

import argparse
import collections
import re

LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)")


def register_of(endpoint):
    """Unit and register name of an endpoint pin, without bit indices and cell suffixes."""
    name = endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint
    name = name.replace("\\", "")
    name = re.sub(r"\$_[A-Z_0-9]+_?$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    if "." in name:
        unit, register = name.split(".", 1)
    else:
        unit, register = "(top)", name
    unit = re.sub(r"\[\d+\]", "", unit)
    return unit, register


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints with slack below this (ps)")
    parser.add_argument("--shift", type=float, default=0.0, help="add this to every slack before counting (ps)")
    args = parser.parse_args()

    groups = collections.defaultdict(list)
    group_name = None
    lines = 0
    for line in open(args.report):
        if line.startswith("max_delay/setup group"):
            group_name = line.split()[-1]
            continue
        match = LINE.match(line.strip())
        if not match:
            continue
        lines += 1
        slack = float(match.group(5)) + args.shift
        if slack < args.below:
            unit, register = register_of(match.group(1))
            groups[(unit, register)].append(slack)
    if lines == 0:
        raise SystemExit(f"FAIL no endpoint line in {args.report}")

    units = collections.defaultdict(list)
    for (unit, register), slacks in groups.items():
        units[unit].extend(slacks)
    print(f"{'unit':<16} {'endpoints':>9} {'worst ps':>9}")
    for unit, slacks in sorted(units.items(), key=lambda item: min(item[1])):
        print(f"{unit:<16} {len(slacks):>9} {min(slacks):>9.1f}")
    print()
    print(f"{'unit':<16} {'register':<40} {'endpoints':>9} {'worst ps':>9}")
    for (unit, register), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"{unit:<16} {register:<40} {len(slacks):>9} {min(slacks):>9.1f}")


if __name__ == "__main__":
    main()
