#!/usr/bin/env python3
"""Write a level's abstract LEF and its Liberty views, one openroad session per corner and mode."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.abspath(__file__)
DESIGNS = ("rte_quadrant", "mazaruni_rte")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
SESSION_TIMEOUT = 3600


def view_name(design, mode, corner):
    return f"{design}_{corner}" if mode == "func" else f"{design}_{mode}_{corner}"


def spef_for(signoff, corner, results):
    """The corner's own sign-off extraction, which must not be older than the database."""
    if signoff is None:
        return None
    spef = os.path.join(signoff, "parasitics", CORNERS[corner] + ".spef")
    if not os.path.exists(spef):
        sys.exit(f"no sign-off extraction {spef}")
    database = os.path.join(results, "6_final.odb")
    if os.path.getmtime(spef) < os.path.getmtime(database):
        sys.exit(f"{spef} is older than {database}: extract the database again")
    return spef


def run_session(design, mode, corner, args, out, spef, lef):
    environment = dict(os.environ, VIEW_CORNER=corner, VIEW_MODE=mode, VIEW_RESULTS=os.path.abspath(args.results),
                       VIEW_OUT=out, VIEW_LEF="1" if lef else "0", VIEW_STAGE=args.stage,
                       VIEW_QUAD=os.path.abspath(args.quad_views))
    if spef:
        environment["VIEW_SPEF"] = os.path.abspath(spef)
    name = view_name(design, mode, corner)
    log = os.path.join(out, f"views_{mode}_{corner}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["timeout", str(SESSION_TIMEOUT), "openroad", "-exit", "-no_splash", "-threads", "1",
                                 os.path.join(ROOT, "flow", design, "views.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    problems = []
    if result.returncode:
        problems.append(f"exit status {result.returncode}")
    if not os.path.exists(os.path.join(out, name + ".lib")):
        problems.append("no Liberty written")
    problems += re.findall(r"^\[ERROR.*$", text, re.M)
    # a SPEF from another database names nets or pins that this one lacks
    mismatches = [line for line in re.findall(r"^\[WARNING STA.*$", text, re.M) if "spef" in line.lower()]
    if mismatches:
        problems.append(f"{len(mismatches)} SPEF warnings, the first: {mismatches[0]}")
    slack = re.findall(r"^worst slack (max|min) (\S+)", text, re.M)
    if len(slack) != 2:
        problems.append("no worst slack lines")
    return name, log, slack, problems


# antenna values, run inside openroad -python

def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low >= top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def net_shapes(odb, net, bterm):
    shapes = {}

    def add(layer, x_min, y_min, x_max, y_max):
        shapes.setdefault((layer.getName(), layer.getType()), []).append((x_min, y_min, x_max, y_max))

    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            segment = odb.dbWirePathShape()
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = segment.point.x(), segment.point.y()
                    for box in via.getBoxes():
                        add(box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                else:
                    add(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            add(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                add(layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
    return shapes


def dump_antenna(database, table):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    square = block.getDbUnitsPerMicron() ** 2
    with open(table, "w") as handle:
        handle.write("pin\tdirection\tlayer\tnet\tgate_um2\tdiff_um2\tdiodes\tgates\tmetal_um2\tcut_um2\n")
        for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = bterm.getNet()
            layers = [box.getTechLayer() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            pin_layer = max(layers, key=lambda layer: layer.getRoutingLevel()).getName() if layers else "-"
            gate = diff = 0.0
            diodes = gates = 0
            for iterm in net.getITerms() if net else []:
                mterm = iterm.getMTerm()
                diff += sum(area for area, _ in mterm.getDiffArea())
                if iterm.getInst().getMaster().getType() == "CORE_ANTENNACELL":
                    diodes += 1
                if mterm.getIoType() == "INPUT" and mterm.hasDefaultAntennaModel():
                    areas = mterm.getDefaultAntennaModel().getGateArea()
                    if areas:
                        gates += 1
                        gate += sum(area for area, _ in areas)
            metal = []
            cut = []
            for (layer, kind), rects in sorted(net_shapes(odb, net, bterm).items() if net else []):
                area = union_area(rects) / square
                if kind == "ROUTING":
                    metal.append(f"{layer}:{area:.4f}")
                elif kind == "CUT":
                    cut.append(f"{layer}:{area:.4f}")
            handle.write("\t".join([bterm.getName(), bterm.getIoType(), pin_layer, net.getName() if net else "-",
                                    f"{gate:.4f}", f"{diff:.4f}", str(diodes), str(gates),
                                    ",".join(metal) or "-", ",".join(cut) or "-"]) + "\n")


def read_table(table):
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return {row["pin"]: row for row in (dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle)}


def antenna_lines(row):
    lines = []
    for kind, statement in (("metal_um2", "ANTENNAPARTIALMETALAREA"), ("cut_um2", "ANTENNAPARTIALCUTAREA")):
        if row[kind] != "-":
            for entry in row[kind].split(","):
                layer, area = entry.split(":")
                lines.append(f"    {statement} {area} LAYER {layer} ;")
    if float(row["diff_um2"]) > 0:
        lines.append(f"    ANTENNADIFFAREA {row['diff_um2']} LAYER {row['layer']} ;")
    if float(row["gate_um2"]) > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {row['gate_um2']} LAYER {row['layer']} ;")
    return lines


def add_antenna(lef, table):
    rows = read_table(table)
    written = []
    pin = None
    out = []
    with open(lef) as handle:
        for line in handle:
            out.append(line)
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match:
                pin = match.group(1)
            elif pin and re.match(r"\s*USE\s+SIGNAL\s*;", line):
                if pin not in rows:
                    sys.exit(f"pin {pin} of {lef} has no antenna values in {table}")
                out.extend(entry + "\n" for entry in antenna_lines(rows[pin]))
                written.append(pin)
                pin = None
    missing = sorted(set(rows) - set(written))
    if missing:
        sys.exit(f"{len(missing)} pins of {table} are not signal pins of {lef}: {' '.join(missing[:5])}")
    with open(lef, "w") as handle:
        handle.writelines(out)
    return rows


def check_lef(lef, result):
    """Read the technology LEF and the abstract, and list each signal pin that lacks antenna values."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_lef(db, TECH_LEF)
    library = odb.read_lef(db, lef)
    faults = []
    masters = list(library.getMasters()) if library else []
    if len(masters) != 1:
        faults.append(f"{lef}: {len(masters)} macros read")

    # this odb keeps partial metal areas but cannot return them, so they are
    # read from the library as odb writes it back
    partial = {}
    if library:
        written = result + ".lef"
        odb.write_lef(library, written)
        pin = None
        with open(written) as handle:
            for line in handle:
                match = re.match(r"\s*PIN\s+(\S+)", line)
                if match:
                    pin = match.group(1)
                elif pin and re.match(r"\s*ANTENNAPARTIALMETALAREA\s", line):
                    partial[pin] = partial.get(pin, 0) + 1
        os.remove(written)

    pins = 0
    for master in masters:
        for mterm in master.getMTerms():
            if mterm.getSigType() != "SIGNAL":
                continue
            pins += 1
            gate = []
            if mterm.hasDefaultAntennaModel():
                gate = mterm.getDefaultAntennaModel().getGateArea()
            diff = mterm.getDiffArea()
            lacks = []
            if not partial.get(mterm.getName()):
                lacks.append("partial metal area")
            if mterm.getIoType() == "INPUT" and not gate and not diff:
                lacks.append("gate or diffusion area")
            if mterm.getIoType() == "OUTPUT" and not diff:
                lacks.append("diffusion area")
            if lacks:
                faults.append(f"{mterm.getName()}: no {' or '.join(lacks)}")
    with open(result, "w") as handle:
        handle.write(f"signal pins {pins}, without antenna values {len(faults)}\n")
        handle.writelines(fault + "\n" for fault in faults)
        handle.write("ANTENNA " + ("FAIL" if faults or not pins else "PASS") + "\n")


def run_inside(arguments, log):
    with open(log, "w") as handle:
        result = subprocess.run(["timeout", str(SESSION_TIMEOUT), "openroad", "-python", "-exit", "-no_splash",
                                 "-threads", "1", SCRIPT] + arguments, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    errors = re.findall(r"^\[(?:ERROR|WARNING ODB).*$", text, re.M)
    return result.returncode, errors


def antenna_check(lef, out):
    result = os.path.join(out, "antenna_check.txt")
    if os.path.exists(result):
        os.remove(result)
    status, errors = run_inside(["--inside", "check", "--lef", lef, "--table", result],
                                os.path.join(out, "antenna_check.log"))
    lines = open(result).read().splitlines() if os.path.exists(result) else []
    passed = not status and not errors and lines[-1:] == ["ANTENNA PASS"]
    return passed, errors + lines


def diode_report(rows, path):
    inputs = [row for row in rows.values() if row["direction"] == "INPUT"]
    bare = [row["pin"] for row in inputs if row["diodes"] == "0"]
    with open(path, "w") as handle:
        handle.write("pin\tdiodes\tgates\tgate_um2\tdiff_um2\n")
        for row in inputs:
            handle.write(f"{row['pin']}\t{row['diodes']}\t{row['gates']}\t{row['gate_um2']}\t{row['diff_um2']}\n")
    return len(inputs), bare


def write_flow_views(args):
    out = os.path.abspath(args.out or "build/rte_quadrant/views-flow")
    results = os.path.abspath(args.results or "build/rte_quadrant/results/ihp-sg13g2/rte_quadrant/eco")
    if args.design != "rte_quadrant" or args.stage != "final":
        sys.exit("--flow writes the partition's views of its routed database only")
    os.makedirs(out, exist_ok=True)
    for corner in CORNERS:
        environment = dict(os.environ, VIEW_CORNER=corner, VIEW_RESULTS=results, VIEW_OUT=out,
                           VIEW_LEF="1" if corner == "slow" else "0", VIEW_STAGE="final")
        log = os.path.join(out, f"views_{corner}.log")
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4",
                                     os.path.join(ROOT, "flow", "rte_quadrant", "views_flow.tcl")],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT)
        view = os.path.join(out, f"rte_quadrant_{corner}.lib")
        if result.returncode or not os.path.exists(view):
            sys.exit(f"{corner} view failed, see {log}")
        print(f"{corner}: {view}")
    if not os.path.exists(os.path.join(out, "rte_quadrant.lef")):
        sys.exit(f"no abstract in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", choices=DESIGNS, default="rte_quadrant")
    parser.add_argument("--results", default=None,
                        help="folder with 6_final.odb (default: the design's base results)")
    parser.add_argument("--signoff", default=None,
                        help="sign-off output folder whose parasitics/CORNER.spef times each corner "
                             "(required for the routed database)")
    parser.add_argument("--out", default=None, help="default: build/DESIGN/views")
    parser.add_argument("--stage", choices=("final", "cts", "place"), default="final",
                        help="cts or place: early views from 4_cts.odb or 3_place.odb with placement "
                             "parasitics (the partition only)")
    parser.add_argument("--modes", nargs="+", choices=("func", "shift"), default=["func"],
                        help="shift adds views with the shift mode's case values (DESIGN_shift_CORNER.lib)")
    parser.add_argument("--quad-views", default=os.path.join(ROOT, "build/rte_quadrant/views"),
                        help="the partition's views, which the top's views are timed with")
    parser.add_argument("--threads", type=int, default=3, help="openroad sessions at a time, one thread each")
    parser.add_argument("--check-lef", default=None, help="only check the antenna values of this abstract")
    parser.add_argument("--flow", action="store_true",
                        help="the views that the top's placement, routing and first ECO round read: the partition's "
                             "routed database timed on the flow's SPEF with scan_en free (flow/rte_quadrant/views_flow.tcl)")
    parser.add_argument("--inside", choices=("antenna", "check"), help=argparse.SUPPRESS)
    parser.add_argument("--database", help=argparse.SUPPRESS)
    parser.add_argument("--lef", help=argparse.SUPPRESS)
    parser.add_argument("--table", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.inside == "antenna":
        dump_antenna(args.database, args.table)
        return
    if args.inside == "check":
        check_lef(args.lef, args.table)
        return
    if args.check_lef:
        out = os.path.dirname(os.path.abspath(args.check_lef))
        passed, lines = antenna_check(os.path.abspath(args.check_lef), out)
        print("\n".join(lines))
        sys.exit(0 if passed else 1)

    if args.flow:
        write_flow_views(args)
        return
    if args.design != "rte_quadrant" and args.stage != "final":
        sys.exit("early views are written for the partition only")
    if args.stage == "final" and args.signoff is None:
        sys.exit("--signoff is needed for views of the routed database")
    args.results = args.results or f"build/{args.design}/results/ihp-sg13g2/{args.design}/base"
    out = os.path.abspath(args.out or f"build/{args.design}/views")
    os.makedirs(out, exist_ok=True)

    # liberty per mode and corner
    if "func" not in args.modes:
        sys.exit("the func views carry the abstract, so --modes must hold func")
    spefs = {corner: spef_for(args.signoff, corner, args.results) if args.stage == "final" else None
             for corner in CORNERS}
    sessions = [(mode, corner) for mode in args.modes for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        jobs = [pool.submit(run_session, args.design, mode, corner, args, out, spefs[corner],
                            (mode, corner) == ("func", "slow"))
                for mode, corner in sessions]
        outcomes = [job.result() for job in jobs]
    failed = False
    for name, log, slack, problems in outcomes:
        figures = ", ".join(f"{kind} {value}" for kind, value in slack)
        print(f"{name}: worst slack {figures}" + (f"; FAILED ({'; '.join(problems)}), see {log}" if problems else ""))
        failed = failed or bool(problems)
    if failed:
        sys.exit("views failed")

    lef = os.path.join(out, f"{args.design}.lef")
    if not os.path.exists(lef):
        sys.exit(f"no abstract {lef}, see {os.path.join(out, 'views_func_slow.log')}")
    if args.design != "rte_quadrant" or args.stage != "final":
        print(f"lef: {lef}")
        return

    # antenna values from the routed database
    table = os.path.join(out, "antenna.tsv")
    if os.path.exists(table):
        os.remove(table)
    database = os.path.abspath(os.path.join(args.results, "6_final.odb"))
    status, errors = run_inside(["--inside", "antenna", "--database", database, "--table", table],
                                os.path.join(out, "antenna_dump.log"))
    if status or errors or not os.path.exists(table):
        sys.exit(f"antenna dump failed, see {os.path.join(out, 'antenna_dump.log')}")
    rows = add_antenna(lef, table)
    passed, lines = antenna_check(lef, out)
    print("\n".join(lines))
    if not passed:
        sys.exit(f"antenna values of {lef} are incomplete")
    inputs, bare = diode_report(rows, os.path.join(out, "input_diodes.tsv"))
    print(f"input pins: {inputs}, without a diode on the port's own net: {len(bare)}")
    for pin in bare:
        print(f"  no diode: {pin}")
    print(f"lef: {lef}")


if __name__ == "__main__":
    main()
