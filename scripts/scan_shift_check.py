#!/usr/bin/env python3

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

CHECKED_BITS = 256
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:wire\s+)?(\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;", re.M)
SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)


def fail(message):
    print(f"SHIFT FAIL {message}")
    sys.exit(1)


def module_text(path, name):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^\s*module\s+" + re.escape(name) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        fail(f"{path} holds no module {name}")
    return match.group(0)


def module_ports(path, name):
    ports = []
    for direction, _, high, low, port in PORT_DECLARATION.findall(module_text(path, name)):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports.append((direction, port, width))
    if not ports:
        fail(f"module {name} in {path} declares no ports")
    return ports


def read_chain_report(path):
    """Chains of the level and, at the top, the partition chains that pass through it."""
    chains = {}
    passing = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 6 and fields[0].isdigit() and fields[2].isdigit():
                chains[int(fields[0])] = (fields[1], int(fields[2]))
            elif len(fields) == 3 and fields[0].isdigit() and fields[2].isdigit():
                passing[int(fields[0])] = (fields[1], int(fields[2]))
    if not chains:
        fail(f"{path} lists no chain")
    return chains, passing


# NETLIST FOR SIMULATION
# Threshold flavours share one function, so every cell is simulated with the
# model of its regular-threshold twin, the only flavour the kit models.
def simulation_netlist(source, target, break_chain):
    with open(source) as stream:
        text = stream.read()
    text = re.sub(r"\b(\w+_ASAP7_75t_)(?:SL|L)\b", r"\1R", text)
    if break_chain:
        flops = [match for match in SCAN_FLOP.finditer(text) if "scan_in" not in match.group(3)]
        if len(flops) < 2:
            fail("no two scan flops to rewire")
        first, second = flops[0], flops[1]
        source_net = re.search(r"\.SI\(([^)]*)\)", second.group(3)).group(1)
        body = re.sub(r"\.SI\([^)]*\)", f".SI({source_net})", first.group(3))
        text = text[:first.start(3)] + body + text[first.end(3):]
        print(f"SHIFT rewired SI of {first.group(2)} to {source_net}, the scan input of {second.group(2)}")
    with open(target, "w") as stream:
        stream.write(text)


def instance_modules(path, modules):
    """Instance names of the given modules in a netlist."""
    with open(path) as stream:
        text = stream.read()
    instances = {}
    for module in modules:
        for instance in re.findall(r"^\s*" + re.escape(module) + r"\s+(\S+)\s*\(", text, re.M):
            instances[instance.lstrip("\\")] = module
    return instances


# BENCH
def bench(top, ports, clocks, lengths, inverting, seed):
    scan_width = next(width for direction, port, width in ports if port == "scan_in")
    cycles = max(lengths.values()) + CHECKED_BITS
    length_list = ", ".join(str(lengths.get(chain, 0)) for chain in range(scan_width))
    inverting_list = ", ".join(str(inverting.get(chain, 0)) for chain in range(scan_width))
    connections = []
    for direction, port, width in ports:
        if port in clocks:
            value = "clock"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    port_list = ",\n".join(connections)
    return f"""module scan_shift_bench;
  localparam int CHAINS = {scan_width};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam bit INVERTING [CHAINS] = '{{{inverting_list}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit history [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;

  always #5 clock = ~clock;

  {top} dut (
{port_list}
  );

  // SHIFT AND COMPARE
  // The value shifted in before edge n leaves the last flop after edge
  // n + LENGTH - 1, inverted once per flop.
  initial begin
    void'($urandom({seed}));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[chain][cycle - LENGTH[chain]] ^ INVERTING[chain])) begin
            mismatches[chain]++;
          end
        end
        history[chain].push_back(1'($urandom));
        scan_in[chain] = history[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT chain %0d length %0d inverting %0d: %0d bits checked, %0d wrong",
               chain, LENGTH[chain], INVERTING[chain], checked[chain], mismatches[chain]);
      if (LENGTH[chain] == 0 || checked[chain] == 0 || mismatches[chain] > 0) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $error("SHIFT FAIL %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SHIFT PASS %0d chains", CHAINS);
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a stitched netlist.")
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", required=True, help="chain report of the stitch")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="own model of a macro")
    parser.add_argument("--partition", action="append", default=[],
                        help="NAME=NETLIST,REPORT: stitched netlist and chain report of a partition")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top}, which runs the bench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", action="store_true",
                        help="rewire one scan input first; the check must then fail")
    arguments = parser.parse_args()

    arguments.out = os.path.abspath(arguments.out)
    os.makedirs(arguments.out, exist_ok=True)
    for path in [arguments.netlist, arguments.chains, *arguments.model]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    cells = os.path.abspath(arguments.cells)
    cell_models = sorted(glob.glob(os.path.join(cells, "asap7sc7p5t_*_RVT_*.v")))
    cell_models.append(os.path.join(cells, "empty.v"))
    if len(cell_models) < 6 or not all(os.path.isfile(path) for path in cell_models):
        fail(f"the cell models in {arguments.cells} are incomplete")

    chains, passing = read_chain_report(arguments.chains)
    lengths = {chain: length for chain, (clock, length) in chains.items()}
    inverting = {chain: length % 2 for chain, length in lengths.items()}
    clocks = {clock for clock, length in chains.values()} | {"clk"}
    partitions = {}
    partition_chains = {}
    for entry in arguments.partition:
        name, paths = entry.split("=", 1)
        netlist_path, report_path = paths.split(",", 1)
        for path in (netlist_path, report_path):
            if not os.path.isfile(path):
                fail(f"{path} is missing")
        partitions[name] = netlist_path
        partition_chains[name] = read_chain_report(report_path)[0]

    # Partition chains count at the top with their own length and inversion.
    instances = instance_modules(arguments.netlist, partitions)
    for chain, (instance, inner) in passing.items():
        module = instances.get(instance)
        if module is None:
            fail(f"chain {chain} passes through {instance}, which is no given partition")
        if inner not in partition_chains[module]:
            fail(f"{module} has no chain {inner}")
        lengths[chain] = partition_chains[module][inner][1]
        inverting[chain] = lengths[chain] % 2

    netlist = os.path.join(arguments.out, "netlist.v")
    simulation_netlist(arguments.netlist, netlist, arguments.break_chain)
    files = [netlist, *cell_models, *[os.path.abspath(path) for path in arguments.model]]
    for name, path in partitions.items():
        model = os.path.join(arguments.out, f"{name}.v")
        simulation_netlist(path, model, False)
        files.append(model)
    bench_file = os.path.join(arguments.out, "scan_shift_bench.sv")
    with open(bench_file, "w") as stream:
        stream.write(bench(arguments.top, module_ports(netlist, arguments.top), clocks, lengths, inverting,
                           arguments.seed))
    files.append(bench_file)
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(files) + "\n")

    # RUN AND JUDGE
    command = arguments.simulator.format(files=shlex.quote(file_list), top="scan_shift_bench")
    log_path = os.path.join(arguments.out, "shift.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, cwd=arguments.out)
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("SHIFT"):
            print(line)
    verdicts = [line for line in lines if line.startswith(("SHIFT PASS", "SHIFT FAIL"))]
    if result.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("SHIFT PASS"):
        fail(f"{arguments.top}: exit {result.returncode}, see {log_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
