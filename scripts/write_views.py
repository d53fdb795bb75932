#!/usr/bin/env python3
"""Write a level's abstract LEF and its slow, typical and fast Liberty.

Each corner is written by an openroad run of its own (flow/DESIGN/views.tcl):
with several corners loaded, write_timing_model gives every view the slow
corner's clock-to-output.
"""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGNS = ("rte_quadrant", "mazaruni_rte")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", choices=DESIGNS, default="rte_quadrant")
    parser.add_argument("--results", default=None,
                        help="folder with 6_final.odb and 6_final.spef (default: the design's base results)")
    parser.add_argument("--out", default=None, help="default: build/DESIGN/views")
    parser.add_argument("--stage", choices=("final", "cts", "place"), default="final",
                        help="cts or place: early views from 4_cts.odb or 3_place.odb with placement "
                             "parasitics (the partition only)")
    parser.add_argument("--quad-views", default=os.path.join(ROOT, "build/rte_quadrant/views"),
                        help="the partition's views, which the top's views are timed with")
    args = parser.parse_args()
    if args.design != "rte_quadrant" and args.stage != "final":
        sys.exit("early views are written for the partition only")
    results = args.results or f"build/{args.design}/results/ihp-sg13g2/{args.design}/base"
    out = args.out or f"build/{args.design}/views"

    os.makedirs(out, exist_ok=True)
    for corner in ("slow", "typ", "fast"):
        environment = dict(os.environ, VIEW_CORNER=corner, VIEW_RESULTS=os.path.abspath(results),
                           VIEW_OUT=os.path.abspath(out), VIEW_LEF="1" if corner == "slow" else "0",
                           VIEW_STAGE=args.stage, VIEW_QUAD=os.path.abspath(args.quad_views))
        log = os.path.join(out, f"views_{corner}.log")
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4",
                                     os.path.join(ROOT, "flow", args.design, "views.tcl")],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT)
        view = os.path.join(out, f"{args.design}_{corner}.lib")
        if result.returncode or not os.path.exists(view):
            sys.exit(f"{corner} view failed, see {log}")
        print(f"{corner}: {view}")
    lef = os.path.join(out, f"{args.design}.lef")
    if not os.path.exists(lef):
        sys.exit(f"no abstract {lef}, see {os.path.join(out, 'views_slow.log')}")
    print(f"lef: {lef}")


if __name__ == "__main__":
    main()
