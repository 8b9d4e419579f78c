#!/usr/bin/env python3
# =============================================================================
# spare_map.py : spare-cell groups and their places from a DEF
# =============================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CELL_LEF = os.path.join(KIT, "asap7sc7p5t_28_L_1x_220121a.lef")

SPARE_CELLS = {
    "flop0": "SDFHx1_ASAP7_75t_L",
    "flop1": "SDFHx1_ASAP7_75t_L",
    "xor":   "XOR2x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "buf":   "BUFx4_ASAP7_75t_L",
    "ao21":  "AO21x1_ASAP7_75t_L",
    "nand0": "NAND2x1_ASAP7_75t_L",
    "nand1": "NAND2x1_ASAP7_75t_L",
    "nor0":  "NOR2x1_ASAP7_75t_L",
    "nor1":  "NOR2x1_ASAP7_75t_L",
    "inv0":  "INVx1_ASAP7_75t_L",
    "inv1":  "INVx1_ASAP7_75t_L",
}
TIE_MASTER = "TIELOx1_ASAP7_75t_L"
TIE_PIN = "L"
TIE = "tie cell"

SPARE_NAME = re.compile(r"spare_(g\d+)_(\w+)$")
TIE_NAME = re.compile(r"tie_spare_(g\d+)$")


class MapError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def is_spare(name):
    return name.startswith(("spare_", "tie_spare_"))


# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

