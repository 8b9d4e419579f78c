# =============================================================================
# mask_list_moved_cell.py : one logic cell moved by one site
# =============================================================================

# expect: ^FAIL  mask_list: .*outside the allowed set differ .*(Active|LISD|V0)

import re
import sys

import klayout.db as db

site_width = 0.054

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

# The first logic cell in the file is taken, so that every run moves the
# same one. Fillers, taps and decaps are passed over.
moved = None
for instance in top.each_inst():
    name = instance.cell.name
    if re.search(r"_ASAP7_75t_(L|R|SL)$", name) and not name.startswith(("FILLER", "TAPCELL", "DECAP")):
        moved = instance
        break
if moved is None:
    sys.exit(f"mask_list_moved_cell: no logic cell in {source}")
before = moved.dtrans.disp
moved.transform(db.DTrans(db.DVector(site_width, 0)))
print(f"mask_list_moved_cell: {moved.cell.name} moved from {before} to {moved.dtrans.disp}")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
