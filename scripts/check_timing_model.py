#!/usr/bin/env python3
"""Compare the port slacks of a block's timing model with those of its extracted netlist, in OpenSTA."""

import argparse
import glob
import re
import subprocess
import sys
from pathlib import Path

SESSION = r"""
set ::clock_tree_built 0
foreach lib {@LIBS@} { read_liberty $lib }
read_verilog @NETLIST@
link_design @TOP@
if {"@SPEF@" ne ""} { read_spef @SPEF@ }
read_sdc @SDC@
@ADJUST@
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set out [open @OUT@ w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} { continue }
  puts $out "$name\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $out
"""

# Both are timed with propagated clocks, the flat netlist on its own tree
# and the model by its clock tree paths, and with the same derates, as a
# parent would time the model.
FLAT_ADJUST = "set_propagated_clock [all_clocks]"
MODEL_ADJUST = "set_propagated_clock [all_clocks]"


def module_ports(netlist, top):
    text = Path(netlist).read_text()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"check_timing_model: no module {top} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    if not ports:
        sys.exit(f"check_timing_model: no ports found in module {top}")
    return ports


def write_wrapper(path, top, ports):
    lines = [f"module {top}_model ("]
    lines.append(",\n".join(f"  {name}" for _, _, name in ports))
    lines.append(");")
    for direction, width, name in ports:
        lines.append(f"  {direction} {width} {name};".replace("  ;", ";"))
    lines.append(f"  {top} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run_session(out_dir, name, values):
    script = SESSION
    for key, value in values.items():
        script = script.replace("@" + key + "@", value)
    path = out_dir / f"{name}.tcl"
    path.write_text(script)
    log = out_dir / f"{name}.log"
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(path)], stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"check_timing_model: the {name} session failed, see {log}")
    return read_slacks(Path(values["OUT"]))


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        port, late, early = line.split("\t")
        slacks[port] = (parse(late), parse(early))
    return slacks


def parse(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e20 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--model", required=True, help="Liberty model of the block")
    parser.add_argument("--libs", nargs="+", required=True, help="cell and macro Liberty files, units-setting file first")
    parser.add_argument("--sdc", required=True, help="constraints the model was written from")
    parser.add_argument("--top", default="oise_mxu")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--out-dir", required=True)
    arguments = parser.parse_args()

    out_dir = Path(arguments.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    libs = [name for pattern in arguments.libs for name in sorted(glob.glob(pattern))]
    if not libs:
        sys.exit("check_timing_model: no cell libraries found")

    flat = run_session(out_dir, "flat", {
        "LIBS": " ".join(libs), "NETLIST": arguments.netlist, "TOP": arguments.top, "SPEF": arguments.spef,
        "SDC": arguments.sdc, "ADJUST": FLAT_ADJUST, "OUT": str(out_dir / "flat.tsv")})

    wrapper = out_dir / "model_wrapper.v"
    write_wrapper(wrapper, arguments.top, module_ports(arguments.netlist, arguments.top))
    model = run_session(out_dir, "model", {
        "LIBS": " ".join([arguments.model] + [lib for lib in libs if "fakeram" in lib]), "NETLIST": str(wrapper), "TOP": f"{arguments.top}_model", "SPEF": "",
        "SDC": arguments.sdc, "ADJUST": MODEL_ADJUST, "OUT": str(out_dir / "model.tsv")})

    worst = (0.0, "", "")
    missing = []
    compared = 0
    for port, (flat_late, flat_early) in flat.items():
        model_late, model_early = model.get(port, (None, None))
        for side, one, two in (("setup", flat_late, model_late), ("hold", flat_early, model_early)):
            if one is None and two is None:
                continue
            if one is None or two is None:
                missing.append(f"{port} {side}")
                continue
            compared += 1
            if abs(one - two) > worst[0]:
                worst = (abs(one - two), port, side)

    with open(out_dir / "summary.txt", "w") as summary:
        summary.write(f"compared {compared}\nmissing {len(missing)}\nworst_ps {worst[0]:.2f} {worst[1]} {worst[2]}\n")
    print(f"check_timing_model: {compared} port slacks compared, worst difference {worst[0]:.2f} ps "
          f"({worst[1]} {worst[2]}), {len(missing)} timed on one side only")
    if missing:
        print("FAIL timed on one side only: " + ", ".join(missing[:5]))
    if compared == 0 or missing or worst[0] > arguments.tolerance_ps:
        print(f"FAIL port slacks of the model within {arguments.tolerance_ps:.0f} ps of the extracted netlist")
        sys.exit(1)
    print(f"PASS port slacks of the model within {arguments.tolerance_ps:.0f} ps of the extracted netlist")


if __name__ == "__main__":
    main()
