#!/usr/bin/env python3
"""Hand-off SDC without sign-off's helper, per level and mode, and the check that it times as the block's own."""

import argparse
import concurrent.futures
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "handoff_sdc.tcl")
DELAYS = ("set_input_delay", "set_output_delay")
CORNER_VARIABLE = "rte_corner"
TOLERANCE_NS = 0.001


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


# inputs of a level as its sign-off run read them

def signoff_corners(signoff, database):
    path = os.path.join(signoff, "report.json")
    if not os.path.isfile(path):
        raise HandoffError(f"missing sign-off report {relative(path)}")
    with open(path) as handle:
        report = json.load(handle)

    # the SPEF is sign-off's extraction of the database that it judged
    judged = report.get("inputs", {}).get(relative(database))
    if judged is None:
        raise HandoffError(f"{relative(path)} did not read {relative(database)}")
    if judged != sha256(database):
        raise HandoffError(f"{relative(database)} changed since the sign-off run in {relative(signoff)}")
    items = report.get("checks", {}).get("parasitics", {}).get("items", [])
    corners = [item["name"] for item in items]
    if not corners:
        raise HandoffError(f"{relative(path)} names no corner under its parasitics check")
    return corners, report.get("figures", {})


def signoff_session(signoff, mode, corner):
    """Liberty files and corner role of sign-off's timing session."""
    # Sign-off reads its own corrected copy of one SRAM's kit Liberty, so the
    # files are taken from its session script rather than from the kit.
    path = os.path.join(signoff, "timing", mode, corner, "sta.tcl")
    if not os.path.isfile(path):
        raise HandoffError(f"missing sign-off timing session {relative(path)}")
    with open(path) as handle:
        text = handle.read()
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    variables = re.search(r"^set ::so::vars \[list (.*)\]$", text, re.M)
    if not libraries or not variables:
        raise HandoffError(f"{relative(path)} names no Liberty files or corner role")
    words = re.findall(r'"([^"]*)"', variables.group(1))
    role = dict(zip(words[0::2], words[1::2])).get("SIGNOFF_ROLE")
    return re.findall(r'"([^"]*)"', libraries.group(1)), role


def level_sessions(design, database, signoff, modes, corners=None):
    """One entry per mode and corner: what a session loads."""
    database = os.path.abspath(database)
    if not os.path.isfile(database):
        raise HandoffError(f"missing database {relative(database)}")
    signed, figures = signoff_corners(signoff, database)
    sessions = []
    for mode in modes:
        for corner in signed:
            libraries, role = signoff_session(signoff, mode, corner)
            if corners and not any(corner == name or corner.startswith(name + "_") or role == name
                                   for name in corners):
                continue
            spef = os.path.join(signoff, "parasitics", f"{corner}.spef")
            missing = [path for path in libraries + [spef] if not os.path.isfile(path)]
            if missing:
                raise HandoffError(f"{design} {mode} {corner}: missing {', '.join(map(relative, missing))}")
            signed_off = {side: figures.get(f"{check}_slack_{mode}_{corner}_ns")
                          for side, check in (("max", "setup"), ("min", "hold"))}
            sessions.append({"design": design, "mode": mode, "corner": corner, "role": role,
                             "libraries": libraries, "database": database, "spef": spef, "signed_off": signed_off})
    if corners and len(sessions) != len(modes) * len(corners):
        raise HandoffError(f"{design}: sign-off has corners {', '.join(signed)}, not all of {', '.join(corners)}")
    return sessions


# sessions

def run_session(session, task, sdc, helper, log, out, timeout):
    environment = dict(os.environ, HANDOFF_TASK=task, HANDOFF_SDC=sdc, HANDOFF_HELPER=helper or "",
                       HANDOFF_CORNER=session["corner"], HANDOFF_ROLE=session.get("role") or "",
                       HANDOFF_MODE=session["mode"], HANDOFF_SPEF=session.get("spef") or "",
                       HANDOFF_LIBERTY=" ".join(session["libraries"]), HANDOFF_OUT=out,
                       HANDOFF_DATABASE=session.get("database") or "", HANDOFF_NETLIST=session.get("netlist") or "",
                       HANDOFF_TOP=session.get("top") or "")
    if session.get("database"):
        command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", SESSION]
    else:
        command = ["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", SESSION]
    if os.path.exists(out):
        os.remove(out)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {timeout} s\n")
            return f"timed out after {timeout} s, see {relative(log)}", []
    rows = []
    if os.path.isfile(out):
        with open(out) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle]
    if status != 0 or not rows or rows[-1] != ["end"]:
        return f"session stopped (exit {status}), see {relative(log)}", rows
    with open(log, errors="replace") as handle:
        errors = [line.strip() for line in handle if line.startswith(("Error", "[ERROR"))]
    if errors:
        return f"{errors[0]}, see {relative(log)}", rows
    return None, rows[:-1]


