# =============================================================================
# write_abstract.py : abstract LEF of the routed block for the chip
# =============================================================================

# Run as: openroad -python -exit scripts/write_abstract.py DEF LEF

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from block_shapes import (layout_shapes, masters_with_shapes, reserved_centres, reserved_layers, signal_pins,
                          spacing, supply_straps)
from layout_db import Verdict, arguments, load
from rect_region import bloat, clip, difference, overlaps, stripes, union

verdict = Verdict("write_abstract")
words, case = arguments(verdict, "write_abstract.py DEF LEF")
if len(words) != 2 or case is not None:
    verdict.stop("usage: write_abstract.py DEF LEF")
def_path, lef_path = words
db, block = load(def_path, verdict)
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
if dbu != tech.getDbUnitsPerMicron():
    verdict.stop(f"the DEF has {dbu} units a micron and the technology {tech.getDbUnitsPerMicron()}")

die_box = block.getDieArea()
if die_box.xMin() != 0 or die_box.yMin() != 0:
    verdict.stop("the die does not start at the origin")
die = (0, 0, die_box.xMax(), die_box.yMax())
del die_box
width, height = die[2], die[3]

lower_metals = ("M1", "M2", "M3", "M4", "M5")
lower_cuts = ("V1", "V2", "V3", "V4", "V5")
upper_cuts = ("V6", "V7", "V8")
upper_metals = ("M8", "M9")
for name in lower_metals + lower_cuts + reserved_layers + upper_cuts + upper_metals:
    if tech.findLayer(name) is None:
        verdict.stop(f"the technology has no layer {name}")

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# Cell shapes are left out. The kit's cells and the SRAM draw nothing above
# M4, and M1 to M5 are obstructed but for the windows at the die's edge.
drawing = masters_with_shapes(block, reserved_layers + upper_cuts + upper_metals)
if drawing:
    verdict.stop(f"cells draw on M6 or above, which the abstract does not take: {drawing[:5]}")

pins = signal_pins(block)
straps = supply_straps(block, "M9")
if not pins:
    verdict.stop("the layout has no signal ports")
for name, (use, rects) in straps.items():
    if not rects:
        verdict.stop(f"supply {name} has no M9 straps")
if sorted(use for use, rects in straps.values()) != ["GROUND", "POWER"]:
    verdict.stop(f"expected one power and one ground net, found {sorted(straps)}")
shapes = layout_shapes(block, reserved_layers + upper_cuts + upper_metals)

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------

# M1 to M7 obstructions stand for wires of the layer's least width, so that
# a wire of that width may pass them at the least spacing. check_abstract.py
# shows that no wider shape of the block comes closer to a free area than
# its own spacing allows.
obstructions = {}
rule_width = {}
long_run = max(width, height)

for name in lower_metals:
    layer = tech.findLayer(name)
    rule_width[name] = layer.getWidth()
    margin = spacing(layer, layer.getWidth(), long_run)
    windows = []
    for pin_name, (direction, use, pin_shapes) in pins.items():
        for pin_layer, rect in pin_shapes:
            if pin_layer == name:
                windows.append(clip(bloat(rect, margin), die))
    obstructions[name] = difference([die], [window for window in windows if window])

for name in lower_cuts:
    obstructions[name] = [die]

# A wire of the least width on a reserved track, at the least spacing on
# both sides, reaches the edges of the wires on the neighbouring tracks.
for name in reserved_layers:
    layer = tech.findLayer(name)
    centres = reserved_centres(block, layer)
    if not centres:
        verdict.stop(f"no reserved tracks on {name}")
    rule_width[name] = layer.getWidth()
    half = layer.getWidth() // 2 + spacing(layer, layer.getWidth(), long_run)
    free = stripes(centres, half, width if layer.getDirection() == "HORIZONTAL" else height,
                   layer.getDirection() == "HORIZONTAL")
    inside = [rect for rect, net, via in shapes[name] if any(overlaps(rect, stripe) for stripe in free)]
    if inside:
        print(f"note  {len(inside)} shapes on {name} lie in reserved stripes and are obstructed")
    obstructions[name] = union(difference([die], free) + inside)

# V6 to V8 are obstructed by the outline of each via's cuts.
for name in upper_cuts:
    outlines = {}
    for rect, net, via in shapes[name]:
        key = via or rect
        box = outlines.get(key, rect)
        outlines[key] = (min(box[0], rect[0]), min(box[1], rect[1]), max(box[2], rect[2]), max(box[3], rect[3]))
    obstructions[name] = union(list(outlines.values()))

pin_rects = {name: [] for name in upper_metals}
for use, rects in straps.values():
    pin_rects["M9"].extend(rects)
for name in upper_metals:
    obstructions[name] = difference([rect for rect, net, via in shapes[name]], pin_rects[name])

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def number(value):
    whole, part = divmod(value, dbu)
    text = f"{whole}.{part * 1000 // dbu:03d}" if dbu <= 1000 else f"{value / dbu:.4f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def rect_line(rect, indent="        "):
    return f"{indent}RECT {number(rect[0])} {number(rect[1])} {number(rect[2])} {number(rect[3])} ;"


design = block.getName()
lines = [
    "# Abstract of the routed block, written by scripts/write_abstract.py. Do not edit.",
    "# M1 to M5 are obstructed but for a spacing window at each pin, M6 and M7",
    "# everywhere but the reserved tracks (k mod 4 = 3 from the origin), M8 and",
    "# the cuts above M5 where the block draws them. Only R0 keeps the reserved",
    "# tracks and the pins on the chip's tracks, so the block has no symmetry.",
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "UNITS",
    f"  DATABASE MICRONS {dbu} ;",
    "END UNITS",
    "",
    f"MACRO {design}",
    "  CLASS BLOCK ;",
    f"  FOREIGN {design} 0 0 ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {number(width)} BY {number(height)} ;",
]

for name in sorted(pins):
    direction, use, pin_shapes = pins[name]
    lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
    for layer in sorted({layer for layer, rect in pin_shapes}):
        lines.append(f"      LAYER {layer} ;")
        lines += [rect_line(rect) for pin_layer, rect in sorted(pin_shapes, key=lambda shape: shape[1])
                  if pin_layer == layer]
    lines += ["    END", f"  END {name}"]

for name in sorted(straps):
    use, rects = straps[name]
    lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;"]
    lines += [rect_line(rect) for rect in rects]
    lines += ["    END", f"  END {name}"]

lines.append("  OBS")
order = [layer.getName() for layer in tech.getLayers()]
for name in sorted(obstructions, key=order.index):
    if not obstructions[name]:
        continue
    rule = f" DESIGNRULEWIDTH {number(rule_width[name])}" if name in rule_width else ""
    lines.append(f"    LAYER {name}{rule} ;")
    lines += [rect_line(rect, "      ") for rect in obstructions[name]]
lines += ["  END", f"END {design}", "", "END LIBRARY", ""]

with open(lef_path, "w") as handle:
    handle.write("\n".join(lines))

counts = ", ".join(f"{name} {len(obstructions[name])}" for name in sorted(obstructions, key=order.index))
print(f"write_abstract: {lef_path} written, {len(pins)} signal pins, "
      f"{sum(len(rects) for use, rects in straps.values())} supply straps, obstruction rectangles {counts}")
