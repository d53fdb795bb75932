#!/usr/bin/env python3
"""Run one flow stage unless the content of everything it reads is unchanged."""

import argparse
import datetime
import fcntl
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import time

KEY_FORMAT = "stage 1"
BLOCK_SIZE = 1 << 20
SETTLE_SECONDS = 2.0
TIMES_HEADER = "stage,threads,wall_seconds,finished_utc,status\n"

USAGE = """\
stage.py run   NAME --stamps DIR --threads N [options] -- COMMAND ...
stage.py adopt NAME --stamps DIR --threads N [options] -- COMMAND ...
stage.py key   NAME --stamps DIR --threads N [options] -- COMMAND ..."""

DESCRIPTION = """\
The key of a stage is a SHA-256 over its name, the words of COMMAND, the
thread count, the values of the --env variables (unset and empty differ) and
the content of every --input. A folder input contributes every file below it
with its path relative to the folder, in sorted order. The project root
(--root, by default the current folder) is replaced by a placeholder in
COMMAND, in the variables and in the input paths, so that a checkout in
another place gives the same keys. File dates never enter the key.

run: the stage is skipped when DIR/NAME.key holds the key, DIR/NAME.json was
written with it, every --output exists and every output file still has the
content recorded when the stage last finished. An output folder is checked
for existence only. Otherwise the stamp is removed and COMMAND runs with the
caller's standard output and error, standard input from /dev/null and a
process group of its own, to which SIGINT, SIGTERM and SIGHUP are passed on.
DIR/NAME.json and then DIR/NAME.key are written only when COMMAND exits 0,
every output exists and every output file was written during the run. An
output file that COMMAND left alone means that it judged its work done by a
rule of its own, so the stage fails instead. Every run appends a line to the
times file (DIR/times.csv unless --times is given): stage, threads,
wall_seconds, finished_utc, status.

adopt: writes the stamp for outputs that were already built from the
current inputs, without running COMMAND. It refuses when an output is
missing. Nothing checks that the outputs really came from these inputs.

key: prints the key and, for a stamped stage, what changed since its stamp.

The hash of each file is kept in DIR/hashcache.json with its size and
mtime_ns and reused while both are unchanged. --no-cache hashes every file
again, which is worth doing once after build/ was restored from another
machine with its dates kept.

Inside a make recipe under make -n, -q or -t (read from MAKEFLAGS), run only
reports whether the stage would run, because make executes every recipe
line that names $(MAKE) even then. Delete DIR/NAME.key to force a rerun.

Exit status: 0 when the stage ran or was skipped, the command's own status
when it failed (128 + signal number when it was killed), 1 when it exited 0
without writing every output or when adopt refuses, 2 for a missing input
or a usage error."""


class StageError(Exception):
    pass


def file_digest(path):
    # An extractor stamps each SPEF with the time of writing, so that line is
    # left out: a repeated extraction of the same layout then stops the chain.
    if path.endswith(".spef"):
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for line in handle:
                if not line.startswith(b"*DATE "):
                    digest.update(line)
        return digest.hexdigest()
    digest = hashlib.sha256()
    buffer = bytearray(BLOCK_SIZE)
    view = memoryview(buffer)
    with open(path, "rb", buffering=0) as handle:
        while count := handle.readinto(buffer):
            digest.update(view[:count])
    return digest.hexdigest()


def text_digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


