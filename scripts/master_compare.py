#!/usr/bin/env python3
# =============================================================================
# master_compare.py : a Vt-swap ECO changes only cell flavours
# =============================================================================

import argparse
import re
import sys
import time
from collections import Counter, defaultdict

LEF_FOLDER = "/opt/orfs/flow/platforms/asap7/lef"
LEFS = [f"{LEF_FOLDER}/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")] + \
       [f"{LEF_FOLDER}/fakeram_256x128.lef"]

SITE = 54
NARROW_SITES = 3
CLOCK_PORTS = ("core_clk", "apb_clk")
BYPASSES = ("u_core_rst_bypass.", "u_apb_rst_bypass.")
FLAVOUR = re.compile(r"^(.+)_ASAP7_75t_(R|L|SL)$")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
REGISTERS = ("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF")
KEPT_CLASSES = ("clock", "synchronizer", "spare", "spare_tie", "tap")
EXAMPLES = 5

COMPONENT = re.compile(
    r"\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?\s+\+\s+(PLACED|FIXED)\s+"
    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)"
    r"(?:\s+\+\s+HALO\s+(-?\d+\s+-?\d+\s+-?\d+\s+-?\d+))?\s*;\s*")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_NAME = re.compile(r"\s*-\s+(\S+)")
NET_PROPERTY = re.compile(r"\s\+\s")
NET_USE = re.compile(r"\+\s+USE\s+(\w+)")


