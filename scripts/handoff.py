#!/usr/bin/env python3
"""Collect the signed-off views of the partition and the top into one hand-off folder."""

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITION = "rte_quadrant"
TOP = "mazaruni_rte"
VIEW_CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")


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


def read_report(signoff, design):
    path = os.path.join(signoff, design, "report.json")
    if not os.path.isfile(path):
        raise HandoffError(f"missing sign-off report {relative(path)}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise HandoffError(f"unreadable sign-off report {relative(path)}: {error}")

    # report.json holds PASS where the run's last line reads SIGNOFF PASS
    verdict = report.get("verdict")
    if verdict != "PASS":
        raise HandoffError(f"{relative(path)} says {verdict!r}, not PASS (SIGNOFF PASS)")
    if report.get("name") != design:
        raise HandoffError(f"{relative(path)} is the report of {report.get('name')!r}, not {design}")
    if report.get("not_run"):
        raise HandoffError(f"{relative(path)} left checks out: {', '.join(report['not_run'])}")

    parasitics = report.get("checks", {}).get("parasitics", {})
    corners = [item["name"] for item in parasitics.get("items", [])]
    if parasitics.get("status") != "pass" or not corners:
        raise HandoffError(f"{relative(path)} has no passing parasitics check to name the corners")

    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    figures = report.get("figures", {})
    run = {
        "report": relative(path),
        "verdict": verdict,
        "report_time_utc": stamp.strftime("%Y-%m-%d %H:%M:%S"),
        "signoff_version": report.get("version"),
        "setup_slack_ns": figures.get("setup_slack_ns"),
        "hold_slack_ns": figures.get("hold_slack_ns"),
        "corners": corners,
    }
    return report, run


def level_files(design, variant, build, signoff, corners, liberty_modes, sdc):
    results = os.path.join(build, design, "results", "ihp-sg13g2", design, variant)
    views = os.path.join(build, design, "views")
    files = [
        (os.path.join(results, "6_final.gds"), f"{design}.gds"),
        (os.path.join(results, "6_final.v"), f"{design}.v"),
        (os.path.join(views, f"{design}.lef"), f"{design}.lef"),
    ]
    files += [(os.path.join(signoff, design, "parasitics", f"{corner}.spef"), f"{design}.{corner}.spef")
              for corner in corners]
    for mode in liberty_modes:
        name = design if mode == "func" else f"{design}_{mode}"
        files += [(os.path.join(views, f"{name}_{corner}.lib"), f"{name}_{corner}.lib") for corner in VIEW_CORNERS]
    files += [(os.path.join(sdc, f"{design}.{mode}.sdc"), f"{design}.{mode}.sdc") for mode in MODES]
    return [(source, os.path.join(design, name)) for source, name in files]


def written_sdc(sdc, design, variant, build, signed):
    """The written SDC of each mode: from the committed one that sign-off read, on this database, checked."""
    summary_path = os.path.join(sdc, "check.json")
    if not os.path.isfile(summary_path):
        raise HandoffError(f"missing {relative(summary_path)} (make handoff-sdc)")
    with open(summary_path) as handle:
        summary = json.load(handle)
    if summary.get("verdict") != "PASS":
        raise HandoffError(f"{relative(summary_path)} says {summary.get('verdict')!r}, not PASS")
    database = os.path.join(build, design, "results", "ihp-sg13g2", design, variant, "6_final.odb")
    if not os.path.isfile(database):
        raise HandoffError(f"missing {relative(database)}")
    database_digest = sha256(database)
    notes = {}
    for mode in MODES:
        written = os.path.join(sdc, f"{design}.{mode}.sdc")
        record_path = os.path.join(sdc, f"{design}.{mode}.json")
        if not os.path.isfile(record_path):
            raise HandoffError(f"missing {relative(record_path)}")
        with open(record_path) as handle:
            record = json.load(handle)
        digest = sha256(written)
        if record.get("sha256") != digest or summary.get("files", {}).get(relative(written)) != digest:
            raise HandoffError(f"{relative(written)} is not the file that was written and checked")
        source = os.path.join(ROOT, "constraints", f"{design}.{mode}.sdc")
        if record.get("source") != relative(source) or record.get("source_sha256") != sha256(source):
            raise HandoffError(f"{relative(written)} was written from another {relative(source)}")
        if dict(signed.get(relative(source), [])).get(design) != record["source_sha256"]:
            raise HandoffError(f"{relative(source)} changed since the sign-off run of {design}")
        if record.get("database") != relative(database) or record.get("database_sha256") != database_digest:
            raise HandoffError(f"{relative(written)} was written on another database than {relative(database)}")
        notes[os.path.abspath(written)] = {
            "generator": record.get("generator"),
            "written_from": record["source"],
            "written_from_sha256": record["source_sha256"],
            "check": relative(summary_path),
            "corner_variable": record.get("corner_variable"),
        }
    return notes


def check_netlist(path, design):
    # the RTL has the scan ports with the chain outputs tied to 0, and the
    # flow replaces the flops at the floorplan and stitches after placement
    with open(path, errors="replace") as handle:
        text = handle.read()
    start = text.find(f"module {design}")
    if start < 0:
        raise HandoffError(f"{relative(path)} has no module {design}")
    header = text[start:text.find(");", start)]
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in header:
            raise HandoffError(f"{relative(path)}: module {design} has no port {port}")
    if not re.search(r"^\s*sg13g2_sdf\w*\s", text, re.M):
        raise HandoffError(f"{relative(path)} has no scan flop")
    tied = re.findall(r"assign\s+scan_out\[(\d+)\]\s*=\s*1'b[01]", text)
    if tied:
        raise HandoffError(f"{relative(path)} ties scan_out[{', '.join(tied)}] to a constant")


def git_state():
    def git(*arguments):
        result = subprocess.run(["git", "--no-optional-locks", "-C", ROOT, *arguments],
                                capture_output=True, text=True)
        if result.returncode:
            raise HandoffError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
        return result.stdout

    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    return {"commit": git("rev-parse", "HEAD").strip(), "dirty": bool(changed), "changed": changed}


def collect(args):
    build = os.path.abspath(args.build)
    signoff = os.path.abspath(args.signoff)
    out = os.path.abspath(args.out)
    levels = ((PARTITION, args.partition_variant), (TOP, args.top_variant))

    # sign-off runs
    runs = {}
    signed = {}
    for design, variant in levels:
        report, run = read_report(signoff, design)
        gds = relative(os.path.join(build, design, "results", "ihp-sg13g2", design, variant, "6_final.gds"))
        if gds not in report.get("inputs", {}):
            raise HandoffError(f"{run['report']} did not judge variant {variant}: no input {gds}")
        run["variant"] = variant
        runs[design] = run
        for path, digest in report["inputs"].items():
            signed.setdefault(path, []).append((design, digest))

    # files, all present before anything is copied
    files = []
    for design, variant in levels:
        files += [(design, source, target)
                  for source, target in level_files(design, variant, build, signoff, runs[design]["corners"],
                                                         args.liberty_modes, os.path.abspath(args.sdc))]
    files.append((None, os.path.abspath(args.restart_record), "restart.rst"))
    missing = [relative(source) for _, source, _ in files if not os.path.isfile(source)]
    if missing:
        raise HandoffError("missing " + ", ".join(missing))

    for design, variant in levels:
        check_netlist(os.path.join(build, design, "results", "ihp-sg13g2", design, variant, "6_final.v"), design)

    # the SDC is written out from the committed one and checked against it
    generated = {}
    for design, variant in levels:
        generated.update(written_sdc(os.path.abspath(args.sdc), design, variant, build, signed))

    # a view written before its database is from an earlier layout
    for design, variant in levels:
        database = os.path.join(build, design, "results", "ihp-sg13g2", design, variant, "6_final.odb")
        if not os.path.isfile(database):
            raise HandoffError(f"missing {relative(database)}")
        for source in (source for level, source, _ in files if level == design and "/views/" in source):
            if os.path.getmtime(source) < os.path.getmtime(database):
                raise HandoffError(f"{relative(source)} is older than {relative(database)}")

    # hashes, held against every sign-off run that read the same file
    entries = []
    for design, source, target in files:
        digest = sha256(source)
        checked = []
        for run_design, signed_digest in signed.get(relative(source), []):
            if signed_digest != digest:
                raise HandoffError(f"{relative(source)} changed since the sign-off run of {run_design}")
            checked.append(run_design)
        entries.append({"file": target, "source": relative(source), "sha256": digest,
                        "bytes": os.path.getsize(source), "level": design,
                        "run": runs[design]["report"] if design else None,
                        "hash_in_signoff_report": checked, **generated.get(source, {})})

    git = git_state()

    # copy into a fresh folder, then put it in place
    if os.path.exists(out) and os.listdir(out) and not os.path.isfile(os.path.join(out, "manifest.json")):
        raise HandoffError(f"{relative(out)} is not empty and holds no manifest; not replacing it")
    staging = out + ".partial"
    shutil.rmtree(staging, ignore_errors=True)
    try:
        for entry in entries:
            target = os.path.join(staging, entry["file"])
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(os.path.join(ROOT, entry["source"]), target)
            if sha256(target) != entry["sha256"]:
                raise HandoffError(f"{entry['source']} changed while it was copied")
    except BaseException:
        shutil.rmtree(staging, ignore_errors=True)
        raise

    manifest = {
        "git": git,
        "written_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S"),
        "runs": runs,
        "files": entries,
    }
    with open(os.path.join(staging, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    with open(os.path.join(staging, "SHA256SUMS"), "w") as handle:
        for entry in entries:
            handle.write(f"{entry['sha256']}  {entry['file']}\n")

    shutil.rmtree(out, ignore_errors=True)
    os.rename(staging, out)
    return manifest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "handoff"))
    parser.add_argument("--partition-variant", default="antenna", help="flow variant of rte_quadrant")
    parser.add_argument("--top-variant", default="skew", help="flow variant of mazaruni_rte")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="flow work folders")
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff"),
                        help="sign-off run folders, one per design")
    parser.add_argument("--liberty-modes", nargs="+", choices=MODES, default=["func"],
                        help="modes with Liberty views; func is DESIGN_CORNER.lib, shift DESIGN_shift_CORNER.lib")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "build", "handoff-sdc"),
                        help="written SDC per level and mode with the check's summary (make handoff-sdc)")
    parser.add_argument("--restart-record", default=os.path.join(ROOT, "runs", "restart.rst"))
    args = parser.parse_args()

    try:
        manifest = collect(args)
    except HandoffError as error:
        print(f"HANDOFF FAIL: {error}", file=sys.stderr)
        return 1
    git = manifest["git"]
    print(f"HANDOFF PASS: {len(manifest['files'])} files in {relative(args.out)}, "
          f"commit {git['commit'][:7]}{' (dirty tree)' if git['dirty'] else ''}")
    for design, run in manifest["runs"].items():
        print(f"  {design} {run['variant']}: {run['verdict']} at {run['report_time_utc']} UTC")
    return 0


if __name__ == "__main__":
    sys.exit(main())
