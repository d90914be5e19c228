#!/usr/bin/env python3
"""Holds a level's final DEF to its spare-cell plan."""
# usage: spare_check.py --level ssd_engine|ssd_top --def FINAL.def --plan spares.csv
#                       --lef A.lef [--lef B.lef ...] [--report OUT.txt]

import argparse
import csv
import math
import sys
import time

# Queanbeyan-SSD design plan, section Spare cells
MIXES = {
    "ssd_engine": [
        ("ffr", "DFFASRHQNx1_ASAP7_75t_R", 4),
        ("ff", "DFFHQNx1_ASAP7_75t_R", 4),
        ("xor", "XOR2x2_ASAP7_75t_R", 16),
        ("and4", "AND4x1_ASAP7_75t_R", 5),
        ("ao22", "AO22x1_ASAP7_75t_R", 2),
        ("ao21", "AO21x1_ASAP7_75t_R", 2),
        ("and2", "AND2x2_ASAP7_75t_R", 2),
        ("or2", "OR2x2_ASAP7_75t_R", 2),
        ("nand2", "NAND2x1_ASAP7_75t_R", 2),
        ("nor2", "NOR2x1_ASAP7_75t_R", 2),
        ("inv", "INVx2_ASAP7_75t_R", 5),
        ("buf", "BUFx4f_ASAP7_75t_R", 2),
    ],
    "ssd_top": [
        ("ffr", "DFFASRHQNx1_ASAP7_75t_R", 4),
        ("ff", "DFFHQNx1_ASAP7_75t_R", 4),
        ("xnor", "XNOR2x2_ASAP7_75t_R", 4),
        ("or5", "OR5x1_ASAP7_75t_R", 3),
        ("nor3", "NOR3x1_ASAP7_75t_R", 1),
        ("and3", "AND3x1_ASAP7_75t_R", 1),
        ("and4", "AND4x1_ASAP7_75t_R", 2),
        ("ao22", "AO22x1_ASAP7_75t_R", 4),
        ("ao21", "AO21x1_ASAP7_75t_R", 4),
        ("and2", "AND2x2_ASAP7_75t_R", 3),
        ("or2", "OR2x2_ASAP7_75t_R", 2),
        ("nand2", "NAND2x1_ASAP7_75t_R", 3),
        ("nor2", "NOR2x1_ASAP7_75t_R", 3),
        ("inv", "INVx2_ASAP7_75t_R", 6),
        ("buf", "BUFx4f_ASAP7_75t_R", 4),
    ],
}
TIE_CELLS = {"tielo": "TIELOx1_ASAP7_75t_R", "tiehi": "TIEHIx1_ASAP7_75t_R"}
TIE_FANOUT = 16
HIGH_PINS = {"SETN", "RESETN"}
RADIUS_UM = 50.0
AREA_LIMIT = 0.03

PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
SUPPLY_USES = {"POWER", "GROUND"}
DEF_ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
                "COMPONENTMASKSHIFT", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
                "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT"}
LIST_LIMIT = 10


class InputError(Exception):
    pass


# LEF macros

