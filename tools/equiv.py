#!/usr/bin/env python3
"""Prove a gate netlist of the block equal to its RTL in functional mode."""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCAN_OUTPUTS = ["scan_out"]
CLOCKS = ["clk", "axi_clk"]
WALL_SECONDS = 3600


def kit_libraries(platform_dir):
    library_dir = Path(platform_dir) / "lib" / "NLDM"
    found = []
    for vt in ("LVT", "SLVT", "RVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            matches = sorted(library_dir.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*"))
            if len(matches) != 1:
                sys.exit(f"equiv: expected one {group} {vt} library at SS, found {len(matches)}")
            found.append(matches[0])
    found.append(library_dir / f"{os.environ.get('SRAM_MACRO', 'fakeram7_64x256')}.lib")
    return found


def unpack(library, folder):
    # The checker takes its inputs from folders below its own, so each view is copied there.
    target = folder / library.name.removesuffix(".gz")
    opener = gzip.open if library.suffix == ".gz" else open
    with opener(library, "rb") as source, open(target, "wb") as copy:
        shutil.copyfileobj(source, copy)
    return target


def drop_outputs(netlist_text, names):
    # Scan outputs are chained only after synthesis, so they leave the comparison.
    # The port becomes a plain wire, and whatever drives it stays in the netlist.
    header_end = netlist_text.index(");")
    header = netlist_text[:header_end]
    body = netlist_text[header_end:]
    for name in names:
        header, count = re.subn(rf",\s*{name}\b", "", header, count=1)
        if not count:
            sys.exit(f"equiv: the netlist has no port {name}")
        body = re.sub(rf"\boutput(\s+\[[^\]]*\])?\s+{name}\s*;", rf"wire\1 {name};", body, count=1)
    return header + body


def environment(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"equiv: the environment variable {name} is not set")
    return value


def quoted(paths):
    return "[" + ", ".join(f"'{path}'" for path in paths) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="folder name under BUILD_DIR/equiv, such as synth or place")
    parser.add_argument("netlist")
    parser.add_argument("--stages", help="inner stages of the synthesis run, as search hints")
    arguments = parser.parse_args()

    design = json.loads(Path(os.environ.get("DESIGN_JSON", "designs/oise_mxu.json")).read_text())
    top = design["top"]
    threads = os.environ.get("THREADS", "4")

    # The checker refuses paths through a link and inputs in its own folder.
    work = (Path(environment("BUILD_DIR")) / "equiv" / arguments.name).resolve()
    shutil.rmtree(work, ignore_errors=True)
    for folder in ("lib", "ref", "net"):
        (work / folder).mkdir(parents=True)

    libraries = [unpack(library, work / "lib") for library in kit_libraries(environment("PLATFORM_DIR"))]

    # Reference
    reference = [
        "gatesyn", "ref", "--top", top, "--threads", threads,
        "--findings", str(work / "ref" / "findings.txt"),
        "-o", str(work / "ref" / "ref.v"),
    ]
    for library in libraries:
        reference += ["--lib", str(library)]
    for port in SCAN_OUTPUTS:
        reference += ["--remove-port", port]
    for folder in design.get("inc") or []:
        reference += ["-I", folder]
    reference += design["files"]
    if subprocess.run(reference).returncode != 0:
        sys.exit("equiv: the reference could not be written")

    # Candidate
    netlist = Path(arguments.netlist)
    (work / "net" / netlist.name).write_text(drop_outputs(netlist.read_text(), SCAN_OUTPUTS))

    hints = []
    if arguments.stages:
        shutil.copytree(arguments.stages, work / "hints")
        hints = ["hints"]

    # Job
    job = [
        "input_paths:",
        "  - ['ref/ref.v', 'ref/ref.v.boxes']",
        f"  - ['net/{netlist.name}', 'ref/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: " + quoted(f"lib/{library.name}" for library in libraries),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: " + quoted(CLOCKS),
        "constants: {scan_en: 0}",
        "control_rule: off",
        "hints: " + quoted(hints),
        f"threads: {threads}",
        f"budget_wall_s: {WALL_SECONDS}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    (work / "exit_code.txt").write_text(f"{result.returncode}\n")
    if result.returncode != 0:
        sys.exit(f"equiv: {netlist} is not proved equal to the RTL (exit {result.returncode})")
    print(f"equiv: {netlist} is equal to the RTL")


if __name__ == "__main__":
    main()
