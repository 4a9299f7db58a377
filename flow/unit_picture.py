"""README picture of the placed block: cells by unit, macros, keep-out, pins."""
import os
import re
import time

import klayout.db as db
import klayout.lay as lay

started = time.time()

# Colours
# Units are the first component of a cell's hierarchical name, in legend
# order; "" holds the cells without one. A name the table does not know gets
# a spare colour if it has enough cells, else it joins "".
GREY = "#c4c4c4"
UNIT_COLOURS = [
    ("evaluate", "#4e79a7", "evaluate"),
    ("propagate", "#f28e2b", "propagate"),
    ("normalize", "#59a14f", "normalize"),
    ("bin", "#b07aa1", "bin"),
    ("point_fifo", "#d4a300", "point_fifo"),
    ("regs", "#8c564b", "regs"),
    ("control", "#e15759", "control"),
    ("", GREY, "clock tree, repair"),
    ("bank[0]", "#17becf", "bank 0"),
    ("bank[1]", "#ff7fbf", "bank 1"),
    ("bank[2]", "#5e2a84", "bank 2"),
    ("bank[3]", "#a6d854", "bank 3"),
    ("spare", "#000000", "spare cells"),
]
SPARE_COLOURS = ["#6b6b00", "#00876c", "#a0522d", "#7f3fbf"]
SPARE_MIN_CELLS = 100
MACRO_FILL, MACRO_FRAME = "#f4f4f4", "#303030"
KEEPOUT_HATCH, KEEPOUT_FRAME = "#8a8a8a", "#303030"
PIN_COLOUR = "#202020"

# Pin groups, by port name, and their labels
PIN_GROUPS = [
    (r"^pt_", "point stream"),
    (r"^map_", "map stream"),
    (r"^axi_", "AXI4-Lite"),
    (r"_clk$|_rst_n$", "clocks"),
    (r"^scan_|^test_mode$", "scan/test"),
]
PIN_CLUSTER_SHARE = 0.25  # a gap over this share of an edge starts a new pin label


# Masters
# Size and class of every master in the LEF files; taps and fill are found
# by their class (CORE WELLTAP, CORE SPACER), macros by class BLOCK.
def read_lef(path, masters):
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"class": None, "size": (0.0, 0.0)}
        elif name is None:
            continue
        elif words[0] == "CLASS" and masters[name]["class"] is None:
            masters[name]["class"] = " ".join(words[1:])
        elif words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "END" and words[1:2] == [name]:
            name = None


# DEF
# Only the die area, the components, the pins and the blockages are read.
def def_statements(path):
    section, text = None, []
    with open(path) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("UNITS", "DIEAREA"):
                    yield words[0], line
                elif words[0] in ("SPECIALNETS", "NETS"):
                    return
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            text.append(line)
            if line.rstrip().endswith(";"):
                yield section, " ".join(text)
                text = []


masters = {}
for lef in os.environ["PICTURE_LEFS"].split():
    read_lef(lef, masters)

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
PLACED = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*" + POINT + r"\s*(\w+)")
UNIT = re.compile(r"^((?:\\.|[^.\\])+)\.")
units = {}
macros, pins, keepout = [], [], []
scale, die = 1.0, None
for section, text in def_statements(os.environ["PICTURE_DEF"]):
    if section == "UNITS":
        scale = 1000.0 / float(text.split()[3])
    elif section == "DIEAREA":
        pts = [(int(x), int(y)) for x, y in re.findall(POINT, text)]
        die = db.Box(*(round(v * scale) for v in (
            min(p[0] for p in pts), min(p[1] for p in pts),
            max(p[0] for p in pts), max(p[1] for p in pts))))
    elif section == "COMPONENTS":
        words = text.split()
        name, master = words[1], masters.get(words[2])
        placed = PLACED.search(text)
        if master is None or placed is None:
            continue
        kind = master["class"] or ""
        if kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER"):
            continue
        w, h = (round(v * 1000) for v in master["size"])
        if placed.group(3) in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = (round(int(v) * scale) for v in placed.group(1, 2))
        box = db.Box(x, y, x + w, y + h)
        if kind.startswith("BLOCK"):
            macros.append((name.replace("\\", ""), box))
            continue
        unit = UNIT.match(name)
        unit = unit.group(1).replace("\\", "") if unit else ""
        if name.startswith("spare_"):
            unit = "spare"
        units.setdefault(unit, []).append(box)
    elif section == "PINS":
        words = text.split()
        placed = PLACED.search(text)
        if placed is None or re.search(r"\+\s*SPECIAL\b|USE\s+(POWER|GROUND)", text):
            continue
        pins.append((words[1], *(round(int(v) * scale) for v in placed.group(1, 2))))
    elif section == "BLOCKAGES":
        # The keep-out is the hard placement blockage (neither soft nor partial).
        if re.match(r"\s*-\s*PLACEMENT\b", text) and not re.search(r"\+\s*(SOFT|PARTIAL)\b", text):
            for x0, y0, x1, y1 in re.findall(POINT + r"\s*" + POINT, text):
                keepout.append(db.Box(*(round(int(v) * scale) for v in (x0, y0, x1, y1))))
