#!/usr/bin/env python3
"""Renames instances of a Verilog netlist by a list of old and new names, in place.

An ECO keeps the start's instance names. Where the patched RTL's synthesis names a changed
register or its clock gate otherwise, the equivalence proof pairs them by name once the copy of
the ECO's netlist carries the patched names. Names in the list are in the database's naming
(brackets escaped); in the netlist they are Verilog escaped names, or plain names where a
spare cell is renamed. Every listed name must be
found exactly once.
"""

import re
import sys


def verilog(name):
    return name.replace("\\", "").replace("/", ".")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_rename.py RENAMES NETLIST")
    renames = {}
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            old, new = line.split()
            renames[verilog(old)] = verilog(new)
    with open(sys.argv[2]) as handle:
        text = handle.read()
    found = dict.fromkeys(renames, 0)

    def rename(match):
        name = match.group(2)
        if name in renames:
            found[name] += 1
            return match.group(1) + "\\" + renames[name] + " "
        return match.group(0)

    # an instance: cell, name (escaped, or plain as a spare cell's), opening bracket
    text = re.sub(r"(?m)^(\s*\S+\s+)\\?(\S+)\s(?=\s*\()", rename, text)
    missing = [name for name, count in found.items() if count != 1]
    if missing:
        sys.exit(f"eco_rename: {len(missing)} names not found exactly once, first {missing[:3]}")
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"eco_rename: {len(renames)} instances renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
