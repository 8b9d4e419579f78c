# =============================================================================
# layout_overview.py : units, macros and pin groups of the final layout
# =============================================================================

# Run as: klayout -z -nc -rx -r scripts/layout_overview.py -rd def_in=FILE -rd png_out=FILE
# with QT_QPA_PLATFORM=offscreen. Text needs the hidden-view mode (-z), because
# -zz has no font database and crashes in the first drawText.
import os
import re
import sys
from collections import Counter, defaultdict

import pya

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]

UNITS = [
    ("u_intake", "#1f77b4"),
    ("u_qstate", "#ff7f0e"),
    ("u_arb",    "#2ca02c"),
    ("u_fetch",  "#d62728"),
    ("u_stage",  "#9467bd"),
    ("u_parse",  "#8c564b"),
    ("u_split",  "#e377c2"),
    ("u_ctx",    "#17becf"),
    ("u_regs",   "#bcbd22"),
    ("u_apb",    "#393b79"),
]
TOP_LEVEL = ("top level", "#000000")
SLVT = ("SLVT cells", "#ff00ff", "_ASAP7_75t_SL")
RVT = ("RVT cells", "_ASAP7_75t_R")
CLOCK_TREE = ("clock tree", "#8c8c8c")

MACRO_ROLES = [
    (r"u_qstate\.u_bank(\d)\.", "QB{}"),
    (r"u_stage\.u_sg(\d)\.",    "SG{}"),
    (r"u_parse\.u_ns\.",        "NS"),
    (r"u_ctx\.u_cx(\d)\.",      "CX{}"),
]
MACRO_LEGEND = "QB0-QB3 queue state banks,  SG0, SG1 staging,  NS namespace table,  CX0, CX1 context"

PIN_GROUPS = [
    ("db_",       "doorbell",    "interface"),
    ("axi_",      "AXI4 read",   "interface"),
    ("sr_",       "sub-request", "interface"),
    ("tr_",       "tag return",  "interface"),
    ("ctx_",      "context",     "interface"),
    ("apb_clk",   None,          "clock"),
    ("apb_rst_n", None,          "clock"),
    ("apb_",      "APB",         "interface"),
    ("core_",     None,          "clock"),
    ("scan_",     None,          "scan"),
]
PIN_KINDS = {
    "interface": ("interface pins, with their number", "#b2182b"),
    "clock":     ("clock and reset pins",              "#2166ac"),
    "scan":      ("scan pins",                         "#1b7837"),
}

REPAIR_PREFIXES = ("hold", "rebuffer", "port_buffer", "load_slew", "macro_delay", "split", "wire")
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")


