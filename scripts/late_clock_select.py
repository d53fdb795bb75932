#!/usr/bin/env python3
"""Choose the top-level registers that an ECO round clocks one buffer later.

A register is chosen when its data inputs miss setup at the slow corner in
either mode, every path that it launches keeps the launch margin at the slow
corner in both modes, and its data inputs keep the hold margin at both
corners in both modes.  The figures come from sign-off's netlist and
extraction of the database before the round (scripts/late_clock_figures.tcl,
one sta session for each mode and corner).
"""

import argparse
import concurrent.futures
import csv
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]


def run_session(mode, corner, args):
    table = os.path.join(args.work, f"{mode}.{corner}.tsv")
    log = os.path.join(args.work, f"{mode}.{corner}.log")
    environment = dict(os.environ, LATE_MODE=mode, LATE_CORNER=corner,
                       LATE_SIGNOFF=os.path.abspath(args.signoff),
                       LATE_QUAD_VIEWS=os.path.abspath(args.quad_views), LATE_OUT=os.path.abspath(table))
    with open(log, "w") as handle:
        result = subprocess.run(["timeout", "3600", "sta", "-no_splash", "-threads", str(args.threads), "-exit",
                                 os.path.join(ROOT, "scripts", "late_clock_figures.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    with open(log) as handle:
        done = f"LATE {mode} {corner} " in handle.read()
    if result.returncode or not done:
        raise RuntimeError(f"{mode} {corner}: exit status {result.returncode}, see {log}")
    figures = {}
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            figures[row["register"]] = row
    return figures


def value(row, key):
    text = row[key]
    return None if text == "NA" else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the database before the round")
    parser.add_argument("--quad-views", required=True, help="the partition's Liberty views")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="list of register name patterns")
    parser.add_argument("--setup-below", type=float, default=0.0)
    parser.add_argument("--launch-margin", type=float, default=0.5)
    parser.add_argument("--hold-margin", type=float, default=0.15)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--parallel", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        futures = {session: pool.submit(run_session, *session, args) for session in SESSIONS}
        try:
            tables = {session: future.result() for session, future in futures.items()}
        except RuntimeError as error:
            sys.exit(f"late clock: {error}")

    registers = set(tables[("func", "slow")])
    for session, table in tables.items():
        if set(table) != registers:
            sys.exit(f"late clock: {session[0]} {session[1]} lists other registers than func slow")

    chosen = []
    rejected = {"launch": 0, "hold": 0}
    for name in sorted(registers):
        setups = [value(tables[(mode, "slow")][name], "end_setup") for mode in ("func", "shift")]
        setups = [s for s in setups if s is not None]
        if not setups or min(setups) >= args.setup_below:
            continue
        launches = [value(tables[(mode, "slow")][name], "launch_setup") for mode in ("func", "shift")]
        holds = [value(tables[session][name], "end_hold") for session in SESSIONS]
        if any(s is not None and s < args.launch_margin for s in launches):
            rejected["launch"] += 1
            continue
        if any(h is not None and h < args.hold_margin for h in holds):
            rejected["hold"] += 1
            continue
        chosen.append((name, min(setups), min(s for s in launches if s is not None) if any(s is not None for s in launches) else None,
                       min(h for h in holds if h is not None) if any(h is not None for h in holds) else None))

    with open(args.out, "w") as handle:
        for name, setup, launch, hold in chosen:
            handle.write(name.replace("\\", "").replace("[", "?").replace("]", "?").replace("$", "?") + "\n")
    with open(os.path.join(args.work, "chosen.tsv"), "w") as handle:
        handle.write("register\tend_setup_slow\tlaunch_setup_slow\tend_hold_worst\n")
        for name, setup, launch, hold in chosen:
            handle.write(f"{name}\t{setup:.4f}\t{launch if launch is None else f'{launch:.4f}'}\t"
                         f"{hold if hold is None else f'{hold:.4f}'}\n")
    failing = sum(1 for name in registers
                  if min([s for s in (value(tables[(m, "slow")][name], "end_setup") for m in ("func", "shift"))
                          if s is not None] or [1e9]) < args.setup_below)
    print(f"late clock: {failing} registers below {args.setup_below} ns setup, {len(chosen)} chosen, "
          f"{rejected['launch']} kept for launch margin, {rejected['hold']} kept for hold margin")


if __name__ == "__main__":
    main()
