# =============================================================================
# check_abstract.py : abstract LEF against the routed layout
# =============================================================================

# Run as: openroad -python -exit scripts/check_abstract.py LEF DEF [--case FILE]
# The case file edits the LEF's lines (a list named lines) before the check.

import decimal
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
from block_shapes import layout_shapes, reserved_centres, reserved_layers, signal_pins, spacing, supply_straps
from layout_db import KIT, LEFS, Verdict, arguments, load
from rect_region import RectIndex, bloat, clip, difference, overlaps

verdict = Verdict("check_abstract")
words, case = arguments(verdict, "check_abstract.py LEF DEF [--case FILE]")
if len(words) != 2:
    verdict.stop("usage: check_abstract.py LEF DEF [--case FILE]")
lef_path, def_path = words
if not os.path.isfile(lef_path):
    verdict.stop(f"no abstract at {lef_path}")
with open(lef_path) as handle:
    lines = handle.read().split("\n")
if case is not None:
    if not os.path.isfile(case):
        verdict.stop(f"no case file {case}")
    print(f"note  abstract spoiled by {case}")
    exec(open(case).read(), {"lines": lines})

lower_metals = ("M1", "M2", "M3", "M4", "M5")
lower_cuts = ("V1", "V2", "V3", "V4", "V5")
upper_layers = ("M8", "M9", "V6", "V7", "V8")

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

class Tokens:
    def __init__(self, lines):
        self.items = []
        for number, line in enumerate(lines, 1):
            text = line.split("#", 1)[0]
            self.items += [(word, number) for word in text.split()]
        self.at = 0

    def peek(self):
        return self.items[self.at][0] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            verdict.stop(f"LEF ends early{f', expected {expected}' if expected else ''}")
        word, number = self.items[self.at]
        if expected is not None and word != expected:
            verdict.stop(f"LEF line {number}: expected {expected}, found {word}")
        self.at += 1
        return word

    def line(self):
        return self.items[min(self.at, len(self.items) - 1)][1]


def parse_lef(lines):
    tokens = Tokens(lines)
    macro = {"pins": {}, "obs": [], "dbu": None}

    def coordinate(word):
        try:
            value = decimal.Decimal(word) * macro["dbu"]
        except (decimal.InvalidOperation, TypeError):
            verdict.stop(f"LEF line {tokens.line()}: {word} is no number")
        if value != value.to_integral_value():
            verdict.stop(f"LEF line {tokens.line()}: {word} is off the {macro['dbu']} units a micron grid")
        return int(value)

    def rect():
        values = tuple(coordinate(tokens.take()) for _ in range(4))
        tokens.take(";")
        box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
        if box[0] == box[2] or box[1] == box[3]:
            verdict.stop(f"LEF line {tokens.line()}: empty RECT")
        return box

    def statement():
        words = []
        while tokens.peek() != ";":
            words.append(tokens.take())
        tokens.take(";")
        return words

    while tokens.peek() is not None:
        word = tokens.take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            tokens.take("DATABASE")
            tokens.take("MICRONS")
            macro["dbu"] = int(tokens.take())
            tokens.take(";")
            tokens.take("END")
            tokens.take("UNITS")
        elif word == "MACRO":
            if macro["dbu"] is None:
                verdict.stop("LEF has no UNITS ahead of its MACRO")
            macro["name"] = tokens.take()
            while tokens.peek() != "END":
                key = tokens.take()
                if key in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY"):
                    macro[key] = statement()
                elif key == "SIZE":
                    width = coordinate(tokens.take())
                    tokens.take("BY")
                    height = coordinate(tokens.take())
                    tokens.take(";")
                    macro["SIZE"] = (width, height)
                elif key == "PIN":
                    name = tokens.take()
                    if name in macro["pins"]:
                        verdict.stop(f"LEF line {tokens.line()}: pin {name} given twice")
                    pin = {"shapes": []}
                    while tokens.peek() != "END":
                        field = tokens.take()
                        if field in ("DIRECTION", "USE", "SHAPE"):
                            pin[field] = " ".join(statement())
                        elif field == "PORT":
                            layer = None
                            while tokens.peek() != "END":
                                item = tokens.take()
                                if item == "LAYER":
                                    layer = tokens.take()
                                    tokens.take(";")
                                elif item == "RECT" and layer is not None:
                                    pin["shapes"].append((layer, rect()))
                                else:
                                    verdict.stop(f"LEF line {tokens.line()}: cannot read {item} in a PORT")
                            tokens.take("END")
                        else:
                            verdict.stop(f"LEF line {tokens.line()}: cannot read {field} in PIN {name}")
                    tokens.take("END")
                    tokens.take(name)
                    macro["pins"][name] = pin
                elif key == "OBS":
                    layer = None
                    while tokens.peek() != "END":
                        item = tokens.take()
                        if item == "LAYER":
                            layer = tokens.take()
                            rule = statement()
                            if rule and (len(rule) != 2 or rule[0] not in ("DESIGNRULEWIDTH", "SPACING")):
                                verdict.stop(f"LEF line {tokens.line()}: cannot read LAYER {layer} {' '.join(rule)}")
                            rule_width = coordinate(rule[1]) if rule and rule[0] == "DESIGNRULEWIDTH" else None
                            rule_spacing = coordinate(rule[1]) if rule and rule[0] == "SPACING" else None
                        elif item == "RECT" and layer is not None:
                            macro["obs"].append((layer, rule_width, rule_spacing, rect()))
                        else:
                            verdict.stop(f"LEF line {tokens.line()}: cannot read {item} in OBS")
                    tokens.take("END")
                else:
                    verdict.stop(f"LEF line {tokens.line()}: cannot read {key} in MACRO")
            tokens.take("END")
            tokens.take(macro["name"])
        elif word == "END" and tokens.peek() == "LIBRARY":
            tokens.take()
            if tokens.peek() is not None:
                verdict.stop(f"LEF line {tokens.line()}: text after END LIBRARY")
        else:
            verdict.stop(f"LEF line {tokens.line()}: cannot read {word}")
    if "name" not in macro:
        verdict.stop("LEF holds no MACRO")
    return macro


