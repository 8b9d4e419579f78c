# =============================================================================
# mask_list_unnamed_layer.py : one box on a layer the kit leaves unnamed
# =============================================================================

# expect: ^FAIL  mask_list: no name for layer 63/0

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
top.shapes(layout.layer(63, 0)).insert(db.DBox(10.0, 10.0, 11.0, 11.0))

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