if die is None or not macros or not keepout:
    raise SystemExit("unit_picture: no die area, macros or hard placement blockage in the DEF")

# Unit table
# Units in the table keep their colour; a large unknown unit takes a spare one.
known = {u for u, _, _ in UNIT_COLOURS}
colours = [(u, c, label) for u, c, label in UNIT_COLOURS if u in units or u == ""]
spares = iter(SPARE_COLOURS)
grey_units = [u for u in ("",) if u in units]
for unit in sorted(units, key=lambda u: -len(units[u])):
    if unit in known:
        continue
    spare = next(spares, None) if len(units[unit]) >= SPARE_MIN_CELLS else None
    if spare:
        colours.append((unit, spare, unit))
    else:
        grey_units.append(unit)

# Picture geometry
# Sizes are given in pixels and turned into layout units (nm) by the scale
# of the die across the picture.
width_px = int(os.environ.get("PICTURE_WIDTH", "800"))
side_px, top_px, south_px = 30, 30, 30
legend_cols = 4
legend_rows = -(-len(colours) // legend_cols)
legend_row_px = 18
nm_per_px = die.width() / (width_px - 2 * side_px)
px = lambda v: round(v * nm_per_px)
text_px = 10
OVERSAMPLING = 3
view_box = db.Box(die.left - px(side_px), die.bottom - px(south_px + legend_rows * legend_row_px + 8),
                  die.right + px(side_px), die.top + px(top_px))
height_px = round(view_box.height() / nm_per_px)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = []  # (layer number, fill, frame, dither pattern, frame width in pixels)


def new_layer(fill, frame=None, dither=0, width=1 / 3):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((len(layers) + 1, fill, frame or fill, dither, width))
    return top.shapes(index)


texts = []
HALIGN = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}
VALIGN = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter, "top": db.VAlign.VAlignTop}


def label(text, x, y, size_px=text_px, halign="center", valign="center", rotate=False):
    # A centred label is kept inside the picture (glyphs are about 0.8 of the size wide).
    if halign == "center":
        half = round(len(text) * 0.42 * px(size_px)) + px(6)
        if rotate:
            y = min(max(y, view_box.bottom + half), view_box.top - half)
        else:
            x = min(max(x, view_box.left + half), view_box.right - half)
    trans = db.Trans(db.Trans.R90 if rotate else db.Trans.R0, db.Vector(x, y))
    t = db.Text(text, trans, px(size_px), 2)
    t.halign, t.valign = HALIGN[halign], VALIGN[valign]
    texts.append(t)


# Cells: grey first, then the units from the largest, so small ones stay on top.
grey = new_layer(GREY)
for unit in grey_units:
    for box in units[unit]:
        grey.insert(box)
for unit, colour, _ in sorted(colours, key=lambda c: -len(units.get(c[0], []))):
    if unit == "":
        continue
    shapes = new_layer(colour)
    for box in units[unit]:
        shapes.insert(box)

