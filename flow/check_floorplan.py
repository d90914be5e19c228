#!/usr/bin/env python3
"""Floorplan and scan targets of the design plan, held against a placed DEF and the flow's settings."""

import argparse
import os
import re
import sys

# Targets of the Queanbeyan-SSD design plan, sections Floorplan and Scan
TARGETS = {
    "engine": {
        "utilization_pct": 62.0,
        "max_layer": "M6",
        "chains": 8,
        "bank": "fakeregfile_64x64",
        "banks": 32,
        "bank_orients": {"N", "FN"},
    },
    "top": {
        "utilization_pct": 64.0,
        "max_layer": "M7",
        "chains": 9,
        "engine": "ssd_engine",
        "engines": ["u_engine0", "u_engine1", "u_engine2", "u_engine3"],
        "engine_orients": {"N"},
        "channel_max_um": 10.0,
    },
}

# A placed design grows by repair buffers and hold cells after the outline is set, and a design
# far under its target wastes area the outline was sized for, so both sides get 5 points.
UTILIZATION_BELOW = 5.0
UTILIZATION_ABOVE = 5.0

# The plan puts core_clk and core_rst_n at mid-height on the east edge and gives no tolerance;
# we take a tenth of the die height either way.
MID_HEIGHT_SHARE = 0.10

PIN_SIDES = {
    "engine": [
        ("desc_*", "west"),
        ("vrd_*", "east"), ("rpt_*", "east"),
        ("threshold*", "east"), ("epoch*", "east"), ("rst_n", "east"), ("core_clk", "east"),
        ("scan_en", "north"), ("scan_in*", "north"),
        ("scan_out*", "south"),
    ],
    "top": [
        ("desc*", "west"),
        ("vrd*", "east"), ("alert_*", "east"), ("core_clk", "east"), ("core_rst_n", "east"),
        ("ctl_*", "north"), ("cfg_clk", "north"), ("cfg_rst_n", "north"),
        ("scan_en", "north"), ("scan_in*", "north"),
        ("scan_out*", "south"),
    ],
}

ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_THROUGH = ("BUF", "INV", "HB")
STAGES = ["6_final", "5_route", "4_cts", "3_place"]


class CheckError(Exception):
    pass


# settings

def read_settings(path):
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()

    # expand references to other settings of the same file; others stay as written
    def expand(value, depth=0):
        if depth > 8:
            return value
        return re.sub(r"\$[({]([A-Za-z_][A-Za-z0-9_]*)[)}]",
                      lambda reference: expand(settings[reference.group(1)], depth + 1)
                      if reference.group(1) in settings else reference.group(0), value)
    return {name: expand(value) for name, value in settings.items()}


def macro_halo(settings):
    values = settings.get("MACRO_PLACE_HALO", "").split()
    try:
        halo = [float(value) for value in values]
    except ValueError:
        raise CheckError("MACRO_PLACE_HALO = %s is not a number" % settings["MACRO_PLACE_HALO"])
    if len(halo) not in (1, 2):
        raise CheckError("MACRO_PLACE_HALO is not set")
    return min(halo)


# LEF

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        macro = None
        pin = None
        site = None
        for raw in lines:
            words = raw.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"name": words[1], "size": None, "class": "", "pins": {}}
                masters[words[1]] = macro
                pin = None
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None and pin is None:
                    macro["size"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "CLASS" and macro is not None and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] == macro["name"]:
                    macro = None
                elif site is not None and words[1] == site:
                    site = None
    return masters, sites


# DEF