def reused(path):
    if not os.path.isfile(path):
        return f"missing {relative(path)}", []
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if not rows or rows[-1] != ["end"]:
        return f"{relative(path)} is incomplete", rows
    return None, rows[:-1]


def run_all(jobs, threads):
    """jobs: (key, function, arguments); returns {key: result}."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = {key: pool.submit(function, *arguments) for key, function, arguments in jobs}
        return {key: future.result() for key, future in futures.items()}


# the written SDC

def helper_path(text, sdc):
    found = re.findall(r"^\s*source\s+(\S+)\s*$", text, re.M)
    if len(found) > 1:
        raise HandoffError(f"{relative(sdc)} sources {len(found)} files; only the helper can be written out")
    return found[0] if found else None


def brace(word):
    if re.search(r"[{}\\\s]", word):
        raise HandoffError(f"name {word!r} can't be written in braces")
    return "{" + word + "}"


def explicit(command, words):
    """A recorded port delay written out with names and numbers."""
    parts = [command]
    at = 0
    while at < len(words):
        word = words[at]
        if word in ("-clock", "-reference_pin"):
            parts += [word, brace(words[at + 1]) if word == "-reference_pin" else words[at + 1]]
            at += 2
            continue
        kind, _, value = word.partition(":")
        if kind == "value":
            parts.append(value)
        elif kind in ("ports", "pins"):
            parts.append(f"[get_{kind} {brace(value)}]")
        else:
            parts.append(word)
        at += 1
    return " ".join(parts)


def reference_words(words):
    found = []
    for option in ("-clock", "-reference_pin"):
        if option in words:
            value = words[words.index(option) + 1]
            found.append(f"{option} {brace(value) if option == '-reference_pin' else value}")
    return " ".join(found)


def parse_records(rows):
    records = {"command": [], "arrival": [], "mean": [], "delay": []}
    for row in rows:
        if row[0] in records:
            records[row[0]].append(row[1:])
    return records


class Command:
    def __init__(self, first, last, text):
        self.first = first
        self.last = last
        self.text = text
        self.word = text.split()[0]


def render_command(command, records, arrival_names, helper, name):
    """(kind, lines) for one corner; kind is plain, drop, rewritten or unrolled."""
    def inside(rows):
        return [row for row in rows if command.first <= int(row[0]) <= command.last]

    delays = inside(records["delay"])
    means = inside(records["mean"])
    uses_helper = ("at_mean_arrival" in command.text or "mean_clock_arrival" in command.text
                   or any(re.search(rf"\$\{{?{re.escape(variable)}\b", command.text) for variable in arrival_names)
                   or any("-reference_pin" in row for row in delays))
    where = f"{name} line {command.first}"

    if command.word == "source":
        if helper and command.text.split()[1:] == [helper]:
            return "drop", []
        raise HandoffError(f"{where} sources another file, which the hand-off does not hold")
    if not uses_helper:
        return "plain", command.text.split("\n")
    if command.word == "set" and re.match(r"set\s+\w+\s+\[at_mean_arrival\s+[^\[\]]+\]\s*$", command.text):
        return "drop", []

    if command.word in DELAYS:
        if len(delays) != 1:
            raise HandoffError(f"{where} set {len(delays)} port delays, not one")
        _, verb, *words = delays[0]
        pattern = r"\{\*\}(\$\{?(\w+)\}?|\[at_mean_arrival\s+[^\[\]]+\])"
        found = [match for match in re.finditer(pattern, command.text)
                 if match.group(2) is None or match.group(2) in arrival_names]
        if len(found) == 1 and "mean_clock_arrival" not in command.text:
            match = found[0]
            text = command.text[:match.start()] + reference_words(words) + command.text[match.end():]
            return "rewritten", text.split("\n")
        return "rewritten", [explicit(verb, words)]

    if command.word == "set" and "mean_clock_arrival" in command.text and not delays:
        pattern = r"\[mean_clock_arrival\s+[^\[\]]+\]"
        if len(re.findall(pattern, command.text)) != 1 or len(means) != 1:
            raise HandoffError(f"{where} asks for the mean arrival in a way that can't be written out")
        return "rewritten", re.sub(pattern, lambda match: means[0][2], command.text).split("\n")

    # a loop or condition is written as the port delays that it set
    if not delays:
        raise HandoffError(f"{where} uses the helper for something other than a port delay")
    others = set(re.findall(r"\b((?:set|create|remove|reset|group|read)_\w+)", command.text)) - set(DELAYS)
    if others:
        raise HandoffError(f"{where} holds {', '.join(sorted(others))} beside the port delays it would be unrolled to")
    lines = []
    previous = None
    passes = 0
    body = [int(row[0]) for row in delays]
    span = f"lines {min(body)} to {max(body)}" if min(body) != max(body) else f"line {min(body)}"
    for row in delays:
        if previous is None or int(row[0]) <= previous:
            passes += 1
            lines.append(f"# {span} of the block's {name}, pass {passes} of the loop at line {command.first}")
        previous = int(row[0])
        lines.append(explicit(row[1], row[2:]))
    return "unrolled", lines


def render_corner(text, records, helper, name):
    """The SDC's segments in order: ("text", line) or ("command", kind, lines, command)."""
    lines = text.split("\n")
    spans = {int(first): int(last) for first, last in records["command"]}
    arrival_names = set()
    segments = []
    number = 1
    while number <= len(lines):
        if number not in spans:
            segments.append(("text", lines[number - 1]))
            number += 1
            continue
        last = spans[number]
        command = Command(number, last, "\n".join(lines[number - 1:last]))
        match = re.match(r"set\s+(\w+)\s+\[at_mean_arrival\b", command.text)
        if match:
            arrival_names.add(match.group(1))
        kind, written = render_command(command, records, arrival_names, helper, name)
        segments.append(("command", kind, written, command))
        number = last + 1
    return segments


