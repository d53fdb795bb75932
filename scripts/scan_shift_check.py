#!/usr/bin/env python3
"""Shift a random sequence through every scan chain of a gate-level netlist.

The chains are traced in the netlist from each scan_out bit back to its
scan_in bit, and the netlist is then simulated in Icarus in shift mode with
cell models that Yosys builds from the kit's Liberty.  Each scan_out bit must
repeat its scan_in bit's sequence exactly as many cycles later as its chain
has flops, and every scan flop must sit on exactly one chain.  Hardened
blocks given by their Liberty view are black boxes, and only the chains of
the level itself are shifted.  Hardened blocks given by their own netlist are
simulated with the level, and a chain is traced through each instance of
them from its scan_out pin back to its scan_in pin.
"""

import argparse
import os
import random
import re
import subprocess
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LIB = f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
SCAN_FLOP = re.compile(r"sg13g2_sdf")
TIMEOUT = 1800

# Read from the Liberty's function, a latch is dropped, so the stop gate's
# cell is written here.
CLOCK_GATE = """module sg13g2_slgcp_1(CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def run(command, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            sys.exit(f"{command[0]} ran past {TIMEOUT} s, see {log}")
    if result.returncode:
        sys.exit(f"{command[0]} failed, see {log}")


def build_models(work, blocks):
    cells = os.path.join(work, "cells.v")
    srams = os.path.join(work, "srams.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; "
         f"write_verilog -noattr {cells}"], os.path.join(work, "cells.log"))
    libraries = [f"{SRAM_LIB}/{name}_typ_1p20V_25C.lib" for name in SRAMS] + blocks
    for library in libraries:
        if not os.path.isfile(library):
            sys.exit(f"no Liberty view {library}")
    reads = "; ".join(f"read_liberty -lib {library}" for library in libraries)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -blackboxes -noattr {srams}"],
        os.path.join(work, "srams.log"))
    with open(os.path.join(work, "clock_gate.v"), "w") as handle:
        handle.write(CLOCK_GATE)
    outputs = {}
    for path in (cells, srams, os.path.join(work, "clock_gate.v")):
        module = None
        for line in open(path):
            found = re.match(r"\s*module\s+(\S+)\s*\(", line)
            if found:
                module = found.group(1)
                outputs[module] = set()
            found = re.match(r"\s*output\s+(?:\[[^\]]*\]\s*)?(\S+);", line)
            if found and module:
                outputs[module].add(found.group(1))
    return [cells, srams, os.path.join(work, "clock_gate.v")], outputs


def parse_netlist(path, top):
    text = open(path).read()
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not body:
        sys.exit(f"no module {top} in {path}")
    return parse_module(body.group(1))


def parse_blocks(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"no block netlist {path}")
        found = re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule", open(path).read(), re.S)
        if not found:
            sys.exit(f"no module in {path}")
        for name, body in found:
            modules[name] = parse_module(body)
    return modules


def parse_module(body):
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        assigns[norm(left)] = norm(right)
    instances = []
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in ("wire", "input", "output", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", pins, re.S):
            connections[pin] = norm(net)
        instances.append((cell, name.lstrip("\\"), connections))
    return ports, assigns, instances


def port_bits(width, name):
    if not width:
        return [name]
    first, last = (int(index) for index in width[1:-1].split(":"))
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def bit_nets(connection):
    items = re.findall(r"\\\S+|[^\s,{}]+", connection) if connection.startswith("{") else [connection]
    bits = []
    for item in items:
        sliced = re.fullmatch(r"(\w+)\[(\d+:\d+)\]", item)
        if sliced:
            bits += port_bits(f"[{sliced.group(2)}]", sliced.group(1))
        else:
            bits.append(norm(item))
    return bits


def pin_nets(cell, name, connections, ports):
    nets = {}
    for direction, width, port in ports:
        if port not in connections:
            continue
        bits = bit_nets(connections[port])
        names = port_bits(width, port)
        if len(bits) != len(names):
            sys.exit(f"{cell} {name} pin {port}: {len(bits)} nets for {len(names)} bits")
        nets.update(zip(names, bits))
    return nets


def norm(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def trace_chains(modules, top, outputs, chains):
    # drivers and scan flops of every module, blocks included
    levels = {}
    for module, (ports, assigns, instances) in modules.items():
        drivers = {}
        for left, right in assigns.items():
            drivers.setdefault(left, []).append(("assign", right, None, None))
        for cell, name, connections in instances:
            if cell in modules:
                nets = pin_nets(cell, name, connections, modules[cell][0])
                for direction, width, port in modules[cell][0]:
                    for bit in port_bits(width, port):
                        if direction == "output" and bit in nets:
                            drivers.setdefault(nets[bit], []).append((cell, name, bit, nets))
                continue
            for pin, connection in connections.items():
                if pin in outputs.get(cell, ()):
                    for net in bit_nets(connection):
                        drivers.setdefault(net, []).append((cell, name, pin, connections))
        inputs = {bit for direction, width, port in ports if direction == "input" for bit in port_bits(width, port)}
        levels[module] = (drivers, inputs, instances)

    def scan_flops(module, prefix):
        flops = set()
        for cell, name, _ in levels[module][2]:
            if cell in modules:
                flops |= scan_flops(cell, f"{prefix}{name}/")
            elif SCAN_FLOP.match(cell):
                flops.add(prefix + name)
        return flops

    flops = scan_flops(top, "")
    traced = {}
    problems = []
    seen = set()
    for chain in range(chains):
        net = f"scan_out[{chain}]"
        module = top
        prefix = ""
        stack = []
        visited = set()
        inverted = False
        members = []
        blocks = []
        while stack or net != f"scan_in[{chain}]":
            drivers, inputs, _ = levels[module]
            if (prefix, net) in visited:
                problems.append(f"chain {chain}: loop through net {prefix}{net} after {len(members)} flops")
                break
            visited.add((prefix, net))
            found = drivers.get(net, [])
            if len(found) > 1:
                names = ", ".join(f"assign from {name}" if cell == "assign" else f"{cell} {prefix}{name}"
                                  for cell, name, _, _ in found)
                problems.append(f"chain {chain}: net {prefix}{net} has {len(found)} drivers ({names}) "
                                f"after {len(members)} flops")
                break

            # out of a block through its input pin
            if not found and stack and net in inputs:
                module, prefix, nets = stack.pop()
                if net not in nets:
                    problems.append(f"chain {chain}: pin {net} of {prefix}{blocks[-1]} is not connected")
                    break
                net = nets[net]
                continue
            if not found and net in inputs:
                problems.append(f"chain {chain}: reaches input {prefix}{net} after {len(members)} flops")
                break
            if not found:
                problems.append(f"chain {chain}: net {prefix}{net} has no driver after {len(members)} flops")
                break
            cell, name, pin, connections = found[0]
            if cell == "assign":
                net = name
            elif cell in modules:
                stack.append((module, prefix, connections))
                blocks.append(name)
                module = cell
                prefix = f"{prefix}{name}/"
                net = pin
            elif SCAN_FLOP.match(cell):
                if prefix + name in seen:
                    problems.append(f"chain {chain}: flop {prefix}{name} is on a chain twice")
                    break
                seen.add(prefix + name)
                members.append(prefix + name)
                net = connections["SCD"]
            elif re.match(r"sg13g2_(buf|dlygate)", cell):
                net = connections["A"]
            elif re.match(r"sg13g2_inv", cell):
                net = connections["A"]
                inverted = not inverted
            else:
                problems.append(f"chain {chain}: {cell} {prefix}{name} on the chain")
                break
        else:
            traced[chain] = (len(members), inverted, list(reversed(members)), blocks)
    missing = flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    return traced, problems


def read_chain_file(path):
    lengths = {}
    for line in open(path):
        chain, position, _ = line.split(maxsplit=2)
        lengths[int(chain)] = max(lengths.get(int(chain), 0), int(position) + 1)
    return lengths


def write_bench(path, top, ports, traced, chains, cycles, seed):
    generator = random.Random(seed)
    sequence = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    lines.append("  integer cycle;")
    lines.append("  integer errors;")
    lines.append(f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    clocks = [name for direction, _, name in ports if direction == "input" and name.startswith("clk_")]
    resets = [name for direction, _, name in ports if direction == "input" and re.fullmatch(r"rst\w*_n", name)]
    if "clk_core" not in clocks or "rst_n" not in resets:
        sys.exit(f"{top} has no clk_core or rst_n input")
    for clock in clocks:
        lines.append(f"  always #20 {clock} = ~{clock};")
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction == "input":
            lines.append(f"    {name} = 0;")
    for cycle in range(cycles):
        word = "".join(str(sequence[chain][cycle]) for chain in reversed(range(chains)))
        lines.append(f"    pattern[{cycle}] = {chains}'b{word};")
    lines.append("    errors = 0;")
    lines.append("    test_mode = 1;")
    lines.append("    scan_en = 1;")
    lines.append("    #35;")
    for reset in resets:
        lines.append(f"    {reset} = ~0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clk_core);")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      @(posedge clk_core);")
    lines.append("      #10;")
    for chain in range(chains):
        length, inverted = traced[chain]
        flip = "~" if inverted else ""
        lines.append(f"      if (cycle >= {length} && scan_out[{chain}] !== {flip}pattern[cycle - {length - 1}][{chain}]) begin")
        lines.append(f"        if (errors < 10)")
        lines.append(f"          $display(\"chain {chain} cycle %0d: scan_out %b, expected %b\", cycle, "
                     f"scan_out[{chain}], {flip}pattern[cycle - {length - 1}][{chain}]);")
        lines.append("        errors = errors + 1;")
        lines.append("      end")
    lines.append("    end")
    lines.append("    if (errors == 0)")
    lines.append("      $display(\"SHIFT PASS\");")
    lines.append("    else")
    lines.append("      $display(\"SHIFT FAIL %0d mismatches\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="rte_quadrant")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--work", required=True, help="folder for models, bench and logs")
    parser.add_argument("--extra", type=int, default=64, help="cycles shifted past the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chain-file", help="the flow's chain order, whose lengths are then expected")
    parser.add_argument("--blackbox", action="append", default=[], metavar="LIB",
                        help="Liberty view of a hardened block, whose chains are left out")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened block, simulated and traced through")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    models, outputs = build_models(args.work, args.blackbox)
    modules = parse_blocks(args.block)
    for module in modules:
        if module in outputs or module == args.top:
            sys.exit(f"module {module} of a block netlist is also a black box, a cell or the top")
    modules[args.top] = parse_netlist(args.netlist, args.top)
    ports = modules[args.top][0]
    traced, problems = trace_chains(modules, args.top, outputs, args.chains)
    for chain, (length, inverted, members, _) in sorted(traced.items()):
        ends = f", {members[0]} to {members[-1]}" if members else ""
        print(f"chain {chain}: {length} flops{' inverted' if inverted else ''}{ends}")

    # expected lengths
    # The flow's chain order, where given, so that a cut chain still reaches
    # the simulation and fails there. The order covers the level's own
    # stitching, so a chain traced through a block that it does not list
    # keeps its traced length.
    expected = {chain: entry[:2] for chain, entry in traced.items()}
    if args.chain_file:
        planned = read_chain_file(args.chain_file)
        for chain in range(args.chains):
            if chain not in planned and chain in traced and traced[chain][3]:
                continue
            inverted = expected.get(chain, (0, False))[1]
            if chain in expected and expected[chain][0] != planned.get(chain):
                problems.append(f"chain {chain}: {expected[chain][0]} flops traced, {planned.get(chain)} planned")
            expected[chain] = (planned.get(chain, 0), inverted)
    for problem in problems:
        print(problem)
    if len(expected) < args.chains or min(length for length, _ in expected.values()) < 1:
        sys.exit("SHIFT FAIL: a chain has no length to check against")

    cycles = max(length for length, _ in expected.values()) + args.extra
    bench = os.path.join(args.work, "scan_shift_tb.v")
    write_bench(bench, args.top, ports, expected, args.chains, cycles, args.seed)
    binary = os.path.join(args.work, "scan_shift.vvp")
    run(["iverilog", "-g2005", "-o", binary, "-s", "scan_shift_tb", bench, args.netlist] + args.block + models,
        os.path.join(args.work, "iverilog.log"))
    log = os.path.join(args.work, "simulation.log")
    run(["vvp", "-n", binary], log)
    result = open(log).read()
    print(result.strip())
    if "SHIFT PASS" not in result or problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