def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    statements = []
    for chunk in re.split(r";\s*\n", body):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            statements.append(chunk[1:].split())
    return statements


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"path": path}

    match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not match:
        raise CheckError("%s: no UNITS line" % path)
    dbu = float(match.group(1))
    design["dbu"] = dbu

    match = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not match:
        raise CheckError("%s: no DIEAREA" % path)
    points = [float(value) / dbu for value in re.findall(r"-?\d+", match.group(1))]
    xs, ys = points[0::2], points[1::2]
    design["die"] = (min(xs), min(ys), max(xs), max(ys))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, float(x) / dbu, float(y) / dbu, int(across), int(up),
                     float(step_x) / dbu, float(step_y) / dbu))
    design["rows"] = rows

    components = def_statements(text, "COMPONENTS")
    if components is None:
        raise CheckError("%s: no COMPONENTS section" % path)
    design["components"] = {}
    for words in components:
        name, master = words[0], words[1]
        status, x, y, orient = None, None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                status = word
                x = float(words[index + 2]) / dbu
                y = float(words[index + 3]) / dbu
                orient = words[index + 5]
        design["components"][name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    pins = def_statements(text, "PINS")
    if pins is None:
        raise CheckError("%s: no PINS section" % path)
    design["pins"] = {}
    for words in pins:
        name = words[0]
        entry = {"net": None, "direction": None, "use": None, "layers": set(), "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER":
                entry["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(" and entry["x"] is None:
                entry["x"] = float(words[index + 2]) / dbu
                entry["y"] = float(words[index + 3]) / dbu
        design["pins"][name] = entry

    nets = def_statements(text, "NETS")
    if nets is None:
        raise CheckError("%s: no NETS section" % path)
    design["nets"] = {}
    for words in nets:
        name = words[0]
        connections = []
        index = 1
        while index + 2 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index = words.index(")", index) + 1
        design["nets"][name] = connections
    return design


def unescape(name):
    return name.replace("\\", "")


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), unescape(name)) is not None


def footprint(component, masters):
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise CheckError("no LEF size for %s" % component["master"])
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def is_filler(master):
    return master["class"].startswith("CORE SPACER") or re.match(r"^(FILLER|DECAP)", master["name"]) is not None


# report

class Report:
    def __init__(self):
        self.misses = []

    def item(self, name, passed, figure):
        print("%-4s  %-22s %s" % ("PASS" if passed else "FAIL", name, figure))
        if not passed:
            self.misses.append(name)


# inputs

def latest_def(results):
    """The latest stage at or after placement whose DEF is no older than its database."""
    notes = []
    for stage in STAGES:
        odb = os.path.join(results, stage + ".odb")
        candidates = [os.path.join(results, stage + ".odb.def"), os.path.join(results, stage + ".def")]
        defs = [path for path in candidates if os.path.isfile(path)]
        if not os.path.isfile(odb) and not defs:
            continue
        fresh = [path for path in defs if not os.path.isfile(odb) or os.path.getmtime(path) >= os.path.getmtime(odb)]
        if fresh:
            return stage, fresh[0], notes
        notes.append("%s has a database and no DEF written from it" % stage)
    raise CheckError("no placed DEF in %s (%s)" % (results, "; ".join(notes) or "no stage at or after 3_place"))


# checks

def check_utilization(report, level, design, engines_area, channels_area, own_cells_area, macros_area):
    target = TARGETS[level]["utilization_pct"]
    core = design["core"]
    free = area(core) - engines_area - channels_area
    if free <= 0:
        report.item("utilization", False, "no placeable area left (%.0f um2)" % free)
        return
    value = 100.0 * (own_cells_area + macros_area) / free
    low, high = target - UTILIZATION_BELOW, target + UTILIZATION_ABOVE
    report.item("utilization", low <= value <= high,
                "%.1f%% (cells %.0f um2, macros %.0f um2, area %.0f um2); target %.0f%%, window %.0f to %.0f%%"
                % (value, own_cells_area, macros_area, free, target, low, high))


def check_keepouts(report, design, masters, blocks, halo, label):
    cells = 0
    first = None
    zones = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for name, box in blocks]
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        box = footprint(component, masters)
        for block_name, zone in zones:
            if overlap(box, zone):
                cells += 1
                first = first or "%s in the keep-out of %s" % (unescape(name), unescape(block_name))
                break
    report.item("keep-outs", cells == 0,
                "%d cells within %.2f um of %d %s%s" % (cells, halo, len(blocks), label,
                                                      ", first: " + first if first else ""))


