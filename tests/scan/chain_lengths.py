#!/usr/bin/env python3
"""Traces the scan chains of a routed netlist and writes their lengths for the shift testbench."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

# cells that pass a chain on from A to Y, and whether they invert
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")


class Netlist:
    def __init__(self, path, module):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        # loads[net] = list of (instance, pin)
        self.loads = {}
        self.aliases = {}
        found = self._parse(tokens, module)
        if not found:
            sys.exit(f"{path}: no module {module}")

    def _statements(self, tokens, module):
        inside = False
        statement = []
        for token in tokens:
            if token == "endmodule":
                if inside:
                    return
                statement = []
                continue
            statement.append(token)
            if token == ";":
                if not inside:
                    if len(statement) > 1 and statement[0] == "module" and statement[1] == module:
                        inside = True
                        self.found = True
                else:
                    yield statement[:-1]
                statement = []

    def _parse(self, tokens, module):
        self.found = False
        for statement in self._statements(tokens, module):
            head = statement[0]
            if head in ("input", "output", "wire", "inout"):
                self._declare(statement)
            elif head == "assign":
                equals = statement.index("=")
                left = self._bits(statement[1:equals])
                right = self._bits(statement[equals + 1:])
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self._instance(statement)
        return self.found

    def _declare(self, statement):
        high = low = None
        rest = statement[1:]
        if rest and rest[0] == "[":
            close = rest.index("]")
            high, low = int(rest[1]), int(rest[3])
            rest = rest[close + 1:]
        for name in rest:
            if name == ",":
                continue
            name = self._name(name)
            if high is not None:
                self.widths[name] = (high, low)
            if statement[0] == "input":
                self.inputs.add(name)
            elif statement[0] == "output":
                self.outputs.add(name)

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    def _bits(self, tokens):
        """Net names of an expression, most significant bit first."""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                width = int(token.split("'")[0])
                bits.extend(["constant"] * width)
                position += 1
                continue
            name = self._name(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                index = tokens[position + 2]
                if tokens[position + 3] == ":":
                    high, low = int(index), int(tokens[position + 4])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
                    position += 6
                else:
                    bits.append(f"{name}[{index}]")
                    position += 4
                continue
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
            else:
                bits.append(name)
            position += 1
        return bits

    def _instance(self, statement):
        cell = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = self._name(statement[position])
        body = statement[position + 2:-1]
        pins = {}
        position = 0
        while position < len(body):
            if body[position] != ".":
                position += 1
                continue
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self._bits(body[position + 3:end])
            position = end + 1
        self.cells[name] = (cell, pins)
        for pin, nets in pins.items():
            for bit, net in enumerate(reversed(nets)):
                label = pin if len(nets) == 1 else f"{pin}[{bit}]"
                self.loads.setdefault(net, []).append((name, label))

    @property
    def alias_loads(self):
        if not hasattr(self, "_alias_loads"):
            self._alias_loads = {}
            for target, source in self.aliases.items():
                self._alias_loads.setdefault(source, []).append(target)
        return self._alias_loads

    def clock_behind(self, net):
        """Input port behind a clock net, through buffers, inverters and clock gates."""
        if not hasattr(self, "_clock_drivers"):
            self._clock_drivers = {}
            for name, (cell, pins) in self.cells.items():
                if PASS_CELL.match(cell) and pins.get("Y"):
                    self._clock_drivers[pins["Y"][0]] = (name, "A")
                elif cell.startswith("ICG") and pins.get("GCLK"):
                    self._clock_drivers[pins["GCLK"][0]] = (name, "CLK")
        for _ in range(64):
            net = self.resolve(net) if net else net
            if net in self.inputs:
                return net
            if net not in self._clock_drivers:
                return "none"
            driver, pin = self._clock_drivers[net]
            net = self.net_of(driver, pin)
        return "none"

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def net_of(self, instance, pin):
        cell, pins = self.cells[instance]
        if "[" in pin:
            base, bit = pin[:-1].split("[")
            nets = pins.get(base, [])
            return nets[len(nets) - 1 - int(bit)] if int(bit) < len(nets) else None
        nets = pins.get(pin)
        return nets[0] if nets else None

    def sinks(self, net):
        """Chain ends reached from a net through buffers and inverters: (kind, where, inversions)."""
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inversions = pending.pop()
            if current in visited or current == "constant":
                continue
            visited.add(current)
            for alias in self.alias_loads.get(current, []):
                pending.append((alias, inversions))
            if current.startswith("scan_out[") and "scan_out" in self.outputs:
                found.append(("port", current, inversions))
            for instance, pin in self.loads.get(current, []):
                cell = self.cells[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif PASS_CELL.match(cell) and pin == "A":
                    output = self.net_of(instance, "Y")
                    if output:
                        pending.append((output, inversions + (1 if INVERTING.match(cell) else 0)))
                elif cell == "ssd_engine" and pin.startswith("scan_in["):
                    found.append(("engine", (instance, pin), inversions))
        return found


def check_enables(netlist):
    """Every scan flop and clock gate must see scan_en at SE, through buffers only."""
    reached = {}
    pending = [(netlist.resolve("scan_en"), 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for alias in netlist.alias_loads.get(net, []):
            pending.append((alias, inversions))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance][0]
            if pin == "SE":
                reached[instance] = inversions % 2
            elif PASS_CELL.match(cell) and pin == "A":
                output = netlist.net_of(instance, "Y")
                if output:
                    pending.append((output, inversions + (1 if INVERTING.match(cell) else 0)))
    counts = {}
    for kind, pattern in (("scan flops", SCAN_FLOP), ("clock gates", re.compile(r"^ICG"))):
        members = [name for name, (cell, _) in netlist.cells.items() if pattern.match(cell)]
        wrong = [name for name in members if reached.get(name) != 0]
        if wrong:
            sys.exit(f"{len(wrong)} of {len(members)} {kind} do not get scan_en at SE, first {wrong[0]}")
        counts[kind] = len(members)
    return counts


def trace(netlist, chain, engine_chains):
    """Follows chain from scan_in[chain]; returns flops, inversions and the flops on it."""
    net = netlist.resolve(f"scan_in[{chain}]")
    flops = 0
    inversions = 0
    members = []
    clocks = set()
    for _ in range(1_000_000):
        sinks = netlist.sinks(net)
        if len(sinks) != 1:
            where = ", ".join(f"{kind} {place}" for kind, place, _ in sinks) or "nothing"
            sys.exit(f"chain {chain}: after {flops} flops, net {net} reaches {where}")
        kind, place, passed = sinks[0]
        inversions += passed
        if kind == "port":
            if place != f"scan_out[{chain}]":
                sys.exit(f"chain {chain}: ends at {place}")
            if len(clocks) != 1:
                sys.exit(f"chain {chain}: clocked by {', '.join(sorted(clocks)) or 'nothing'}")
            if members and re.search(r"_sync\.meta", members[-1]):
                sys.exit(f"chain {chain}: ends on the first synchronizer stage {members[-1]}")
            return flops, inversions % 2, members, clocks.pop()
        if kind == "flop":
            clocks.add(netlist.clock_behind(netlist.net_of(place, "CLK")))
            flops += 1
            inversions += 1
            members.append(place)
            net = netlist.net_of(place, "QN")
            if net is None:
                sys.exit(f"chain {chain}: {place} drives nothing from QN")
            continue
        instance, pin = place
        bit = int(pin[len("scan_in["):-1])
        if engine_chains is None:
            sys.exit(f"chain {chain}: reaches {instance} and no engine netlist was given")
        length, odd, engine_clock = engine_chains[bit]
        if engine_clock:
            clocks.add(netlist.clock_behind(netlist.net_of(instance, engine_clock)))
        flops += length
        inversions += odd
        members.append(f"{instance}:{bit}")
        net = netlist.net_of(instance, f"scan_out[{bit}]")
        if net is None:
            sys.exit(f"chain {chain}: {instance} scan_out[{bit}] is open")
    sys.exit(f"chain {chain}: does not end")


def trace_all(netlist, chains, engine_chains):
    results = []
    on_chain = set()
    for chain in range(chains):
        flops, odd, members, clock = trace(netlist, chain, engine_chains)
        results.append((flops, odd, clock))
        for member in members:
            if member in on_chain:
                sys.exit(f"chain {chain}: {member} is on two chains")
            on_chain.add(member)
    scan_flops = {name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell)}
    missing = sorted(scan_flops - on_chain)
    if missing:
        sys.exit(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    return results


def cut_chain(path, netlist, chain, output):
    """Writes a copy of the netlist with the scan input of the middle flop of a chain tied low."""
    _, _, members, _ = trace(netlist, chain, [(0, 0, None)] * 64)
    flops = [member for member in members if ":" not in member]
    victim = flops[len(flops) // 2]
    text = open(path).read()
    written = "\\" + victim + " " if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", victim) else victim + " "
    start = text.find(" " + written)
    if start < 0:
        sys.exit(f"cannot find {victim} in {path}")
    end = text.index(";", start)
    statement = text[start:end]
    cut, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", statement)
    if count != 1:
        sys.exit(f"{victim} has {count} SI pins")
    with open(output, "w") as copy:
        copy.write(text[:start] + cut + text[end:])
    print(f"chain {chain}: SI of {victim} ({len(flops) // 2 + 1} of {len(flops)}) tied low in {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--engine", help="engine netlist, whose chains count inside each engine instance")
    parser.add_argument("--engine-chains", type=int, default=8)
    parser.add_argument("--bypass-engines", action="store_true",
                        help="count each engine instance as a plain wire from scan_in to scan_out")
    parser.add_argument("--include", help="SystemVerilog include to write")
    parser.add_argument("--report", help="table of the chains to write")
    parser.add_argument("--cut", type=int, help="chain whose middle flop loses its scan input")
    parser.add_argument("--cut-netlist", help="where the cut copy goes")
    arguments = parser.parse_args()

    if arguments.cut is not None:
        netlist = Netlist(arguments.netlist, arguments.module)
        cut_chain(arguments.netlist, netlist, arguments.cut, arguments.cut_netlist)
        return
    if not arguments.include or not arguments.report:
        parser.error("--include and --report are needed")

    engine_chains = None
    if arguments.engine:
        # Each engine chain carries the name of its clock port, which the top follows at each instance.
        engine = Netlist(arguments.engine, "ssd_engine")
        engine_chains = trace_all(engine, arguments.engine_chains, None)
    elif arguments.bypass_engines:
        engine_chains = [(0, 0, None)] * arguments.engine_chains

    netlist = Netlist(arguments.netlist, arguments.module)
    enables = check_enables(netlist)
    results = trace_all(netlist, arguments.chains, engine_chains)

    lengths = ", ".join(str(flops) for flops, _, _ in results)
    inverts = ", ".join(f"1'b{odd}" for _, odd, _ in results)
    with open(arguments.include, "w") as include:
        include.write(f"// Written by tests/scan/chain_lengths.py from {arguments.netlist}\n")
        include.write(f"localparam int SCAN_CHAINS = {arguments.chains};\n")
        include.write(f"localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam bit CHAIN_INVERTS [SCAN_CHAINS] = '{{{inverts}}};\n")
    with open(arguments.report, "w") as report:
        report.write(f"# {arguments.netlist}\n")
        report.write("chain  flops  inverting  clock\n")
        for chain, (flops, odd, clock) in enumerate(results):
            report.write(f"{chain:5}  {flops:5}  {'yes' if odd else 'no':9}  {clock}\n")
        report.write(f"total  {sum(flops for flops, _, _ in results):5}\n")
        for kind, count in enables.items():
            report.write(f"{count} {kind} of this netlist get scan_en at SE\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