class HashCache:
    # a hash is reused while the file keeps its size and mtime_ns, which a
    # rewrite changes in practice. A file written in the last SETTLE_SECONDS
    # is not cached, so that a second rewrite within one tick of a coarse
    # file system clock cannot hide behind an equal mtime.

    def __init__(self, folder, enabled):
        self.path = os.path.join(folder, "hashcache.json")
        self.enabled = enabled
        self.entries = self.load() if enabled else {}
        self.fresh = {}

    def load(self):
        try:
            with open(self.path) as handle:
                entries = json.load(handle)
        except (OSError, ValueError):
            return {}
        return entries if isinstance(entries, dict) else {}

    def digest(self, path):
        path = os.path.abspath(path)
        try:
            status = os.stat(path)
            stamp = [status.st_size, status.st_mtime_ns]
            entry = self.fresh.get(path) or self.entries.get(path)
            if entry and entry[:2] == stamp:
                return entry[2]
            digest = file_digest(path)
        except OSError as error:
            raise StageError(f"cannot read {path}: {error.strerror}") from None
        if time.time() - status.st_mtime_ns / 1e9 > SETTLE_SECONDS:
            self.fresh[path] = stamp + [digest]
        return digest

    def save(self):
        if not self.enabled or not self.fresh:
            return

        # merge under a lock, since stages of both levels may run at once
        os.makedirs(os.path.dirname(self.path), exist_ok=True)
        with open(self.path + ".lock", "w") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            entries = self.load()
            entries.update(self.fresh)
            entries = {path: entry for path, entry in entries.items() if os.path.exists(path)}
            temporary = f"{self.path}.{os.getpid()}"
            with open(temporary, "w") as handle:
                json.dump(entries, handle, indent=0, sort_keys=True)
            os.replace(temporary, self.path)
        self.fresh = {}


def tree_digest(path, cache):
    lines = []
    for folder, subfolders, files in os.walk(path, followlinks=True):
        # byte code that python leaves beside a script is no input
        subfolders[:] = [name for name in subfolders if name != "__pycache__"]
        for name in files:
            full = os.path.join(folder, name)
            lines.append(f"{os.path.relpath(full, path)} {cache.digest(full)}")
    return "folder " + text_digest("\n".join(sorted(lines)))


def content_digest(path, cache):
    if os.path.isdir(path):
        return tree_digest(path, cache)
    if os.path.isfile(path):
        return cache.digest(path)
    raise StageError(f"input {path} is missing")


class Stage:
    def __init__(self, options):
        self.options = options
        self.name = options.name
        self.root = os.path.abspath(options.root)
        self.key_path = os.path.join(options.stamps, self.name + ".key")
        self.record_path = os.path.join(options.stamps, self.name + ".json")
        self.cache = HashCache(options.stamps, not options.no_cache)

    def local(self, text):
        if self.root == os.sep:
            return text
        return text.replace(self.root, "{root}")

    def local_path(self, path):
        return self.local(os.path.abspath(path))

    def parts(self):
        options = self.options
        environment = {name: self.local(os.environ[name]) if name in os.environ else None for name in options.env}
        inputs = {self.local_path(path): content_digest(path, self.cache) for path in options.input}
        return {
            "format": KEY_FORMAT,
            "name": self.name,
            "threads": options.threads,
            "command": [self.local(word) for word in options.command],
            "env": environment,
            "inputs": inputs,
        }

    def key(self, parts):
        return text_digest(json.dumps(parts, sort_keys=True))

    def read_stamp(self):
        try:
            with open(self.key_path) as handle:
                stamp = handle.read().strip()
        except OSError:
            stamp = None
        try:
            with open(self.record_path) as handle:
                record = json.load(handle)
        except (OSError, ValueError):
            record = None
        if not isinstance(record, dict) or "key" not in record:
            record = None
        return stamp, record

    def output_digest(self, path):
        if os.path.isdir(path):
            return "folder"
        return self.cache.digest(path)

    def changes(self, parts, key):
        stamp, record = self.read_stamp()
        if record is None:
            return ["no stamp"]
        reasons = [] if stamp == record["key"] else ["no stamp"]
        if record["key"] != key:
            before = record.get("parts", {})
            found = []
            for field in ("format", "name", "threads", "command"):
                if before.get(field) != parts[field]:
                    found.append(field)
            for group in ("env", "inputs"):
                old = before.get(group, {})
                for item, value in parts[group].items():
                    if item not in old:
                        found.append(f"new {group} {item}")
                    elif old[item] != value:
                        found.append(f"{group} {item}")
                found += [f"dropped {group} {item}" for item in old if item not in parts[group]]
            reasons += found or ["key"]
        recorded = record.get("outputs", {})
        for path in self.options.output:
            if not os.path.exists(path):
                reasons.append(f"missing output {path}")
            elif self.output_digest(path) != recorded.get(self.local_path(path)):
                reasons.append(f"output {path} differs from the stamp")
        return reasons

    def missing_outputs(self):
        return [path for path in self.options.output if not os.path.exists(path)]

    def stale_outputs(self, started):
        # the second of slack covers file systems that store coarse dates
        return [path for path in self.options.output if os.path.isfile(path) and os.path.getmtime(path) < started - 1]

    def write_stamp(self, record):
        os.makedirs(self.options.stamps, exist_ok=True)
        record["outputs"] = {self.local_path(path): self.output_digest(path) for path in self.options.output}
        for path, text in ((self.record_path, json.dumps(record, indent=2, sort_keys=True) + "\n"),
                           (self.key_path, record["key"] + "\n")):
            temporary = f"{path}.{os.getpid()}"
            with open(temporary, "w") as handle:
                handle.write(text)
            os.replace(temporary, path)

    def remove_stamp(self):
        try:
            os.remove(self.key_path)
        except FileNotFoundError:
            pass

    def append_time(self, wall, finished, status):
        path = self.options.times or os.path.join(self.options.stamps, "times.csv")
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        line = f"{self.name},{self.options.threads},{wall:.1f},{finished},{status}\n"
        with open(path, "a") as handle:
            if handle.tell() == 0:
                line = TIMES_HEADER + line
            handle.write(line)