def check_pins(report, level, design):
    die = design["die"]
    tolerance = 0.5
    misplaced = []
    unplaced = []
    counted = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = None
        for pattern, expected in PIN_SIDES[level]:
            if glob_match(pattern, name):
                side = expected
                break
        if side is None:
            misplaced.append("%s has no side in the plan" % unescape(name))
            continue
        if pin["x"] is None:
            unplaced.append(unescape(name))
            continue
        counted += 1
        where = {
            "west": abs(pin["x"] - die[0]) <= tolerance,
            "east": abs(pin["x"] - die[2]) <= tolerance,
            "south": abs(pin["y"] - die[1]) <= tolerance,
            "north": abs(pin["y"] - die[3]) <= tolerance,
        }
        if not where[side]:
            actual = [edge for edge, hit in where.items() if hit] or ["inside"]
            misplaced.append("%s on %s, not %s" % (unescape(name), "/".join(actual), side))
    figure = "%d signal pins on their edges, %d misplaced, %d unplaced" % (
        counted - len([entry for entry in misplaced if " on " in entry]), len(misplaced), len(unplaced))
    if misplaced:
        figure += ", first: " + misplaced[0]
    if unplaced:
        figure += ", unplaced: " + unplaced[0]
    report.item("pin sides", not misplaced and not unplaced and counted > 0, figure)

    if level == "top":
        height = die[3] - die[1]
        middle = (die[1] + die[3]) / 2
        for name in ("core_clk", "core_rst_n"):
            pin = design["pins"].get(name)
            if pin is None or pin["y"] is None:
                report.item("%s height" % name, False, "no placed pin %s" % name)
                continue
            offset = pin["y"] - middle
            report.item("%s height" % name, abs(offset) <= MID_HEIGHT_SHARE * height,
                        "%.1f um from mid-height, allowed %.1f um" % (offset, MID_HEIGHT_SHARE * height))


