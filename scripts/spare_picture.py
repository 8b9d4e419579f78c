# =============================================================================
# spare_picture.py : spare tiles, groups and used cells over a layout
# =============================================================================

# Run as: klayout -z -nc -rx -r scripts/spare_picture.py -rd picture=grid|groups|used
#   -rd def_in=FILE -rd png_out=FILE [-rd plan=FILE] [-rd used=FILE -rd nets=FILE]
# with QT_QPA_PLATFORM=offscreen. The hidden-view mode (-z) is needed for text,
# because -zz has no font database.
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_map import KIT, SPARE_NAME, TIE_NAME, MapError, read_def, read_lef, read_plan, unescape  # noqa: E402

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
USED_COLOUR = "#ffd400"
USED_EDGE = "#111111"
LAYER_COLOURS = [("M2", "#2ca02c"), ("M3", "#9467bd"), ("M4", "#1f77b4"), ("M5", "#d62728")]


def fail(message):
    print(f"FAIL spare_picture: {message}")
    sys.exit(1)


def read_names(path):
    names = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                names.append(unescape(words[0]))
    if not names:
        raise MapError(f"{path} names nothing")
    return names


def read_wires(path, names, units):
    """Wire segments of the named nets, as {net: [(layer, x0, y0, x1, y1)]} in um."""
    wanted = set(names)
    entries = {}
    section = False
    net = None
    with open(path) as handle:
        for line in handle:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words and words[0] == "-":
                net = unescape(words[1])
                if net in wanted:
                    entries[net] = []
                else:
                    net = None
            if net is not None:
                entries[net].extend(words)
                if words and words[-1] == ";":
                    net = None
    missing = sorted(wanted - set(entries))
    if missing:
        raise MapError(f"{path} has no net {', '.join(missing[:5])}")

    wires = {}
    for net, words in entries.items():
        segments = []
        layer = point = None
        after_via = False
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < len(words):
                layer, point, after_via = words[index + 1], None, False
                index += 2
            elif layer is None or word == "+":
                layer = None
                index += 1
            elif word in ("(", "RECT"):
                start = index + 1 if word == "(" else index + 2
                close = words.index(")", start)
                values = words[start:close]
                if word == "(":
                    if after_via or len(values) not in (2, 3):
                        near = " ".join(words[index:close + 1])
                        raise MapError(f"{path}: wiring of net {net} not understood near {near}")
                    x = point[0] if values[0] == "*" else int(values[0]) / units
                    y = point[1] if values[1] == "*" else int(values[1]) / units
                    if point is not None:
                        segments.append((layer, point[0], point[1], x, y))
                    point = (x, y)
                index = close + 1
            elif word == "MASK":
                index += 2
            elif word == ";":
                break
            else:
                after_via = True
                index += 1
        if not segments:
            raise MapError(f"{path}: net {net} has no wire segments")
        wires[net] = segments
    return wires


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

picture = globals().get("picture")
def_path = globals().get("def_in")
png_path = globals().get("png_out")
plan_path = globals().get("plan")
used_path = globals().get("used")
nets_path = globals().get("nets")
if picture not in ("grid", "groups", "used") or not def_path or not png_path:
    fail("picture (grid, groups or used), def_in and png_out must be given with -rd")
if picture == "grid" and not plan_path:
    fail("the grid picture needs the plan, -rd plan=FILE")
if picture == "used" and not (used_path and nets_path):
    fail("the used picture needs the used list and the patch nets, -rd used=FILE -rd nets=FILE")

try:
    masters = read_lef([os.path.join(KIT, name) for name in LEFS])
    layout = read_def(def_path, with_nets=False)
    tiles, hot = read_plan(plan_path) if picture == "grid" else ([], [])
    used = read_names(used_path) if picture == "used" else []
    wires = read_wires(def_path, read_names(nets_path), layout.units) if picture == "used" else {}
except (MapError, OSError, ValueError, IndexError) as error:
    fail(str(error))

for name in used:
    spare = SPARE_NAME.match(name)
    if not spare or layout.components.get(name, (None, None))[1] not in ("PLACED", "FIXED"):
        fail(f"{used_path} names {name}, which is no placed spare cell of {def_path}")