def fail(message):
    print(f"layout_overview: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Kit sizes
# -----------------------------------------------------------------------------

sizes = {}
for name in LEFS:
    path = os.path.join(KIT, name)
    if not os.path.isfile(path):
        fail(f"no kit view at {path}")
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
            master = None

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def_path = globals().get("def_in")
png_path = globals().get("png_out")
if not def_path or not png_path:
    fail("def_in and png_out must be given with -rd")
if not os.path.isfile(def_path):
    fail(f"no layout at {def_path}")

units_per_micron = 1000.0
die = None
cells = []
macros = []
pins = []
nets = defaultdict(list)
section = None
net_name = None
net_open = False
pin_name = pin_direction = pin_layer = None
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

with open(def_path) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "UNITS":
                units_per_micron = float(words[3])
            elif head == "DIEAREA":
                die = [int(words[i]) / units_per_micron for i in (2, 3, 6, 7)]
            elif head in ("COMPONENTS", "PINS", "NETS"):
                section = head
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if section == "COMPONENTS":
            if head != "-" or words[2].startswith(PHYSICAL_PREFIXES) or words[1].startswith(("PHY_", "TAP_")):
                continue
            at = words.index("(")
            x, y = int(words[at + 1]) / units_per_micron, int(words[at + 2]) / units_per_micron
            width, height = sizes.get(words[2], (None, None))
            if width is None:
                fail(f"no size for {words[2]}")
            if words[at + 4] in ("E", "W", "FE", "FW"):
                width, height = height, width
            entry = (words[1], words[2], x, y, width, height)
            (macros if words[2].startswith("fakeram") else cells).append(entry)

        elif section == "PINS":
            if head == "-":
                pin_name = words[1]
                pin_direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                pin_layer = None
                if "SPECIAL" in words:
                    pin_name = None
            if pin_name and "LAYER" in words and pin_layer is None:
                pin_layer = words[words.index("LAYER") + 1]
            if pin_name and ("PLACED" in words or "FIXED" in words):
                at = words.index("(")
                pins.append((pin_name, pin_direction, pin_layer,
                             int(words[at + 1]) / units_per_micron, int(words[at + 2]) / units_per_micron))
                pin_name = None

        elif section == "NETS":
            if head == "-":
                net_name = words[1]
                net_open = True
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if net_open:
                text = line.split("+")[0].split(";")[0]
                nets[net_name].extend(connection.findall(text))
                if "+" in line or ";" in line:
                    net_open = False

if die is None or not cells or len(macros) != 9 or not pins:
    fail(f"{def_path} gave {len(cells)} cells, {len(macros)} macros, {len(pins)} pins")
die_width, die_height = die[2] - die[0], die[3] - die[1]

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

unit_names = {unit for unit, _ in UNITS}
outputs = {}
inputs = defaultdict(list)
for net, members in nets.items():
    for instance, pin in members:
        if instance == "PIN":
            continue
        if pin in ("Y", "QN", "Q", "GCLK"):
            outputs[instance] = net
        else:
            inputs[instance].append(net)


def own_unit(name):
    first = name.split(".")[0]
    return first if first in unit_names else None


def is_repair(name):
    return name.startswith(REPAIR_PREFIXES)


# A repair buffer takes the unit that most of its loads belong to, through
# chains of buffers, and else the unit of its driver.
assigned = {}


def load_unit(name, depth=0):
    if name in assigned:
        return assigned[name]
    assigned[name] = None
    votes = Counter()
    if depth < 40:
        for instance, _ in nets.get(outputs.get(name), []):
            if instance == name or instance == "PIN":
                continue
            unit = own_unit(instance) or (load_unit(instance, depth + 1) if is_repair(instance) else None)
            if unit:
                votes[unit] += 1
        if not votes:
            for net in inputs.get(name, []):
                for instance, pin in nets[net]:
                    if instance != name and instance != "PIN" and pin in ("Y", "QN", "Q", "GCLK"):
                        unit = own_unit(instance)
                        if unit:
                            votes[unit] += 1
    assigned[name] = votes.most_common(1)[0][0] if votes else None
    return assigned[name]


def category(name):
    unit = own_unit(name)
    if unit:
        return unit
    if name.startswith("clkbuf"):
        return CLOCK_TREE[0]
    if is_repair(name):
        return load_unit(name) or TOP_LEVEL[0]
    return TOP_LEVEL[0]


colours = dict(UNITS + [TOP_LEVEL, CLOCK_TREE])
kinds = {name: category(name) for name, *_ in cells}
counts = Counter(kinds.values())
print("layout_overview: " + ", ".join(f"{key} {counts[key]}" for key in colours))

# -----------------------------------------------------------------------------
# Pin groups
# -----------------------------------------------------------------------------

def edge_of(x, y):
    distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(distances, key=distances.get)


def group_of(name):
    for prefix, label, kind in PIN_GROUPS:
        if name.startswith(prefix):
            return prefix, label, kind
    return name, None, "scan"


def bus_text(names):
    """Pin names in order along the edge, bits of one bus folded into base[high:low]."""
    buses = {}
    for name in names:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    parts = []
    for base, bits in buses.items():
        if bits == [None]:
            parts.append(base)
            continue
        bits.sort()
        if len(bits) == 1:
            parts.append(f"{base}[{bits[0]}]")
        elif bits == list(range(bits[0], bits[-1] + 1)):
            parts.append(f"{base}[{bits[-1]}:{bits[0]}]")
        else:
            parts.append(f"{base}[{','.join(map(str, bits))}]")
    return ", ".join(parts)


# An interface's pins closer than 3 um along an edge share a label. Single
# pins share one only when they are neighbours.
interface_gap = 3.0
neighbour_gap = 0.5
marks = []
by_group = defaultdict(list)
for name, direction, layer, x, y in pins:
    edge = edge_of(x, y)
    along = x if edge in ("south", "north") else y
    prefix, label, kind = group_of(name)
    marks.append((edge, along, kind))
    by_group[(edge, prefix if label else "single")].append((along, name, layer, label, kind))

clusters = []
for (edge, prefix), entries in by_group.items():
    entries.sort()
    current = None
    for along, name, layer, label, kind in entries:
        gap = interface_gap if label else neighbour_gap
        if current and along - current["high"] <= gap:
            current["high"] = along
            current["names"].append(name)
            current["layers"].add(layer)
        else:
            current = {"edge": edge, "label": label, "low": along, "high": along, "names": [name], "layers": {layer}}
            clusters.append(current)

for cluster in sorted(clusters, key=lambda item: (item["edge"], item["low"])):
    count = len(cluster["names"])
    cluster["text"] = f"{cluster['label']} ({count})" if cluster["label"] else bus_text(cluster["names"])
    print(f"layout_overview: pins {cluster['edge']:5s} {'/'.join(sorted(cluster['layers']))} "
          f"{cluster['low']:8.3f} to {cluster['high']:8.3f} um  {count:4d}  {cluster['text']}")

# -----------------------------------------------------------------------------
# Canvas
# -----------------------------------------------------------------------------

image_width = 1200
left, right, top = 50, 190, 96
scale = (image_width - left - right) / die_width
die_box = pya.QRectF(left, top, die_width * scale, die_height * scale)
bottom_of_die = top + die_height * scale
legend_top = bottom_of_die + 110
slvt_cells = [cell for cell in cells if cell[1].endswith(SLVT[2])]
rvt_cells = [cell for cell in cells if cell[1].endswith(RVT[1])]
image_height = int(legend_top + 92 + (22 if slvt_cells else 0) + (22 if rvt_cells else 0))


def to_image(x, y):
    return left + (x - die[0]) * scale, top + (die[3] - y) * scale


image = pya.QImage(image_width, image_height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)


def font(size, bold=False):
    face = pya.QFont("DejaVu Sans")
    face.setPixelSize(size)
    face.setBold(bold)
    return face


CENTRED = int(pya.Qt.AlignCenter)


def text_width(face, text):
    return pya.QFontMetricsF(face).horizontalAdvance(text)


def pen(colour, width):
    line = pya.QPen(colour)
    line.setWidthF(width)
    return line


def no_pen():
    painter.setPen(pya.QPen(pya.Qt.NoPen))


# Title
painter.setFont(font(17, True))
painter.setPen(pya.QPen(pya.QColor("#222222")))
painter.drawText(pya.QPointF(left, 26), f"cfu final layout, die {die_width:.2f} x {die_height:.2f} um")

# Die
painter.setPen(pen(pya.QColor("#444444"), 1.0))
painter.setBrush(pya.QBrush(pya.QColor("#f2f2f2")))
painter.drawRect(die_box)

# Standard cells, without antialiasing, so that abutting cells meet without seams
painter.setRenderHint(pya.QPainter.Antialiasing, False)
no_pen()
for key in colours:
    painter.setBrush(pya.QBrush(pya.QColor(colours[key])))
    for name, master, x, y, width, height in cells:
        if kinds[name] != key:
            continue
        px, py = to_image(x, y + height)
        painter.drawRect(pya.QRectF(px, py, width * scale, height * scale))

# SLVT cells over their unit's colour
painter.setBrush(pya.QBrush(pya.QColor(SLVT[1])))
for name, master, x, y, width, height in slvt_cells:
    px, py = to_image(x, y + height)
    painter.drawRect(pya.QRectF(px, py, width * scale, height * scale))

# RVT cells pale, over their unit's colour
painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255, 150)))
for name, master, x, y, width, height in rvt_cells:
    px, py = to_image(x, y + height)
    painter.drawRect(pya.QRectF(px, py, width * scale, height * scale))

