#!/usr/bin/env python3
"""Compare the port slacks of a block's timing model with those of its extracted netlist, in OpenSTA."""

import argparse
import glob
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CONDITIONS = """\
Both sides are timed in OpenSTA from the same constraints file of the mode, read unchanged. They get
the same clocks, uncertainties and derates, the same input and output delays, the same driving cells
on the inputs and clock pins and the same loads on the outputs. The driving cells come from the kit's
libraries of the corner, which both sessions load. Clocks are propagated on both sides, through the
routed tree in the netlist and by the model's own arcs, which contain the tree. Port delays count from
the clock edge at the clock pin on both sides, because the model has no registers to refer to. That
moves both slacks of a port by the same amount and leaves their difference as it is. The netlist
carries the extracted parasitics of the corner and the model only its pin capacitances, so a driver
sees the port's wire as a lumped load on the model's side. Each port is judged by its worst path for
setup and for hold, in every mode given."""

SESSION = r"""
set ::clock_tree_built 0
@VARIABLES@
foreach lib {@LIBS@} { read_liberty $lib }
read_verilog @NETLIST@
link_design @TOP@
if {"@SPEF@" ne ""} { read_spef @SPEF@ }
read_sdc @SDC@
set_propagated_clock [all_clocks]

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
puts $out "end\t[llength $clock_ports]"
close $out
"""

# Messages that mean the constraints did not land as written
LOG_FAULTS = re.compile(r"^(Error|.*not found|.*matches nothing|.*no match|.*unknown|.*cannot|.*can't)", re.I | re.M)


class CheckError(Exception):
    pass


