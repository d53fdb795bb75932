#!/usr/bin/env python3
"""Wall-clock time of each flow stage, from the flow's own step logs.

Each ORFS step log ends with an 'Elapsed time' line. The steps are summed
per stage (synth, floorplan, place, cts, route, final, and each ECO
variant), and the thread count is taken from the stamps that scripts/stage.py
writes, so that a time is never quoted without the count that it was
measured at.
"""

import argparse
import csv
import glob
import json
import os
import re
import sys

STAGES = [("synth", "1_"), ("floorplan", "2_"), ("place", "3_"), ("cts", "4_"), ("route", "5_"), ("final", "6_")]
ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec")


def seconds(log):
    with open(log, errors="replace") as handle:
        found = ELAPSED.findall(handle.read())
    if not found:
        return None
    hours, minutes, secs = found[-1]
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stamps", default="build/stamps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    threads = {}
    for record in glob.glob(os.path.join(args.stamps, "*.json")):
        with open(record) as handle:
            data = json.load(handle)
        threads[os.path.basename(record)[:-5]] = data.get("threads")

    rows = []
    for design, prefix in (("rte_quadrant", "quad"), ("mazaruni_rte", "top")):
        root = f"build/{design}/logs/ihp-sg13g2/{design}"
        if not os.path.isdir(root):
            sys.exit(f"no logs in {root}")
        for variant in sorted(os.listdir(root)):
            logs = sorted(glob.glob(os.path.join(root, variant, "*.log")))
            if variant == "base":
                groups = [(f"{prefix}-{name}", [log for log in logs if os.path.basename(log).startswith(start)])
                          for name, start in STAGES]
            else:
                # the top's fourth timing round writes the variant eco
                stage = "top-eco4" if (prefix, variant) == ("top", "eco") else f"{prefix}-{variant}"
                groups = [(stage, logs)]
            for stage, members in groups:
                if not members:
                    continue
                # the ECO rounds' own script logs carry no elapsed line, so
                # they are counted apart and their time is left out
                times = [seconds(log) for log in members]
                timed = [time for time in times if time is not None]
                rows.append((stage, threads.get(stage, ""), round(sum(timed)), len(timed), len(times) - len(timed)))

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["# written by scripts/stage_times.py from the flow's step logs and build/stamps"])
        writer.writerow(["stage", "threads", "wall_seconds_of_timed_logs", "timed_logs", "untimed_logs"])
        writer.writerows(rows)
    print(f"{len(rows)} stages written to {args.out}")


if __name__ == "__main__":
    main()
