#!/usr/bin/env python3
"""Ties one input pin of a Verilog netlist's cell to a constant, in place: the cell that drives a
named net, the pin, the net that the pin must be on, and the constant. It makes a bad input for a
proof from a changed netlist, with the change's new term taken out. Exactly one cell must drive
the net, and its pin must be on the given net.

    eco_tie_pin.py NETLIST DRIVEN_NET PIN PIN_NET VALUE
"""

import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: eco_tie_pin.py NETLIST DRIVEN_NET PIN PIN_NET VALUE")
    path, driven, pin, pin_net, value = sys.argv[1:]
    if value not in ("0", "1"):
        sys.exit("eco_tie_pin: VALUE is 0 or 1")
    with open(path) as handle:
        text = handle.read()
    cells = list(re.finditer(r"(?ms)^\s*\S+\s+\\?\S+\s*\((?:[^;]*?)\);", text))
    drivers = [cell for cell in cells
               if re.search(r"\.(Y|QN|Q)\(\s*" + re.escape(driven) + r"\s*\)", cell.group(0))]
    if len(drivers) != 1:
        sys.exit(f"eco_tie_pin: {len(drivers)} cells drive {driven}")
    cell = drivers[0]
    body, count = re.subn(r"\." + re.escape(pin) + r"\(\s*" + re.escape(pin_net) + r"\s*\)",
                          f".{pin}(1'b{value})", cell.group(0))
    if count != 1:
        sys.exit(f"eco_tie_pin: the driver of {driven} has no pin {pin} on {pin_net}")
    with open(path, "w") as handle:
        handle.write(text[:cell.start()] + body + text[cell.end():])
    print(f"eco_tie_pin: {pin} of the driver of {driven} tied to {value} (was {pin_net})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
