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


class CheckError(Exception):
    pass


def read_chains(path):
    """Chains in shift order, from either form of the list that the layout flow writes.

    The block form has a line 'chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT' followed by one indented
    instance a line. The flat form has 'INDEX ORDER INSTANCE CLOCK' on every line.
    """
    chains = {}
    declared = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) >= 4:
            current = int(words[1])
            chains[current] = {"clock": words[2], "flops": []}
            declared[current] = int(words[3])
        elif len(words) == 4 and words[0].isdigit() and words[1].isdigit():
            index, order = int(words[0]), int(words[1])
            chain = chains.setdefault(index, {"clock": words[3], "flops": []})
            if order != len(chain["flops"]):
                raise CheckError(f"{path}:{number}: chain {index} expects order {len(chain['flops'])}, not {order}")
            chain["flops"].append(words[2].replace("\\", ""))
        elif len(words) == 1 and current is not None and line[0].isspace():
            chains[current]["flops"].append(words[0].replace("\\", ""))
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    for index, length in declared.items():
        if length != len(chains[index]["flops"]):
            raise CheckError(f"chain {index} declares {length} flops and lists {len(chains[index]['flops'])}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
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
    scan_width = ports["scan_in"][1]
    for index in chains:
        if index >= scan_width or index >= ports["scan_out"][1]:
            problems.append(f"chain {index} has no scan_in or scan_out bit")

    listed = {}
    for index, chain in chains.items():
        if not chain["flops"]:
            problems.append(f"chain {index} is empty")
        for position, flop in enumerate(chain["flops"], 1):
            if flop in listed:
                problems.append(f"{flop} is listed in chain {listed[flop][0]} and chain {index}")
            listed[flop] = (index, position)
            if flop not in instances:
                problems.append(f"{flop} of chain {index} is not in the netlist")
            elif not SCAN_FLOP.match(instances[flop][0]):
                problems.append(f"{flop} of chain {index} is a {instances[flop][0]}, not a scan flop")

    # Full scan: every flop and latch of the netlist must be on a chain
    missing = [name for name, (master, _) in instances.items()
               if SEQUENTIAL.match(master) and name not in listed]
    if missing:
        problems.append(f"{len(missing)} flops or latches are on no chain, such as {missing[0]}")
    return problems


def write_bench(path, chains, ports, instances, cycles, top, source_note):
    indices = sorted(chains)
    lengths = ", ".join(str(len(chains[index]["flops"])) for index in indices)
    scan_bits = ", ".join(str(index) for index in indices)
    clocks = sorted({chains[index]["clock"] for index in indices})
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
    for index in indices:
        for position, flop in enumerate(chains[index]["flops"], 1):
            probes.append(f'    check_flop({indices.index(index)}, {position}, "{flop}", dut.{reference(instances[flop][1])} .QN);')
    probe_tasks = []
    for start in range(0, len(probes), 500):
        number = start // 500
        probe_tasks.append(f"  task automatic probe_{number}();\n" + "\n".join(probes[start:start + 500]) + "\n  endtask\n")
    probe_calls = "\n".join(f"    probe_{number}();" for number in range(len(probe_tasks)))
    port_list = ",\n".join(connections)
    probe_text = "\n".join(probe_tasks)

    text = f"""// Scan shift bench for {top}, generated by scripts/scan_flush.py from {source_note}

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = {len(indices)};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int SCAN_BIT [CHAINS] = '{{{scan_bits}}};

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
      scan_in[SCAN_BIT[chain]] = history[chain][cycle];
    end
  endtask

  // Every SDFH drives the next scan input from QN, so a chain of L flops gives its input back
  // L edges later, inverted when L is odd.
  task automatic compare_outputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= LENGTH[chain]) begin
        bit expected = history[chain][cycle - LENGTH[chain]] ^ LENGTH[chain][0];
        compared++;
        if (scan_out[SCAN_BIT[chain]] !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("chain %0d: scan_out[%0d] is %b after %0d edges, expected %b",
                     SCAN_BIT[chain], SCAN_BIT[chain], scan_out[SCAN_BIT[chain]], cycle, expected);
          end
        end
      end
    end
  endtask

  // After E edges the flop at position p (from 1 at scan_in) holds the input of edge E - p,
  // and its QN shows it inverted when p is odd.
  task automatic check_flop(int chain, int position, string name, logic qn);
    bit expected = history[chain][CYCLES - position] ^ position[0];
    probed++;
    if (qn !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("chain %0d: flop %0d (%s) holds %b, expected %b", SCAN_BIT[chain], position, name, qn, expected);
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
      if (cycle < CYCLES) begin
        drive(cycle);
      end
    end

{probe_calls}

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
    parser.add_argument("--chains", required=True, help="chain list of the layout flow")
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
        for path in [args.chains, args.netlist, *args.models]:
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        chains = read_chains(args.chains)
        ports, instances = read_netlist(args.netlist, args.top)
        problems = check_structure(chains, ports, instances)
        if problems:
            for problem in problems[:20]:
                print(f"scan_flush: {problem}")
            raise CheckError(f"{len(problems)} faults in the chain list against the netlist")

        longest = max(len(chain["flops"]) for chain in chains.values())
        bench = out_dir / "scan_flush_tb.sv"
        write_bench(bench, chains, ports, instances, longest + args.extra_cycles, args.top,
                    f"{os.path.basename(args.chains)} and {os.path.basename(args.netlist)}")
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
