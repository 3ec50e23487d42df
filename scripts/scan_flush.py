#!/usr/bin/env python3
"""Scan shift simulation of every chain of a stitched netlist, in Verilator."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|SL|R)$")
# A row of the chain table in the comments of the ScanDEF file
TABLE_ROW = re.compile(r"#\s+(\S+)\s+(\S+)\s+(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(yes|no)\s*$")
# Flops are probed after each of the last edges, so that two flops swapped in the description
# differ from the netlist at one of them at least
PROBED_EDGES = 24


class CheckError(Exception):
    pass


def read_scandef(path):
    """Chains in shift order from a ScanDEF file, with the clock, length and inversion of each
    from the table in its comments, which must agree with the chain itself."""
    text = Path(path).read_text()
    table = {}
    for line in text.splitlines():
        match = TABLE_ROW.match(line)
        if match:
            name, clock, length, start, stop, inverting = match.groups()
            table[name] = {"clock": clock, "length": int(length), "start": start, "stop": stop,
                           "inverting": inverting == "yes"}

    tokens = re.sub(r"#[^\n]*", " ", text).split()
    if "SCANCHAINS" not in tokens:
        raise CheckError(f"{path} has no SCANCHAINS section")
    position = tokens.index("SCANCHAINS")
    if not tokens[position + 1].isdigit() or tokens[position + 2] != ";":
        raise CheckError(f"{path}: cannot read the SCANCHAINS line")
    declared = int(tokens[position + 1])
    position += 3

    def bit(port, base):
        match = re.fullmatch(rf"{base}\[(\d+)\]", port)
        if not match:
            raise CheckError(f"{path}: chain {name} names {port}, not a {base} bit")
        return int(match.group(1))

    chains = {}
    try:
        while tokens[position] != "END":
            if tokens[position] != "-":
                raise CheckError(f"{path}: cannot read '{' '.join(tokens[position:position + 4])}'")
            name = tokens[position + 1]
            position += 2
            chain = {"flops": [], "pins": None, "clock": None}
            while tokens[position] != ";":
                keyword = tokens[position + 1] if tokens[position] == "+" else None
                position += 2
                if keyword == "PARTITION":
                    chain["clock"] = tokens[position]
                    position += 1
                elif keyword == "COMMONSCANPINS":
                    chain["pins"] = tokens[position:position + 8]
                    position += 8
                elif keyword == "START" and tokens[position] == "PIN":
                    chain["in_bit"] = bit(tokens[position + 1], "scan_in")
                    position += 2
                elif keyword == "STOP" and tokens[position] == "PIN":
                    chain["out_bit"] = bit(tokens[position + 1], "scan_out")
                    position += 2
                elif keyword == "ORDERED":
                    while tokens[position] not in ("+", ";"):
                        if tokens[position] == "(":
                            raise CheckError(f"{path}: chain {name} names pins of single flops")
                        chain["flops"].append(tokens[position].replace("\\", ""))
                        position += 1
                else:
                    raise CheckError(f"{path}: chain {name} has '+ {keyword}', which the flush does not take")
            position += 1
            if chain["pins"] != ["(", "IN", "SI", ")", "(", "OUT", "QN", ")"]:
                raise CheckError(f"{path}: chain {name} does not shift from SI to QN")
            if "in_bit" not in chain or "out_bit" not in chain:
                raise CheckError(f"{path}: chain {name} has no START or STOP pin")
            row = table.get(name)
            if row is None:
                raise CheckError(f"{path}: chain {name} has no row in the table")
            if (row["clock"], row["length"], row["start"], row["stop"]) != \
                    (chain["clock"], len(chain["flops"]), f"scan_in[{chain['in_bit']}]", f"scan_out[{chain['out_bit']}]"):
                raise CheckError(f"{path}: chain {name} differs from its row in the table")
            chain["inverting"] = row["inverting"]
            if name in chains:
                raise CheckError(f"{path}: chain {name} is listed twice")
            chains[name] = chain
    except IndexError:
        raise CheckError(f"{path} ends inside SCANCHAINS")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    if declared != len(chains):
        raise CheckError(f"{path} declares {declared} chains and lists {len(chains)}")
    return chains


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no module {top}")
    body = match.group(1)

    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)

    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name.lstrip("\\").replace("\\", "")] = (master, name)
    return ports, instances


def reference(token):
    """Hierarchical reference to an instance, as a Verilog identifier."""
    if IDENTIFIER.match(token):
        return token
    return token if token.startswith("\\") else "\\" + token


def check_structure(chains, ports, instances):
    problems = []
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in ports:
            problems.append(f"the netlist has no port {port}")
    if problems:
        return problems
    for side, width in (("in_bit", ports["scan_in"][1]), ("out_bit", ports["scan_out"][1])):
        used = sorted(chain[side] for chain in chains.values())
        if used != list(range(width)):
            problems.append(f"the chains use the {side[:-4]} bits {used}, not each of the {width} once")

    listed = {}
    for name, chain in chains.items():
        if not chain["flops"]:
            problems.append(f"chain {name} is empty")
        for position, flop in enumerate(chain["flops"], 1):
            if flop in listed:
                problems.append(f"{flop} is listed in chain {listed[flop][0]} and chain {name}")
            listed[flop] = (name, position)
            if flop not in instances:
                problems.append(f"{flop} of chain {name} is not in the netlist")
            elif not SCAN_FLOP.match(instances[flop][0]):
                problems.append(f"{flop} of chain {name} is a {instances[flop][0]}, not a scan flop")

    # Full scan: every flop and latch of the netlist must be on a chain
    missing = [name for name, (master, _) in instances.items()
               if SEQUENTIAL.match(master) and name not in listed]
    if missing:
        problems.append(f"{len(missing)} flops or latches are on no chain, such as {missing[0]}")
    return problems


def write_bench(path, chains, ports, instances, cycles, top, source_note):
    ordered = sorted(chains.values(), key=lambda chain: chain["in_bit"])
    lengths = ", ".join(str(len(chain["flops"])) for chain in ordered)
    in_bits = ", ".join(str(chain["in_bit"]) for chain in ordered)
    out_bits = ", ".join(str(chain["out_bit"]) for chain in ordered)
    inverting = ", ".join("1'b1" if chain["inverting"] else "1'b0" for chain in ordered)
    clocks = sorted({chain["clock"] for chain in ordered})
    scan_width = ports["scan_in"][1]

    held = {"scan_en": "scan_en", "rst_n": "1'b1", "axi_aresetn": "1'b1"}
    connections = []
    for name, (direction, width) in ports.items():
        if name == "scan_in":
            connections.append(f"    .{name}(scan_in)")
        elif name == "scan_out":
            connections.append(f"    .{name}(scan_out)")
        elif name in clocks or name == "clk":
            connections.append(f"    .{name}(clk)")
        elif direction == "input":
            value = held.get(name, f"{width}'d0")
            connections.append(f"    .{name}({value})")
        else:
            connections.append(f"    .{name}()")

    probes = []
    for number, chain in enumerate(ordered):
        for position, flop in enumerate(chain["flops"], 1):
            probes.append(f'    check_flop(cycle, {number}, {position}, "{flop}", dut.{reference(instances[flop][1])} .QN);')
    probe_tasks = []
    for start in range(0, len(probes), 500):
        number = start // 500
        probe_tasks.append(f"  task automatic probe_{number}(int cycle);\n" + "\n".join(probes[start:start + 500]) + "\n  endtask\n")
    probe_calls = "\n".join(f"        probe_{number}(cycle);" for number in range(len(probe_tasks)))
    port_list = ",\n".join(connections)
    probe_text = "\n".join(probe_tasks)

    text = f"""// Scan shift bench for {top}, generated by scripts/scan_flush.py from {source_note}

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = {len(ordered)};
  localparam int CYCLES = {cycles};
  localparam int PROBED_EDGES = {PROBED_EDGES};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int IN_BIT [CHAINS] = '{{{in_bits}}};
  localparam int OUT_BIT [CHAINS] = '{{{out_bits}}};
  localparam bit INVERTING [CHAINS] = '{{{inverting}}};

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [{scan_width - 1}:0] scan_in = '0;
  wire [{scan_width - 1}:0] scan_out;

  bit history [CHAINS][CYCLES];
  logic [31:0] pattern [CHAINS];
  int edges = 0;
  int errors = 0;
  int compared = 0;
  int probed = 0;

  {top} dut (
{port_list}
  );

  // Shift clock, 100 MHz, on every clock port
  always #5 clk = ~clk;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  function automatic bit next_bit(int chain);
    pattern[chain] ^= pattern[chain] << 13;
    pattern[chain] ^= pattern[chain] >> 17;
    pattern[chain] ^= pattern[chain] << 5;
    return pattern[chain][0];
  endfunction

  task automatic drive(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      history[chain][cycle] = next_bit(chain);
      scan_in[IN_BIT[chain]] = history[chain][cycle];
    end
  endtask

  // A chain of L flops gives its input back L edges later, inverted where the description says
  // that the chain inverts.
  task automatic compare_outputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= LENGTH[chain]) begin
        bit expected = history[chain][cycle - LENGTH[chain]] ^ INVERTING[chain];
        compared++;
        if (scan_out[OUT_BIT[chain]] !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("chain %0d: scan_out[%0d] is %b after %0d edges, expected %b",
                     IN_BIT[chain], OUT_BIT[chain], scan_out[OUT_BIT[chain]], cycle, expected);
          end
        end
      end
    end
  endtask

  // After E edges the flop at position p (from 1 at scan_in) holds the input of edge E - p.
  // Every SDFH drives the next scan input from QN, so its QN shows that bit inverted when p is odd.
  task automatic check_flop(int cycle, int chain, int position, string name, logic qn);
    bit expected = history[chain][cycle - position] ^ position[0];
    probed++;
    if (qn !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("chain %0d: flop %0d (%s) holds %b after %0d edges, expected %b",
                 IN_BIT[chain], position, name, qn, cycle, expected);
      end
    end
  endtask

{probe_text}
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h01000193);
    end
    drive(0);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      if (edges != cycle) begin
        $display("SCAN FLUSH FAIL: bench out of step at edge %0d", edges);
        $finish;
      end
      compare_outputs(cycle);
      if (cycle > CYCLES - PROBED_EDGES) begin
{probe_calls}
      end
      if (cycle < CYCLES) begin
        drive(cycle);
      end
    end

    // Out of shift the scan outputs are held at 0
    scan_en = 1'b0;
    repeat (2) begin
      @(negedge clk);
      compared++;
      if (scan_out !== '0) begin
        errors++;
        $display("scan_out is %b with scan_en at 0, expected 0", scan_out);
      end
    end

    if (errors == 0 && compared > 0 && probed > 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d outputs compared, %0d flops probed", CHAINS, compared, probed);
    end else begin
      $display("SCAN FLUSH FAIL: %0d errors in %0d outputs and %0d flops", errors, compared, probed);
    end
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scandef", required=True, help="scan description of the hand-off views")
    parser.add_argument("--netlist", required=True, help="netlist with stitched chains")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--top", default="oise_mxu")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--extra-cycles", type=int, default=64,
                        help="shift cycles beyond the longest chain, each compared at every scan_out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the build and the run")
    args = parser.parse_args()

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    try:
        for path in [args.scandef, args.netlist, *args.models]:
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        chains = read_scandef(args.scandef)
        ports, instances = read_netlist(args.netlist, args.top)
        problems = check_structure(chains, ports, instances)
        if problems:
            for problem in problems[:20]:
                print(f"scan_flush: {problem}")
            raise CheckError(f"{len(problems)} faults in the scan description against the netlist")

        longest = max(len(chain["flops"]) for chain in chains.values())
        bench = out_dir / "scan_flush_tb.sv"
        write_bench(bench, chains, ports, instances, longest + max(args.extra_cycles, PROBED_EDGES), args.top,
                    f"{os.path.basename(args.scandef)} and {os.path.basename(args.netlist)}")
        total = sum(len(chain["flops"]) for chain in chains.values())
        print(f"scan_flush: {len(chains)} chains, {total} flops, longest {longest}, bench {bench}")

        # The C++ is compiled without optimization, which takes the build from about four minutes
        # to two, while the run stays well under a second.
        build = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                 "--top-module", "scan_flush_tb", "-Mdir", str(out_dir / "obj"),
                 "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                 str(bench), args.netlist, *args.models]
        with open(out_dir / "build.log", "w") as log:
            result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        if result.returncode != 0:
            raise CheckError(f"the Verilator build failed, see {out_dir / 'build.log'}")

        # Random start state, as the netlist would power up
        run = [str(out_dir / "obj" / "Vscan_flush_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
        result = subprocess.run(run, capture_output=True, text=True, timeout=args.timeout)
        (out_dir / "sim.log").write_text(result.stdout + result.stderr)
        print(result.stdout, end="")
        lines = [line for line in result.stdout.splitlines() if line.startswith("SCAN FLUSH")]
        if result.returncode != 0 or not lines or not lines[-1].startswith("SCAN FLUSH PASS"):
            raise CheckError(f"the shift run failed (exit code {result.returncode})")
    except (CheckError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"scan_flush: {error}")
        print("CHECK SCAN FAIL")
        return 1
    print("CHECK SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