def source_notes(segments, name):
    """Lines of one corner, with a note above each group of rewritten port delays."""
    out = []
    at = 0
    while at < len(segments):
        segment = segments[at]
        if segment[0] == "text":
            out.append(segment[1])
            at += 1
            continue
        if segment[1] == "rewritten":
            group = [segment]
            while at + len(group) < len(segments) and segments[at + len(group)][0] == "command" \
                    and segments[at + len(group)][1] == "rewritten":
                group.append(segments[at + len(group)])
            first, last = group[0][3].first, group[-1][3].last
            span = f"lines {first} to {last}" if first != last else f"line {first}"
            out.append(f"# {span} of the block's {name}")
            for member in group:
                out += member[2]
            at += len(group)
            continue
        out += segment[2]
        at += 1
    return out


def tidy(lines):
    """No run of blank lines and none at either end."""
    out = []
    for line in lines:
        if line.strip() == "" and (not out or out[-1].strip() == ""):
            continue
        out.append(line.rstrip())
    while out and out[-1] == "":
        out.pop()
    return out


def unused_variables(rendered):
    """Drop a plain 'set' whose variable nothing written reads any more (a loop's table)."""
    while True:
        dropped = False
        for index, segment in enumerate(rendered[0][2]):
            if segment[0] != "command" or segment[1] != "plain":
                continue
            match = re.match(r"set\s+(\w+)\s", segment[3].text)
            if not match:
                continue
            read = re.compile(rf"\$(::)?\{{?{match.group(1)}\b")
            if any(read.search(line) for _, _, segments in rendered for other, item in enumerate(segments)
                   if other != index and item[0] == "command" for line in item[2]):
                continue
            for _, _, segments in rendered:
                segments[index] = ("command", "drop", [], segment[3])
            dropped = True
        if not dropped:
            return


def corner_patterns(corner, role):
    names = [corner.split("_")[0]]
    for name in (role, corner):
        if name and name not in names:
            names.append(name)
    return names