def utc_now():
    return datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


def make_dry_run():
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and not flags[0].startswith("-") and any(letter in flags[0] for letter in "nqt")


def execute(command):
    # the command gets a process group of its own, and a stop is passed on to
    # the whole group, because a shell between make and openroad would die
    # alone and leave the tool running. It reads no terminal input, since a
    # process outside the foreground group that tries would be stopped.
    try:
        process = subprocess.Popen(command, stdin=subprocess.DEVNULL, process_group=0)
    except OSError as error:
        print(f"cannot start {command[0]}: {error.strerror}", file=sys.stderr)
        return 127

    def forward(number, frame):
        try:
            os.killpg(process.pid, number)
        except ProcessLookupError:
            pass

    caught = (signal.SIGINT, signal.SIGTERM, signal.SIGHUP)
    previous = {number: signal.signal(number, forward) for number in caught}
    try:
        status = process.wait()
    finally:
        for number, handler in previous.items():
            signal.signal(number, handler)
    return 128 - status if status < 0 else status


def run(stage):
    parts = stage.parts()
    key = stage.key(parts)
    reasons = stage.changes(parts, key)

    # make -n still runs a recipe line that names $(MAKE), so only report
    if make_dry_run():
        verdict = "would run, " + "; ".join(reasons) if reasons else "unchanged, would skip"
        print(f"stage {stage.name}: {verdict}")
        return 0

    stage.cache.save()
    if not reasons:
        print(f"stage {stage.name}: unchanged, skipped")
        return 0

    print(f"stage {stage.name}: running at {stage.options.threads} threads, " + "; ".join(reasons), flush=True)
    stage.remove_stamp()
    started = utc_now()
    start = time.time()
    clock = time.monotonic()
    status = execute(stage.options.command)
    wall = time.monotonic() - clock
    finished = utc_now()

    code, detail = status, ""
    if status:
        verdict = f"exit {status}"
    elif missing := stage.missing_outputs():
        code, verdict, detail = 1, "missing output", ", ".join(missing)
    elif stale := stage.stale_outputs(start):
        code, verdict, detail = 1, "stale output", ", ".join(stale)
    else:
        verdict = "ok"
    stage.append_time(wall, finished, verdict)

    if code:
        print(f"stage {stage.name}: failed after {wall:.1f} s, {verdict} {detail}".rstrip() + ", no stamp",
              file=sys.stderr)
        return code

    stage.write_stamp({"name": stage.name, "key": key, "parts": parts, "command": stage.options.command,
                       "threads": stage.options.threads, "start_utc": started, "end_utc": finished,
                       "wall_seconds": round(wall, 1), "adopted": False})
    print(f"stage {stage.name}: done in {wall:.1f} s at {stage.options.threads} threads")

    # the stamp keeps the key taken before the run, so an input edited
    # meanwhile makes the next run repeat the stage
    try:
        edited = [path for path, digest in stage.parts()["inputs"].items() if parts["inputs"][path] != digest]
    except StageError as error:
        edited = [str(error)]
    if edited:
        print(f"stage {stage.name}: inputs changed during the run, it will run again: " + ", ".join(edited),
              file=sys.stderr)
    stage.cache.save()
    return 0


