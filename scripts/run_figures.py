#!/usr/bin/env python3
"""Overflow and area of one layout stage, for a row of runs/runs.csv."""

import argparse
import glob
import os
import re
import sys

# Hardened partitions are counted at their own level, so a level that places them leaves
# their area out (the top's area is its own cells and watch macros).
PARTITIONS = {"ssd_engine"}

# stage: log that closes it, and the database written out as DEF
STAGES = {
    "floorplan": ("2_4_floorplan_pdn.log", "2_floorplan.odb.def"),
    "place": ("3_5_place_dp.log", "3_place.odb.def"),
    "cts": ("4_1_cts.log", "4_cts.odb.def"),
    "grt": ("5_1_grt.log", "5_1_grt.odb.def"),
    "route": ("5_3_fillcell.log", "5_3_fillcell.odb.def"),
    "final": ("6_report.log", "6_final.def"),
}
ROUTED = ("grt", "route", "final")
MACRO_LOG = "2_2_floorplan_macro.log"
GLOBAL_ROUTE_LOG = "5_1_grt.log"


class Missing(Exception):
    pass


def flow_folders(build):
    logs = glob.glob(os.path.join(build, "logs", "*", "*", "base"))
    if len(logs) != 1:
        raise Missing(f"{build}: expected one logs/PLATFORM/DESIGN/base folder, found {len(logs)}")
    platform, design = logs[0].split(os.sep)[-3:-1]
    results = os.path.join(build, "results", platform, design, "base")
    return logs[0], results


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} does not exist")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def design_area(log):
    found = [(number, line) for number, line in enumerate(read(log), 1)
             if line.startswith("Design area ")]
    if not found:
        raise Missing(f"{log}: no 'Design area' line")
    number, line = found[-1]
    match = re.fullmatch(r"Design area (\d+(?:\.\d+)?) um?\^2 \d+(?:\.\d+)?% utilization\.", line.strip())
    if not match:
        raise Missing(f"{log}:{number}: cannot read '{line.strip()}'")
    return float(match.group(1)), number