# Macros
for name, master, x, y, width, height in macros:
    role = next((pattern_role.format(*match.groups()) for pattern, pattern_role in MACRO_ROLES
                 for match in [re.match(pattern, name)] if match), None)
    if role is None:
        fail(f"no role for macro {name}")
    px, py = to_image(x, y + height)
    box = pya.QRectF(px, py, width * scale, height * scale)
    painter.setPen(pen(pya.QColor("#11161d"), 1.0))
    painter.setBrush(pya.QBrush(pya.QColor("#2e3440")))
    painter.drawRect(box)
    painter.setFont(font(22, True))
    painter.setPen(pya.QPen(pya.QColor("#ffffff")))
    painter.drawText(box, CENTRED, role)

painter.setRenderHint(pya.QPainter.Antialiasing, True)

# -----------------------------------------------------------------------------
# Pin marks and labels
# -----------------------------------------------------------------------------

tick = 7.0
label_font = font(13)
label_height = 16.0
tier_step = 19.0
text_colour = pya.QColor("#222222")
outward = {"south": 1, "north": -1, "east": 1, "west": -1}


def edge_point(edge, along):
    """Image point on the die edge, and the along-edge image coordinate."""
    if edge in ("south", "north"):
        px, py = to_image(along, die[1] if edge == "south" else die[3])
        return px, py, px
    px, py = to_image(die[2] if edge == "east" else die[0], along)
    return px, py, py