class Stop(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def say(self, line):
        self.lines.append(line)
        print(line, flush=True)

    def note(self, text):
        self.say(f"note  master_compare: {text}")

    def fail(self, text):
        self.failures += 1
        self.say(f"FAIL  master_compare: {text}")

    def fail_list(self, what, items):
        if items:
            shown = ", ".join(items[:EXAMPLES]) + (", ..." if len(items) > EXAMPLES else "")
            self.fail(f"{len(items)} {what}: {shown}")


# -----------------------------------------------------------------------------
# Kit LEFs
# -----------------------------------------------------------------------------

class Library:
    def __init__(self, paths):
        self.size = {}
        self.direction = defaultdict(dict)
        self.clock_pins = defaultdict(set)
        self.blocks = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Stop(f"cannot read {path}: {error}")
        macro = pin = None
        found = 0
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
                found += 1
            elif macro is None:
                continue
            elif words[0] == "END" and words[1:] == [macro]:
                if macro not in self.size:
                    raise Stop(f"{path}: macro {macro} has no SIZE")
                macro = None
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "PIN":
                pin = words[1]
            elif pin is None and words[0] == "CLASS" and words[1] == "BLOCK":
                self.blocks.add(macro)
            elif pin is None and words[0] == "SIZE":
                self.size[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif pin and words[0] == "DIRECTION":
                self.direction[macro][pin] = words[1]
            elif pin and words[:2] == ["USE", "CLOCK"]:
                self.clock_pins[macro].add(pin)
        if not found:
            raise Stop(f"{path} defines no macro")


class Master:
    """Stem, flavour, kind and width of one master, looked up once."""

    def __init__(self, name, library):
        match = FLAVOUR.match(name)
        self.name = name
        self.stem = match.group(1) if match else name
        self.flavour = FLAVOUR_NAMES[match.group(2)] if match else None
        self.block = name in library.blocks
        self.filler = self.stem.startswith("FILLER")
        if self.filler:
            self.kind = "filler"
        elif self.stem.startswith(REGISTERS):
            self.kind = "register"
        elif self.stem.startswith("TAPCELL") or self.block:
            self.kind = "physical"
        else:
            self.kind = "logic"
        self.size = library.size.get(name)


# -----------------------------------------------------------------------------
# DEF sections
# -----------------------------------------------------------------------------

def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise Stop(f"{path} has no {name} section")
    body = text[start + len(name) + 2:end]
    count, _, rest = body.partition(";")
    if not count.strip().isdigit():
        raise Stop(f"{path}: cannot read the {name} count '{count.strip()}'")
    return int(count), rest


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Stop(f"cannot read {path}: {error}")


def read_components(text, path):
    count, body = section(text, "COMPONENTS", path)
    components = {}
    for line in body.split("\n"):
        if not line.strip():
            continue
        match = COMPONENT.fullmatch(line)
        if not match:
            raise Stop(f"{path}: cannot parse component line '{line.strip()[:160]}'")
        name, master, status, x, y, orient, halo = match.groups()
        if name in components:
            raise Stop(f"{path}: component {name} is listed twice")
        components[name] = (master, status, int(x), int(y), orient, halo)
    if len(components) != count:
        raise Stop(f"{path}: {len(components)} components read, the section declares {count}")
    return components


def read_nets(text, path):
    count, body = section(text, "NETS", path)
    nets = {}
    clock_nets = set()
    for entry in body.split(";"):
        if not entry.strip():
            continue
        match = NET_NAME.match(entry)
        if not match:
            raise Stop(f"{path}: cannot parse net entry '{entry.strip()[:160]}'")
        name = match.group(1)
        rest = entry[match.end():]
        properties = NET_PROPERTY.search(rest)
        head = rest[:properties.start()] if properties else rest
        if CONNECTION.sub("", head).strip():
            raise Stop(f"{path}: cannot parse the connections of net {name}")
        nets[name] = CONNECTION.findall(head)
        use = NET_USE.search(rest, properties.start()) if properties else None
        if use and use.group(1) == "CLOCK":
            clock_nets.add(name)
    if len(nets) != count:
        raise Stop(f"{path}: {len(nets)} nets read, the section declares {count}")
    return nets, clock_nets


# -----------------------------------------------------------------------------
# Kept cells
# -----------------------------------------------------------------------------

def trace_clock(components, masters, nets, clock_nets, library, report):
    pins = defaultdict(list)
    roots = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin in CLOCK_PORTS:
                    roots[pin] = net
            elif instance not in components:
                raise Stop(f"net {net} connects {instance}, which is not a component")
            else:
                pins[instance].append((pin, net))
    for port in CLOCK_PORTS:
        if port not in roots:
            raise Stop(f"no net connects the clock port {port}")

    def direction(instance, pin):
        master = components[instance][0]
        value = library.direction.get(master, {}).get(pin)
        if value is None:
            raise Stop(f"{instance} ({master}) has no pin {pin} in the kit LEFs")
        return value

    network = set()
    reached = set()
    ends = 0
    others = []
    queue = list(roots.values())
    while queue:
        net = queue.pop()
        if net in reached:
            continue
        reached.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN" or direction(instance, pin) != "INPUT":
                continue
            master = masters[components[instance][0]]
            if master.stem.startswith(("BUF", "INV", "CKINV")) or (master.stem.startswith("ICG") and pin == "CLK"):
                if instance not in network:
                    network.add(instance)
                    queue.extend(out for name, out in pins[instance] if direction(instance, name) == "OUTPUT")
            elif pin in library.clock_pins.get(master.name, ()) or (master.block and pin == "clk"):
                ends += 1
            else:
                others.append(f"{instance}/{pin}")

    unreached = sorted(clock_nets - reached)
    unmarked = len(reached - clock_nets)
    stems = [masters[components[name][0]].stem for name in network]
    gates = sum(stem.startswith("ICG") for stem in stems)
    inverters = sum(stem.startswith(("INV", "CKINV")) for stem in stems)
    report.note(f"clock trace from {', '.join(CLOCK_PORTS)}: {len(network)} cells ({len(stems) - gates - inverters} buffers, "
                f"{inverters} inverters, {gates} clock gates) drive {len(reached)} nets, ending at {ends} register and macro clock pins"
                + (f", {len(others)} other loads (first {others[0]})" if others else ""))
    report.note(f"{len(clock_nets)} nets are marked USE CLOCK, {len(clock_nets) - len(unreached)} of them reached"
                f" by the trace; {unmarked} traced nets are not marked")
    orphans = []
    for net in unreached:
        drivers = [instance for instance, pin in nets[net] if instance != "PIN" and direction(instance, pin) == "OUTPUT"]
        if not drivers or any(driver not in network for driver in drivers):
            orphans.append(f"{net} (driver {drivers[0] if drivers else 'none'})")
    report.fail_list("USE CLOCK nets have a driver outside the traced clock network", orphans)
    return network


def kept_cells(components, masters, nets, clock_nets, library, report):
    network = trace_clock(components, masters, nets, clock_nets, library, report)
    kept = {}
    overlaps = []
    bypass = Counter()
    stages = 0
    for name in sorted(components):
        master = masters[components[name][0]]
        classes = []
        if name in network:
            classes.append("clock")
        if "_sync.stage" in name:
            classes.append("synchronizer")
            stages += 1
        for prefix in BYPASSES:
            if name.startswith(prefix):
                classes.append("synchronizer")
                bypass[prefix] += 1
        if name.startswith("spare_g"):
            classes.append("spare")
        if name.startswith("tie_spare_g"):
            classes.append("spare_tie")
        if master.stem.startswith("TAPCELL") or name.startswith(("PHY_EDGE_ROW", "TAP_TAPCELL_ROW")):
            classes.append("tap")
        if classes:
            kept[name] = classes[0]
            if len(set(classes)) > 1:
                overlaps.append(f"{name} ({'/'.join(classes)})")
    if overlaps:
        report.note(f"{len(overlaps)} cells fall in two classes and are kept under the first: {', '.join(overlaps[:EXAMPLES])}")

    count = Counter(kept.values())
    report.note(f"kept cells of the start layout: {len(kept)} ("
                + ", ".join(f"{name} {count[name]}" for name in KEPT_CLASSES)
                + f"), synchronizer {stages} stages and "
                + " ".join(f"{prefix[:-1]} {bypass[prefix]}" for prefix in BYPASSES))
    for name in KEPT_CLASSES:
        if not count[name]:
            report.fail(f"no {name} cell found in the start layout")
    if not stages:
        report.fail("no synchronizer stage (*_sync.stage*) found in the start layout")
    for prefix in BYPASSES:
        if not bypass[prefix]:
            report.fail(f"no reset bypass cell {prefix}* found in the start layout")
    return kept


def write_kept(path, kept, start_path):
    with open(path, "w") as output:
        output.write(f"# kept cells of {start_path}, NAME CLASS, generated by master_compare.py\n")
        for name in sorted(kept):
            output.write(f"{name} {kept[name]}\n")


# -----------------------------------------------------------------------------
# Rows, filler runs and Vt regions
# -----------------------------------------------------------------------------

def rows_of(components, masters):
    rows = defaultdict(list)
    for name, (master_name, _, x, y, orient, _) in components.items():
        master = masters[master_name]
        if master.block:
            continue
        width = master.size[0] if orient in ("N", "S", "FN", "FS") else master.size[1]
        rows[y].append((x, x + width, master.flavour, master.filler, name))
    for cells in rows.values():
        cells.sort()
    return rows


def scan_rows(rows):
    """Filler runs keyed by (y, x) and the Vt regions of a layout."""
    runs = {}
    regions = narrow = 0
    for y, cells in rows.items():
        region_flavour = region_start = region_end = None
        for x, end, flavour, _, _ in cells:
            if x == region_end and flavour == region_flavour:
                region_end = end
                continue
            if region_end is not None:
                regions += 1
                narrow += region_end - region_start < NARROW_SITES * SITE
            region_flavour, region_start, region_end = flavour, x, end
        if region_end is not None:
            regions += 1
            narrow += region_end - region_start < NARROW_SITES * SITE

        index = 0
        while index < len(cells):
            if not cells[index][3]:
                index += 1
                continue
            last = index
            while last + 1 < len(cells) and cells[last + 1][3] and cells[last + 1][0] == cells[last][1]:
                last += 1
            left = cells[index - 1] if index > 0 and cells[index - 1][1] == cells[index][0] else None
            right = cells[last + 1] if last + 1 < len(cells) and cells[last + 1][0] == cells[last][1] else None
            flavours = frozenset(cell[2] for cell in cells[index:last + 1])
            neighbours = frozenset(cell[2] for cell in (left, right) if cell)
            runs[(y, cells[index][0])] = (flavours, neighbours, cells[index][4], last - index + 1)
            index = last + 1
    return runs, regions, narrow


def filler_problems(runs):
    mixed, off, alone = [], [], []
    for (y, x), (flavours, neighbours, first, length) in sorted(runs.items()):
        where = f"{first} ({length} fillers at {x / 1000:.3f} {y / 1000:.3f})"
        if not neighbours:
            alone.append(where)
        elif len(flavours) > 1:
            mixed.append(f"{where} {'/'.join(sorted(flavours))}")
        elif not flavours <= neighbours:
            off.append(f"{where} {next(iter(flavours))}, neighbours {'/'.join(sorted(neighbours))}")
    return mixed, off, alone


# -----------------------------------------------------------------------------
# Compare
# -----------------------------------------------------------------------------

def compare(start, final, masters, kept, report):
    added = sorted(final.keys() - start.keys())
    removed = sorted(start.keys() - final.keys())
    report.fail_list("components added", added)
    report.fail_list("components removed", removed)

    moved, turned, status, halo, recast, touched = [], [], [], [], [], []
    swaps = Counter()
    kinds = Counter()
    changed_kept = Counter()
    for name in sorted(start.keys() & final.keys()):
        old, new = start[name], final[name]
        if old == new:
            continue
        if old[2:4] != new[2:4]:
            moved.append(f"{name} ({old[2]} {old[3]}) to ({new[2]} {new[3]})")
        if old[4] != new[4]:
            turned.append(f"{name} {old[4]} to {new[4]}")
        if old[1] != new[1]:
            status.append(f"{name} {old[1]} to {new[1]}")
        if old[5] != new[5]:
            halo.append(f"{name} {old[5]} to {new[5]}")
        if old[0] == new[0]:
            continue
        before, after = masters[old[0]], masters[new[0]]
        if before.stem != after.stem or not before.flavour or not after.flavour:
            recast.append(f"{name} {old[0]} to {new[0]}")
            continue
        swaps[f"{before.flavour}->{after.flavour}"] += 1
        kinds[before.kind] += 1
        if name in kept:
            touched.append(f"{name} ({kept[name]}) {old[0]} to {new[0]}")
            changed_kept[kept[name]] += 1
    report.fail_list("components moved", moved)
    report.fail_list("components re-oriented", turned)
    report.fail_list("components changed between PLACED and FIXED", status)
    report.fail_list("components changed their halo", halo)
    report.fail_list("master changes to another cell, not a flavour of the same cell", recast)
    report.fail_list("kept cells changed flavour", touched)

    total = sum(swaps.values())
    report.note(f"{total} flavour swaps: " + (", ".join(f"{key} {value}" for key, value in sorted(swaps.items())) or "none")
                + "; by kind: " + ", ".join(f"{kind} {kinds[kind]}" for kind in ("register", "logic", "filler", "physical")))
    count = Counter(kept.values())
    report.note("kept cells changed: " + ", ".join(f"{name} {changed_kept[name]} of {count[name]}" for name in KEPT_CLASSES))
    return total


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def run(arguments, report):
    began = time.time()
    library = Library(LEFS)

    start_text = read_text(arguments.start)
    start = read_components(start_text, arguments.start)
    nets, clock_nets = read_nets(start_text, arguments.start)
    del start_text
    final = read_components(read_text(arguments.final), arguments.final)
    report.note(f"{len(start)} components and {len(nets)} nets in {arguments.start}, {len(final)} components in {arguments.final}")

    masters = {}
    for components in (start, final):
        for master, *_ in components.values():
            if master not in masters:
                masters[master] = Master(master, library)
    unknown = sorted(name for name, master in masters.items() if master.size is None)
    if unknown:
        raise Stop(f"{len(unknown)} masters have no width in the kit LEFs: {', '.join(unknown[:EXAMPLES])}")

    failures = report.failures
    kept = kept_cells(start, masters, nets, clock_nets, library, report)
    if arguments.kept_out and report.failures == failures:
        write_kept(arguments.kept_out, kept, arguments.start)
        report.note(f"kept list written to {arguments.kept_out}")
    del nets

    swaps = compare(start, final, masters, kept, report)

    start_runs, start_regions, start_narrow = scan_rows(rows_of(start, masters))
    final_runs, final_regions, final_narrow = scan_rows(rows_of(final, masters))
    for label, runs in (("start", start_runs), ("final", final_runs)):
        mixed, off, alone = filler_problems(runs)
        report.note(f"{label} layout: {len(runs)} filler runs, {len(mixed)} mixed, {len(off)} of neither neighbour's flavour, "
                    f"{len(alone)} without a neighbour")
    mixed, off, alone = filler_problems(final_runs)
    report.fail_list("filler runs of the final layout mix flavours", mixed)
    report.fail_list("filler runs of the final layout take a flavour neither neighbour has", off)
    report.fail_list("filler runs of the final layout have no neighbour to take a flavour from", alone)
    changed_runs = sum(1 for key, run in final_runs.items() if key in start_runs and start_runs[key][0] != run[0])
    if start_runs.keys() != final_runs.keys():
        report.fail("the filler runs of the two layouts do not line up")
    report.note(f"{changed_runs} filler runs changed flavour")

    limit = NARROW_SITES * SITE / 1000
    report.note(f"Vt regions: start {start_regions}, {start_narrow} narrower than {NARROW_SITES} sites ({limit:.3f} um); "
                f"final {final_regions}, {final_narrow} narrower")
    report.note(f"ran in {time.time() - began:.1f} s")
    return swaps, len(final_runs), changed_runs


def main():
    parser = argparse.ArgumentParser(description="compare the masters of a Vt-swap ECO with its start layout")
    parser.add_argument("start", help="DEF of the signed-off layout")
    parser.add_argument("final", help="DEF after the Vt swap")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--kept-out", help="list of the cells the swap must leave alone")
    arguments = parser.parse_args()

    report = Report()
    try:
        swaps, runs, changed_runs = run(arguments, report)
    except Stop as error:
        report.fail(str(error))
    if report.failures:
        report.say(f"FAIL  master_compare: {report.failures} problems, see above")
    else:
        report.say(f"pass  master_compare: {swaps} flavour swaps, no component added, removed or moved, "
                   f"no kept cell changed, {runs} filler runs keep a neighbour's flavour ({changed_runs} changed)")
    if arguments.out:
        with open(arguments.out, "w") as output:
            output.write("\n".join(report.lines) + "\n")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
