# =============================================================================
# mask_list_label_and_polygon.py : doubled M1 pin label and one wider M1 shape
# =============================================================================

# expect: ^FAIL  mask_list: 1 layers outside the allowed set differ \(M1\)(,|$)
# not allowed: M1

import re
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
pin = layout.layer(19, 251)
metal = layout.layer(19, 0)

# First logic cell with an M1 pin label
chosen = None
for instance in top.each_inst():
    name = instance.cell.name
    if instance.is_regular_array() or not re.search(r"_ASAP7_75t_(L|R|SL)$", name):
        continue
    if name.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    labels = list(instance.cell.shapes(pin).each(db.Shapes.STexts))
    shapes = list(instance.cell.shapes(metal).each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths))
    if labels and shapes:
        chosen = instance
        break
if chosen is None:
    sys.exit(f"mask_list_label_and_polygon: no logic cell with M1 shapes and pin labels in {source}")

# Label doubled in place
label = labels[0].text.transformed(chosen.cplx_trans)
top.shapes(pin).insert(label)

# One M1 shape of the same cell drawn 10 nm wider all round
grown = shapes[0].polygon.transformed(chosen.cplx_trans).sized(round(0.010 / layout.dbu))
top.shapes(metal).insert(grown)
print(f"mask_list_label_and_polygon: second label {label} and M1 shape {grown} of {chosen.cell.name} in {top.name}")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
