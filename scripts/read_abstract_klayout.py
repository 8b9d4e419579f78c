# =============================================================================
# read_abstract_klayout.py : the abstract LEF as KLayout reads it
# =============================================================================

# Run as: klayout -zz -r scripts/read_abstract_klayout.py -rd lef_file=LEF
# Every RECT of the file must come back as a shape on its layer, pins and
# obstructions apart, and the outline must match SIZE.

import os
import re
import sys

import pya

kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
tech_lef = os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")
failed = 0


def judge(item, ok, detail):
    global failed
    print(f"{'pass' if ok else 'FAIL':5s} {item:22s} {detail}")
    if not ok:
        failed += 1


def stop(message):
    print(f"FAIL  read_abstract_klayout: {message}")
    sys.exit(1)


for path in (lef_file, tech_lef):
    if not os.path.isfile(path):
        stop(f"cannot read {path}")

# -----------------------------------------------------------------------------
# Rectangles written
# -----------------------------------------------------------------------------

written = {}
size = None
section = None
layer = None
with open(lef_file) as handle:
    for line in handle:
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PORT":
            section = "PIN"
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            key = f"{layer}.{section}"
            written[key] = written.get(key, 0) + 1
if size is None or not written:
    stop(f"{lef_file} gives no SIZE or no RECT")

# -----------------------------------------------------------------------------
# Rectangles read
# -----------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.produce_obstructions = True
config.produce_pins = True
config.produce_lef_pins = True
config.lef_files = [tech_lef]
layout = pya.Layout()
try:
    layout.read(lef_file, options)
except RuntimeError as error:
    stop(f"KLayout cannot read {lef_file}: {error}")
cells = [cell for cell in layout.each_cell()]
judge("klayout_macro", len(cells) == 1, f"cells read: {[cell.name for cell in cells]}")
if len(cells) != 1:
    sys.exit(1)
cell = cells[0]

read = {}
outline = None
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    count = cell.shapes(index).size()
    if name == "OUTLINE":
        outline = cell.bbox_per_layer(index)
    elif re.match(r"^\w+\.(PIN|OBS)$", name) and count:
        read[name] = count

judge("klayout_outline", outline is not None and
      (round(outline.width() * layout.dbu, 4), round(outline.height() * layout.dbu, 4)) == size,
      f"outline {outline.width() * layout.dbu if outline else '?'} x {outline.height() * layout.dbu if outline else '?'} um, "
      f"SIZE {size[0]} x {size[1]} um")
differ = sorted(key for key in set(read) | set(written) if read.get(key) != written.get(key))
judge("klayout_shapes", not differ,
      f"{sum(read.values())} shapes read on {len(read)} layers, {sum(written.values())} RECTs written"
      + (f"; differ on {[(key, written.get(key), read.get(key)) for key in differ[:4]]}" if differ else ""))

print(f"read_abstract_klayout: {failed} checks failed")
sys.exit(1 if failed else 0)
