"""Write the pair's port bounds in its sign-off configuration from the latency table."""

import argparse
import re
import sys

# Budget (ps) and clock of each [[timing.port]] entry, by its name line. The
# shift entry covers both clocks, so it takes whichever binds.
ENTRIES = {
    '["clk", "axi_clk", "rst_n", "scan_*"]': (470, ["clk"]),
    '["chain_*", "pt_*"]': (375, ["clk"]),
    '["act_*", "res_*"]': (470, ["clk"]),
    '["axi_*"]': (845, ["axi_clk"]),
    '["*"]': (4000, ["clk", "axi_clk"]),
}


def read_table(path):
    text = open(path).read()
    table = {}
    for corner, body in re.findall(r"^\s*(ss|tt|ff) \{(.*)\}\s*$", text, re.M):
        for clock, early, late in re.findall(r"(\w+) \{([-0-9.]+) ([-0-9.]+)\}", body):
            table.setdefault(corner, {})[clock] = (float(early), float(late))
    for corner in ("ss", "ff"):
        for clock in ("clk", "axi_clk"):
            if clock not in table.get(corner, {}):
                sys.exit(f"FAIL {path} has no latency of {clock} at {corner}")
    return table


def bounds(table, budget, clocks):
    # Minimum input and maximum output delays bind at SS, where the early
    # latency is largest; the others at FF, where the late one is smallest.
    early = max(table["ss"][clock][0] for clock in clocks)
    late = min(table["ff"][clock][1] for clock in clocks)
    return (early, budget + late), (-late, budget - early)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("latency")
    parser.add_argument("config")
    args = parser.parse_args()

    table = read_table(args.latency)
    lines = open(args.config).read().split("\n")
    name = None
    written = set()
    for number, line in enumerate(lines):
        if line.startswith("name = ") and line[len("name = "):] in ENTRIES:
            name = line[len("name = "):]
            continue
        if line.startswith("[") or not line.strip():
            name = None
            continue
        if name is None or not line.startswith(("input_ns = ", "output_ns = ")):
            continue
        budget, clocks = ENTRIES[name]
        input_ns, output_ns = bounds(table, budget, clocks)
        key = line.split(" = ")[0]
        values = input_ns if key == "input_ns" else output_ns
        lines[number] = f"{key} = [{values[0] / 1000:.4f}, {values[1] / 1000:.4f}]"
        written.add((name, key))
    missing = [f"{name} {key}" for name in ENTRIES for key in ("input_ns", "output_ns") if (name, key) not in written]
    if missing:
        sys.exit(f"FAIL port entries not found in {args.config}: {', '.join(missing)}")
    open(args.config, "w").write("\n".join(lines))
    print(f"wrote {len(written)} port bounds in {args.config}")


if __name__ == "__main__":
    main()
