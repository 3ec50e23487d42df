#!/usr/bin/env python3
"""Verilog models of the ASAP7 standard cells, built from the kit's Liberty for netlist simulation."""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("LVT", "SLVT", "RVT")

# Yosys leaves out the integrated clock gates, whose Liberty gives a statetable and no
# function, so they get this model of the kit's latch_posedge_precontrol gate.
CLOCK_GATE_MODEL = """\
module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""


def liberty_files(lib_dir, corner):
    files = []
    for group in GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{threshold}_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                raise ValueError(f"expected one {group} {threshold} library at {corner}, found {len(found)}")
            files.append(found[0])
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def clock_gates(files):
    gates = []
    for path in files:
        cells = re.split(r"\n\s*cell\s*\(", read_text(path))[1:]
        for body in cells:
            name = re.match(r'\s*"?([\w]+)"?\s*\)', body).group(1)
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
            if not kind:
                continue
            pins = set(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            if kind.group(1) != "latch_posedge_precontrol" or not {"CLK", "ENA", "SE", "GCLK"} <= pins:
                raise ValueError(f"{name} is a {kind.group(1)} gate with pins {sorted(pins)}, which has no model here")
            gates.append(name)
    return gates


def physical_cells(lef_dir):
    """Taps, fillers and decaps, which have no Liberty view and no logic."""
    names = []
    for path in sorted(glob.glob(f"{lef_dir}/asap7sc7p5t_*.lef")):
        for name, kind in re.findall(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+([^;]+);", Path(path).read_text(), re.M):
            if kind.split()[-1] in ("WELLTAP", "SPACER", "ENDCAP") and name not in names:
                names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--corner", default="TT", help="Liberty corner to read; the functions are the same at every corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.platform_dir:
        parser.error("no --platform-dir and no PLATFORM_DIR")

    try:
        files = liberty_files(f"{args.platform_dir}/lib/NLDM", args.corner)
        gates = clock_gates(files)
        fillers = physical_cells(f"{args.platform_dir}/lef")
    except (OSError, ValueError) as error:
        print(f"cell_models: {error}")
        return 1

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    converted = out.with_name(out.stem + "_liberty.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in files)
    script += f"write_verilog -noattr {converted}\n"

    # Yosys's ABC hangs with a long TMPDIR, so it gets a short one
    environment = dict(os.environ, TMPDIR="/tmp")
    with tempfile.NamedTemporaryFile("w", suffix=".ys", dir=out.parent, delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["yosys", "-q", "-s", handle.name], env=environment,
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"cell_models: yosys did not finish: {error}")
        return 1
    finally:
        os.unlink(handle.name)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print(f"cell_models: yosys failed with exit code {result.returncode}")
        return 1

    models = converted.read_text()
    modules = re.findall(r"^module\s+(\w+)", models, re.M)
    present = set(modules) & set(gates)
    if present:
        print(f"cell_models: yosys wrote its own model of {sorted(present)[0]}")
        return 1
    if not any(name.startswith("SDFH") for name in modules):
        print("cell_models: no scan flop among the converted cells")
        return 1

    with open(out, "w") as handle:
        handle.write(models)
        for name in gates:
            handle.write(CLOCK_GATE_MODEL.format(name=name))
        for name in fillers:
            if name not in modules:
                handle.write(f"module {name} ();\nendmodule\n")
    converted.unlink()
    print(f"cell_models: {len(modules)} cells from {len(files)} libraries, {len(gates)} clock gates and "
          f"{len(fillers)} physical cells in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