abstract = parse_lef(lines)

# The same text read by OpenROAD's LEF reader, on top of the kit's technology.
handle, spoiled_path = tempfile.mkstemp(suffix=".lef")
with os.fdopen(handle, "w") as spoiled:
    spoiled.write("\n".join(lines))
reader = odb.dbDatabase.create()
odb.read_lef(reader, os.path.join(KIT, LEFS[0]))
odb.read_lef(reader, spoiled_path)
os.unlink(spoiled_path)
master = reader.findMaster(abstract["name"])
read_counts = {}
if master is not None:
    for box in master.getObstructions():
        name = box.getTechLayer().getName()
        read_counts[name] = read_counts.get(name, 0) + 1
parsed_counts = {}
for layer, rule_width, rule_spacing, box in abstract["obs"]:
    parsed_counts[layer] = parsed_counts.get(layer, 0) + 1
readable = (master is not None and len(master.getMTerms()) == len(abstract["pins"]) and read_counts == parsed_counts
            and (master.getWidth(), master.getHeight()) == abstract.get("SIZE"))
verdict.judge("read_back", readable,
              f"OpenROAD reads MACRO {abstract['name']} with "
              + (f"{len(master.getMTerms())} pins and {sum(read_counts.values())} obstruction rectangles"
                 if master is not None else "nothing")
              + f"; the text gives {len(abstract['pins'])} and {sum(parsed_counts.values())}")

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

db, block = load(def_path, verdict)
tech = db.getTech()
# The binding warns on stderr when it frees a rectangle, so the die's is
# freed here rather than after the verdict.
die_box = block.getDieArea()
die = (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())
del die_box
width, height = die[2], die[3]
long_run = max(width, height)
if abstract["dbu"] != block.getDbUnitsPerMicron():
    verdict.stop(f"LEF has {abstract['dbu']} units a micron, the layout {block.getDbUnitsPerMicron()}")

pins = signal_pins(block)
straps = supply_straps(block, "M9")
shape_layers = lower_metals + reserved_layers + upper_layers
shapes = layout_shapes(block, shape_layers)

obstructions = {}
for layer, rule_width, rule_spacing, box in abstract["obs"]:
    obstructions.setdefault(layer, []).append((box, rule_width, rule_spacing))


def needed_spacing(layer_name, box, rule_width, rule_spacing):
    """The spacing a wire of the layer's least width keeps to an obstruction."""
    layer = tech.findLayer(layer_name)
    if rule_spacing is not None:
        return rule_spacing
    width_for_rule = rule_width if rule_width is not None else min(box[2] - box[0], box[3] - box[1])
    return spacing(layer, max(width_for_rule, layer.getWidth()), long_run)


# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

outline = (abstract["name"] == block.getName() and abstract.get("CLASS") == ["BLOCK"]
           and abstract.get("FOREIGN") == [block.getName(), "0", "0"] and abstract.get("ORIGIN") == ["0", "0"]
           and abstract.get("SIZE") == (width, height) and die[:2] == (0, 0))
verdict.judge("outline", outline,
              f"MACRO {abstract['name']} CLASS {' '.join(abstract.get('CLASS', ['?']))}, "
              f"SIZE {abstract.get('SIZE')} against the die {width} x {height}, "
              f"FOREIGN {' '.join(abstract.get('FOREIGN', ['?']))}, ORIGIN {' '.join(abstract.get('ORIGIN', ['?']))}")

# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------