def module_ports(netlist, top):
    text = Path(netlist).read_text()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise CheckError(f"no module {top} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    if not ports:
        raise CheckError(f"no ports found in module {top}")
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


def run_session(folder, name, values, timeout):
    script = SESSION
    for key, value in values.items():
        script = script.replace("@" + key + "@", value)
    path = folder / f"{name}.tcl"
    path.write_text(script)
    log = folder / f"{name}.log"
    table = Path(values["OUT"])
    table.unlink(missing_ok=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(path)],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {name} session in {folder} ran past {timeout} s")
    if result.returncode != 0:
        raise CheckError(f"the {name} session in {folder} ended with {result.returncode}, see {log}")

    # The kit's libraries warn about their own tables (1212), which says nothing of the constraints
    faults = [match.group(0) for match in LOG_FAULTS.finditer(log.read_text()) if " 1212:" not in match.group(0)]
    if faults:
        raise CheckError(f"the {name} session in {folder} did not take its inputs as written: {faults[0].strip()}")
    return read_slacks(table)


def read_slacks(path):
    if not path.exists():
        raise CheckError(f"{path} was not written")
    slacks = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end" and len(fields) == 2:
            ended = True
            continue
        if ended or len(fields) != 3 or not fields[0]:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        slacks[fields[0]] = (parse(fields[1], path, number), parse(fields[2], path, number))
    if not ended:
        raise CheckError(f"{path} stops before its end line")
    if not slacks:
        raise CheckError(f"{path} lists no ports")
    return slacks


def parse(text, path, number):
    if text in ("INF", "-INF", "inf", "-inf"):
        return None
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{path}:{number}: cannot read slack '{text}'")
    return value if abs(value) < 1e20 else None


def compare(flat, model):
    """Differences (model - netlist) of every port timed on both sides, and the ports timed on one side."""
    differences = []
    netlist_only = []
    model_only = []
    for port in sorted(set(flat) | set(model)):
        if port not in flat or port not in model:
            raise CheckError(f"port {port} is missing from one side's report")
        for index, check in ((0, "setup"), (1, "hold")):
            netlist_slack, model_slack = flat[port][index], model[port][index]
            if netlist_slack is None and model_slack is None:
                continue
            if model_slack is None:
                netlist_only.append(f"{port} {check}")
            elif netlist_slack is None:
                model_only.append(f"{port} {check}")
            else:
                differences.append((model_slack - netlist_slack, port, check, model_slack, netlist_slack))
    differences.sort(key=lambda row: (-abs(row[0]), row[1], row[2]))
    return differences, netlist_only, model_only


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=CONDITIONS,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--model", required=True, help="Liberty model of the block")
    parser.add_argument("--libs", nargs="+", required=True,
                        help="cell and macro Liberty files of the corner, units-setting file first")
    parser.add_argument("--mode", nargs="+", action="append", required=True, metavar="NAME SDC [VARIABLE=VALUE]",
                        help="a mode, its constraints and any Tcl variables set before them; repeat for each mode")
    parser.add_argument("--corner", required=True, help="name of the corner, for the report")
    parser.add_argument("--top", default="oise_mxu")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--set-aside", nargs="*", default=[], metavar="PORT",
                        help="ports also left out of a second worst figure, which is reported and not judged")
    parser.add_argument("--reuse", action="store_true", help="judge the tables that the sessions left in OUT_DIR")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    parser.add_argument("--out-dir", required=True)
    arguments = parser.parse_args()

    out_dir = Path(arguments.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    libs = []
    for pattern in arguments.libs:
        found = sorted(glob.glob(pattern))
        if not found:
            print(f"FAIL port slacks of the model at {arguments.corner}: no library matches {pattern}")
            sys.exit(1)
        libs += found
    model_libs = [arguments.model] + libs

    try:
        wrapper = out_dir / "model_wrapper.v"
        write_wrapper(wrapper, arguments.top, module_ports(arguments.netlist, arguments.top))
        sessions = []
        for mode, sdc, *settings in arguments.mode:
            variables = "\n".join(f"set ::{setting.replace('=', ' ', 1)}" for setting in settings)
            folder = out_dir / mode
            folder.mkdir(exist_ok=True)
            sessions.append((mode, folder, "flat", {
                "LIBS": " ".join(libs), "NETLIST": arguments.netlist, "TOP": arguments.top,
                "SPEF": arguments.spef, "SDC": sdc, "VARIABLES": variables, "OUT": str(folder / "flat.tsv")}))
            sessions.append((mode, folder, "model", {
                "LIBS": " ".join(model_libs), "NETLIST": str(wrapper), "TOP": f"{arguments.top}_model",
                "SPEF": "", "SDC": sdc, "VARIABLES": variables, "OUT": str(folder / "model.tsv")}))
        if arguments.reuse:
            results = [read_slacks(Path(values["OUT"])) for _, _, _, values in sessions]
        else:
            with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                futures = [pool.submit(run_session, folder, name, values, arguments.timeout)
                           for _, folder, name, values in sessions]
                results = [future.result() for future in futures]
        tables = {}
        for (mode, _, name, _), slacks in zip(sessions, results):
            tables.setdefault(mode, {})[name] = slacks
    except CheckError as error:
        print(f"check_timing_model: {error}")
        print(f"FAIL port slacks of the model within {arguments.tolerance_ps:.0f} ps of the extracted netlist "
              f"at {arguments.corner}: the comparison did not run")
        sys.exit(1)

    failed = False
    compared_anywhere = set()
    timed_by_model = set()
    summary = [CONDITIONS, "", "corner\tmode\tcompared\tnetlist_only\tmodel_only\tworst_ps\tworst_port\t"
               "worst_check\tworst_set_aside_ps\tworst_set_aside_port\tworst_set_aside_check"]
    for mode, *_ in arguments.mode:
        differences, netlist_only, model_only = compare(tables[mode]["flat"], tables[mode]["model"])
        compared_anywhere.update((port, check) for _, port, check, _, _ in differences)
        timed_by_model.update(tuple(item.rsplit(" ", 1)) for item in model_only)
        label = f"{arguments.corner} {mode}"
        print(f"check_timing_model: {label}: {len(differences)} port slacks compared, "
              f"{len(netlist_only)} timed in the netlist only, {len(model_only)} in the model only")
        print(f"  {'port':<24} {'check':<6} {'model_ps':>10} {'netlist_ps':>10} {'difference_ps':>13}")
        for difference, port, check, model_slack, netlist_slack in differences[:5]:
            print(f"  {port:<24} {check:<6} {model_slack:>10.2f} {netlist_slack:>10.2f} {difference:>13.2f}")

        worst = differences[0] if differences else (0.0, "-", "-")
        kept = [row for row in differences if row[1] not in arguments.set_aside]
        worst_kept = kept[0] if kept else (0.0, "-", "-")
        if arguments.set_aside:
            print(f"  without {', '.join(arguments.set_aside)}: worst {abs(worst_kept[0]):.2f} ps "
                  f"({worst_kept[1]} {worst_kept[2]})")
        if model_only:
            print(f"  timed in the model only: {', '.join(model_only[:8])}{' ...' if len(model_only) > 8 else ''}")
        summary.append(f"{arguments.corner}\t{mode}\t{len(differences)}\t{len(netlist_only)}\t{len(model_only)}\t"
                       f"{abs(worst[0]):.2f}\t{worst[1]}\t{worst[2]}\t{abs(worst_kept[0]):.2f}\t{worst_kept[1]}\t"
                       f"{worst_kept[2]}")

        if not differences:
            print(f"FAIL {label}: no port slack timed on both sides")
            failed = True
        if netlist_only:
            print(f"FAIL {label}: the model loses checks of the netlist: {', '.join(netlist_only[:5])}")
            failed = True
        if abs(worst[0]) > arguments.tolerance_ps:
            print(f"FAIL {label}: worst difference {abs(worst[0]):.2f} ps ({worst[1]} {worst[2]}), "
                  f"against {arguments.tolerance_ps:.0f} ps")
            failed = True

    never = sorted(timed_by_model - compared_anywhere)
    if never:
        print(f"FAIL {arguments.corner}: {len(never)} checks of the model are compared in no mode: "
              f"{', '.join(' '.join(item) for item in never[:8])}")
        failed = True

    (out_dir / "summary.txt").write_text("\n".join(summary) + "\n")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} port slacks of the model within {arguments.tolerance_ps:.0f} ps of the extracted netlist "
          f"at {arguments.corner}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