def write_text(text, name, corners, helper):
    """corners: [(corner, role, records)] in sign-off's order."""
    rendered = [(corner, role, render_corner(text, records, helper, name)) for corner, role, records in corners]
    unused_variables(rendered)
    first_segments = rendered[0][2]
    count = len(first_segments)

    # segments that differ between corners
    differs = [index for index in range(count)
               if first_segments[index][0] == "command"
               and len({tuple(segments[index][2]) for _, _, segments in rendered}) > 1]
    if not differs:
        return "\n".join(tidy(source_notes(first_segments, name))) + "\n", False

    # the heading of the first group goes with it, over any helper lines dropped below it
    start = differs[0]
    while start > 0:
        above = first_segments[start - 1]
        if not (above[0] == "text" and above[1].lstrip().startswith("#") or above[0] == "command" and above[1] == "drop"):
            break
        start -= 1
    end = differs[-1] + 1

    labels = [" - ".join(corner_patterns(corner, role)) for corner, role, _ in rendered]
    short = ", ".join(corner_patterns(corner, role)[0] for corner, role, _ in rendered)
    out = source_notes(first_segments[:start], name)
    out += ["",
            "# port budgets by corner",
            "# The register nearest the mean clock arrival is not the same one at every",
            f"# corner, so each corner has its own reference pins, and {CORNER_VARIABLE} must",
            f"# name the corner that is timed ({short}) before this file is read.",
            f"if {{![info exists ::{CORNER_VARIABLE}]}} {{",
            f"  error \"set {CORNER_VARIABLE} to one of {short} before reading the {name} hand-off\"",
            "}",
            f"switch -- $::{CORNER_VARIABLE} {{"]
    for label, (_, _, segments) in zip(labels, rendered):
        out.append(f"  {label} {{")
        out += [f"    {line}" if line.strip() else "" for line in tidy(source_notes(segments[start:end], name))]
        out.append("  }")
    out += ["  default {",
            f"    error \"{CORNER_VARIABLE} is ${{::{CORNER_VARIABLE}}}, not one of {short}\"",
            "  }",
            "}",
            ""]
    out += source_notes(first_segments[end:], name)
    return "\n".join(tidy(out)) + "\n", True


def content_problems(text):
    """What a standalone SDC must not hold."""
    problems = []
    patterns = (
        (r"(?<![-\w])source(?!\w)", "'source'"),
        (r"at_mean_arrival", "'at_mean_arrival'"),
        (r"mean_clock_arrival", "'mean_clock_arrival'"),
        (r"clock_arrival::|clock_tree_built", "a variable or procedure of the helper"),
        (r"(^|[\s{\"'\[=])(/|~/)[\w.]", "an absolute path"),
        (r"\.\./", "a path above the hand-off folder"),
        (r"\$(::)?env\(|\[info script\]|\bfile\s+(join|dirname|normalize)\b", "a path from the environment"),
        (r"\S/\S*\.(sdc|tcl|lib|v|spef|lef|def|odb|gds|json|toml|py|sh)\b", "a file path"),
        (r"(^|[;\[{]\s*)(read_\w+|include|open|exec|load|package)\s", "a command that reads a file"),
    )
    for number, line in enumerate(text.split("\n"), 1):
        for pattern, what in patterns:
            if re.search(pattern, line.strip()):
                problems.append(f"line {number} holds {what}: {line.strip()[:100]}")
    return problems


def choices(records_by_corner):
    """{clock: {corner: [pins]}} from the recorded port delays."""
    found = {}
    for corner, records in records_by_corner.items():
        for row in records["delay"]:
            words = row[2:]
            if "-reference_pin" in words:
                clock = words[words.index("-clock") + 1]
                pin = words[words.index("-reference_pin") + 1]
                pins = found.setdefault(clock, {}).setdefault(corner, [])
                if pin not in pins:
                    pins.append(pin)
    return found


