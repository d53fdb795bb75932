#!/usr/bin/env python3
"""Choose the top-level registers that an ECO round clocks one buffer later.

A register is chosen when its data inputs miss setup at the slow corner in
either mode and keep the hold margin at both corners in both modes, and when
every path that it launches keeps the launch margin at the slow corner in
both modes, or else ends at a register that is moved with it (a loop such as
the crossbar's allocation moves as a whole).  The figures come from
sign-off's netlist and extraction of the database before the round
(scripts/late_clock_figures.tcl, one sta session for each mode and corner).

The margins are those of one sg13g2_buf_2 in a leaf clock net, the step
that a round takes: it clocked the registers of run 21's third round
0.14 to 0.15 ns later at the slow corner and about 0.05 ns later at the
fast corner. The launch margin is that slow delay and 0.05 ns; the hold
margin is that fast delay and 0.05 ns.

Exit status 0 with an empty list when no register misses setup; exit
status 3 when registers miss setup and the rule can move none of them, so
that the round stops instead of passing unchanged.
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
                       LATE_QUAD_VIEWS=os.path.abspath(args.quad_views), LATE_OUT=os.path.abspath(table),
                       LATE_MARGIN=str(args.launch_margin))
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


def read_table(path):
    with open(path) as handle:
        return {row["register"]: row for row in csv.DictReader(handle, delimiter="\t")}


def choose(tables, links, setup_below, launch_margin, hold_margin):
    """The chosen registers, the failing ones and the counts kept back."""
    registers = set(tables[("func", "slow")])

    def worst(name, key, sessions):
        figures = [value(tables[session][name], key) for session in sessions]
        figures = [f for f in figures if f is not None]
        return min(figures) if figures else None

    slow = [(mode, "slow") for mode in ("func", "shift")]
    failing = {name for name in registers
               if worst(name, "end_setup", slow) is not None and worst(name, "end_setup", slow) < setup_below}
    holds_ok = {name for name in registers
                if worst(name, "end_hold", SESSIONS) is None or worst(name, "end_hold", SESSIONS) >= hold_margin}

    def launches_short(name):
        launch = worst(name, "launch_setup", slow)
        return launch is not None and launch < launch_margin

    # A register whose launched paths lack the margin is moved only together
    # with every endpoint of those paths, so that they keep their timing. The
    # set grows by those endpoints. A register that needs a port, a macro, a
    # register without hold margin or a refused register is refused for good,
    # so the set settles: each pass adds registers or refuses one, and a
    # refused register never comes back.
    chosen = failing & holds_ok
    refused = set()
    changed = True
    while changed:
        changed = False
        for name in sorted(chosen):
            if name not in chosen or not launches_short(name):
                continue
            needed = links.get(name, set())
            if not needed or any(end not in registers or end not in holds_ok or end in refused for end in needed):
                chosen.discard(name)
                refused.add(name)
                changed = True
            elif needed - chosen:
                chosen |= needed
                changed = True

        # a register that only a refused one needed goes too
        for name in sorted(chosen - failing):
            if not any(name in links.get(other, set()) and launches_short(other) for other in chosen):
                chosen.discard(name)
                changed = True

    kept = {"launch": len((failing & holds_ok) - chosen), "hold": len(failing - holds_ok)}
    rows = [(name, worst(name, "end_setup", slow), worst(name, "launch_setup", slow), worst(name, "end_hold", SESSIONS))
            for name in sorted(chosen)]
    return rows, failing, kept


def figure(number):
    return "NA" if number is None else f"{number:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", help="sign-off output folder of the database before the round")
    parser.add_argument("--quad-views", help="the partition's Liberty views")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="list of register name patterns")
    parser.add_argument("--reuse", action="store_true", help="choose from the tables already in --work")
    parser.add_argument("--setup-below", type=float, default=0.0)
    parser.add_argument("--launch-margin", type=float, default=0.20)
    parser.add_argument("--hold-margin", type=float, default=0.10)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--parallel", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    if args.reuse:
        tables = {}
        for mode, corner in SESSIONS:
            path = os.path.join(args.work, f"{mode}.{corner}.tsv")
            if not os.path.isfile(path):
                sys.exit(f"late clock: {path} is missing")
            tables[(mode, corner)] = read_table(path)
    else:
        if not args.signoff or not args.quad_views:
            sys.exit("late clock: --signoff and --quad-views are needed without --reuse")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
            futures = {session: pool.submit(run_session, *session, args) for session in SESSIONS}
            try:
                tables = {session: future.result() for session, future in futures.items()}
            except RuntimeError as error:
                sys.exit(f"late clock: {error}")

    registers = set(tables[("func", "slow")])
    if not registers:
        sys.exit("late clock: func slow lists no register")
    for session, table in tables.items():
        if set(table) != registers:
            sys.exit(f"late clock: {session[0]} {session[1]} lists other registers than func slow")

    # endpoints of the launched paths below the margin
    links = {}
    for mode in ("func", "shift"):
        path = os.path.join(args.work, f"{mode}.slow.tsv.links")
        if not os.path.isfile(path):
            sys.exit(f"late clock: {path} is missing")
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                links.setdefault(row["register"], set()).add(row["endpoint"])

    chosen, failing, kept = choose(tables, links, args.setup_below, args.launch_margin, args.hold_margin)
    with open(args.out, "w") as handle:
        for name, setup, launch, hold in chosen:
            handle.write(name.replace("\\", "").replace("[", "?").replace("]", "?").replace("$", "?") + "\n")
    with open(os.path.join(args.work, "chosen.tsv"), "w") as handle:
        handle.write("register\tend_setup_slow\tlaunch_setup_slow\tend_hold_worst\n")
        for name, setup, launch, hold in chosen:
            handle.write(f"{name}\t{figure(setup)}\t{figure(launch)}\t{figure(hold)}\n")
    extra = len({row[0] for row in chosen} - failing)
    print(f"late clock: {len(failing)} registers below {args.setup_below} ns setup, {len(chosen)} chosen "
          f"({extra} of them to keep paths that they launch), "
          f"{kept['launch']} kept for launch margin, {kept['hold']} kept for hold margin")
    if failing and not chosen:
        sys.exit(3)


if __name__ == "__main__":
    main()