def edges(box):
    found = set()
    if box[0] == die[0]:
        found.add("west")
    if box[2] == die[2]:
        found.add("east")
    if box[1] == die[1]:
        found.add("south")
    if box[3] == die[3]:
        found.add("north")
    return found


missing, layers_off, shapes_off, edges_off, directions_off, uses_off = [], [], [], [], [], []
for name, (direction, use, layout_pin) in sorted(pins.items()):
    pin = abstract["pins"].get(name)
    if pin is None:
        missing.append(name)
        continue
    if pin.get("DIRECTION") != direction:
        directions_off.append(f"{name} {pin.get('DIRECTION')} for {direction}")
    if pin.get("USE") != use:
        uses_off.append(f"{name} {pin.get('USE')} for {use}")
    if sorted({layer for layer, box in pin["shapes"]}) != sorted({layer for layer, box in layout_pin}):
        layers_off.append(f"{name} on {sorted({layer for layer, box in pin['shapes']})} for "
                          f"{sorted({layer for layer, box in layout_pin})}")
    elif sorted(pin["shapes"]) != sorted(layout_pin):
        shapes_off.append(name)
    layout_edges = set().union(*(edges(box) for layer, box in layout_pin)) if layout_pin else set()
    lef_edges = set().union(*(edges(box) for layer, box in pin["shapes"])) if pin["shapes"] else set()
    if not lef_edges or lef_edges != layout_edges:
        edges_off.append(f"{name} on {sorted(lef_edges) or 'no edge'} for {sorted(layout_edges)}")
supplies = {name for name in abstract["pins"] if abstract["pins"][name].get("USE") in ("POWER", "GROUND")}
extra = sorted(set(abstract["pins"]) - set(pins) - supplies)


def listed(items):
    return f": {items[:4]}" if items else ""


verdict.judge("pins_present", not missing and not extra,
              f"{len(pins) - len(missing)} of {len(pins)} signal ports have a PIN, {len(extra)} PINs not in the layout"
              + listed(missing + extra))
verdict.judge("pin_layers", not layers_off, f"{len(layers_off)} PINs on another layer than in the layout" + listed(layers_off))
verdict.judge("pin_shapes", not shapes_off, f"{len(shapes_off)} PINs with other shapes than in the layout" + listed(shapes_off))
verdict.judge("pin_edges", not edges_off, f"{len(edges_off)} PINs off their edge of the die" + listed(edges_off))
verdict.judge("pin_directions", not directions_off,
              f"{len(directions_off)} PINs with another direction" + listed(directions_off))
clocks = sorted(name for name, (direction, use, layout_pin) in pins.items() if use == "CLOCK")
verdict.judge("pin_uses", not uses_off and bool(clocks),
              f"{len(uses_off)} PINs with another use; clock ports {clocks}" + listed(uses_off))

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------

supply_faults = []
for name, (use, rects) in sorted(straps.items()):
    pin = abstract["pins"].get(name)
    if pin is None:
        supply_faults.append(f"{name} missing")
        continue
    if pin.get("USE") != use or pin.get("DIRECTION") != "INOUT":
        supply_faults.append(f"{name} USE {pin.get('USE')} DIRECTION {pin.get('DIRECTION')}")
    if sorted(box for layer, box in pin["shapes"] if layer == "M9") != rects or \
            any(layer != "M9" for layer, box in pin["shapes"]):
        supply_faults.append(f"{name} ports are not its {len(rects)} M9 straps")
    term = block.findBTerm(name)
    declared = sorted((box.xMin(), box.yMin(), box.xMax(), box.yMax()) for pin_shape in (term.getBPins() if term else [])
                      for box in pin_shape.getBoxes())
    if declared != rects:
        supply_faults.append(f"{name} straps differ from the layout's {name} port")
if sorted(use for use, rects in straps.values()) != ["GROUND", "POWER"]:
    supply_faults.append(f"the layout's supplies are {sorted(straps)}")
verdict.judge("supply_pins", not supply_faults,
              ", ".join(f"{name} {len(straps[name][1])} M9 straps" for name in sorted(straps)) + listed(supply_faults))

# -----------------------------------------------------------------------------
# M1 to M5 and their cuts
# -----------------------------------------------------------------------------

windows = {name: [] for name in lower_metals}
for name, (direction, use, layout_pin) in pins.items():
    for layer, box in layout_pin:
        if layer in windows:
            margin = spacing(tech.findLayer(layer), tech.findLayer(layer).getWidth(), long_run)
            windows[layer].append((name, box, bloat(box, margin)))

for name in lower_metals + lower_cuts:
    covered = [box for box, rule_width, rule_spacing in obstructions.get(name, [])]
    open_area = difference([die], covered)
    allowed = RectIndex([clip(window, die) for pin, box, window in windows.get(name, []) if clip(window, die)])
    stray = [piece for piece in open_area if allowed.uncovered(piece)]
    verdict.judge(f"obstructed_{name}", not stray,
                  f"{len(open_area)} open areas, {len(stray)} outside the pins' spacing windows"
                  + (f", first at {stray[0]}" if stray else ""))