# Keep-out: diagonal hatch clipped to the blockage, and its outline.
keep = db.Region(keepout).merged()
kb = keep.bbox()
step = px(10)
stripes = db.Region()
for k in range(-kb.height() // step - 1, kb.width() // step + 1):
    x = kb.left + k * step
    stripes.insert(db.Polygon([db.Point(x, kb.bottom), db.Point(x + px(1.5), kb.bottom),
                               db.Point(x + px(1.5) + kb.height(), kb.top), db.Point(x + kb.height(), kb.top)]))
new_layer(KEEPOUT_HATCH).insert(stripes & keep)
new_layer(KEEPOUT_FRAME, dither=1, width=2).insert(keep)

# Macros and the die outline.
macro_shapes = new_layer(MACRO_FILL, MACRO_FRAME, width=2)
for _, box in macros:
    macro_shapes.insert(box)
new_layer("#ffffff", "#000000", dither=1, width=2).insert(die)

# Pins: a tick outside the die edge for each, and a label for each cluster.
ticks = new_layer(PIN_COLOUR)
tick = px(6)
sides = {"west": [], "east": [], "south": [], "north": []}
for name, x, y in pins:
    dist = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    side = min(dist, key=dist.get)
    sides[side].append((x if side in ("south", "north") else y, name))
for side, members in sides.items():
    members.sort()
    clusters = []
    edge = die.width() if side in ("south", "north") else die.height()
    for pos, name in members:
        if clusters and pos - clusters[-1][-1][0] <= PIN_CLUSTER_SHARE * edge:
            clusters[-1].append((pos, name))
        else:
            clusters.append([(pos, name)])
    for pos, _ in members:
        half = px(0.6)
        if side == "west":
            ticks.insert(db.Box(die.left - tick, pos - half, die.left, pos + half))
        elif side == "east":
            ticks.insert(db.Box(die.right, pos - half, die.right + tick, pos + half))
        elif side == "south":
            ticks.insert(db.Box(pos - half, die.bottom - tick, pos + half, die.bottom))
        else:
            ticks.insert(db.Box(pos - half, die.top, pos + half, die.top + tick))
    for cluster in clusters:
        groups = []
        for _, name in cluster:
            group = next((g for pattern, g in PIN_GROUPS if re.search(pattern, name)), name)
            if group not in groups:
                groups.append(group)
        text = cluster[0][1] if len(cluster) == 1 else ", ".join(groups)
        mid = (cluster[0][0] + cluster[-1][0]) // 2
        gap = tick + px(4)
        if side == "west":
            label(text, die.left - gap, mid, valign="bottom", rotate=True)
        elif side == "east":
            label(text, die.right + gap, mid, valign="top", rotate=True)
        elif side == "south":
            label(text, mid, die.bottom - gap, valign="top")
        else:
            label(text, mid, die.top + gap, valign="bottom")

# Macro and keep-out labels.
for name, box in macros:
    bank = re.match(r"bank\[(\d+)\]", name)
    sums = [part[:-len("_memory")] for part in name.split(".") if part.endswith("_memory")]
    text = "bank %s %s" % (bank.group(1), sums[0]) if bank and sums else name
    label(text, box.center().x, box.center().y, size_px=12)
for i, text in enumerate(("process", "monitor", "keep-out")):
    label(text, kb.center().x, kb.center().y + px(14 * (1 - i)))

# Legend below the south labels.
col_px = (width_px - 2 * side_px) / legend_cols
y0 = die.bottom - px(south_px + 6)
swatch = {}
for i, (_, colour, text) in enumerate(colours):
    row, col = divmod(i, legend_cols)
    x = die.left + px(col * col_px)
    y = y0 - px(row * legend_row_px)
    if colour not in swatch:
        swatch[colour] = new_layer(colour, "#404040", width=1)
    swatch[colour].insert(db.Box(x, y - px(11), x + px(11), y))
    label(text, x + px(16), y - px(5.5), halign="left")

# Texts are drawn last, on top of everything else.
text_shapes = new_layer("#ffffff")
for t in texts:
    text_shapes.insert(t)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, fill, frame, dither, frame_width in layers:
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@1" % number
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int(frame[1:], 16)
    props.dither_pattern = dither
    props.width = round(frame_width * OVERSAMPLING)
    view.insert_layer(view.end_layers(), props)
# Each pixel is drawn from 3 x 3 samples, so frame widths count in samples,
# and the default line width of 5 samples draws the texts' strokes.
view.save_image_with_options(os.environ["PICTURE_PNG"], width_px, height_px, 5, OVERSAMPLING, 0,
                             view_box.to_dtype(layout.dbu), False)

cells = sum(len(v) for v in units.values())
print("unit_picture: %d cells, %d units coloured, %d grey, %d macros, keep-out %s um, %d pins, %s (%dx%d) in %.1f s"
      % (cells, sum(1 for u, _, _ in colours if u), sum(len(units[u]) for u in grey_units), len(macros),
         kb.to_dtype(layout.dbu), len(pins), os.environ["PICTURE_PNG"], width_px, height_px,
         time.time() - started))
