#!/usr/bin/env python3
"""Nets of the patched netlist that the routed database already computes.

Both netlists are simulated on the same random words: a register's or macro's output and an input
port get one word each, by name, in both. A net of the patched netlist whose word equals that of a
net of the database, and which reads the same leaves, computes the same function of them on every
pattern tried, so the ECO's cones can stop there and read the database's net instead of copying
its logic. Constants are not matched, and of several equal nets of the database the one with the
fewest gates before it is taken. The equivalence check proves the result; a false match would
fail it.

Writes one line a matched net: the patched netlist's net, and the database's driving instance
and pin, in the database's naming.
"""

import argparse
import fnmatch
import gzip
import random
import re
import sys

# A word is eight segments of 512 patterns. In each, a leaf is 1 with its own probability, from
# 1/32 to 127/128, so that wide AND and OR terms such as an incrementer's carry are exercised too.
SEGMENT_BITS = 512
SEGMENTS = (("or", 1), ("or", 2), ("or", 3), ("or", 5), ("or", 7), ("and", 2), ("and", 3), ("and", 5))
WORD_BITS = SEGMENT_BITS * len(SEGMENTS)
MASK = (1 << WORD_BITS) - 1

# A change that shows only for a few values of some leaves (a write to one of seven addresses,
# say) is missed by random words, so a match could join nets that differ exactly there. The
# leaves that --focus names therefore also take every combination of their values, in a last
# segment of 2**FOCUS_BITS patterns, where the other leaves are random.
FOCUS_BITS = 20
FOCUS = []


def random_word(focus_index=None):
    word = 0
    for index, (kind, count) in enumerate(SEGMENTS):
        part = random.getrandbits(SEGMENT_BITS)
        for _ in range(count - 1):
            other = random.getrandbits(SEGMENT_BITS)
            part = part | other if kind == "or" else part & other
        word |= part << (index * SEGMENT_BITS)
    if FOCUS:
        size = 1 << FOCUS_BITS
        if focus_index is None:
            part = random.getrandbits(size)
        else:
            half = 1 << focus_index
            block = ((1 << half) - 1) << half
            part = block
            period = 2 * half
            while period < size:
                part |= part << period
                period *= 2
        word |= part << WORD_BITS - size
    return word


def focus_index(key, words):
    """The leaf's place among the focused ones, or None."""
    name = key[1] if key[0] in ("pin", "port") else None
    if name is None or not any(fnmatch.fnmatchcase(register_name(name), p) for p in FOCUS):
        return None
    used = sum(1 for k in words if words[k][2] is not None)
    if used >= FOCUS_BITS:
        raise SystemExit(f"eco_match: more than {FOCUS_BITS} leaves under --focus")
    return used
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def register_name(name):
    """A register's name without the suffix that names its kind of flop, which changes with
    the flop's enable and reset ($_DFFE_PP_, $_DFF_P_ and the like)."""
    return re.sub(r"\$_[A-Z]+(_[A-Z0-9]+)*_$", "", name)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_functions(paths):
    """Output pin functions of every combinational cell, as Python expressions."""
    functions = {}
    directions = {}
    for path in paths:
        cell = pin = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    outputs_of = {cell: {p for p, d in pins.items() if d == "output"} for cell, pins in directions.items()}
    compiled = {}
    for cell, pins in functions.items():
        if REGISTER.match(cell):
            continue
        inputs = sorted(p for p, d in directions[cell].items() if d == "input")
        outputs = {}
        for pin, text in pins.items():
            names = set(re.findall(r"[A-Za-z_]\w*", text))
            if not names <= set(inputs):
                outputs = None
                break
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b0\b", "0", expression)
            expression = re.sub(r"\b1\b", "MASK", expression)
            body = f"({expression}) & MASK"
            outputs[pin] = eval(f"lambda {', '.join(inputs) or '_'}: {body}", {"MASK": MASK})
        if outputs:
            compiled[cell] = (inputs, outputs)
    return compiled, outputs_of