if len(set(used)) != len(used):
    fail(f"{used_path} names a cell twice")
used_groups = sorted({SPARE_NAME.match(name).group(1) for name in used})

layers = {layer for layer, _ in LAYER_COLOURS}
for net, segments in sorted(wires.items()):
    strays = sorted({segment[0] for segment in segments} - layers)
    if strays:
        fail(f"net {net} has wires on {', '.join(strays)}, outside M2 to M5")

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
elif picture == "used":
    image_width, left, right, top = 900, 16, 16, 40
else:
    image_width, left, right, top = 600, 14, 14, 36
scale = (image_width - left - right) / die_width
bottom_of_die = top + die_height * scale
image_height = int(bottom_of_die + 100)

# The used groups are shown again in panels below the die, at a scale that
# separates their cells and wires.
PANEL_GAP = 16
PANEL_WIDTH = (image_width - left - right - PANEL_GAP) / 2
PANEL_HEIGHT = 300
PANEL_SPAN = 7.0
PANEL_TITLE = 30
if picture == "used":
    panel_rows = (len(used_groups) + 1) // 2
    bottom_of_die += panel_rows * (PANEL_TITLE + PANEL_HEIGHT + 8)
    image_height = int(bottom_of_die + 100)


def to_image(x, y):
    return left + (x - die[0]) * scale, top + (die[3] - y) * scale


def image_box(x0, y0, x1, y1):
    px, py = to_image(x0, y1)
    return pya.QRectF(px, py, (x1 - x0) * scale, (y1 - y0) * scale)


class Frame:
    """A window of the layout in um, drawn into a box of the image."""

    def __init__(self, window, left, top, scale):
        self.window, self.left, self.top, self.scale = window, left, top, scale

    def point(self, x, y):
        return pya.QPointF(self.left + (x - self.window[0]) * self.scale, self.top + (self.window[3] - y) * self.scale)

    def box(self, x0, y0, x1, y1):
        corner = self.point(x0, y1)
        return pya.QRectF(corner.x, corner.y, (x1 - x0) * self.scale, (y1 - y0) * self.scale)

    def outline(self):
        return self.box(*self.window)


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
elif picture == "used":
    title = f"{layout.design} release 1.4 with its used spare cells and the wires of its {len(wires)} patch nets"
else:
    title = f"{layout.design} release 1.3 with its spare groups"
painter.setFont(font(16 if picture in ("grid", "used") else 14, True))
painter.setPen(pya.QPen(colour(TEXT_COLOUR)))
painter.drawText(pya.QPointF(left, 24 if picture in ("grid", "used") else 22), title)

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
        if group in used_groups:
            continue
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
label_font = font(14 if picture in ("grid", "used") else 11, True)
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
# Used cells and patch wires
# -----------------------------------------------------------------------------

def draw_wires(frame, width):
    for layer, name in LAYER_COLOURS:
        line = pen(name, width)
        line.setCapStyle(pya.Qt.SquareCap)
        painter.setPen(line)
        for segments in wires.values():
            for wire_layer, x0, y0, x1, y1 in segments:
                if wire_layer == layer:
                    painter.drawLine(frame.point(x0, y0), frame.point(x1, y1))


def draw_chip(box, text, face, fill, edge=None):
    painter.setPen(pen(edge, 1.0) if edge else pya.QPen(pya.Qt.NoPen))
    painter.setBrush(pya.QBrush(fill))
    painter.drawRect(box)
    painter.setFont(face)
    painter.setPen(pya.QPen(colour(TEXT_COLOUR)))
    painter.drawText(box, CENTRED, text)


def spread(wanted, gap, lowest, highest):
    """Label rows near the wanted ones, at least gap apart, between lowest and highest."""
    rows = []
    for value in wanted:
        rows.append(max(value, rows[-1] + gap) if rows else max(value, lowest))
    shift = max(0.0, rows[-1] - highest) if rows else 0.0
    rows = [row - shift for row in rows]
    for index in range(len(rows) - 2, -1, -1):
        rows[index] = min(rows[index], rows[index + 1] - gap)
    return rows


