# =============================================================================
# spare_picture.py : spare tiles and groups drawn over a layout
# =============================================================================

# Run as: klayout -z -nc -rx -r scripts/spare_picture.py -rd picture=grid|groups
#   -rd def_in=FILE -rd png_out=FILE [-rd plan=FILE]
# with QT_QPA_PLATFORM=offscreen. The hidden-view mode (-z) is needed for text,
# because -zz has no font database.
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_map import KIT, SPARE_NAME, TIE_NAME, MapError, read_def, read_lef, read_plan  # noqa: E402

LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")

MACRO_ROLES = [
    (r"u_qstate\.u_bank(\d)\.", "QB{}"),
    (r"u_stage\.u_sg(\d)\.",    "SG{}"),
    (r"u_parse\.u_ns\.",        "NS"),
    (r"u_ctx\.u_cx(\d)\.",      "CX{}"),
]

CELL_COLOUR = "#cfd3d8"
MACRO_COLOUR = "#4a5260"
TEXT_COLOUR = "#222222"
GRID_COLOUR = "#7a7a7a"
GROUP_COLOUR = "#1f5fbf"
FULL_COLOUR = "#d62728"
HOT_COLOUR = "#ff9f1c"
REGION_COLOUR = "#1b7837"
SPARE_COLOUR = "#e0218a"


