#!/usr/bin/env python3
# =============================================================================
# compose_units.py : netlist of units from two builds
# =============================================================================
"""Writes a netlist whose modules come from the patched build, except the
units named with --keep, which come from the released build. Both builds must
give every module the same ports."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("released")
parser.add_argument("patched")
parser.add_argument("output")
parser.add_argument("--keep", nargs="+", required=True, help="units taken from the released build")
arguments = parser.parse_args()

MODULE = re.compile(r"^module (\w+)\((.*?)\);(.*?)^endmodule\n", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", re.M)


def modules(path):
    found = {}
    for match in MODULE.finditer(open(path).read()):
        ports = sorted((kind, (width or "").strip(), names.strip())
                       for kind, width, names in DECLARATION.findall(match.group(3)))
        found[match.group(1)] = (match.group(2).split(), ports, match.group(0))
    return found


released = modules(arguments.released)
patched = modules(arguments.patched)
if set(released) != set(patched):
    sys.exit(f"compose_units: the builds have other modules: {sorted(set(released) ^ set(patched))}")

text = []
for name in patched:
    if name in arguments.keep:
        if released[name][:2] != patched[name][:2]:
            sys.exit(f"compose_units: {name} has other ports in the two builds")
        text.append(released[name][2])
        print(f"compose_units: {name} from {arguments.released}")
    else:
        text.append(patched[name][2])
        print(f"compose_units: {name} from {arguments.patched}")
missing = [name for name in arguments.keep if name not in patched]
if missing:
    sys.exit(f"compose_units: no module {', '.join(missing)}")
with open(arguments.output, "w") as handle:
    handle.write("// Written by scripts/compose_units.py from two builds. Do not edit.\n")
    handle.write("".join(text))