def write(args):
    os.makedirs(args.out, exist_ok=True)
    os.makedirs(args.work, exist_ok=True)
    plans = []
    for design, database in args.levels:
        signoff = os.path.join(args.signoff, design)
        for session in level_sessions(design, database, signoff, args.modes):
            source = os.path.join(args.constraints, f"{design}.{session['mode']}.sdc")
            if not os.path.isfile(source):
                raise HandoffError(f"missing {relative(source)}")
            with open(source) as handle:
                helper = helper_path(handle.read(), source)
            stem = os.path.join(args.work, f"{design}.{session['mode']}.{session['corner']}.record")
            plans.append((session, source, helper, stem))

    if args.reuse:
        results = {index: reused(stem + ".tsv") for index, (_, _, _, stem) in enumerate(plans)}
    else:
        jobs = [(index, run_session, (session, "record", source, helper, stem + ".log", stem + ".tsv", args.timeout))
                for index, (session, source, helper, stem) in enumerate(plans)]
        results = run_all(jobs, args.threads)
    failed = [f"{plan[0]['design']} {plan[0]['mode']} {plan[0]['corner']}: {results[index][0]}"
              for index, plan in enumerate(plans) if results[index][0]]
    if failed:
        raise HandoffError("; ".join(failed))

    written = []
    for design, database in args.levels:
        for mode in args.modes:
            chosen = [(plan, parse_records(results[index][1])) for index, plan in enumerate(plans)
                      if plan[0]["design"] == design and plan[0]["mode"] == mode]
            session, source, helper, _ = chosen[0][0]
            with open(source) as handle:
                text = handle.read()
            name = os.path.basename(source)
            corners = [(plan[0]["corner"], plan[0]["role"], records) for plan, records in chosen]
            output, by_corner = write_text(text, name, corners, helper)
            problems = content_problems(output)
            if problems:
                raise HandoffError(f"written {name}: " + "; ".join(problems))
            target = os.path.join(args.out, f"{design}.{mode}.sdc")
            with open(target + ".partial", "w") as handle:
                handle.write(output)
            os.replace(target + ".partial", target)

            picked = choices({plan[0]["corner"]: records for plan, records in chosen})
            record = {
                "file": relative(target),
                "sha256": sha256(target),
                "generator": "scripts/handoff_sdc.py write",
                "source": relative(source),
                "source_sha256": sha256(source),
                "database": relative(session["database"]),
                "database_sha256": sha256(session["database"]),
                "parasitics": {plan[0]["corner"]: relative(plan[0]["spef"]) for plan, _ in chosen},
                "corner_variable": CORNER_VARIABLE if by_corner else None,
                "reference_pins": picked,
                "written_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S"),
            }
            with open(os.path.join(args.out, f"{design}.{mode}.json"), "w") as handle:
                json.dump(record, handle, indent=2)
                handle.write("\n")
            written.append(target)
            for clock, corners_seen in picked.items():
                pins = {corner: ", ".join(pins) for corner, pins in corners_seen.items()}
                alike = len(set(pins.values())) == 1
                print(f"SDC {design} {mode} {clock}: " +
                      (f"{next(iter(pins.values()))} at every corner" if alike else
                       "; ".join(f"{corner} {pin}" for corner, pin in pins.items())))
            print(f"SDC written {relative(target)}" + (f" (reference pins by corner, {CORNER_VARIABLE})" if by_corner else ""))
    return written


# the check

def compare(source_rows, written_rows, signed_off):
    """Problems, count of figures, and the worst setup and hold."""
    source = {row[1]: row[2] for row in source_rows if row[0] == "figure"}
    written = {row[1]: row[2] for row in written_rows if row[0] == "figure"}
    problems = []

    # the block's SDC must time as it did in sign-off's own session
    for side, expected in (signed_off or {}).items():
        found = source.get(f"worst {side}")
        if expected is None or found is None or found == "inf" or abs(float(found) - expected) >= TOLERANCE_NS:
            problems.append(f"worst {side}: {found} with the block's SDC, {expected} in sign-off's report")

    if not any(" port " in key for key in source):
        problems.append("no port figures from the block's SDC")
    for key in sorted(set(source) | set(written)):
        if key not in written or key not in source:
            problems.append(f"{key}: only with the {'block' if key in source else 'written'} SDC")
            continue
        left, right = source[key], written[key]
        if left == right:
            continue
        if "inf" in (left, right) or abs(float(left) - float(right)) >= TOLERANCE_NS:
            problems.append(f"{key}: {left} with the block's SDC, {right} written")
    worst = (source.get("worst max"), source.get("worst min"))
    return problems, len(source), worst


def check_sessions(args):
    """(label, session, source sdc, written sdc) for every level, mode and corner."""
    if args.liberty:
        if len(args.modes) != 1 or not args.source or not args.written_file:
            raise HandoffError("--liberty needs one --modes, --source and --written-file")
        session = {"design": args.top, "mode": args.modes[0], "corner": args.corner, "role": args.corner,
                   "libraries": args.liberty, "netlist": args.netlist, "top": args.top, "spef": args.spef,
                   "database": args.database}
        return [(f"{args.top} {args.modes[0]} {args.corner}", session, args.source, args.written_file)]
    found = []
    for design, database in args.levels:
        signoff = os.path.join(args.signoff, design)
        for session in level_sessions(design, database, signoff, args.modes, args.corners):
            mode = session["mode"]
            found.append((f"{design} {mode} {session['corner']}", session,
                          os.path.join(args.constraints, f"{design}.{mode}.sdc"),
                          os.path.join(args.written, f"{design}.{mode}.sdc")))
    return found