def db_name(name):
    """A Verilog name as the database names it: escaped names lose the backslash, and their
    brackets are escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(){},.;]")


def parse_module(text):
    """Ports (input bits, and every port name) and instances of one module."""
    header, body = text.split(");", 1)
    inputs = []
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in (n.strip() for n in match.group(5).split(",")):
            name = name.lstrip("\\").strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            ports[name] = bits
            if match.group(1) == "input":
                inputs.extend(bits)
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|wire|inout|endmodule|module|assign)\b", statement):
            if statement.startswith("assign"):
                raise SystemExit(f"assign statements are not read: {statement[:80]}")
            continue
        tokens = [t.strip() for t in TOKEN.findall(statement + " ")]
        if len(tokens) < 3 or tokens[2] != "(":
            continue
        cell, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1].lstrip("\\")
                assert tokens[index + 2] == "(", statement[:120]
                index += 3
                nets = []
                depth = 0
                while tokens[index] != ")" or depth > 0:
                    token = tokens[index]
                    if token == "{":
                        depth += 1
                    elif token == "}":
                        depth -= 1
                    elif token != ",":
                        nets.append(token.lstrip("\\"))
                    index += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            index += 1
        instances[name] = (cell, pins)
    return inputs, ports, instances


def escape(name):
    """A flat name as the database names it: brackets that are not a bus bit are escaped."""
    match = re.match(r"^(.*?)(\[\d+\])?$", name)
    base, bit = match.group(1), match.group(2) or ""
    if "[" in base or "]" in base or "/" in base or "$" in base or "." in base:
        return base.replace("[", "\\[").replace("]", "\\]") + bit.replace("[", "\\[").replace("]", "\\]")
    return name


def read_netlist(path):
    """Instances (name -> (cell, {pin: net})) and input ports of a netlist, flattened, in the
    database's naming: a kept module's cells and nets take its instance's name and a slash."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+([\w$]+)\s*(.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = parse_module(match.group(2))
    used = {cell for _, _, insts in modules.values() for cell, _ in insts.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top modules")
    inputs, _, _ = modules[tops[0]]
    flat = {}

    def expand(module, prefix, binding):
        _, ports, instances = modules[module]
        for name, (cell, pins) in instances.items():
            mapped = {pin: binding.get(net, prefix + net if prefix and not re.match(r"\d+'", net) else net)
                      for pin, net in pins.items()}
            if cell in modules:
                _, child_ports, _ = modules[cell]
                child = {}
                for pin, net in mapped.items():
                    child[pin] = net
                expand(cell, prefix + name + "/", child)
            else:
                flat[escape(prefix + name)] = (cell, {pin: escape(net) for pin, net in mapped.items()})

    expand(tops[0], "", {})
    return flat, {escape(port) for port in inputs}


class Simulation:
    def __init__(self, instances, inputs, libraries, words):
        self.instances = instances
        self.functions, outputs_of = libraries
        self.words = words
        self.driver = {}
        self.values = {}
        self.depth = {}
        self.support = {}
        for name, (cell, pins) in instances.items():
            logic = self.functions.get(cell)
            for pin, net in pins.items():
                if logic and pin in logic[1]:
                    self.driver[net] = (name, pin)
                elif not logic and (pin in outputs_of.get(cell, ()) or pin.split("[")[0] in outputs_of.get(cell, ())):
                    self.driver[net] = (name, pin)
        for port in inputs:
            self.set_leaf(port, ("port", port))

    # A leaf's word and its bit in the support masks are shared by both netlists, by name.
    def set_leaf(self, net, key):
        if key not in self.words:
            index = focus_index(key, self.words)
            self.words[key] = (random_word(index), 1 << len(self.words), index)
        self.values[net], self.support[net], _ = self.words[key]
        self.depth[net] = 0

    def constant(self, net):
        if re.match(r"\d+'b0+$", net):
            return 0
        if re.match(r"\d+'b1+$", net):
            return MASK
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = self.constant(current)
            if constant is not None:
                self.values[current] = constant
                self.depth[current] = 0
                self.support[current] = 0
                stack.pop()
                continue
            if current not in self.driver:
                self.set_leaf(current, ("undriven", id(self), current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            logic = self.functions.get(cell)
            if not logic or pin not in logic[1]:
                key = ("pin", register_name(name), pin) if REGISTER.match(cell) or cell not in self.functions \
                  else ("pin", id(self), name, pin)
                self.set_leaf(current, key)
                stack.pop()
                continue
            inputs = [pins.get(p) for p in logic[0]]
            missing = [n for n in inputs if n is not None and n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = [self.values[n] if n is not None else 0 for n in inputs] or [0]
            self.values[current] = logic[1][pin](*arguments)
            self.depth[current] = 1 + max([self.depth[n] for n in inputs if n is not None] or [0])
            support = 0
            for n in inputs:
                if n is not None:
                    support |= self.support[n]
            self.support[current] = support
            stack.pop()
        return self.values[net]


def clock_gate(simulation, pins):
    """The clock gate that drives a register's clock pin, through buffers and inverters."""
    net = pins.get("CLK")
    if not hasattr(simulation, "clock_drivers"):
        simulation.clock_drivers = {}
        for name, (cell, cell_pins) in simulation.instances.items():
            for pin in ("GCLK", "Y"):
                if pin in cell_pins and (cell.startswith("ICG") or re.match(r"(BUF|INV|HB)", cell)):
                    simulation.clock_drivers[cell_pins[pin]] = name
    drivers = simulation.clock_drivers
    for _ in range(64):
        name = drivers.get(net)
        if name is None:
            return None
        cell, cell_pins = simulation.instances[name]
        if cell.startswith("ICG"):
            return name
        net = cell_pins.get("A")
    return None


def write_renames(args, database, patched):
    """The ECO keeps the database's names. A changed register whose kind of flop changed, and
    clock gates, which synthesis numbers anew, have other names in the patched netlist; the
    proof pairs them by this list."""
    by_base = {register_name(name): name for name, (cell, _) in database.instances.items()
               if REGISTER.match(cell) and not cell.startswith("ICG")}
    renames = {}
    for name, (cell, pins) in patched.instances.items():
        if not (REGISTER.match(cell) and not cell.startswith("ICG")):
            continue
        old = by_base.get(register_name(name))
        if old is None:
            raise SystemExit(f"eco_match: no register {register_name(name)} in the database")
        if old != name:
            renames[old] = name
        gate = clock_gate(patched, pins)
        old_gate = clock_gate(database, database.instances[old][1])
        if (gate is None) != (old_gate is None):
            raise SystemExit(f"eco_match: {name} is gated in one netlist only")
        if gate and old_gate != gate:
            if renames.get(old_gate, gate) != gate:
                raise SystemExit(f"eco_match: clock gate {old_gate} takes two names")
            renames[old_gate] = gate
    with open(args.renames, "w") as out:
        out.write("# Generated by flow/ssd_top/eco_match.py; do not edit.\n")
        for old, new in sorted(renames.items()):
            out.write(f"{old} {new}\n")
    print(f"eco_match: {len(renames)} names of the database differ from the patched netlist's")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--database", required=True, help="the routed database's netlist")
    parser.add_argument("--registers", nargs="+", required=True,
                        help="name patterns of the changed registers, in the database's naming")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once a file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--renames", help="write the database's names of the changed registers and their "
                        "clock gates beside the patched netlist's, where they differ")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--focus", nargs="+", default=[],
                        help="name patterns of the leaves whose every combination is tried")
    args = parser.parse_args()
    random.seed(args.seed)
    if args.focus:
        global WORD_BITS, MASK
        FOCUS.extend(args.focus)
        WORD_BITS += 1 << FOCUS_BITS
        MASK = (1 << WORD_BITS) - 1

    functions = read_functions(args.lib)
    words = {}
    database = Simulation(*read_netlist(args.database), functions, words)
    patched = Simulation(*read_netlist(args.patched), functions, words)

    # nets in the fan-in of the changed registers' data pins, back to registers, macros and ports
    cone_nets = set()
    pending = []
    for name, (cell, pins) in patched.instances.items():
        if REGISTER.match(cell) and any(fnmatch.fnmatchcase(name, p) for p in args.registers):
            pending.extend(net for pin, net in pins.items() if pin == "D")
            gate = patched.driver.get(pins.get("CLK"))
            if gate and patched.instances[gate[0]][0].startswith("ICG"):
                pending.append(patched.instances[gate[0]][1]["ENA"])
    if not pending:
        raise SystemExit("eco_match: no register matches --registers")
    while pending:
        net = pending.pop()
        if net in cone_nets:
            continue
        cone_nets.add(net)
        if net not in patched.driver:
            continue
        name, pin = patched.driver[net]
        cell, pins = patched.instances[name]
        logic = functions[0].get(cell)
        if logic and pin in logic[1]:
            pending.extend(pins[p] for p in logic[0] if p in pins)

    table = {}
    for net in list(database.driver):
        word = database.value(net)
        if word in (0, MASK):
            continue
        key = (word, database.support[net])
        best = table.get(key)
        if best is None or (database.depth[net], net) < (database.depth[best], best):
            table[key] = net

    matched = 0
    with open(args.out, "w") as out:
        out.write("# Generated by flow/ssd_top/eco_match.py; do not edit.\n")
        for net in sorted(cone_nets):
            if net not in patched.driver:
                continue
            key = (patched.value(net), patched.support[net])
            if key in table:
                name, pin = database.driver[table[key]]
                out.write(f"{net} {name} {pin}\n")
                matched += 1
    print(f"eco_match: {matched} of {len(cone_nets)} cone nets computed by the database already")
    if args.renames:
        write_renames(args, database, patched)
    return 0


if __name__ == "__main__":
    sys.exit(main())
