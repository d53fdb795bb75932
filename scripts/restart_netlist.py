#!/usr/bin/env python3
"""Stop and restart every clock domain, and reset each one alone, on the final netlists."""

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_check import CELL_LIB, CLOCK_GATE, PDK_ROOT, run  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP_NETLIST = "build/mazaruni_rte/results/ihp-sg13g2/mazaruni_rte/eco/6_final.v"
QUAD_NETLIST = "build/rte_quadrant/results/ihp-sg13g2/rte_quadrant/eco/6_final.v"
SRAM_MODELS = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
         "RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
RESTART_LIMIT = 8
DOMAINS = [(f"clk_core_q{quad}", "stop") for quad in range(4)] + [("clk_tdc", "stop"), ("clk_out", "stop")] + \
          [(f"rst_quad_n[{quad}]", "reset") for quad in range(4)] + [("rst_tdc_n", "reset"), ("rst_out_n", "reset")]

# Hits are counted at the quadrant pins in every edge at which the stop gate
# passes the clock, so that a hit granted into a closed gate shows as lost.
# The probe finds its quadrant from its own instance path.
PROBE = """module rte_restart_probe (
  input logic clk_core,
  input logic clk_en,
  input logic [1:0] valid,
  input logic [45:0] data,
  input logic ready
);
  int quad = -1;
  bit ready_seen = 1'b0;
  bit first_pending = 1'b0;

  initial begin
    string path = $sformatf("%m");
    for (int k = 0; k + 9 <= path.len(); k++) begin
      case (path.substr(k, k + 8))
        "u_quad_nw": quad = 0;
        "u_quad_ne": quad = 1;
        "u_quad_sw": quad = 2;
        "u_quad_se": quad = 3;
        default: ;
      endcase
    end
    if (quad >= 0) rte_tb.probe_present[quad] = 1'b1;
  end

  always @(posedge clk_core) begin
    if (quad >= 0) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (clk_en && valid[bank] && !data[23 * bank + 22]) begin
          rte_tb.probe_hits[quad] = rte_tb.probe_hits[quad] + 1;
          if (first_pending) rte_tb.probe_first_hit_cycle[quad] = rte_tb.core_cycles;
          first_pending = 1'b0;
        end
      end
      if (ready && !ready_seen) begin
        rte_tb.probe_ready_cycle[quad] = rte_tb.core_cycles;
        first_pending = 1'b1;
      end
      ready_seen = ready;
    end
  end
endmodule

bind rte_quadrant rte_restart_probe u_restart_probe (
  .clk_core(clk_core),
  .clk_en(ctl_clk_en),
  .valid(ev_valid),
  .data(ev_data),
  .ready(ctl_ready)
);
"""

RECORD = re.compile(r"^RESTART (\S+) (stop|reset): stop ([\d.]+) ns, restart ([\d.]+) ns, (-?\d+) cycles, "
                    r"sent (\d+), received (\d+), hits (\d+), taken (\d+), dropped (\d+), lost (-?\d+), "
                    r"duplicated (-?\d+), model (.+)$")


def measured(command, log, timeout, cwd=None):
    """Run a command into its log, and return its wall time and peak memory in MiB."""
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        timer = threading.Timer(timeout, lambda: os.killpg(process.pid, 9))
        timer.start()
        _, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
    seconds = time.time() - start
    if seconds >= timeout:
        sys.exit(f"{command[0]} ran past {timeout} s, see {log}")
    if os.waitstatus_to_exitcode(status):
        sys.exit(f"{command[0]} exited with {os.waitstatus_to_exitcode(status)}, see {log}")
    return seconds, usage.ru_maxrss / 1024.0


def design_files(args, work):
    if args.rtl:
        design = json.load(open(os.path.join(REPOSITORY, "designs/mazaruni_rte.json")))
        return [os.path.join(REPOSITORY, path) for path in design["files"]]
    for netlist in (args.top_netlist, args.quad_netlist):
        if not os.path.isfile(netlist):
            sys.exit(f"no netlist {netlist}")
    cells = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {cells}"],
        os.path.join(work, "cells.log"))
    return [os.path.join(REPOSITORY, "rtl/rte_pkg.sv"), args.top_netlist, args.quad_netlist, cells]