def check_layers(report, level, settings):
    limit = TARGETS[level]["max_layer"]
    rank = {layer: index for index, layer in enumerate(LAYER_ORDER)}
    found = []
    bad = []
    for key in ("MAX_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        value = settings.get(key)
        if value is None:
            if key == "MAX_ROUTING_LAYER":
                bad.append("MAX_ROUTING_LAYER is not set")
            continue
        if value not in rank:
            bad.append("%s = %s is not a routing layer" % (key, value))
            continue
        found.append("%s %s" % (key, value))
        if rank[value] > rank[limit]:
            bad.append("%s = %s above %s" % (key, value, limit))
    report.item("routing layers", not bad, "%s; signal limit %s, M8 and M9 power only%s"
                % (", ".join(found) or "none set", limit, "; " + "; ".join(bad) if bad else ""))


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pins_of = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.pins_of[(instance, pin)] = net

    def master(self, instance):
        component = self.design["components"].get(instance)
        return self.masters.get(component["master"]) if component else None

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.design["pins"].get(pin)
            return "OUTPUT" if port and port["direction"] == "INPUT" else "INPUT"
        master = self.master(instance)
        return master["pins"].get(pin, "INPUT") if master else "INPUT"

    def is_scan_flop(self, instance):
        master = self.master(instance)
        return master is not None and "SI" in master["pins"] and "QN" in master["pins"]

    def pass_through(self, instance):
        master = self.master(instance)
        return master is not None and master["name"].startswith(PASS_THROUGH)

    def output_net(self, instance):
        master = self.master(instance)
        for pin, direction in master["pins"].items():
            if direction == "OUTPUT":
                return self.pins_of.get((instance, pin))
        return None

    def scan_sinks(self, net, stop):
        """Scan inputs reached from a net through buffers and inverters."""
        sinks = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in self.design["nets"].get(current, []):
                if self.direction(instance, pin) == "OUTPUT":
                    continue
                if instance == "PIN":
                    if unescape(pin).startswith("scan_out"):
                        sinks.append((instance, pin))
                elif (pin == "SI" and self.is_scan_flop(instance)) or stop(instance, pin):
                    sinks.append((instance, pin))
                elif self.pass_through(instance):
                    pending.append(self.output_net(instance))
        return sinks

    def clock_root(self, instance):
        net = self.pins_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            drivers = [(inst, pin) for inst, pin in self.design["nets"].get(net, [])
                       if self.direction(inst, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            if inst == "PIN":
                return unescape(pin)
            master = self.master(inst)
            if master and "CLK" in master["pins"] and master["name"].startswith("ICG"):
                net = self.pins_of.get((inst, "CLK"))
            elif self.pass_through(inst):
                net = self.pins_of.get((inst, "A"))
            else:
                return None
        return None


def trace_chains(report, level, design, masters, settings):
    netlist = Netlist(design, masters)
    flops = [name for name in design["components"] if netlist.is_scan_flop(name)]
    # spare flops stay off the chains until a fix uses them (design plan, section Spare cells), and
    # so do the flops that a metal or cell ECO adds, which the caller lists (--off-chain)
    off_chain = design.get("off_chain", [])
    plain_flops = [unescape(name) for name, component in design["components"].items()
                   if component["master"].startswith("DFF")]
    plain = [name for name in plain_flops if not name.startswith("spare_") and name not in off_chain]
    listed_missing = [name for name in off_chain if name not in plain_flops]
    chains = TARGETS[level]["chains"]
    engines = TARGETS[level].get("engines", [])

    if level == "engine":
        setting = settings.get("ENGINE_SCAN_CHAINS")
        report.item("scan chain setting", setting == str(chains),
                    "ENGINE_SCAN_CHAINS = %s, the plan's %d" % (setting, chains))

    if not flops:
        report.item("scan chains", False, "no scan flops: the design is not swapped")
        return
    if not any(netlist.pins_of.get((flop, "SI")) for flop in flops):
        report.item("scan chains", False, "no SI pin is connected: the chains are not stitched")
        return

    def engine_input(instance, pin):
        return instance in engines and unescape(pin).startswith("scan_in")

    on_chain = {}
    lengths = []
    problems = []
    misplaced_flops = []
    for chain in range(chains):
        port = "scan_in[%d]" % chain
        port_name = next((name for name in design["pins"] if unescape(name) == port), None)
        if port_name is None:
            problems.append("no port %s" % port)
            lengths.append(0)
            continue
        net = design["pins"][port_name]["net"]
        count = 0
        visited = []
        clocks = set()
        end = None
        for _ in range(len(flops) + len(engines) + 2):
            sinks = netlist.scan_sinks(net, engine_input)
            if len(sinks) != 1:
                end = "%d scan inputs after %d flops" % (len(sinks), count)
                break
            instance, pin = sinks[0]
            if instance == "PIN":
                end = unescape(pin)
                break
            if instance in engines:
                if count:
                    misplaced_flops.append("chain %d has %d top flops before %s" % (chain, count, unescape(instance)))
                visited.append(instance)
                out_pin = unescape(pin).replace("scan_in", "scan_out")
                net = next((netlist.pins_of[key] for key in netlist.pins_of
                            if key[0] == instance and unescape(key[1]) == out_pin), None)
                continue
            if instance in on_chain:
                end = "loop at %s" % unescape(instance)
                break
            on_chain[instance] = chain
            count += 1
            if level == "top":
                clocks.add(netlist.clock_root(instance))
            net = netlist.pins_of.get((instance, "QN"))
        lengths.append(count)
        if end != "scan_out[%d]" % chain:
            problems.append("chain %d ends at %s" % (chain, end))
        if level == "top":
            expected = engines if chain < 8 else []
            if visited != expected:
                problems.append("chain %d passes %s" % (chain, ",".join(visited) or "no engine"))
            want = {"cfg_clk"} if chain == 8 else {"core_clk"}
            if count and clocks != want:
                problems.append("chain %d flops on clocks %s" % (chain, ",".join(sorted(str(c) for c in clocks))))

    problems.extend(misplaced_flops)
    missing = len(flops) - len(on_chain)
    if missing:
        problems.append("%d scan flops on no chain" % missing)
    if plain:
        problems.append("%d flops without scan, first %s" % (len(plain), plain[0]))
    if listed_missing:
        problems.append("listed off the chains but no flop without scan: %s" % ", ".join(listed_missing))
    if off_chain and not listed_missing:
        print("note  %-22s %s" % ("scan chains", "off the chains as listed: " + ", ".join(off_chain)))
    figure = "%d chains, flops per chain %s (%d of %d scan flops)" % (
        chains, " ".join(str(length) for length in lengths), len(on_chain), len(flops))
    if problems:
        figure += "; " + "; ".join(problems[:4])
    report.item("scan chains", not problems, figure)


def check_engine(report, design, masters, settings):
    targets = TARGETS["engine"]
    components = design["components"]
    banks = [(name, component) for name, component in components.items() if component["master"] == targets["bank"]]
    blocks = [(name, component) for name, component in components.items()
              if masters[component["master"]]["class"].startswith("BLOCK")]

    wrong = [(name, component["orient"]) for name, component in banks if component["orient"] not in targets["bank_orients"]]
    report.item("bank orientation", not wrong and len(banks) == targets["banks"],
                "%d banks of %d, %d not R0 or MY%s" % (
                    len(banks), targets["banks"], len(wrong),
                    ", first: %s %s" % (unescape(wrong[0][0]), ORIENT_NAMES.get(wrong[0][1], wrong[0][1])) if wrong else ""))

    cells_area = sum(area(footprint(component, masters)) for component in components.values()
                     if not masters[component["master"]]["class"].startswith("BLOCK")
                     and not is_filler(masters[component["master"]]))
    macros_area = sum(area(footprint(component, masters)) for _, component in blocks)
    check_utilization(report, "engine", design, 0.0, 0.0, cells_area, macros_area)

    check_keepouts(report, design, masters, [(name, footprint(component, masters)) for name, component in blocks],
                   macro_halo(settings), "banks")

    check_pins(report, "engine", design)
    check_layers(report, "engine", settings)
    trace_chains(report, "engine", design, masters, settings)


def check_top(report, design, masters, settings):
    targets = TARGETS["top"]
    components = design["components"]
    core = design["core"]
    engines = []
    for name in targets["engines"]:
        key = next((candidate for candidate in components if unescape(candidate) == name), None)
        if key is None or components[key]["master"] != targets["engine"]:
            report.item("engines", False, "no instance %s of %s" % (name, targets["engine"]))
            return
        engines.append((key, components[key]))

    wrong = [(name, component["orient"]) for name, component in engines if component["orient"] not in targets["engine_orients"]]
    report.item("engine orientation", not wrong, "%d engines, %d not R0%s" % (
        len(engines), len(wrong), ", first: %s %s" % (unescape(wrong[0][0]), ORIENT_NAMES.get(wrong[0][1], wrong[0][1])) if wrong else ""))

    boxes = [footprint(component, masters) for _, component in engines]
    order = all(boxes[index][1] > boxes[index + 1][1] for index in range(len(boxes) - 1))
    column = max(box[0] for box in boxes) - min(box[0] for box in boxes)
    report.item("engine column", order and column < 1e-3,
                "u_engine0 to u_engine3 north to south: %s, west edges within %.3f um" % ("yes" if order else "no", column))

    # channels between neighbours, across the width the two share
    channels = []
    gaps = []
    for upper, lower in zip(boxes, boxes[1:]):
        gap = upper[1] - lower[3]
        gaps.append(gap)
        channels.append((max(upper[0], lower[0]), lower[3], min(upper[2], lower[2]), upper[1]))
    report.item("channel width", all(0 <= gap <= targets["channel_max_um"] for gap in gaps),
                "%s um, at most %.0f" % (" ".join("%.2f" % gap for gap in gaps), targets["channel_max_um"]))

    engine_boxes = set(name for name, _ in engines)
    in_channels = 0
    own_area = 0.0
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or is_filler(master):
            continue
        box = footprint(component, masters)
        own_area += area(box)
        if any(overlap(box, channel) for channel in channels):
            in_channels += 1
    report.item("channels free", in_channels == 0, "%d cells in the channels" % in_channels)

    macros = [(name, component) for name, component in components.items()
              if masters[component["master"]]["class"].startswith("BLOCK") and name not in engine_boxes]
    macros_area = sum(area(footprint(component, masters)) for _, component in macros)
    engines_area = sum(area(box) for box in boxes)
    channels_area = sum(area(channel) for channel in channels)
    check_utilization(report, "top", design, engines_area, channels_area, own_area, macros_area)

    check_keepouts(report, design, masters,
                   [(name, box) for (name, _), box in zip(engines, boxes)]
                   + [(name, footprint(component, masters)) for name, component in macros],
                   macro_halo(settings), "engines and macros")

    check_pins(report, "top", design)
    check_layers(report, "top", settings)
    trace_chains(report, "top", design, masters, settings)


# planted faults for the self-test: each breaks one item in a copy of the inputs

def plant(kind, def_text, settings_text):
    def first(pattern, text, flags=re.M):
        match = re.search(pattern, text, flags)
        if not match:
            raise CheckError("nothing to plant %s on" % kind)
        return match

    die = [int(value) for value in re.findall(r"-?\d+", first(r"^DIEAREA\s+(.*?);", def_text).group(1))]
    if kind == "bank-r90":
        match = first(r"(fakeregfile_64x64 \+ FIXED \( -?\d+ -?\d+ \) )(N|FN)( ;)", def_text)
        return def_text[:match.start(2)] + "W" + def_text[match.end(2):], settings_text, "bank orientation"
    if kind == "engine-r90":
        match = first(r"(u_engine1 ssd_engine .*?\) )(N)( ;)", def_text)
        return def_text[:match.start(2)] + "W" + def_text[match.end(2):], settings_text, "engine orientation"
    if kind == "pin-edge":
        match = first(r"^\s*- desc\w*valid .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", def_text, re.M | re.S)
        moved = def_text[:match.start(1)] + str(max(die[0::2])) + def_text[match.end(1):]
        return moved, settings_text, "pin sides"
    if kind == "utilization":
        macros = re.findall(r"^(\s*- )(\S+)( (?:fakeregfile_64x64|fakeram\w*) .*)$", def_text, re.M)
        if not macros:
            raise CheckError("nothing to plant %s on" % kind)
        copies = "".join("%s%s_copy%d%s\n" % (dash, name, copy, rest)
                         for copy in range(3) for dash, name, rest in macros)
        end = first(r"^END COMPONENTS", def_text)
        return def_text[:end.start()] + copies + def_text[end.start():], settings_text, "utilization"
    if kind == "keep-out":
        block = first(r"(?:fakeregfile_64x64|fakeram\w*) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", def_text)
        cell = first(r"^\s*- \S+ (?:INV|BUF)\w+ .*?\+ PLACED \( (-?\d+) (-?\d+) \)", def_text)
        x, y = int(block.group(1)) - 500, int(block.group(2))
        moved = def_text[:cell.start(1)] + "%d %d" % (x, y) + def_text[cell.end(2):]
        return moved, settings_text, "keep-outs"
    if kind == "chain-break":
        match = first(r"\( \S+ SI \)", def_text[def_text.index("\nNETS "):])
        start = def_text.index("\nNETS ") + match.start()
        return def_text[:start] + def_text[start + len(match.group(0)):], settings_text, "scan chains"
    if kind == "layer":
        match = first(r"^(export\s+MAX_ROUTING_LAYER\s*=\s*)(\S+)", settings_text)
        return def_text, settings_text[:match.start(2)] + "M8" + settings_text[match.end(2):], "routing layers"
    if kind == "chain-setting":
        match = first(r"^(export\s+ENGINE_SCAN_CHAINS\s*=\s*)(\S+)", settings_text)
        return def_text, settings_text[:match.start(2)] + "7" + settings_text[match.end(2):], "scan chain setting"
    if kind == "engine-order":
        one = first(r"(u_engine1 ssd_engine .*?\( )(-?\d+ -?\d+)( \))", def_text)
        two = first(r"(u_engine2 ssd_engine .*?\( )(-?\d+ -?\d+)( \))", def_text)
        spans = sorted([(one.start(2), one.end(2), two.group(2)), (two.start(2), two.end(2), one.group(2))],
                       reverse=True)
        for start, end, text in spans:
            def_text = def_text[:start] + text + def_text[end:]
        return def_text, settings_text, "engine column"
    if kind == "channel-width":
        match = first(r"(u_engine0 ssd_engine .*?\( )(-?\d+) (-?\d+)( \))", def_text, re.M)
        moved = def_text[:match.start(3)] + str(int(match.group(3)) + 15000) + def_text[match.end(3):]
        return moved, settings_text, "channel width"
    if kind == "channel-cell":
        upper = first(r"u_engine0 ssd_engine .*?\( (-?\d+) (-?\d+) \)", def_text)
        cell = first(r"^\s*- \S+ (?:INV|BUF)\w+ .*?\+ PLACED \( (-?\d+) (-?\d+) \)", def_text)
        x, y = int(upper.group(1)) + 20000, int(upper.group(2)) - 1000
        moved = def_text[:cell.start(1)] + "%d %d" % (x, y) + def_text[cell.end(2):]
        return moved, settings_text, "channels free"
    if kind == "clock-height":
        match = first(r"^\s*- core_clk .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", def_text, re.M | re.S)
        moved = def_text[:match.start(2)] + str(max(die[1::2]) - 1000) + def_text[match.end(2):]
        return moved, settings_text, "core_clk height"
    raise CheckError("unknown fault %s" % kind)


PLANTS = {
    "engine": ["bank-r90", "pin-edge", "utilization", "keep-out", "chain-break", "layer", "chain-setting"],
    "top": ["engine-r90", "engine-order", "pin-edge", "utilization", "keep-out", "chain-break", "layer", "channel-width",
            "channel-cell", "clock-height"],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["engine", "top"], required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="a placed DEF")
    source.add_argument("--results", help="the flow's results folder: the latest placed stage with a DEF")
    parser.add_argument("--settings", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--off-chain", nargs="+", default=[], metavar="FLOP",
                        help="flops that an ECO adds without scan; each must be such a flop")
    parser.add_argument("--plant", metavar="FAULT", help="write a copy of the inputs with this fault to --out")
    parser.add_argument("--out", help="folder of the planted copy")
    parser.add_argument("--list-plants", action="store_true", help="print the faults of the level")
    args = parser.parse_args()

    if args.list_plants:
        print(" ".join(PLANTS[args.level]))
        return 0

    report = Report()
    try:
        for path in [args.settings] + args.lef:
            if not os.path.isfile(path):
                raise CheckError("missing input %s" % path)
        if args.results:
            stage, def_file, notes = latest_def(args.results)
        else:
            def_file, notes = args.def_file, []
            stage = os.path.basename(def_file)
            if not os.path.isfile(def_file):
                raise CheckError("missing DEF %s" % def_file)

        if args.plant:
            if not args.out:
                raise CheckError("--plant needs --out")
            with open(def_file) as handle:
                def_text = handle.read()
            with open(args.settings) as handle:
                settings_text = handle.read()
            def_text, settings_text, item = plant(args.plant, def_text, settings_text)
            os.makedirs(args.out, exist_ok=True)
            with open(os.path.join(args.out, args.plant + ".def"), "w") as handle:
                handle.write(def_text)
            with open(os.path.join(args.out, args.plant + ".mk"), "w") as handle:
                handle.write(settings_text)
            print(item)
            return 0

        if not args.lef:
            raise CheckError("no LEF given")
        print("level %s, stage %s, DEF %s" % (args.level, stage, def_file))
        for note in notes:
            print("note: %s" % note)

        settings = read_settings(args.settings)
        masters, sites = read_lefs(args.lef)
        design = read_def(def_file)
        unknown = sorted(set(component["master"] for component in design["components"].values()) - set(masters))
        if unknown:
            raise CheckError("masters without a LEF: %s" % " ".join(unknown[:5]))
        unplaced = [name for name, component in design["components"].items() if component["x"] is None]
        if unplaced:
            raise CheckError("%d instances are not placed, first %s" % (len(unplaced), unescape(unplaced[0])))
        if not design["rows"]:
            raise CheckError("no rows in the DEF")
        boxes = []
        for site, x, y, across, up, step_x, step_y in design["rows"]:
            if site not in sites:
                raise CheckError("no LEF site %s" % site)
            width, height = sites[site]
            boxes.append((x, y, x + max(across - 1, 0) * step_x + width, y + max(up - 1, 0) * step_y + height))
        design["off_chain"] = args.off_chain
        design["core"] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                          max(box[2] for box in boxes), max(box[3] for box in boxes))
        core = design["core"]
        print("die %.3f x %.3f um, core %.3f x %.3f um" % (
            design["die"][2] - design["die"][0], design["die"][3] - design["die"][1], core[2] - core[0], core[3] - core[1]))

        if args.level == "engine":
            check_engine(report, design, masters, settings)
        else:
            check_top(report, design, masters, settings)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL  %-22s %s" % ("inputs", error))
        return 2

    if report.misses:
        print("floorplan %s: FAIL (%s)" % (args.level, ", ".join(report.misses)))
        return 1
    print("floorplan %s: PASS" % args.level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