def check(args):
    os.makedirs(args.work, exist_ok=True)
    try:
        plans = check_sessions(args)
    except HandoffError as error:
        print(f"SDC CHECK FAIL: {error}")
        return 1

    # content of every written file
    failed = False
    files = {}
    for _, _, source, written in plans:
        if written in files:
            continue
        if not os.path.isfile(written) or not os.path.isfile(source):
            files[written] = [f"missing {relative(written if not os.path.isfile(written) else source)}"]
        else:
            with open(written) as handle:
                files[written] = content_problems(handle.read())
        for problem in files[written]:
            print(f"SDC CHECK {relative(written)}: {problem}")
            failed = True

    jobs = []
    for label, session, source, written in plans:
        if files[written]:
            continue
        try:
            with open(source) as handle:
                helper = helper_path(handle.read(), source)
        except HandoffError as error:
            print(f"SDC CHECK {label}: FAIL, {error}")
            failed = True
            continue
        stem = os.path.join(args.work, label.replace(" ", "."))
        jobs.append(((label, "block"), run_session,
                     (session, "figures", source, helper, stem + ".block.log", stem + ".block.tsv", args.timeout)))
        jobs.append(((label, "written"), run_session,
                     (session, "figures", written, None, stem + ".written.log", stem + ".written.tsv", args.timeout)))
    results = run_all(jobs, args.threads)

    summary = {"checked_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S"),
               "tolerance_ns": TOLERANCE_NS, "sessions": {}, "files": {}}
    for label, session, source, written in plans:
        if (label, "block") not in results:
            print(f"SDC CHECK {label}: FAIL, not timed")
            summary["sessions"][label] = "not timed"
            continue
        (block_error, block_rows), (written_error, written_rows) = results[(label, "block")], results[(label, "written")]
        if block_error or written_error:
            failed = True
            message = "; ".join(f"{side} SDC: {error}" for side, error in (("block", block_error), ("written", written_error))
                                if error)
            print(f"SDC CHECK {label}: FAIL, {message}")
            summary["sessions"][label] = message
            continue
        problems, count, (setup, hold) = compare(block_rows, written_rows, session.get("signed_off"))
        if problems:
            failed = True
            print(f"SDC CHECK {label}: FAIL, {len(problems)} of {count} figures differ")
            for problem in problems[:args.show]:
                print(f"  {problem}")
            summary["sessions"][label] = f"{len(problems)} of {count} figures differ"
        else:
            print(f"SDC CHECK {label}: {count} figures equal to 1 ps, worst setup {setup} ns and hold {hold} ns as in sign-off")
            summary["sessions"][label] = f"{count} figures equal"
    for written in files:
        if os.path.isfile(written):
            summary["files"][relative(written)] = sha256(written)

    verdict = "FAIL" if failed or not plans else "PASS"
    summary["verdict"] = verdict
    if args.summary:
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=2)
            handle.write("\n")
    print(f"SDC CHECK {verdict}")
    return 1 if failed else 0


def level(text):
    design, _, database = text.partition("=")
    if not design or not database:
        raise argparse.ArgumentTypeError("give DESIGN=DATABASE")
    return design, database


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("task", choices=("write", "check"))
    parser.add_argument("--level", dest="levels", type=level, action="append", default=[],
                        help="DESIGN=final database; sign-off's run is SIGNOFF/DESIGN")
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff"))
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "handoff-sdc"), help="written SDC (write)")
    parser.add_argument("--written", default=os.path.join(ROOT, "build", "handoff-sdc"), help="written SDC (check)")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], help="corners to check")
    parser.add_argument("--summary", help="check: the verdict and the hash of every file timed, as JSON")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "handoff-sdc", "work"))
    parser.add_argument("--threads", type=int, default=4, help="sessions at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    parser.add_argument("--reuse", action="store_true", help="write: from the sessions already recorded in --work")
    parser.add_argument("--show", type=int, default=10, help="differing figures printed per session")

    # one session on given files, for small designs
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--netlist")
    parser.add_argument("--top")
    parser.add_argument("--database")
    parser.add_argument("--spef")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--source")
    parser.add_argument("--written-file")
    args = parser.parse_args()

    if args.task == "check":
        return check(args)
    try:
        write(args)
    except HandoffError as error:
        print(f"SDC WRITE FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
