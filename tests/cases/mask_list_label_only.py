# =============================================================================
# mask_list_label_only.py : one M1 pin label doubled in place
# =============================================================================

# expect-pass: ^label-only +: M1 pin$
# not allowed: M1

import re
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
pin = layout.layer(19, 251)

# A second label in place is what the LVT and SLVT layouts of some kit cells
# carry. It is put in the top cell, over the first label of the first logic
# cell, to leave the library cell as it is.
label = None
for instance in top.each_inst():
    name = instance.cell.name
    if instance.is_regular_array() or not re.search(r"_ASAP7_75t_(L|R|SL)$", name):
        continue
    if name.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    for shape in instance.cell.shapes(pin).each(db.Shapes.STexts):
        label = shape.text.transformed(instance.cplx_trans)
        break
    if label is not None:
        break
if label is None:
    sys.exit(f"mask_list_label_only: no M1 pin label of a logic cell in {source}")
top.shapes(pin).insert(label)
print(f"mask_list_label_only: second label {label} of {name} in {top.name}")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