def place_labels(items):
    """Labels beside their marks in tiers away from the edge. No two labels
    meet and no leader crosses a label; the search prefers inner tiers and
    labels centred on their marks."""
    horizontal = items[0]["edge"] in ("south", "north")
    options = []
    for cluster in sorted(items, key=lambda item: edge_point(item["edge"], item["low"])[2]):
        centre = (edge_point(cluster["edge"], cluster["low"])[2] + edge_point(cluster["edge"], cluster["high"])[2]) / 2
        size = text_width(label_font, cluster["text"]) if horizontal else label_height
        choices = []
        for tier in range(5):
            for shift, start in enumerate((centre - size / 2, centre - size + 3, centre - 3)):
                if horizontal:
                    start = max(4.0, min(start, image_width - 4.0 - size))
                choices.append((tier * 10 + shift, tier, start, size, centre))
        options.append((cluster, sorted(choices)))

    def clash(one, other):
        _, tier, start, size, centre = one
        _, other_tier, other_start, other_size, other_centre = other
        if tier == other_tier and start < other_start + other_size + 10 and start + size > other_start - 10:
            return True
        if other_tier < tier and other_start - 2 < centre < other_start + other_size + 2:
            return True
        return tier < other_tier and start - 2 < other_centre < start + size + 2

    best = [None, float("inf")]
    visits = [0]

    def search(index, chosen, cost):
        visits[0] += 1
        if cost >= best[1] or visits[0] > 200000:
            return
        if index == len(options):
            best[0], best[1] = list(chosen), cost
            return
        for choice in options[index][1]:
            if not any(clash(choice, other) for other in chosen):
                chosen.append(choice)
                search(index + 1, chosen, cost + choice[0])
                chosen.pop()

    search(0, [], 0)
    if best[0] is None:
        fail(f"no room for the pin labels of the {items[0]['edge']} edge")
    for (cluster, _), choice in zip(options, best[0]):
        cluster["place"] = choice[1:]


for edge in {cluster["edge"] for cluster in clusters}:
    place_labels([cluster for cluster in clusters if cluster["edge"] == edge])

pin_width = max(1.2, 0.8 * 0.144 * scale)
for kind in ("interface", "clock", "scan"):
    no_pen()
    painter.setBrush(pya.QBrush(pya.QColor(PIN_KINDS[kind][1])))
    for edge, along, mark_kind in marks:
        if mark_kind != kind:
            continue
        px, py, _ = edge_point(edge, along)
        if edge in ("south", "north"):
            painter.drawRect(pya.QRectF(px - pin_width / 2, py if outward[edge] > 0 else py - tick, pin_width, tick))
        else:
            painter.drawRect(pya.QRectF(px if outward[edge] > 0 else px - tick, py - pin_width / 2, tick, pin_width))

