#!/usr/bin/env python3
# =============================================================================
# spare_crossings.py : start nets whose wires cross new cells' pins
# =============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                       "asap7sc7p5t_28_L_1x_220121a.lef")
PIN_LAYERS = {"M1"}
WIRE_LAYERS = {"M1", "M2"}
HALF_WIDTH = 9
BIN = 2000


def fail(message):
    print(f"FAIL spare_crossings: {message}")
    sys.exit(1)


def read_pins(path, masters):
    pins = defaultdict(list)
    master = pin = layer = None
    size = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1] if words[1] in masters else None
            elif master and words[0] == "SIZE":
                size[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins[master] = [shape for shape in pins[master] if shape[0] != pin]
                pin = None
            elif master and pin and words[0] == "LAYER":
                layer = words[1]
            elif master and pin and words[0] == "RECT" and layer in PIN_LAYERS:
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
                pins[master].append((pin, x0, y0, x1, y1))
            elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    missing = [name for name in masters if name not in size]
    if missing:
        fail(f"{KIT_LEF} has no {missing}")
    return pins, {name: (round(w * 1000), round(h * 1000)) for name, (w, h) in size.items()}


def components(path, pattern):
    found = []
    text = open(path).read()
    section = text.split("\nCOMPONENTS ", 1)[1].split("\nEND COMPONENTS", 1)[0]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if match and re.match(pattern, match.group(1)):
            found.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    return found


def wire_shapes(path):
    text = open(path).read()
    if "\nNETS " not in text:
        fail(f"{path} has no NETS section")
    section = text.split("\nNETS ", 1)[1].split("\nEND NETS", 1)[0]
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or "ROUTED" not in entry:
            continue
        net = head.group(1)
        routing = entry.split("+ ROUTED", 1)[1]
        for part in re.split(r"\bNEW\b", routing):
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            if not words or words[0] not in WIRE_LAYERS | {"M3"}:
                continue
            layer = words[0]
            points = []
            last = (0, 0)
            index = 1
            while index < len(words):
                if words[index] == "(":
                    x = words[index + 1]
                    y = words[index + 2]
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    last = (x, y)
                    points.append(last)
                    index += 3
                    while index < len(words) and words[index] != ")":
                        index += 1
                    index += 1
                elif words[index] == "RECT":
                    dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
                    if layer in WIRE_LAYERS:
                        yield net, layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)
                    index += 7
                elif words[index].startswith("via") or words[index].startswith("M2_M1") or words[index].startswith("V"):
                    if "M1" in words[index] or words[index].startswith("via1"):
                        yield net, "V1", (last[0] - HALF_WIDTH, last[1] - HALF_WIDTH, last[0] + HALF_WIDTH, last[1] + HALF_WIDTH)
                    index += 1
                else:
                    index += 1
            if layer not in WIRE_LAYERS:
                continue
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                yield net, layer, (min(ax, bx) - HALF_WIDTH, min(ay, by) - HALF_WIDTH,
                                   max(ax, bx) + HALF_WIDTH, max(ay, by) + HALF_WIDTH)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="the start layout's DEF, routed")
    parser.add_argument("placed", help="the DEF with the new cells placed")
    parser.add_argument("--cells", default=r"(spare_|tie_spare_)", help="names of the new cells, a regular expression")
    arguments = parser.parse_args()

    new = components(arguments.placed, arguments.cells)
    if not new:
        fail(f"no cell of {arguments.placed} matches {arguments.cells}")
    pins, sizes = read_pins(KIT_LEF, {master for _, master, _, _, _ in new})

    grid = defaultdict(list)
    count = 0
    for name, master, x, y, orient in new:
        width, height = sizes[master]
        for pin, x0, y0, x1, y1 in pins[master]:
            if orient in ("FS", "MX"):
                y0, y1 = height - y1, height - y0
            elif orient != "N":
                fail(f"{name} has orientation {orient}")
            box = (x + x0, y + y0, x + x1, y + y1)
            count += 1
            for bx in range(box[0] // BIN, box[2] // BIN + 1):
                for by in range(box[1] // BIN, box[3] // BIN + 1):
                    grid[bx, by].append(box)

    crossing = defaultdict(set)
    for net, layer, (x0, y0, x1, y1) in wire_shapes(arguments.start):
        hit = False
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                for px0, py0, px1, py1 in grid.get((bx, by), ()):
                    if x0 < px1 and px0 < x1 and y0 < py1 and py0 < y1:
                        hit = True
                        break
                if hit:
                    break
            if hit:
                break
        if hit:
            crossing[layer].add(net)

    nets = set().union(*crossing.values()) if crossing else set()
    print(f"spare_crossings: {len(new)} new cells with {count} M1 pin shapes")
    for layer in ("M1", "V1", "M2"):
        print(f"spare_crossings: {len(crossing[layer])} start nets cross them on {layer}")
    print(f"spare_crossings: {len(nets)} start nets in all")


if __name__ == "__main__":
    main()