# The Total row of the last final congestion report gives the overflow in tracks.
def overflow(log):
    lines = read(log)
    heads = [number for number, line in enumerate(lines) if "Final congestion report" in line]
    if not heads:
        raise Missing(f"{log}: no final congestion report")
    for number in range(heads[-1] + 1, min(heads[-1] + 40, len(lines))):
        line = lines[number]
        if line.startswith("Total"):
            match = re.fullmatch(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", line.strip())
            if not match:
                raise Missing(f"{log}:{number + 1}: cannot read '{line.strip()}'")
            return int(match.group(1)), number + 1
    raise Missing(f"{log}:{heads[-1] + 1}: the final congestion report has no Total row")


def masters(def_path):
    lines = read(def_path)
    try:
        start = next(n for n, line in enumerate(lines) if line.startswith("COMPONENTS "))
        end = next(n for n in range(start, len(lines)) if lines[n].startswith("END COMPONENTS"))
    except StopIteration:
        raise Missing(f"{def_path}: no COMPONENTS section")
    table = {}
    for line in lines[start + 1:end]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if match:
            table[match.group(1).replace("\\", "")] = match.group(2)
    return table


# partitions by their boxes in the macro placement log
def partition_area(macro_log, def_path):
    master_of = masters(def_path)
    placed = [name for name, master in master_of.items() if master in PARTITIONS]
    if not placed:
        return 0.0, []
    boxes = {}
    pattern = re.compile(r"Macro (\S+) placed\. Bounding box \(([-\d.]+)um, ([-\d.]+)um\), "
                         r"\(([-\d.]+)um, ([-\d.]+)um\)")
    for line in read(macro_log):
        match = pattern.search(line)
        if match:
            x0, y0, x1, y1 = map(float, match.groups()[1:])
            boxes[match.group(1).replace("\\", "")] = (x1 - x0) * (y1 - y0)
    unplaced = [name for name in placed if name not in boxes]
    if unplaced:
        raise Missing(f"{macro_log}: no placement of {', '.join(sorted(unplaced))}")
    return sum(boxes[name] for name in placed), sorted(placed)


def figures(build, stage):
    logs, results = flow_folders(build)
    stage_log = os.path.join(logs, STAGES[stage][0])
    stage_def = os.path.join(results, STAGES[stage][1])
    macro_log = os.path.join(logs, MACRO_LOG)

    # Logs of a rerun stage must not be mixed with those of an earlier run.
    order = [macro_log] + ([os.path.join(logs, GLOBAL_ROUTE_LOG)] if stage in ROUTED else []) + [stage_log]
    for path in order:
        read(path)
    for earlier, later in zip(order, order[1:]):
        if os.path.getmtime(earlier) > os.path.getmtime(later):
            raise Missing(f"{later} is older than {earlier}: the stage was not rerun after it")

    report = []
    if stage in ROUTED:
        tracks, line = overflow(os.path.join(logs, GLOBAL_ROUTE_LOG))
        report.append(("overflow", str(tracks),
                       f"tracks over capacity in the final global route, {GLOBAL_ROUTE_LOG} line {line}"))
    else:
        report.append(("overflow", "n/a", "not routed before the grt stage"))

    area, line = design_area(stage_log)
    taken, placed = partition_area(macro_log, stage_def)
    source = f"design area {area:.0f} um2, {STAGES[stage][0]} line {line}"
    if placed:
        source += f", less {taken:.1f} um2 of {len(placed)} partitions ({' '.join(placed)})"
    if area - taken <= 0:
        raise Missing(f"{stage_log}: design area {area:.0f} um2 leaves nothing beside the partitions")
    report.append(("area_um2", f"{area - taken:.0f}", source))
    return report


# An ECO on a routed database: its incremental global route's overflow (the patch's round, in
# the ECO's log; no such line means none was left) and the design area of its final step, less
# the partitions as its start placed them.
def eco_figures(build, start):
    logs, results = flow_folders(build)
    start_logs, _ = flow_folders(start)
    eco_log = os.path.join(build, "eco.log")
    lines = read(eco_log)
    rounds = [n for n, line in enumerate(lines) if "GRT-0752" in line]
    if not rounds:
        raise Missing(f"{eco_log}: no incremental global route")
    tracks, where = 0, f"{eco_log} line {rounds[0] + 1}, none over capacity"
    for number in range(rounds[0] + 1, min(rounds[0] + 4, len(lines))):
        match = re.search(r"GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks", lines[number])
        if match:
            tracks, where = int(match.group(1)), f"{eco_log} line {number + 1}"
    stage_log = os.path.join(logs, STAGES["final"][0])
    area, line = design_area(stage_log)
    taken, placed = partition_area(os.path.join(start_logs, MACRO_LOG), os.path.join(results, STAGES["final"][1]))
    source = f"design area {area:.0f} um2, {STAGES['final'][0]} line {line}"
    if placed:
        source += f", less {taken:.1f} um2 of {len(placed)} partitions ({' '.join(placed)})"
    return [("overflow", str(tracks), f"tracks over capacity after the patch's incremental global route, {where}"),
            ("area_um2", f"{area - taken:.0f}", source)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder of a level, e.g. build/ssd_top")
    parser.add_argument("stage", choices=list(STAGES) + ["eco"],
                        help="layout stage; final is the database after the ECO; eco an ECO's build")
    parser.add_argument("--start", help="for eco: the build of the ECO's start")
    args = parser.parse_args()
    try:
        if args.stage == "eco":
            if not args.start:
                raise Missing("eco needs --start")
            report = eco_figures(args.build, args.start)
        else:
            report = figures(args.build, args.stage)
    except Missing as fault:
        print(f"run_figures: {fault}", file=sys.stderr)
        return 1
    for name, value, source in report:
        print(f"{name:9} {value:>8}   {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