def check(log, limit):
    text = open(log).read()
    records = {}
    problems = []
    for line in text.splitlines():
        found = RECORD.match(line)
        if found:
            records[(found.group(1), found.group(2))] = found.groups()
        elif line.startswith("RESTART "):
            problems.append(f"unparsed record: {line}")
    for domain in DOMAINS:
        if domain not in records:
            problems.append(f"no record for {domain[0]} {domain[1]}")
            continue
        _, _, stop, restart, cycles, sent, received, hits, taken, dropped, lost, duplicated, model = records[domain]
        if not 0 <= int(cycles) <= limit:
            problems.append(f"{domain[0]} {domain[1]}: {cycles} cycles, limit {limit}")
        if int(lost) or int(duplicated):
            problems.append(f"{domain[0]} {domain[1]}: {lost} lost, {duplicated} duplicated")
        if model != "match":
            problems.append(f"{domain[0]} {domain[1]}: model {model}")
    if not re.search(r"^0 mismatches in test restart$", text, re.M) or not re.search(r"^BENCH PASS$", text, re.M):
        problems.append("the testbench did not pass")
    figure = re.search(r"^FIGURE restart_cycles_max (\d+)$", text, re.M)
    if not figure:
        problems.append("no restart_cycles_max figure")
    return records, problems, figure.group(1) if figure else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default=os.path.join(REPOSITORY, TOP_NETLIST))
    parser.add_argument("--quad-netlist", default=os.path.join(REPOSITORY, QUAD_NETLIST))
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build/restart-netlist"))
    parser.add_argument("--threads", type=int, default=3, help="Verilator and C++ compile jobs")
    parser.add_argument("--rtl", action="store_true", help="the same test on the RTL, as a quick check")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for the testbench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=14400, help="seconds for the compile and for the run")
    parser.add_argument("--no-build", action="store_true", help="run the bench already built in the work folder")
    args = parser.parse_args()

    work = os.path.abspath(os.path.join(args.work, "rtl" if args.rtl else "netlist"))
    os.makedirs(work, exist_ok=True)
    binary = os.path.join(work, "obj", "bench")

    # models and probe
    if not args.no_build:
        sources = design_files(args, work)
        with open(os.path.join(work, "clock_gate.v"), "w") as handle:
            handle.write(CLOCK_GATE)
        with open(os.path.join(work, "probe.sv"), "w") as handle:
            handle.write(PROBE)
        srams = [f"{SRAM_MODELS}/{name}.v" for name in SRAMS]
        for path in srams:
            if not os.path.isfile(path):
                sys.exit(f"no SRAM model {path}")

        # compile
        command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
                   "--x-initial", "unique", "--x-assign", "unique", "--cc", "--main", "--exe", "--build",
                   "--prefix", "Vbench", "--top-module", "rte_tb", "-o", "bench", "--Mdir", os.path.join(work, "obj"),
                   "-j", str(args.threads), "--build-jobs", str(args.threads),
                   "--output-split", "20000", "--output-split-cfuncs", "1000", "-CFLAGS", "-O1"]
        command += sources + [os.path.join(work, "clock_gate.v")] + srams
        command += [os.path.join(work, "probe.sv"), os.path.join(REPOSITORY, "tb/rte_tb.sv")]
        seconds, memory = measured(command, os.path.join(work, "compile.log"), args.timeout)
        print(f"compile: {seconds:.0f} s, {memory:.0f} MiB peak, {args.threads} jobs")
    if not os.path.isfile(binary):
        sys.exit(f"no bench binary {binary}")

    # run
    seed = [f"seed{args.seed}"] if args.seed != 1 else []
    log = os.path.join(work, ".".join(["restart"] + seed + [plusarg.lstrip("+") for plusarg in args.plusarg] + ["log"]))
    command = [binary, "+test=restart", f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"] + \
              [f"+{plusarg.lstrip('+')}" for plusarg in args.plusarg]
    seconds, memory = measured(command, log, args.timeout, cwd=REPOSITORY)
    print(f"run: {seconds:.0f} s, {memory:.0f} MiB peak, log {log}")

    # record
    records, problems, figure = check(log, RESTART_LIMIT)
    print(f"{'domain':<14} {'event':<6} {'stop ns':>12} {'restart ns':>12} {'cycles':>6} {'sent':>7} "
          f"{'received':>8} {'hits':>7} {'taken':>7} {'dropped':>7} {'lost':>4} {'dup':>4}  model")
    for domain in DOMAINS:
        if domain in records:
            name, event, stop, restart, cycles, sent, received, hits, taken, dropped, lost, duplicated, model = \
                records[domain]
            print(f"{name:<14} {event:<6} {stop:>12} {restart:>12} {cycles:>6} {sent:>7} {received:>8} {hits:>7} "
                  f"{taken:>7} {dropped:>7} {lost:>4} {duplicated:>4}  {model}")
    for problem in problems:
        print(problem)
    print(f"restart_cycles_max {figure}")
    if problems:
        print("RESTART FAIL")
        sys.exit(1)
    print("RESTART PASS")


if __name__ == "__main__":
    main()