def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        with handle:
            macro = None
            pin = None
            in_properties = False
            for number, line in enumerate(handle, 1):
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                word = tokens[0]

                # property definitions also start lines with MACRO
                if in_properties:
                    in_properties = tokens[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if word == "PROPERTYDEFINITIONS":
                    in_properties = True
                    continue

                if macro is None:
                    if word == "MACRO":
                        if len(tokens) < 2:
                            raise InputError(f"{path}:{number}: MACRO without a name")
                        macro = {"name": tokens[1], "class": None, "size": None, "pins": {}}
                    continue
                if word == "END" and len(tokens) > 1:
                    if pin is not None and tokens[1] == pin["name"]:
                        pin = None
                    elif tokens[1] == macro["name"]:
                        if macro["size"] is None:
                            raise InputError(f"{path}:{number}: macro {macro['name']} has no SIZE")
                        macros[macro["name"]] = macro
                        macro = None
                    continue
                if word == "PIN" and pin is None:
                    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL"}
                    macro["pins"][tokens[1]] = pin
                elif pin is not None:
                    if word == "DIRECTION":
                        pin["direction"] = tokens[1]
                    elif word == "USE":
                        pin["use"] = tokens[1]
                elif word == "CLASS" and macro["class"] is None:
                    macro["class"] = " ".join(t for t in tokens[1:] if t != ";")
                elif word == "SIZE":
                    try:
                        macro["size"] = (float(tokens[1]), float(tokens[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
            if macro is not None:
                raise InputError(f"{path}: macro {macro['name']} has no END")
    return macros


# DEF components and nets

def parse_component(statement, number):
    if len(statement) < 3 or statement[0] != "-":
        raise InputError(f"DEF line {number}: cannot parse component {' '.join(statement)!r}")
    name, cell = statement[1], statement[2]
    status, x, y, orient = "UNPLACED", None, None, None
    i = 3
    while i < len(statement):
        if statement[i] == "+" and i + 1 < len(statement):
            keyword = statement[i + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                try:
                    if statement[i + 2] != "(" or statement[i + 5] != ")":
                        raise ValueError
                    x, y = int(statement[i + 3]), int(statement[i + 4])
                    orient = statement[i + 6]
                except (IndexError, ValueError):
                    raise InputError(f"DEF line {number}: cannot parse placement of {name}")
                if orient not in DEF_ORIENTS:
                    raise InputError(f"DEF line {number}: unknown orientation {orient} of {name}")
                status = keyword
                i += 7
                continue
        i += 1
    return name, (cell, status, x, y, orient)


def read_def(path):
    components = {}
    nets = {}
    pin_nets = {}
    declared = {}
    dbu = None
    ended = False
    section = None
    pending = []
    net = None
    in_header = False

    def finish_net():
        name, members, use = net
        if name in nets:
            raise InputError(f"DEF net {name} appears twice")
        touches_spare = False
        for inst, pin in members:
            if inst is not None and inst.startswith("spare_"):
                touches_spare = True
                pin_nets.setdefault((inst, pin), []).append(name)
        nets[name] = (members, use) if touches_spare else None

    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):

            # routing lines of a net
            if section == "NETS" and net is not None and not in_header:
                if "USE" not in line and ";" not in line:
                    continue

            tokens = line.split()
            if not tokens:
                continue

            if section is None:
                word = tokens[0]
                if word in DEF_SECTIONS:
                    section = word
                    if word in ("COMPONENTS", "NETS"):
                        try:
                            declared[word] = int(tokens[1])
                        except (IndexError, ValueError):
                            raise InputError(f"DEF line {number}: cannot parse {line.strip()!r}")
                elif word == "UNITS":
                    try:
                        dbu = int(tokens[3])
                    except (IndexError, ValueError):
                        raise InputError(f"DEF line {number}: cannot parse {line.strip()!r}")
                elif word == "END" and len(tokens) > 1 and tokens[1] == "DESIGN":
                    ended = True
                continue

            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                if pending or net is not None:
                    raise InputError(f"DEF line {number}: {section} ends inside a statement")
                section = None
                continue

            if section == "COMPONENTS":
                pending.extend(tokens)
                while ";" in pending:
                    cut = pending.index(";")
                    name, record = parse_component(pending[:cut], number)
                    if name in components:
                        raise InputError(f"DEF line {number}: component {name} appears twice")
                    components[name] = record
                    pending = pending[cut + 1:]

            elif section == "NETS":
                i = 0
                while i < len(tokens):
                    token = tokens[i]
                    if net is None:
                        if token != "-" or i + 1 >= len(tokens):
                            raise InputError(f"DEF line {number}: cannot parse net line {line.strip()!r}")
                        net = [tokens[i + 1], [], None]
                        in_header = True
                        i += 2
                    elif in_header and token == "(":
                        try:
                            close = tokens.index(")", i)
                        except ValueError:
                            raise InputError(f"DEF line {number}: unclosed connection in net {net[0]}")
                        if close < i + 3:
                            raise InputError(f"DEF line {number}: short connection in net {net[0]}")
                        owner, pin = tokens[i + 1], tokens[i + 2]
                        net[1].append((None, pin) if owner == "PIN" else (owner, pin))
                        i = close + 1
                    elif in_header and token == "+":
                        in_header = False
                    elif in_header and token != ";":
                        raise InputError(f"DEF line {number}: cannot parse {token!r} in net {net[0]}")
                    elif token == "USE" and i + 1 < len(tokens):
                        net[2] = tokens[i + 1]
                        i += 2
                    elif token == ";":
                        finish_net()
                        net = None
                        i += 1
                    else:
                        i += 1

    if not ended:
        raise InputError(f"DEF {path} has no END DESIGN (truncated?)")
    if section is not None:
        raise InputError(f"DEF {path}: section {section} has no END")
    if dbu is None:
        raise InputError(f"DEF {path} has no UNITS DISTANCE MICRONS")
    for word, found in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if word not in declared:
            raise InputError(f"DEF {path} has no {word} section")
        if declared[word] != found:
            raise InputError(f"DEF {path}: {word} declares {declared[word]}, {found} parsed")
    return dbu, components, nets, pin_nets


# spare plan

def read_plan(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read plan {path}: {error}")
    rows = {}
    problems = []
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        expected = ["name", "cell", "kind", "cluster", "x_um", "y_um", "orient"]
        if header != expected:
            raise InputError(f"plan {path}: header {header} is not {','.join(expected)}")
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            if len(row) != 7:
                raise InputError(f"plan {path}:{number}: {len(row)} columns")
            name, cell, kind, cluster, x_um, y_um, orient = row
            try:
                x_um, y_um = float(x_um), float(y_um)
            except ValueError:
                raise InputError(f"plan {path}:{number}: cannot parse location")
            if name in rows:
                problems.append(f"{name} listed twice in the plan")
            rows[name] = {"cell": cell, "kind": kind, "cluster": cluster,
                          "x": x_um, "y": y_um, "orient": orient}
    return rows, problems


# helpers

def cell_centre(record, macros):
    cell, status, x, y, orient = record
    width, height = macros[cell]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def signal_pins(macro, direction):
    return [name for name, pin in macro["pins"].items()
            if pin["use"] not in SUPPLY_USES and pin["direction"] == direction]


def listed(items):
    shown = ", ".join(items[:LIST_LIMIT])
    if len(items) > LIST_LIMIT:
        shown += f" and {len(items) - LIST_LIMIT} more"
    return shown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(MIXES))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    def write_report():
        if arguments.report:
            try:
                with open(arguments.report, "w") as out:
                    out.write("\n".join(lines) + "\n")
            except OSError as error:
                print(f"spare_check: cannot write {arguments.report}: {error}", file=sys.stderr)
                return False
        return True

    start = time.monotonic()
    try:
        macros = read_lefs(arguments.lef)
        plan, plan_problems = read_plan(arguments.plan)
        dbu, components, nets, pin_nets = read_def(arguments.def_path)
        mix = MIXES[arguments.level]
        needed_cells = [cell for _, cell, _ in mix] + list(TIE_CELLS.values())
        needed_cells += [record[0] for record in components.values()]
        missing_macros = sorted({cell for cell in needed_cells if cell not in macros})
        if missing_macros:
            raise InputError(f"no LEF macro for {listed(missing_macros)}")
    except InputError as error:
        say(f"spare_check: FAIL input: {error}")
        say("spare_check: FAIL")
        write_report()
        return 2
    read_seconds = time.monotonic() - start

    results = []

    def verdict(item, failures, note=""):
        if failures:
            results.append(f"spare_check: FAIL {item}: {failures}")
        else:
            results.append(f"spare_check: PASS {item}" + (f": {note}" if note else ""))

    # plan per cluster
    kind_of_cell = {cell: kind for kind, cell, _ in mix}
    kind_of_cell.update({cell: kind for kind, cell in TIE_CELLS.items()})
    cell_of_kind = {kind: cell for cell, kind in kind_of_cell.items()}
    per_cluster = {kind: count for kind, _, count in mix}
    low_inputs = 0
    high_inputs = 0
    for kind, cell, count in mix:
        for pin in signal_pins(macros[cell], "INPUT"):
            if pin in HIGH_PINS:
                high_inputs += count
            else:
                low_inputs += count
    per_cluster["tielo"] = math.ceil(low_inputs / TIE_FANOUT)
    per_cluster["tiehi"] = math.ceil(high_inputs / TIE_FANOUT)
    kinds = [kind for kind, _, _ in mix] + ["tielo", "tiehi"]
    clusters = sorted({row["cluster"] for row in plan.values()})

    spares = {name: record for name, record in components.items() if name.startswith("spare_")}
    cluster_of = {name: plan[name]["cluster"] for name in spares if name in plan}

    def area_of(cell):
        width, height = macros[cell]["size"]
        return width * height

    # 1. instances and placement
    problems = list(plan_problems)
    missing = sorted(name for name in plan if name not in spares)
    extra = sorted(name for name in spares if name not in plan)
    if missing:
        problems.append(f"{len(missing)} planned spares missing from the DEF ({listed(missing)})")
    if extra:
        problems.append(f"{len(extra)} spares not in the plan ({listed(extra)})")
    wrong = []
    for name in sorted(set(plan) & set(spares)):
        row = plan[name]
        cell, status, x, y, orient = spares[name]
        if cell != row["cell"]:
            wrong.append(f"{name} is {cell}, planned {row['cell']}")
        if status == "UNPLACED":
            wrong.append(f"{name} is unplaced")
            continue
        if (x, y) != (round(row["x"] * dbu), round(row["y"] * dbu)):
            wrong.append(f"{name} at ({x / dbu:.3f}, {y / dbu:.3f}), planned ({row['x']:.3f}, {row['y']:.3f})")
        if DEF_ORIENTS[orient] != row["orient"]:
            wrong.append(f"{name} orientation {orient}, planned {row['orient']}")
        if status != "FIXED":
            wrong.append(f"{name} is {status}, not FIXED")
    if wrong:
        problems.append(f"{len(wrong)} placement faults ({listed(wrong)})")
    verdict("instances and placement", "; ".join(problems),
            f"{len(spares)} spares match the plan, all FIXED")

    # 2. kind counts
    problems = []
    bad_kinds = sorted(name for name, row in plan.items() if cell_of_kind.get(row["kind"]) != row["cell"])
    if bad_kinds:
        problems.append(f"plan kind does not match cell for {listed(bad_kinds)}")
    if not clusters:
        problems.append("the plan holds no clusters")
    counts = {cluster: dict.fromkeys(kinds, 0) for cluster in clusters}
    stray = []
    for name, (cell, *_) in spares.items():
        kind = kind_of_cell.get(cell)
        if kind is None or name not in cluster_of:
            stray.append(name)
            continue
        counts[cluster_of[name]][kind] += 1
    if stray:
        problems.append(f"{len(stray)} spares outside the mix or any cluster ({listed(stray)})")
    off = []
    for cluster in clusters:
        for kind in kinds:
            if counts[cluster][kind] != per_cluster[kind]:
                off.append(f"{cluster} {kind} {counts[cluster][kind]}/{per_cluster[kind]}")
    if off:
        problems.append(f"{len(off)} cluster counts off ({listed(off)})")
    verdict("kind counts", "; ".join(problems),
            f"{len(clusters)} clusters of {sum(per_cluster.values())} cells each "
            f"({per_cluster['tielo']} TIELO, {per_cluster['tiehi']} TIEHI)")

    # 3. tied inputs
    tie_nets = {}

    def judge_tie_net(net_name):
        members, use = nets[net_name]
        unknown = [inst for inst, _ in members if inst is not None and inst not in components]
        if unknown:
            return None, f"net {net_name} reaches {unknown[0]}, which is not a component"
        drivers = []
        loads = []
        for inst, pin in members:
            if inst is None:
                drivers.append(f"port {pin}")
                continue
            cell = components[inst][0] if inst in components else None
            direction = macros[cell]["pins"].get(pin, {}).get("direction") if cell else None
            if direction == "INPUT":
                loads.append((inst, pin))
            else:
                drivers.append((inst, pin))
        if len(drivers) != 1 or not isinstance(drivers[0], tuple):
            return None, f"net {net_name} has {len(drivers)} drivers"
        tie = drivers[0][0]
        tie_kind = kind_of_cell.get(components[tie][0])
        if not tie.startswith("spare_") or tie_kind not in TIE_CELLS:
            return None, f"net {net_name} is driven by {tie}, not a spare tie cell"
        cluster = cluster_of.get(tie)
        for inst, pin in loads:
            if not inst.startswith("spare_") or kind_of_cell.get(components[inst][0]) in TIE_CELLS \
                    or cluster_of.get(inst) != cluster:
                return None, f"net {net_name} of {tie} also reaches {inst}/{pin}"
        if len(loads) > TIE_FANOUT:
            return None, f"net {net_name} holds {len(loads)} inputs"
        return (tie, tie_kind, cluster), None

    problems = []
    checked_inputs = 0
    for name, (cell, *_) in sorted(spares.items()):
        if cell not in kind_of_cell or kind_of_cell[cell] in TIE_CELLS:
            continue
        for pin in signal_pins(macros[cell], None):
            problems.append(f"{cell} pin {pin} has no DIRECTION in the LEF")
        for pin in signal_pins(macros[cell], "INPUT"):
            checked_inputs += 1
            found = pin_nets.get((name, pin), [])
            if len(found) != 1:
                problems.append(f"{name}/{pin} on {len(found)} nets")
                continue
            if found[0] not in tie_nets:
                tie_nets[found[0]] = judge_tie_net(found[0])
            judged, why = tie_nets[found[0]]
            if why:
                problems.append(why)
                continue
            tie, tie_kind, cluster = judged
            wanted = "tiehi" if pin in HIGH_PINS else "tielo"
            if tie_kind != wanted:
                problems.append(f"{name}/{pin} on {tie}, needs a {TIE_CELLS[wanted]}")
            elif cluster is None or cluster != cluster_of.get(name):
                problems.append(f"{name}/{pin} on {tie} of another cluster")
    problems = sorted(set(problems))
    verdict("tied inputs", f"{len(problems)} faults ({listed(problems)})" if problems else "",
            f"{checked_inputs} spare inputs on {len(tie_nets)} tie nets of their own cluster")

    # 4. open outputs
    problems = []
    checked_outputs = 0
    for name, (cell, *_) in sorted(spares.items()):
        if kind_of_cell.get(cell) in TIE_CELLS:
            continue
        for pin in signal_pins(macros[cell], "OUTPUT") + signal_pins(macros[cell], "INOUT"):
            checked_outputs += 1
            for net_name in pin_nets.get((name, pin), []):
                if len(nets[net_name][0]) > 1:
                    problems.append(f"{name}/{pin} drives net {net_name}")
    verdict("open outputs", f"{len(problems)} loaded outputs ({listed(problems)})" if problems else "",
            f"{checked_outputs} spare outputs unloaded")

    # 5. isolation from clocks, scan chains, ports and logic
    problems = []
    for (name, pin), found in sorted(pin_nets.items()):
        cell = spares[name][0] if name in spares else None
        if cell is None or pin not in macros[cell]["pins"]:
            problems.append(f"{name}/{pin} is not a pin of a placed spare")
        if len(found) > 1:
            problems.append(f"{name}/{pin} on {len(found)} nets")
    for net_name, entry in sorted(nets.items()):
        if entry is None:
            continue
        members, use = entry
        if use == "CLOCK":
            problems.append(f"net {net_name} is a clock net")
        ports = [pin for inst, pin in members if inst is None]
        if ports:
            problems.append(f"net {net_name} reaches port {ports[0]}")
        logic = [f"{inst}/{pin}" for inst, pin in members if inst is not None and not inst.startswith("spare_")]
        if logic:
            problems.append(f"net {net_name} reaches {logic[0]}")
    verdict("isolation (no spare on a scan chain or clock net)",
            f"{len(problems)} faults ({listed(problems)})" if problems else "",
            f"{sum(1 for entry in nets.values() if entry)} spare nets reach no clock, port or logic pin")

    # 6. sizing basis
    logic = []
    unplaced = []
    logic_area = 0.0
    for name, record in components.items():
        cell = record[0]
        block = (macros[cell]["class"] or "").startswith("BLOCK")
        if name.startswith("spare_") or cell.startswith(PHYSICAL_PREFIXES) or block:
            continue
        logic_area += area_of(cell)
        if record[1] == "UNPLACED":
            unplaced.append(name)
        else:
            logic.append(name)

    logic_kinds = [kind for kind, _, _ in mix]
    required = [count for _, _, count in mix]
    boxes = []
    for cluster in clusters:
        points = []
        for name in spares:
            if cluster_of.get(name) != cluster:
                continue
            kind = kind_of_cell.get(spares[name][0])
            if kind in logic_kinds and spares[name][1] != "UNPLACED":
                x, y = cell_centre(spares[name], macros)
                points.append((x, y, logic_kinds.index(kind)))
        if not points:
            continue
        held = [0] * len(logic_kinds)
        for _, _, k in points:
            held[k] += 1
        complete = all(h >= r for h, r in zip(held, required))
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        boxes.append((min(xs), max(xs), min(ys), max(ys), complete, points))

    radius = RADIUS_UM * dbu
    complete_boxes = [box for box in boxes if box[4]]
    centres = []
    for name in logic:
        x, y = cell_centre(components[name], macros)
        bound = math.inf
        for x0, x1, y0, y1, _, _ in complete_boxes:
            far = max(abs(x - x0), abs(x - x1)) + max(abs(y - y0), abs(y - y1))
            if far < bound:
                bound = far
        centres.append((bound, name, x, y))

    # Cells are taken in falling order of the bound from the nearest whole cluster, so the walk
    # stops at the first cell whose bound can neither miss 50 um nor beat the worst need found.
    centres.sort(key=lambda item: -item[0])
    worst = (-1.0, None, None)
    short = []
    exact = 0
    for bound, name, x, y in centres:
        if bound <= radius and bound <= worst[0]:
            break
        exact += 1
        distances = [[] for _ in logic_kinds]
        for x0, x1, y0, y1, _, points in boxes:
            near = max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)
            if near > bound:
                continue
            for px, py, k in points:
                d = abs(px - x) + abs(py - y)
                if d <= bound:
                    distances[k].append(d)
        need = -1.0
        limiting = None
        lacking = []
        for k, count in enumerate(required):
            values = sorted(distances[k])
            reach = values[count - 1] if len(values) >= count else math.inf
            if reach > need:
                need, limiting = reach, logic_kinds[k]
            if reach > radius:
                lacking.append(f"{logic_kinds[k]} {sum(1 for d in values if d <= radius)}/{count}")
        if lacking:
            more = f" and {len(lacking) - 1} more kinds" if len(lacking) > 1 else ""
            short.append(f"{name} ({lacking[0]}{more})")
        if need > worst[0]:
            worst = (need, name, limiting)

    problems = []
    if not logic:
        problems.append("no placed logic cells found")
    if unplaced:
        problems.append(f"{len(unplaced)} logic cells unplaced ({listed(sorted(unplaced))})")
    if short:
        problems.append(f"{len(short)} of {len(logic)} logic cells short of a kind within "
                        f"{RADIUS_UM:g} um ({listed(short)})")
    if worst[1] is None:
        margin = "no margin found"
    elif math.isinf(worst[0]):
        margin = f"smallest margin at {worst[1]}, {worst[2]} short at any distance"
    else:
        margin = (f"smallest margin {RADIUS_UM - worst[0] / dbu:.2f} um at {worst[1]}, "
                  f"every kind met within {worst[0] / dbu:.2f} um ({worst[2]} last)")
    verdict("sizing basis", "; ".join(problems + [margin]) if problems else "",
            f"{len(logic)} logic cells checked, {margin}")

    # 7. area
    spare_area = sum(area_of(record[0]) for record in spares.values())
    if logic_area > 0:
        ratio = spare_area / logic_area
        figures = (f"spare area {spare_area:.1f} um2, logic area {logic_area:.1f} um2, "
                   f"ratio {100 * ratio:.2f}% (limit {100 * AREA_LIMIT:g}%)")
        verdict("area", figures if ratio > AREA_LIMIT else "", figures)
    else:
        verdict("area", f"no logic area found, spare area {spare_area:.1f} um2")

    # report
    check_seconds = time.monotonic() - start - read_seconds
    say(f"Spare cells of {arguments.level}: {arguments.def_path} against {arguments.plan}")
    say("")
    say(f"{'kind':<6} {'cell':<24} {'per cluster':>11} {'clusters':>8} {'total':>6} {'area um2':>9}")
    for kind in kinds:
        cell = cell_of_kind[kind]
        members = [name for name, record in spares.items() if record[0] == cell]
        holding = len({cluster_of[name] for name in members if name in cluster_of})
        area = len(members) * area_of(cell)
        say(f"{kind:<6} {cell:<24} {per_cluster[kind]:>11} {holding:>8} {len(members):>6} {area:>9.2f}")
    say(f"{'all':<6} {'':<24} {sum(per_cluster.values()):>11} {len(clusters):>8} {len(spares):>6} "
        f"{spare_area:>9.2f}")
    say("")
    say(f"DEF read in {read_seconds:.1f} s, checks in {check_seconds:.1f} s "
        f"({exact} logic cells measured exactly)")
    for line in results:
        say(line)
    passed = all(" PASS " in line for line in results)
    say("spare_check: PASS" if passed else "spare_check: FAIL")
    if not write_report():
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