def fail(message):
    print(f"FAIL spare_picture: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

picture = globals().get("picture")
def_path = globals().get("def_in")
png_path = globals().get("png_out")
plan_path = globals().get("plan")
if picture not in ("grid", "groups") or not def_path or not png_path:
    fail("picture (grid or groups), def_in and png_out must be given with -rd")
if picture == "grid" and not plan_path:
    fail("the grid picture needs the plan, -rd plan=FILE")

try:
    masters = read_lef([os.path.join(KIT, name) for name in LEFS])
    layout = read_def(def_path, with_nets=False)
    tiles, hot = read_plan(plan_path) if picture == "grid" else ([], [])
except (MapError, OSError, ValueError, IndexError) as error:
    fail(str(error))

cells = []
macros = []
for name, (master, status, x, y, orient) in layout.components.items():
    if status not in ("PLACED", "FIXED") or master.startswith(PHYSICAL_PREFIXES):
        continue
    if master not in masters:
        fail(f"no kit view of {master}")
    width, height = masters[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    entry = (name, x / layout.units, y / layout.units, width, height)
    (macros if master.startswith("fakeram") else cells).append(entry)
if not cells or len(macros) != 9:
    fail(f"{def_path} gave {len(cells)} cells and {len(macros)} macros")

die = layout.die
die_width, die_height = die[2] - die[0], die[3] - die[1]

# -----------------------------------------------------------------------------
# Canvas
# -----------------------------------------------------------------------------

# The canvas leaves room for four legend rows and is cut below the last.
if picture == "grid":
    image_width, left, right, top = 900, 30, 16, 56
else:
    image_width, left, right, top = 600, 14, 14, 36
scale = (image_width - left - right) / die_width
bottom_of_die = top + die_height * scale
image_height = int(bottom_of_die + 100)


def to_image(x, y):
    return left + (x - die[0]) * scale, top + (die[3] - y) * scale


def image_box(x0, y0, x1, y1):
    px, py = to_image(x0, y1)
    return pya.QRectF(px, py, (x1 - x0) * scale, (y1 - y0) * scale)


def colour(name, alpha=255):
    value = pya.QColor(name)
    value.setAlpha(alpha)
    return value


def font(size, bold=False):
    face = pya.QFont("DejaVu Sans")
    face.setPixelSize(size)
    face.setBold(bold)
    return face


def pen(name, width, style=None):
    line = pya.QPen(colour(name))
    line.setWidthF(width)
    if style is not None:
        line.setStyle(style)
    return line


def text_width(face, text):
    return pya.QFontMetricsF(face).horizontalAdvance(text)


CENTRED = int(pya.Qt.AlignCenter)
image = pya.QImage(image_width, image_height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)


def no_pen():
    painter.setPen(pya.QPen(pya.Qt.NoPen))


# Title
if picture == "grid":
    title = f"{layout.design} release 1.2 with the spare tiles of {tiles[0].box[2] - tiles[0].box[0]:.0f} um"
else:
    title = f"{layout.design} release 1.3 with its spare groups"
painter.setFont(font(16 if picture == "grid" else 14, True))
painter.setPen(pya.QPen(colour(TEXT_COLOUR)))
painter.drawText(pya.QPointF(left, 24 if picture == "grid" else 22), title)

# Die
painter.setPen(pen("#444444", 1.0))
painter.setBrush(pya.QBrush(colour("#f7f7f7")))
painter.drawRect(image_box(*die))

# Cells, without antialiasing, so that abutting cells meet without seams
painter.setRenderHint(pya.QPainter.Antialiasing, False)
no_pen()
painter.setBrush(pya.QBrush(colour(CELL_COLOUR)))
for name, x, y, width, height in cells:
    painter.drawRect(image_box(x, y, x + width, y + height))
painter.setRenderHint(pya.QPainter.Antialiasing, True)


def inside_macro(x, y):
    return any(mx <= x <= mx + width and my <= y <= my + height for _, mx, my, width, height in macros)


# Hot gcells. Those under a macro are left out, because no cell can stand
# there and the macros' blockages fill them anyway.
legend = []
if picture == "grid":
    hot = [box for box in hot if not inside_macro((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)]
    full = [box for box in hot if box[4] >= 1.0]
    no_pen()
    for boxes, name in ((full, FULL_COLOUR), ([box for box in hot if box[4] < 1.0], HOT_COLOUR)):
        painter.setBrush(pya.QBrush(colour(name, 220)))
        for x0, y0, x1, y1, usage in boxes:
            painter.drawRect(image_box(x0, y0, x1, y1))

# Macros. On the grid their names sit on the tile edge nearest their middle,
# clear of the group names at the tile centres, and are drawn last.
macro_labels = []
for name, x, y, width, height in macros:
    role = next((label.format(*match.groups()) for pattern, label in MACRO_ROLES
                 for match in [re.match(pattern, name)] if match), None)
    if role is None:
        fail(f"no role for macro {name}")
    box = image_box(x, y, x + width, y + height)
    painter.setPen(pen("#11161d", 1.0))
    painter.setBrush(pya.QBrush(colour(MACRO_COLOUR)))
    painter.drawRect(box)
    middle = y + height / 2
    if picture == "grid":
        edges = sorted({edge for tile in tiles for edge in tile.box[1::2]}, key=lambda edge: abs(edge - middle))
        middle = edges[0]
    _, text_y = to_image(x, middle)
    macro_labels.append((pya.QRectF(box.left, text_y - 10, box.width, 20), role))

# -----------------------------------------------------------------------------
# Grid picture
# -----------------------------------------------------------------------------

if picture == "grid":
    # Tiles, with their column and row numbers outside the die
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.setPen(pen(GRID_COLOUR, 0.8))
    for tile in tiles:
        painter.drawRect(image_box(*tile.box))
    painter.setFont(font(11))
    painter.setPen(pya.QPen(colour(GRID_COLOUR)))
    for tile in tiles:
        x0, y0, x1, y1 = tile.box
        if tile.row == 0:
            px, _ = to_image((x0 + x1) / 2, y0)
            painter.drawText(pya.QRectF(px - 15, top - 16, 30, 14), CENTRED, str(tile.column))
        if tile.column == 0:
            _, py = to_image(x0, (y0 + y1) / 2)
            painter.drawText(pya.QRectF(left - 22, py - 7, 18, 14), CENTRED, str(tile.row))

    groups = [tile for tile in tiles if tile.group != "-"]
    painter.setFont(font(12, True))
    for tile in groups:
        x0, y0, x1, y1 = tile.box
        box = image_box(x0 + 0.6, y0 + 0.6, x1 - 0.6, y1 - 0.6)
        painter.setPen(pen(GROUP_COLOUR, 2.0))
        painter.setBrush(pya.QBrush(colour(GROUP_COLOUR, 45)))
        painter.drawRect(box)
        middle = box.center()
        label = pya.QRectF(middle.x - 17, middle.y - 9, 34, 18)
        no_pen()
        painter.setBrush(pya.QBrush(colour("#ffffff", 215)))
        painter.drawRect(label)
        painter.setPen(pya.QPen(colour(GROUP_COLOUR)))
        painter.drawText(label, CENTRED, tile.group)

    # Placement regions, named beside their upper right corner
    painter.setFont(font(12, True))
    for region, boxes in sorted(layout.regions.items()):
        painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        painter.setPen(pen(REGION_COLOUR, 2.4, pya.Qt.DashLine))
        for x0, y0, x1, y1 in boxes:
            painter.drawRect(image_box(x0, y0, x1, y1))
        x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
        px, py = to_image(x1, y1)
        label = pya.QRectF(px + 3, py, text_width(font(12, True), region) + 8, 16)
        no_pen()
        painter.setBrush(pya.QBrush(colour("#ffffff", 215)))
        painter.drawRect(label)
        painter.setPen(pya.QPen(colour(REGION_COLOUR)))
        painter.drawText(label, CENTRED, region)

    legend = [
        ("box", GROUP_COLOUR, f"tile with a spare group ({len(groups)} of {len(tiles)})"),
        ("line", REGION_COLOUR, "placement region"),
        ("fill", FULL_COLOUR, f"gcell at full usage ({len(full)})"),
        ("fill", HOT_COLOUR, f"gcell at 90% to 99% ({len(hot) - len(full)})"),
        ("fill", CELL_COLOUR, "placed cells"),
        ("fill", MACRO_COLOUR, "macros, which hide their own gcells"),
    ]
    print(f"spare_picture: {len(tiles)} tiles, {len(groups)} with a group, {len(hot)} hot gcells outside macros, "
          f"{len(layout.regions)} regions")

# -----------------------------------------------------------------------------
# Group picture
# -----------------------------------------------------------------------------

else:
    members = {}
    for name, (master, status, x, y, orient) in layout.components.items():
        match = SPARE_NAME.match(name) or TIE_NAME.match(name)
        if match and status in ("PLACED", "FIXED"):
            width, height = masters[master][:2]
            x, y = x / layout.units, y / layout.units
            members.setdefault(match.group(1), []).append((x, y, x + width, y + height))
    if not members:
        fail(f"{def_path} has no placed spare cells")

    # A group is marked by a box at least 3 um wide around its cells.
    margin = 1.0
    least = 3.0
    painter.setFont(font(9, True))
    for group, boxes in sorted(members.items()):
        x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
        grow_x = max(margin, (least - (x1 - x0)) / 2)
        grow_y = max(margin, (least - (y1 - y0)) / 2)
        box = image_box(x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y)
        painter.setPen(pen(SPARE_COLOUR, 1.6))
        painter.setBrush(pya.QBrush(colour(SPARE_COLOUR, 90)))
        painter.drawRect(box)
        painter.setPen(pya.QPen(colour(SPARE_COLOUR)))
        painter.drawText(pya.QRectF(box.left - 10, box.bottom, box.width + 20, 11), CENTRED, group[1:])

    cell_count = sum(len(boxes) for boxes in members.values())
    legend = [
        ("box", SPARE_COLOUR, f"spare group with its number ({len(members)} groups, {cell_count} cells)"),
        ("fill", CELL_COLOUR, "cells"),
        ("fill", MACRO_COLOUR, "macros"),
    ]
    print(f"spare_picture: {len(members)} spare groups, {cell_count} cells")

# Macro names
label_font = font(14 if picture == "grid" else 11, True)
painter.setFont(label_font)
for box, role in macro_labels:
    width = text_width(label_font, role) + 8
    chip = pya.QRectF(box.center().x - width / 2, box.top + 1, width, box.height - 2)
    no_pen()
    painter.setBrush(pya.QBrush(colour(MACRO_COLOUR)))
    painter.drawRect(chip)
    painter.setPen(pya.QPen(colour("#ffffff")))
    painter.drawText(box, CENTRED, role)

# -----------------------------------------------------------------------------
# Legend
# -----------------------------------------------------------------------------

legend_font = font(12)
painter.setFont(legend_font)
swatch = 12.0
x, y = float(left), bottom_of_die + 12
for kind, name, text in legend:
    width = swatch + 6 + text_width(legend_font, text) + 20
    if x + width > image_width - right:
        x, y = float(left), y + 20
    if kind == "box":
        painter.setPen(pen(name, 1.6))
        painter.setBrush(pya.QBrush(colour(name, 60)))
        painter.drawRect(pya.QRectF(x + 1, y + 1, swatch - 2, swatch - 2))
    elif kind == "line":
        painter.setPen(pen(name, 2.0, pya.Qt.DashLine))
        painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        painter.drawRect(pya.QRectF(x + 1, y + 1, swatch - 2, swatch - 2))
    else:
        no_pen()
        painter.setBrush(pya.QBrush(colour(name)))
        painter.drawRect(pya.QRectF(x, y, swatch, swatch))
    painter.setPen(pya.QPen(colour(TEXT_COLOUR)))
    painter.drawText(pya.QPointF(x + swatch + 6, y + swatch - 1), text)
    x += width

painter.end()
image_height = int(y + swatch + 10)
image = image.copy(0, 0, image_width, image_height)
image.setText("Software", "scripts/spare_picture.py")
image.setText("Source", os.path.basename(def_path))
if not image.save(png_path, "PNG"):
    fail(f"could not write {png_path}")
print(f"spare_picture: wrote {png_path}, {image_width} x {image_height} px")