def read_lef(paths):
    """Size and signal pins of every macro, as {master: (width, height, {pin: (direction, use)})}."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise MapError(f"no kit view at {path}")
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = [0.0, 0.0, {}]
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[master][0], masters[master][1] = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[master][2][pin] = ["INPUT", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    masters[master][2][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    masters[master][2][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return {name: (width, height, {pin: tuple(kind) for pin, kind in pins.items()})
            for name, (width, height, pins) in masters.items()}


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.design = None
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.regions = {}
        self.nets = {}
        self.pin_nets = defaultdict(list)
        self.instance_pins = defaultdict(set)
        self.members = {}
        self.member_patterns = []
        self.complete = False


def parse_component(words, layout):
    if len(words) < 3 or words[0] != "-":
        raise MapError(f"component statement not understood: {' '.join(words[:6])}")
    name, master = unescape(words[1]), words[2]
    status = orient = None
    x = y = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
            status = word
            x, y = int(words[index + 2]), int(words[index + 3])
            orient = words[index + 5]
        elif word == "UNPLACED":
            status = word
    layout.components[name] = (master, status, x, y, orient)


def parse_region(words, layout):
    name = unescape(words[1])
    boxes = []
    index = 2
    while index + 7 < len(words) and words[index] == "(":
        values = [int(words[index + offset]) for offset in (1, 2, 5, 6)]
        boxes.append(tuple(value / layout.units for value in values))
        index += 8
    layout.regions[name] = boxes


def parse_group(words, layout):
    if "REGION" not in words:
        return
    region = unescape(words[words.index("REGION") + 1])
    for word in words[2:]:
        if word == "+":
            break
        if re.search(r"(?<!\\)[*?]", word):
            layout.member_patterns.append((unescape(word), region))
        else:
            layout.members[unescape(word)] = region


def region_of(layout, name):
    if name in layout.members:
        return layout.members[name]
    return next((region for pattern, region in layout.member_patterns if fnmatch.fnmatchcase(name, pattern)), None)


def read_def(path, with_nets=True):
    """Components, regions and region members of a DEF, and the nets that reach a spare or tie cell."""
    if not os.path.isfile(path):
        raise MapError(f"no layout at {path}")
    layout = Layout()
    section = None
    statement = []
    net = None
    members = []
    in_route = False

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue

            if section is None:
                head = words[0]
                if head == "DESIGN":
                    layout.design = words[1]
                elif head == "UNITS":
                    layout.units = float(words[3])
                elif head == "DIEAREA":
                    layout.die = tuple(int(words[i]) / layout.units for i in (2, 3, 6, 7))
                elif head in ("COMPONENTS", "REGIONS", "GROUPS") or (head == "NETS" and with_nets):
                    section = head
                elif head == "NETS":
                    break
                elif head == "END" and len(words) > 1 and words[1] == "DESIGN":
                    layout.complete = True
                continue

            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Nets: connections up to the first '+', routing skipped
            if section == "NETS":
                if in_route:
                    if words[-1] == ";":
                        in_route = False
                        net = None
                    continue
                if words[0] == "-":
                    net = unescape(words[1])
                    members = []
                    words = words[2:]
                elif net is None:
                    raise MapError(f"{path}:{number}: net line outside a net")
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        if index + 3 >= len(words) or words[index + 3] != ")":
                            raise MapError(f"{path}:{number}: connection not understood in net {net}")
                        members.append((unescape(words[index + 1]), unescape(words[index + 2])))
                        index += 4
                        continue
                    if word in ("+", ";"):
                        if net.startswith("tie_spare_") or any(is_spare(instance) for instance, _ in members):
                            layout.nets[net] = members
                            for instance, pin in members:
                                if is_spare(instance):
                                    layout.pin_nets[(instance, pin)].append(net)
                                    layout.instance_pins[instance].add(pin)
                        if word == "+" and words[-1] != ";":
                            in_route = True
                        else:
                            net = None
                        break
                    raise MapError(f"{path}:{number}: word '{word}' not understood in net {net}")
                continue

            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                parse_component(statement, layout)
            elif section == "REGIONS":
                parse_region(statement, layout)
            elif section == "GROUPS":
                parse_group(statement, layout)
            statement = []

    if with_nets and not layout.complete:
        raise MapError(f"{path} ends before END DESIGN")
    if layout.die is None or not layout.components:
        raise MapError(f"{path} has no die area or no components")
    if with_nets and not layout.nets and any(is_spare(name) for name in layout.components):
        raise MapError(f"{path} has spare cells but no nets were read")
    return layout


# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

class Tile:
    def __init__(self, words):
        self.column, self.row = int(words[1]), int(words[2])
        self.box = tuple(float(value) for value in words[3:7])
        self.region = words[10]
        self.group = words[11]

    def label(self):
        return f"{self.column},{self.row}"

    def holds(self, x, y):
        x0, y0, x1, y1 = self.box
        return x0 <= x < x1 and y0 <= y < y1


def read_plan(path):
    if not os.path.isfile(path):
        raise MapError(f"no plan at {path}")
    tiles = []
    hot = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "tile" and len(words) == 12:
                    tiles.append(Tile(words))
                    continue
                if words[0] == "hot" and len(words) == 6:
                    hot.append(tuple(float(value) for value in words[1:6]))
                    continue
            except ValueError:
                pass
            raise MapError(f"{path}:{number}: line not understood: {line.strip()}")
    if not tiles:
        raise MapError(f"{path} has no tiles")
    return tiles, hot


# -----------------------------------------------------------------------------
# Used list
# -----------------------------------------------------------------------------

def read_used(path):
    """Spare cells that a metal-only ECO takes, as {instance: function}."""
    if not os.path.isfile(path):
        raise MapError(f"no used list at {path}")
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            name = words[0]
            spare = SPARE_NAME.match(name)
            if not spare or spare.group(2) not in SPARE_CELLS:
                raise MapError(f"{path}:{number}: {name} is not the name of a spare cell")
            if len(words) < 2:
                raise MapError(f"{path}:{number}: {name} is listed without its function")
            if name in used:
                raise MapError(f"{path}:{number}: {name} is listed twice")
            used[name] = " ".join(words[1:])
    return used


# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

def find_groups(layout):
    groups = defaultdict(dict)
    strays = []
    for name in layout.components:
        if not is_spare(name):
            continue
        tie = TIE_NAME.match(name)
        spare = SPARE_NAME.match(name)
        if tie:
            groups[tie.group(1)][TIE] = name
        elif spare:
            groups[spare.group(1)][spare.group(2)] = name
        else:
            strays.append(name)
    return groups, sorted(strays)


def cell_box(layout, masters, name):
    master, status, x, y, orient = layout.components[name]
    width, height = masters[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = x / layout.units, y / layout.units
    return x, y, x + width, y + height


def check_group(group, cells, layout, masters, used=None):
    """Findings against one group, and its tie net, clock nets and placement region."""
    findings = []
    unlisted = "" if used is None else ", and the used list does not name it"
    tie_net = None
    clock_nets = []

    unknown = sorted(cell for cell in cells if cell not in SPARE_CELLS and cell != TIE)
    for cell in unknown:
        findings.append(f"{cells[cell]} is no spare cell of a group")
    missing = sorted(cell for cell in SPARE_CELLS if cell not in cells)
    if missing:
        findings.append(f"group {group} lacks {', '.join(missing)}")
    if TIE not in cells:
        findings.append(f"group {group} lacks its tie cell tie_spare_{group}")

    for cell, name in sorted(cells.items()):
        if cell in unknown:
            continue
        master, status, *_ = layout.components[name]
        expected = TIE_MASTER if cell == TIE else SPARE_CELLS[cell]
        if master != expected:
            findings.append(f"{name} is {master}, not {expected}")
        if status not in ("PLACED", "FIXED"):
            findings.append(f"{name} is not placed")

    if TIE in cells and layout.components[cells[TIE]][0] == TIE_MASTER:
        nets = layout.pin_nets.get((cells[TIE], TIE_PIN), [])
        if len(nets) != 1:
            findings.append(f"{cells[TIE]} {TIE_PIN} is on {len(nets)} nets")
        else:
            tie_net = nets[0]

    allowed = {(cells[TIE], TIE_PIN)} if TIE in cells else set()
    for cell, name in sorted(cells.items()):
        if cell not in SPARE_CELLS or layout.components[name][0] != SPARE_CELLS[cell]:
            continue
        pins = masters[SPARE_CELLS[cell]][2]
        for pin in sorted(layout.instance_pins[name] - set(pins)):
            findings.append(f"{name} has no pin {pin}, but a net reaches it")
        for pin, (direction, use) in sorted(pins.items()):
            if use in ("POWER", "GROUND"):
                continue
            nets = layout.pin_nets.get((name, pin), [])
            # A used cell may take any net, but no pin of it may float.
            if used and name in used and use != "CLOCK":
                kind = "output" if direction == "OUTPUT" else "input"
                if not nets:
                    findings.append(f"{name} {kind} {pin} is on no net")
                if kind == "input":
                    allowed.add((name, pin))
                continue
            if direction == "OUTPUT":
                if nets:
                    findings.append(f"{name} output {pin} is on net {nets[0]}{unlisted}")
            elif use == "CLOCK":
                if not nets:
                    findings.append(f"{name} {pin} is on no net")
                elif nets[0].startswith("tie_spare_"):
                    findings.append(f"{name} {pin} is on tie net {nets[0]}")
                else:
                    clock_nets.append(nets[0])
            else:
                allowed.add((name, pin))
                if tie_net is None:
                    continue
                if nets != [tie_net]:
                    where = ", ".join(nets) if nets else "no net"
                    findings.append(f"{name} input {pin} is on {where}, not on tie net {tie_net}"
                                    f"{unlisted if nets else ''}")

    # A functional pin on a tie net would be held low by the spare's tie.
    if tie_net is not None:
        for instance, pin in layout.nets[tie_net]:
            if (instance, pin) not in allowed:
                findings.append(f"tie net {tie_net} also reaches {instance} {pin}")

    # A region takes the whole group or none of it.
    regions = {region_of(layout, name) for name in cells.values()}
    if len(regions) > 1:
        inside = sorted(name for name in cells.values() if region_of(layout, name))
        findings.append(f"group {group} is split by a placement region "
                        f"({len(inside)} of {len(cells)} cells are members)")

    region = regions.pop() if len(regions) == 1 else None
    return findings, tie_net, sorted(set(clock_nets)), region or "-"


# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

def table(rows, right):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [text.rjust(width) if column in right else text.ljust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def used_tables(layout, masters, used):
    """The used cells with their functions, and every signal pin of them with its net."""
    cell_rows = [["used_cell", "master", "function"]]
    pin_rows = [["used_cell", "pin", "net"]]
    for name in sorted(used):
        master = layout.components[name][0]
        cell_rows.append([name, master, used[name]])
        for pin, (_, use) in sorted(masters[master][2].items()):
            if use in ("POWER", "GROUND"):
                continue
            nets = layout.pin_nets.get((name, pin), [])
            pin_rows.append([name, pin, ",".join(nets) if nets else "-"])
    return table(cell_rows, right=set()) + [""] + table(pin_rows, right=set())


def build_map(def_path, layout, groups, details, tiles, masters=None, used=None, used_path=None):
    planned = {tile.group: tile for tile in tiles if tile.group != "-"}
    group_rows = [["group", "tile", "planned", "moved", "tile_region", "group_region", "x0_um", "y0_um", "x1_um",
                   "y1_um", "tie_net", "clock_net"]]
    cell_rows = [["instance", "master", "x_um", "y_um", "orient"]]
    moved = 0

    for group in sorted(groups):
        box, tie_net, clock_nets, region = details[group]
        x0, y0, x1, y1 = box
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        home = next((tile for tile in tiles if tile.holds(*centre)), None)
        plan = planned.get(group)
        shifted = home is None or plan is None or home.label() != plan.label()
        moved += shifted
        group_rows.append([group, home.label() if home else "-", plan.label() if plan else "-",
                           "moved" if shifted else "-", home.region if home else "-", region,
                           f"{x0:.3f}", f"{y0:.3f}", f"{x1:.3f}", f"{y1:.3f}", tie_net, ",".join(clock_nets)])
        for name in sorted(groups[group].values()):
            master, status, x, y, orient = layout.components[name]
            cell_rows.append([name, master, f"{x / layout.units:.3f}", f"{y / layout.units:.3f}", orient])

    source = f"the final DEF ({os.path.basename(def_path)} of {layout.design})"
    if used is not None:
        source += f" and the used list ({os.path.basename(used_path)})"
    lines = [f"# Generated by scripts/spare_map.py from {source}. It must not be edited by hand.", ""]
    lines += table(group_rows, right={6, 7, 8, 9})
    lines.append("")
    lines += table(cell_rows, right={2, 3})
    if used:
        lines.append("")
        lines += used_tables(layout, masters, used)
    return "\n".join(lines) + "\n", moved


def main():
    parser = argparse.ArgumentParser(description="Map of the spare-cell groups in a final DEF")
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="spare cells that a metal-only ECO takes, one a line with its function")
    args = parser.parse_args()

    try:
        masters = read_lef([CELL_LEF])
        tiles, _ = read_plan(args.plan)
        used = read_used(args.used) if args.used else None
        layout = read_def(args.def_file)
    except (MapError, OSError, ValueError, IndexError) as error:
        print(f"FAIL spare_map: {error}")
        return 1

    groups, strays = find_groups(layout)
    if not groups:
        print(f"FAIL spare_map: {args.def_file} has no spare cells")
        return 1

    findings = [f"{name} is named as a spare but belongs to no group" for name in strays]
    findings += [f"{name} of the used list is not in {args.def_file}" for name in (used or {})
                 if name not in layout.components]
    details = {}
    for group in sorted(groups):
        found, tie_net, clock_nets, region = check_group(group, groups[group], layout, masters, used)
        findings += found
        if not found:
            boxes = [cell_box(layout, masters, name) for name in groups[group].values()]
            box = tuple(function(edges) for function, edges in zip((min, min, max, max), zip(*boxes)))
            details[group] = (box, tie_net, clock_nets, region)
    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        count = f"{len(findings)} finding{'s' if len(findings) > 1 else ''}"
        print(f"spare_map: {count} in {len(groups)} groups, no map written")
        return 1

    text, moved = build_map(args.def_file, layout, groups, details, tiles, masters, used, args.used)
    temporary = args.out + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.out)

    spares = sum(len(cells) - 1 for cells in groups.values())
    summary = f"spare_map: {len(groups)} groups, {spares} spare cells, {len(groups)} tie cells, {moved} moved"
    if used is not None:
        summary += f", {len(used)} used"
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