# Each pin's window, its spacing included, free of obstructions on its layer.
blocked = []
for name in lower_metals:
    index = [(box, needed_spacing(name, box, rule_width, rule_spacing))
             for box, rule_width, rule_spacing in obstructions.get(name, [])]
    boxes = RectIndex([box for box, gap in index])
    gaps = {box: gap for box, gap in index}
    for pin, box, window in windows[name]:
        for obstruction in boxes.near(bloat(box, max(gaps.values(), default=0))):
            if overlaps(bloat(box, gaps[obstruction]), obstruction):
                blocked.append(pin)
                break
verdict.judge("pin_access", not blocked,
              f"{sum(len(items) for items in windows.values())} pins on M1 to M5, {len(blocked)} reached by an "
              "obstruction within the spacing" + listed(blocked))

# -----------------------------------------------------------------------------
# Reserved tracks
# -----------------------------------------------------------------------------

free_counts = {}
for name in reserved_layers:
    layer = tech.findLayer(name)
    centres = reserved_centres(block, layer)
    if not centres:
        verdict.stop(f"no track grid on {name}")
    horizontal = layer.getDirection() == "HORIZONTAL"
    pitch = centres[1] - centres[0] if len(centres) > 1 else 0
    if centres[0] >= pitch:
        verdict.stop(f"the {name} tracks do not start within four pitches of the origin")
    half_wire = layer.getWidth() // 2
    taken = set()
    intruders = [(box, needed_spacing(name, box, rule_width, rule_spacing), "obstruction")
                 for box, rule_width, rule_spacing in obstructions.get(name, [])]
    for pin, entry in abstract["pins"].items():
        for layer_name, box in entry["shapes"]:
            if layer_name == name:
                intruders.append((box, spacing(layer, max(layer.getWidth(), min(box[2] - box[0], box[3] - box[1])),
                                               long_run), f"pin {pin}"))
    for box, gap, kind in intruders:
        low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
        for number, centre in enumerate(centres):
            if low < centre + half_wire + gap and high > centre - half_wire - gap:
                taken.add(number)
    free_counts[name] = (len(centres) - len(taken), len(centres))
    verdict.judge(f"reserved_{name}", not taken,
                  f"{len(centres) - len(taken)} of {len(centres)} reserved {name} tracks free for a "
                  f"{layer.getWidth() / 1000:.3f} um wire" + (f", first taken at {centres[min(taken)] / 1000:.3f} um"
                                                               if taken else ""))

# -----------------------------------------------------------------------------
# Block shapes under the obstructions
# -----------------------------------------------------------------------------

# Shapes on M6 and above must lie under an obstruction or a pin of their
# layer. Where an obstruction stands for wires of the least width, a wider
# shape must keep the rest of its own spacing inside the obstruction.
for name in reserved_layers + upper_layers:
    cover = RectIndex([box for box, rule_width, rule_spacing in obstructions.get(name, [])]
                      + [box for entry in abstract["pins"].values() for layer, box in entry["shapes"] if layer == name])
    outside = [box for box, net, via in shapes.get(name, []) if cover.uncovered(box)]
    verdict.judge(f"covered_{name}", not outside,
                  f"{len(shapes.get(name, []))} layout shapes, {len(outside)} outside the obstructions and pins"
                  + (f", first at {outside[0]}" if outside else ""))

for name in lower_metals + reserved_layers:
    layer = tech.findLayer(name)
    rules = {rule_width for box, rule_width, rule_spacing in obstructions.get(name, [])}
    if rules == {None} or not rules:
        continue
    least = min(rule for rule in rules if rule is not None)
    own_gap = spacing(layer, max(least, layer.getWidth()), long_run)
    cover = RectIndex([box for box, rule_width, rule_spacing in obstructions.get(name, [])])
    wide = 0
    close = []
    for box, net, via in shapes.get(name, []):
        gap = spacing(layer, min(box[2] - box[0], box[3] - box[1]), long_run) - own_gap
        if gap <= 0:
            continue
        wide += 1
        reach = bloat(box, gap)
        if clip(reach, die) != reach or cover.uncovered(reach):
            close.append(box)
    verdict.judge(f"rule_width_{name}", not close,
                  f"obstructions stand for {least / 1000:.3f} um wires; {wide} wider layout shapes, {len(close)} "
                  "nearer a free area than their spacing" + (f", first at {close[0]}" if close else ""))

print("note  free reserved tracks: " + ", ".join(f"{name} {free} of {total}" for name, (free, total) in free_counts.items()))
verdict.finish()