def adopt(stage):
    missing = stage.missing_outputs()
    if missing:
        print(f"stage {stage.name}: not adopted, missing output {', '.join(missing)}", file=sys.stderr)
        return 1

    parts = stage.parts()
    key = stage.key(parts)
    stage.write_stamp({"name": stage.name, "key": key, "parts": parts, "command": stage.options.command,
                       "threads": stage.options.threads, "start_utc": None, "end_utc": None,
                       "wall_seconds": None, "adopted": True, "adopted_utc": utc_now()})
    stage.cache.save()
    print(f"stage {stage.name}: ADOPTED existing outputs as built from the current inputs, nothing was run")
    return 0


def show_key(stage):
    parts = stage.parts()
    key = stage.key(parts)
    print(key)
    reasons = stage.changes(parts, key)
    print(f"stage {stage.name}: " + ("; ".join(reasons) if reasons else "unchanged"), file=sys.stderr)
    stage.cache.save()
    return 0


def parse(arguments):
    if "--" in arguments:
        split = arguments.index("--")
        arguments, command = arguments[:split], arguments[split + 1:]
    else:
        command = []

    parser = argparse.ArgumentParser(prog="stage.py", usage=USAGE, description=DESCRIPTION,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=("run", "adopt", "key"))
    parser.add_argument("name", help="stage name, which names the stamp files")
    parser.add_argument("--stamps", required=True, help="folder of the stamps, the hash cache and times.csv")
    parser.add_argument("--threads", required=True, type=int, help="thread count that COMMAND is given")
    parser.add_argument("--input", nargs="+", action="extend", default=[], metavar="PATH",
                        help="file or folder that the stage reads")
    parser.add_argument("--output", nargs="+", action="extend", default=[], metavar="PATH",
                        help="file or folder that the stage writes")
    parser.add_argument("--env", nargs="+", action="extend", default=[], metavar="VAR",
                        help="environment variable whose value enters the key")
    parser.add_argument("--times", metavar="FILE", help="CSV of wall-clock times (default DIR/times.csv)")
    parser.add_argument("--root", default=".", help="project root that is replaced in paths (default .)")
    parser.add_argument("--no-cache", action="store_true", help="hash every file again, ignoring hashcache.json")
    options = parser.parse_args(arguments)

    options.command = command
    options.env = sorted(set(options.env))
    if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9_.+-]*", options.name):
        parser.error(f"bad stage name {options.name!r}")
    if options.threads < 1:
        parser.error("--threads must be at least 1")
    if not command:
        parser.error("no COMMAND after --")
    return options


def main(arguments):
    options = parse(arguments)
    stage = Stage(options)
    action = {"run": run, "adopt": adopt, "key": show_key}[options.action]
    try:
        return action(stage)
    except StageError as error:
        print(f"stage {options.name}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
