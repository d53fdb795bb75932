#!/usr/bin/env python3
"""Choose the top-level registers that an ECO round clocks one buffer later.

A register is chosen when its data inputs miss setup at the slow corner in
either mode and keep the hold margin at both corners in both modes, and when
every path that it launches keeps the launch margin at the slow corner in
both modes, or else ends at a register that is moved with it (a loop such as
the crossbar's allocation moves as a whole).  The figures come from
sign-off's netlist and extraction of the database before the round
(scripts/late_clock_figures.tcl, one sta session for each mode and corner).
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

    # registers whose launched paths lack the margin, and their endpoints
    links = {}
    for mode in ("func", "shift"):
        with open(os.path.join(args.work, f"{mode}.slow.tsv.links")) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                links.setdefault(row["register"], set()).add(row["endpoint"])

    def worst(name, key, sessions):
        figures = [value(tables[session][name], key) for session in sessions]
        figures = [f for f in figures if f is not None]
        return min(figures) if figures else None

    slow = [(mode, "slow") for mode in ("func", "shift")]
    failing = {name for name in registers
               if (worst(name, "end_setup", slow) is not None and worst(name, "end_setup", slow) < args.setup_below)}
    holds_ok = {name for name in registers
                if worst(name, "end_hold", SESSIONS) is None or worst(name, "end_hold", SESSIONS) >= args.hold_margin}

    # A register whose launched paths lack the margin is moved only together
    # with every endpoint of those paths, so that they keep their timing; the
    # set grows by those endpoints and shrinks by any register that needs a
    # port or a register without hold margin, until it no longer changes.
    rejected = {"launch": 0, "hold": len(failing - holds_ok)}
    chosen_set = failing & holds_ok
    while True:
        before = set(chosen_set)
        for name in sorted(chosen_set):
            launch = worst(name, "launch_setup", slow)
            if launch is None or launch >= args.launch_margin:
                continue
            needed = links.get(name, set())
            if not needed or any(end not in registers or end not in holds_ok for end in needed):
                chosen_set.discard(name)
                continue
            chosen_set |= needed
        if chosen_set == before:
            break
    rejected["launch"] = len((failing & holds_ok) - chosen_set)
    chosen = [(name, worst(name, "end_setup", slow), worst(name, "launch_setup", slow), worst(name, "end_hold", SESSIONS))
              for name in sorted(chosen_set)]

    with open(args.out, "w") as handle:
        for name, setup, launch, hold in chosen:
            handle.write(name.replace("\\", "").replace("[", "?").replace("]", "?").replace("$", "?") + "\n")
    with open(os.path.join(args.work, "chosen.tsv"), "w") as handle:
        handle.write("register\tend_setup_slow\tlaunch_setup_slow\tend_hold_worst\n")
        for name, setup, launch, hold in chosen:
            handle.write(f"{name}\t{setup if setup is None else f'{setup:.4f}'}\t{launch if launch is None else f'{launch:.4f}'}\t"
                         f"{hold if hold is None else f'{hold:.4f}'}\n")
    print(f"late clock: {len(failing)} registers below {args.setup_below} ns setup, {len(chosen)} chosen "
          f"({len(chosen_set - failing)} of them to keep paths that they launch), "
          f"{rejected['launch']} kept for launch margin, {rejected['hold']} kept for hold margin")


if __name__ == "__main__":
    main()
