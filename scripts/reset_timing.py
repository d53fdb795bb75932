#!/usr/bin/env python3
"""Recovery and removal slack of every reset input and reset synchronizer.

Each level, mode and corner is a session of scripts/reset_timing.tcl of its
own, because with several corners loaded sta mixes them on divided clocks.
"""

import argparse
import concurrent.futures
import datetime
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("partition", "top", "flat")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
COLUMNS = (("recovery", "slow"), ("recovery", "fast"), ("removal", "fast"), ("removal", "slow"))


def run_session(level, mode, corner, args):
    stem = os.path.join(args.logs, f"{level}.{mode}.{corner}")
    if os.path.exists(stem + ".rpt"):
        os.remove(stem + ".rpt")
    environment = dict(os.environ, RESET_LEVEL=level, RESET_MODE=mode, RESET_CORNER=corner,
                       TOP_OUT=args.top_out, QUAD_OUT=args.quad_out, QUAD_VIEWS=args.quad_views,
                       RESET_REPORTS=args.logs)
    command = ["sta", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(ROOT, "scripts", "reset_timing.tcl")]
    with open(stem + ".log", "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            log.write(f"\ntimed out after {args.timeout} s\n")
            status = "timeout"
    with open(stem + ".log") as log:
        text = log.read()
    return status, text, stem + ".log"


def parse(level, mode, corner, status, text, log):
    groups = []
    problems = []
    files = {}
    passed = f"RESET {level} {mode} {corner} PASS"
    for line in text.splitlines():
        if line.startswith("RESET level="):
            fields = dict(word.partition("=")[::2] for word in line.split()[1:])
            if any(key not in fields for key in ("group", "endpoints", "recovery", "removal")):
                problems.append(f"unparsed line in {log}: {line}")
                continue
            groups.append(fields)
        elif line.startswith(f"RESET {level} {mode} {corner} problem:"):
            problems.append(line)
        elif line.startswith(f"RESET {level} {mode} {corner} netlists "):
            files["netlists"] = line.split()[5:]
        elif line.startswith(f"RESET {level} {mode} {corner} parasitics "):
            files["parasitics"] = line.split()[5:]
    if status != 0 or passed not in text.splitlines():
        problems.append(f"{level} {mode} {corner}: exit status {status}, see {log}")
    if not groups:
        problems.append(f"{level} {mode} {corner}: no group reported, see {log}")
    return groups, problems, files


def figure(fields, check):
    if fields is None:
        return "failed"
    if fields[check] == "none":
        return "not timed"
    value = float(fields[check])
    roles = fields.get(f"{check}_checks", "")
    plain = "recovery" if check == "recovery" else "removal"
    note = "" if roles == plain else f" ({roles.replace('+', ', ')})"
    return f"{value:+.3f}{note}"


def literal(text):
    return f"``{text}``" if text else ""


def write_table(results, order, inputs, sessions, out):
    present = {}
    for (level, _, _), groups in results.items():
        present.setdefault(level, set()).update(groups)
    stamp = datetime.date.today().isoformat()
    lines = [
        f".. written by scripts/reset_timing.py on {stamp}",
        "",
    ]
    for level in LEVELS:
        if level in sessions:
            lines.append(f".. {level}: {' '.join(sorted(sessions[level]))}")
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - reset",
        "     - level",
        "     - mode",
        "     - recovery, slow (ns)",
        "     - recovery, fast (ns)",
        "     - removal, fast (ns)",
        "     - removal, slow (ns)",
        "     - endpoints",
        "     - worst endpoint",
    ]
    for name in order:
        for level in LEVELS:
            for mode in MODES:
                if name not in present.get(level, ()) or not any((level, mode, corner) in results for corner in CORNERS):
                    continue
                by_corner = {corner: results.get((level, mode, corner), {}).get(name) for corner in CORNERS}
                worst = None
                for check, corner in COLUMNS:
                    fields = by_corner[corner]
                    if fields is None or fields[check] == "none":
                        continue
                    value = float(fields[check])
                    if worst is None or value < worst[0]:
                        worst = (value, fields[f"{check}_end"], check, corner)
                reported = [fields for fields in by_corner.values() if fields is not None]
                endpoints = "/".join(sorted({fields["endpoints"] for fields in reported}))
                if any(fields.get("pins") == "data" for fields in reported):
                    endpoints += " data pins"
                label = literal(name)
                if inputs.get(name):
                    label += " from " + ", ".join(literal(port) for port in inputs[name].split("+"))
                lines += [
                    f"   * - {label}",
                    f"     - {level}",
                    f"     - {mode}",
                ]
                lines += [f"     - {figure(by_corner[corner], check)}" for check, corner in COLUMNS]
                lines.append(f"     - {endpoints}")
                lines.append(f"     - {literal(worst[1])} ({worst[2]}, {worst[3]})" if worst else "     -")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quad-out", default="build/signoff/rte_quadrant",
                        help="partition database with layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--top-out", default="build/signoff/mazaruni_rte",
                        help="top database with layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--quad-views", default="build/rte_quadrant/views",
                        help="the partition's Liberty views for the top level")
    parser.add_argument("--out", default="build/reset-timing/reset_timing.rst", help="the table")
    parser.add_argument("--logs", default=None, help="session logs and worst paths (default: the folder of --out)")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=2, help="threads per session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    args = parser.parse_args()
    os.chdir(ROOT)
    for name in ("quad_out", "top_out", "quad_views", "out"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
    args.logs = os.path.abspath(args.logs or os.path.dirname(args.out))
    os.makedirs(args.logs, exist_ok=True)
    os.makedirs(os.path.dirname(args.out), exist_ok=True)

    # sessions
    runs = [(level, mode, corner) for level in args.levels for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        started = {pool.submit(run_session, *run, args): run for run in runs}
        finished = {}
        for future in concurrent.futures.as_completed(started):
            run = started[future]
            finished[run] = future.result()
            print(f"{' '.join(run)}: exit status {finished[run][0]}", flush=True)

    # results
    results = {}
    problems = []
    order = []
    inputs = {}
    sessions = {}
    for run in runs:
        groups, found, files = parse(*run, *finished[run])
        problems += found
        results[run] = {fields["group"]: fields for fields in groups}
        for fields in groups:
            if fields["group"] not in order:
                order.append(fields["group"])
            if fields.get("inputs"):
                inputs[fields["group"]] = fields["inputs"]
        build = os.path.realpath(os.path.join(ROOT, "build"))
        for path in files.get("netlists", []) + files.get("parasitics", []):
            path = "build" + path[len(build):] if path.startswith(build + os.sep) else path
            sessions.setdefault(run[0], set()).add(path)
    ports = [name for name in order if name not in inputs]
    order = ports + [name for name in order if name in inputs]

    # checks across sessions
    for level in args.levels:
        for mode in args.modes:
            counts = {}
            for corner in args.corners:
                for name, fields in results.get((level, mode, corner), {}).items():
                    counts.setdefault(name, set()).add(fields["endpoints"])
            for name, found in counts.items():
                if len(found) > 1:
                    problems.append(f"{level} {mode}: {name} has {' and '.join(sorted(found))} endpoints in the corners")
    for run, groups in results.items():
        for name, fields in groups.items():
            for check in ("recovery", "removal"):
                if fields[check] != "none" and float(fields[check]) < 0:
                    problems.append(f"{' '.join(run)}: {name} {check} slack {fields[check]} ns")

    write_table(results, order, inputs, sessions, args.out)
    print(f"table: {args.out}")
    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        print(f"RESET TIMING FAIL, {len(problems)} problems")
        sys.exit(1)
    print("RESET TIMING PASS")


if __name__ == "__main__":
    main()