painter.setFont(label_font)
for cluster in clusters:
    edge = cluster["edge"]
    horizontal = edge in ("south", "north")
    direction = outward[edge]
    tier, start, size, centre = cluster["place"]
    px, py, _ = edge_point(edge, cluster["low"])
    base = (py if horizontal else px) + direction * (tick + 1)
    reach = base + direction * (10.0 + tier * tier_step)
    painter.setPen(pen(pya.QColor("#888888"), 0.8))
    if horizontal:
        middle = min(max(centre, start + 4), start + size - 4)
        painter.drawLine(pya.QPointF(centre, base), pya.QPointF(middle, reach))
        box = pya.QRectF(start, reach if direction > 0 else reach - label_height, size, label_height)
    else:
        width = text_width(label_font, cluster["text"])
        painter.drawLine(pya.QPointF(base, centre), pya.QPointF(reach, start + size / 2))
        box = pya.QRectF(reach + direction * 3 if direction > 0 else reach - 3 - width, start, width, label_height)
    painter.setPen(pya.QPen(text_colour))
    painter.drawText(box, CENTRED, cluster["text"])

# -----------------------------------------------------------------------------
# Legend
# -----------------------------------------------------------------------------

legend_font = font(13)
painter.setFont(legend_font)
swatch = 12.0
x, y = float(left), legend_top
for key in colours:
    width = swatch + 6 + text_width(legend_font, key) + 22
    if x + width > image_width - 10:
        x, y = float(left), y + 22
    no_pen()
    painter.setBrush(pya.QBrush(pya.QColor(colours[key])))
    painter.drawRect(pya.QRectF(x, y, swatch, swatch))
    painter.setPen(pya.QPen(text_colour))
    painter.drawText(pya.QPointF(x + swatch + 6, y + swatch - 1), key)
    x += width

y += 26
no_pen()
painter.setBrush(pya.QBrush(pya.QColor("#2e3440")))
painter.drawRect(pya.QRectF(left, y, swatch, swatch))
painter.setPen(pya.QPen(text_colour))
painter.drawText(pya.QPointF(left + swatch + 6, y + swatch - 1), "macros: " + MACRO_LEGEND)
y += 22
x = float(left)
for kind, (text, colour) in PIN_KINDS.items():
    no_pen()
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawRect(pya.QRectF(x, y + 3, swatch, 6))
    painter.setPen(pya.QPen(text_colour))
    painter.drawText(pya.QPointF(x + swatch + 6, y + swatch - 1), text)
    x += swatch + 6 + text_width(legend_font, text) + 22

if slvt_cells:
    y += 22
    no_pen()
    painter.setBrush(pya.QBrush(pya.QColor(SLVT[1])))
    painter.drawRect(pya.QRectF(left, y, swatch, swatch))
    painter.setPen(pya.QPen(text_colour))
    share = 100.0 * len(slvt_cells) / len(cells)
    painter.drawText(pya.QPointF(left + swatch + 6, y + swatch - 1),
                     f"{SLVT[0]}, drawn over their unit's colour: {len(slvt_cells)} of {len(cells)} cells ({share:.1f}%)")
print(f"layout_overview: {len(slvt_cells)} SLVT cells marked")

if rvt_cells:
    y += 22
    no_pen()
    painter.setBrush(pya.QBrush(pya.QColor("#9467bd")))
    painter.drawRect(pya.QRectF(left, y, swatch, swatch))
    painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255, 150)))
    painter.drawRect(pya.QRectF(left, y, swatch, swatch))
    painter.setPen(pya.QPen(text_colour))
    share = 100.0 * len(rvt_cells) / len(cells)
    painter.drawText(pya.QPointF(left + swatch + 6, y + swatch - 1),
                     f"{RVT[0]}, drawn pale over their unit's colour: {len(rvt_cells)} of {len(cells)} cells ({share:.1f}%)")
print(f"layout_overview: {len(rvt_cells)} RVT cells marked")

painter.end()
image.setText("Software", "scripts/layout_overview.py")
image.setText("Source", os.path.basename(def_path))
if not image.save(png_path, "PNG"):
    fail(f"could not write {png_path}")
print(f"layout_overview: wrote {png_path}, {image_width} x {image_height} px")
