# =============================================================================
# stream_gds.py : routed DEF to GDS with the kit's cell layouts
# =============================================================================

# Run as: klayout -zz -r flow/stream_gds.py -rd def_file=DEF -rd gds_file=GDS

import os
import sys

import pya

kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(kit, "lef", name) for name in
        ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
         "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]
cell_layouts = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("L", "R", "SL")]

# The kit ships no layout of the SRAM macro, so it stays an empty cell that
# the decks treat as a black box.
may_be_empty = ("fakeram_256x128",)


def stop(message):
    print(f"stream_gds: {message}")
    sys.exit(1)


for path in [def_file] + lefs + cell_layouts:
    if not os.path.isfile(path):
        stop(f"cannot read {path}")

# -----------------------------------------------------------------------------
# Routed layout
# -----------------------------------------------------------------------------

# LEF paths are given in full, since the technology file counts its own from
# the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    stop(f"the DEF gives {len(tops)} top cells")
top = tops[0]

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------

used = {layout.cell(index).name for index in top.called_cells()}
for path in cell_layouts:
    layout.read(path)

missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell is None or (cell.is_empty() and name not in may_be_empty):
        missing.append(name)
if missing:
    stop(f"{len(missing)} cells have no layout: {missing[:10]}")

# Cells of the libraries that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The file carries no write time, so that two builds of one layout are equal
# byte for byte and the release's checksum holds.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"stream_gds: {gds_file} written, top cell {top.name}, {len(used)} cell types")
