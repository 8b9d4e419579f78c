#!/usr/bin/env python3
# =============================================================================
# check_taps.py : tapped nets of a netlist patch against their terms
# =============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("patch", help="patch table with 'tap NET TERM' lines")
parser.add_argument("matches", help="JSON of net_signatures.py")
arguments = parser.parse_args()

matches = json.load(open(arguments.matches))
taps = []
for line in open(arguments.patch):
    fields = line.split("#", 1)[0].split()
    if fields[:1] == ["tap"]:
        if len(fields) != 3:
            sys.exit(f"check_taps: FAIL, cannot read '{line.strip()}'")
        taps.append((fields[1], fields[2]))
if not taps:
    sys.exit(f"check_taps: FAIL, {arguments.patch} names no tapped net")

failed = 0
for net, term in taps:
    inverted = term.startswith("~")
    name = term.lstrip("~")
    if name not in matches:
        print(f"check_taps: FAIL, no term {name} in {arguments.matches}")
        failed += 1
        continue
    found = [item for item in matches[name] if item["net"] == net]
    if not found:
        print(f"check_taps: FAIL, {net} does not carry {name} ({len(matches[name])} nets do)")
        failed += 1
    elif found[0]["inverted"] != inverted:
        print(f"check_taps: FAIL, {net} carries {'~' if found[0]['inverted'] else ''}{name}, not {term}")
        failed += 1
    else:
        print(f"check_taps: {net:24s} carries {term:16s} (driver {found[0]['driver']}, fanout {found[0]['fanout']})")

if failed:
    sys.exit(f"check_taps: FAIL, {failed} of {len(taps)} tapped nets do not carry their terms")
print(f"check_taps: all {len(taps)} tapped nets carry their terms")