if picture == "used":
    spare_boxes = {}
    for name, (master, status, x, y, orient) in layout.components.items():
        match = SPARE_NAME.match(name) or TIE_NAME.match(name)
        if match and status in ("PLACED", "FIXED"):
            width, height = masters[master][:2]
            spare_boxes[name] = (match.group(1), x / layout.units, y / layout.units,
                                 x / layout.units + width, y / layout.units + height)

    # Die view. A used cell is one pixel high at this scale, so it is drawn
    # at least 4 px square and over the wires to stay in sight.
    whole = Frame(die, left, top, scale)
    draw_wires(whole, 1.8)
    painter.setPen(pen(USED_EDGE, 0.8))
    painter.setBrush(pya.QBrush(colour(USED_COLOUR)))
    for name in used:
        box = whole.box(*spare_boxes[name][1:])
        width, height = max(box.width, 4.0), max(box.height, 4.0)
        middle = box.center()
        painter.drawRect(pya.QRectF(middle.x - width / 2, middle.y - height / 2, width, height))

    panel_height_um = PANEL_SPAN * PANEL_HEIGHT / PANEL_WIDTH
    windows = {}
    for group in used_groups:
        boxes = [box[1:] for box in spare_boxes.values() if box[0] == group]
        middle_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        middle_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        windows[group] = (middle_x - PANEL_SPAN / 2, middle_y - panel_height_um / 2,
                          middle_x + PANEL_SPAN / 2, middle_y + panel_height_um / 2)

    # Each used group is framed where its panel looks, and named below the frame.
    tag_font = font(12, True)
    for group, window in windows.items():
        frame = whole.box(*window)
        painter.setPen(pen(USED_EDGE, 1.4, pya.Qt.DashLine))
        painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        painter.drawRect(frame)
        width = text_width(tag_font, group) + 10
        draw_chip(pya.QRectF(frame.center().x - width / 2, frame.bottom + 3, width, 17), group, tag_font,
                  colour(USED_COLOUR), USED_EDGE)

    # Panels
    panel_top = top + die_height * scale + 12
    cell_font = font(11, True)
    for index, group in enumerate(used_groups):
        window = windows[group]
        panel_left = left + (index % 2) * (PANEL_WIDTH + PANEL_GAP)
        title_top = panel_top + (index // 2) * (PANEL_TITLE + PANEL_HEIGHT + 8)
        panel = Frame(window, panel_left, title_top + PANEL_TITLE, PANEL_WIDTH / PANEL_SPAN)
        group_cells = sorted(name for name, box in spare_boxes.items() if box[0] == group and SPARE_NAME.match(name))
        taken = [name for name in group_cells if name in used]

        painter.setFont(font(13, True))
        painter.setPen(pya.QPen(colour(TEXT_COLOUR)))
        painter.drawText(pya.QPointF(panel_left, title_top + 20),
                         f"group {group}, {len(taken)} of its {len(group_cells)} spare cells used")

        outline = panel.outline()
        painter.setPen(pen("#444444", 1.0))
        painter.setBrush(pya.QBrush(colour("#f7f7f7")))
        painter.drawRect(outline)
        painter.setClipRect(outline)

        def visible(x0, y0, x1, y1):
            return x1 > window[0] and x0 < window[2] and y1 > window[1] and y0 < window[3]

        painter.setPen(pen("#aab0b7", 0.6))
        painter.setBrush(pya.QBrush(colour(CELL_COLOUR)))
        for name, x, y, width, height in cells:
            if visible(x, y, x + width, y + height) and name not in spare_boxes:
                painter.drawRect(panel.box(x, y, x + width, y + height))
        painter.setBrush(pya.QBrush(colour(MACRO_COLOUR)))
        for name, x, y, width, height in macros:
            if visible(x, y, x + width, y + height):
                painter.drawRect(panel.box(x, y, x + width, y + height))
        painter.setPen(pen(SPARE_COLOUR, 1.0))
        painter.setBrush(pya.QBrush(colour(SPARE_COLOUR, 90)))
        for name, box in spare_boxes.items():
            if name not in used and visible(*box[1:]):
                painter.drawRect(panel.box(*box[1:]))
        painter.setPen(pen(USED_EDGE, 1.2))
        painter.setBrush(pya.QBrush(colour(USED_COLOUR)))
        for name in taken:
            painter.drawRect(panel.box(*spare_boxes[name][1:]))
        draw_wires(panel, 2.6)

        # Used cells are named in a column on the nearer side of the panel,
        # because most are narrower than their names.
        group_middle = (window[0] + window[2]) / 2
        for side in (-1, 1):
            names = [name for name in taken
                     if (spare_boxes[name][1] + spare_boxes[name][3] < 2 * group_middle) == (side < 0)]
            names.sort(key=lambda name: -spare_boxes[name][4])
            targets = [panel.point((spare_boxes[name][1] + spare_boxes[name][3]) / 2,
                                   (spare_boxes[name][2] + spare_boxes[name][4]) / 2) for name in names]
            rows = spread([target.y for target in targets], 19, outline.top + 12, outline.bottom - 12)
            for name, target, row in zip(names, targets, rows):
                text = SPARE_NAME.match(name).group(2)
                width = text_width(cell_font, text) + 10
                chip_left = outline.left + 8 if side < 0 else outline.right - 8 - width
                chip = pya.QRectF(chip_left, row - 8, width, 16)
                painter.setPen(pen(USED_EDGE, 1.0))
                painter.drawLine(pya.QPointF(chip.right if side < 0 else chip.left, row), target)
                draw_chip(chip, text, cell_font, colour("#ffffff", 235), USED_EDGE)

        # Scale bar of 1 um
        bar_left, bar_y = outline.right - 12 - panel.scale, outline.bottom - 12
        painter.setPen(pen(TEXT_COLOUR, 2.0))
        painter.drawLine(pya.QPointF(bar_left, bar_y), pya.QPointF(bar_left + panel.scale, bar_y))
        painter.setFont(font(11))
        painter.drawText(pya.QRectF(bar_left, bar_y - 17, panel.scale, 14), CENTRED, "1 um")
        painter.setClipping(False)

    lengths = {layer: sum(abs(x1 - x0) + abs(y1 - y0) for segments in wires.values()
                          for wire_layer, x0, y0, x1, y1 in segments if wire_layer == layer) for layer in layers}
    longest = max(wires, key=lambda net: sum(abs(s[3] - s[1]) + abs(s[4] - s[2]) for s in wires[net]))
    legend = [
        ("used", USED_COLOUR, f"used spare cell ({len(used)} in {', '.join(used_groups)})"),
        ("box", SPARE_COLOUR, f"spare group with its number ({len(members)} groups)"),
        ("frame", USED_EDGE, "area shown in a panel below"),
        ("fill", CELL_COLOUR, "cells"),
        ("fill", MACRO_COLOUR, "macros"),
    ] + [("wire", name, f"{layer} wire") for layer, name in LAYER_COLOURS]
    print(f"spare_picture: {len(used)} used cells in {len(used_groups)} groups, {len(wires)} nets, "
          f"{sum(len(segments) for segments in wires.values())} segments, "
          + ", ".join(f"{layer} {lengths[layer]:.1f} um" for layer, _ in LAYER_COLOURS) + f", longest {longest}")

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
    elif kind in ("line", "frame"):
        painter.setPen(pen(name, 2.0 if kind == "line" else 1.4, pya.Qt.DashLine))
        painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        painter.drawRect(pya.QRectF(x + 1, y + 1, swatch - 2, swatch - 2))
    elif kind == "used":
        painter.setPen(pen(USED_EDGE, 1.2))
        painter.setBrush(pya.QBrush(colour(name)))
        painter.drawRect(pya.QRectF(x + 1, y + 1, swatch - 2, swatch - 2))
    elif kind == "wire":
        line = pen(name, 3.0)
        line.setCapStyle(pya.Qt.FlatCap)
        painter.setPen(line)
        painter.drawLine(pya.QPointF(x, y + swatch / 2), pya.QPointF(x + swatch, y + swatch / 2))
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
