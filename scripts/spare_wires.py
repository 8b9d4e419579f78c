#!/usr/bin/env python3
# =============================================================================
# spare_wires.py : clock leaves of the spare flops keep their wires
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict


# Half the wire width of each routing layer, in DEF units
HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16}


class DefError(Exception):
    pass


def nets_section(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    if "\nNETS " not in text or "\nEND NETS" not in text:
        raise DefError(f"{path} has no NETS section")
    return text.split("\nNETS ", 1)[1].split("\nEND NETS", 1)[0]


def read_nets(path):
    nets = {}
    for entry in nets_section(path).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if head:
            nets[head.group(1)] = entry
    return nets


def shapes(entry):
    """Wire segments and patches (layer, x0, y0, x1, y1) and vias (name, x, y) of a net."""
    segments, patches, vias = [], [], []
    if "+ ROUTED" not in entry:
        return segments, patches, vias
    routing = entry.split("+ ROUTED", 1)[1]
    for part in re.split(r"\bNEW\b", routing):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        last = (0, 0)
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                last = (x, y)
                points.append(last)
                index += 3
                while words[index] != ")":
                    index += 1
                index += 1
            elif word == "RECT":
                dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
                patches.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                index += 7
            elif word[0].isalpha() and points:
                vias.append((word, last[0], last[1]))
                index += 1
            else:
                index += 1
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            segments.append((layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
    return segments, patches, vias


def covered(segment, others):
    """A straight segment lies within the union of collinear segments."""
    layer, x0, y0, x1, y1 = segment
    if x0 == x1 and y0 == y1:
        return any(o[0] == layer and o[1] <= x0 <= o[3] and o[2] <= y0 <= o[4] for o in others)
    horizontal = y0 == y1
    spans = sorted((o[1], o[3]) if horizontal else (o[2], o[4]) for o in others
                   if o[0] == layer and (o[2] == o[4] == y0 if horizontal else o[1] == o[3] == x0))
    start, end = (x0, x1) if horizontal else (y0, y1)
    reach = start
    for low, high in spans:
        if low > reach:
            break
        reach = max(reach, high)
    return reach >= end


def patch_covered(patch, patches, segments):
    """A patch stands again, or the new wire's metal covers it."""
    if patch in patches:
        return True
    layer, x0, y0, x1, y1 = patch
    half = HALF_WIDTH.get(layer, 0)
    for other, sx0, sy0, sx1, sy1 in segments:
        if other != layer:
            continue
        if sy0 == sy1:
            sy0, sy1 = sy0 - half, sy1 + half
        else:
            sx0, sx1 = sx0 - half, sx1 + half
        if sx0 <= x0 and x1 <= sx1 and sy0 <= y0 and y1 <= sy1:
            return True
    return False


def length(segments):
    return sum((x1 - x0) + (y1 - y0) for _, x0, y0, x1, y1 in segments)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="release 1.2's final DEF")
    parser.add_argument("final", help="the spare layout's final DEF")
    arguments = parser.parse_args()

    try:
        start = read_nets(arguments.start)
        final = read_nets(arguments.final)
    except DefError as error:
        print(f"FAIL spare_wires: {error}")
        return 1

    leaves = defaultdict(list)
    for name, entry in final.items():
        for flop in re.findall(r"\(\s*(spare_\w+_flop\d)\s+CLK\s*\)", entry):
            leaves[name].append(flop)
    if not leaves:
        print("FAIL spare_wires: no spare flop is on a clock net")
        return 1

    print(f"{'leaf':<30} {'flops':>5} {'start um':>9} {'final um':>9} {'added um':>9}  kept")
    failed = []
    for name in sorted(leaves):
        if name not in start:
            failed.append(f"{name} is not a net of the start layout")
            continue
        old_segments, old_patches, old_vias = shapes(start[name])
        new_segments, new_patches, new_vias = shapes(final[name])
        if not old_segments:
            failed.append(f"{name} has no wire in the start layout")
            continue
        lost = [segment for segment in old_segments if not covered(segment, new_segments)]
        gone = sorted(set(old_vias) - set(new_vias))
        patched = sorted(patch for patch in set(old_patches) if not patch_covered(patch, set(new_patches), new_segments))
        kept = not lost and not gone and not patched
        print(f"{name:<30} {len(leaves[name]):>5} {length(old_segments) / 1000:>9.1f} {length(new_segments) / 1000:>9.1f} "
              f"{(length(new_segments) - length(old_segments)) / 1000:>9.1f}  {'yes' if kept else 'no'}")
        if lost:
            failed.append(f"{name} lost {len(lost)} of {len(old_segments)} wire segments, first {lost[0]}")
        if gone:
            failed.append(f"{name} lost {len(gone)} of {len(set(old_vias))} vias, first {gone[0]}")
        if patched:
            failed.append(f"{name} lost {len(patched)} of {len(set(old_patches))} patches, first {patched[0]}")

    flops = sum(len(flops) for flops in leaves.values())
    print()
    if failed:
        for text in failed:
            print(f"FAIL spare_wires: {text}")
        return 1
    print(f"pass  spare_wires: {len(leaves)} clock leaves carry {flops} spare flops, each keeps every wire, patch and via of release 1.2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
