#!/usr/bin/env python3
"""List the GDS layers on which two layouts of the block differ."""
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

METALS = ("met1", "met2", "met3", "met4", "met5")
VIAS = ("mcon", "via", "via2", "via3", "via4")
OTHER_PURPOSES = ("pin", "label", "boundary")
OTHER_LAYERS = ("text", "prBoundary", "boundary")
UPPER_LAYERS = ("capm", "capm2", "pad", "rdl", "pi1", "ubm", "bump", "pmm", "pmm2", "inductor")
CLASS_ORDER = ("base", "via", "metal", "other")


def fail(message):
    sys.exit(f"gds_layers: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--top")
parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.tech/klayout/tech/sky130A.lyp"))
args = parser.parse_args()
start = time.time()

# Layer names
try:
    lyp = ElementTree.parse(args.lyp).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the layer names from {args.lyp}: {error}")
layer_names = {}
for entry in lyp.iter("properties"):
    source, name = entry.findtext("source"), entry.findtext("name")
    if source and name and "/" in source:
        layer, datatype = source.split("@")[0].split("/")
        layer_names[(int(layer), int(datatype))] = name.split(" - ")[0].strip()


def short_name(key):
    return layer_names[key].removesuffix(".drawing")


def layer_class(key):
    name = layer_names[key]
    layer, _, purpose = name.partition(".")
    if purpose in OTHER_PURPOSES or layer in OTHER_LAYERS:
        return "other"
    if layer in METALS:
        return "metal"
    if layer in VIAS:
        return "via"
    if layer in UPPER_LAYERS:
        fail(f"layer {name} ({key[0]}/{key[1]}) lies above li1 and is neither metal nor via, so it has no class")
    return "base"


# Reading
def read(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    if layout.cells() == 0:
        fail(f"{path} holds no cell")
    return layout


def pick_top(layout, path):
    if args.top:
        cell = layout.cell(args.top)
        if cell is None:
            fail(f"{path} has no cell {args.top}")
        return cell
    tops = layout.top_cells()
    if not tops:
        fail(f"{path} has no top cell")
    if len(tops) > 1:
        fail(f"{path} has {len(tops)} top cells ({' '.join(sorted(cell.name for cell in tops)[:5])}), give --top")
    return tops[0]


def shape_key(shape):
    if shape.is_box():
        box = shape.box
        return (box.left, box.bottom, box.right, box.top)
    if shape.is_text():
        return "text " + str(shape.text)
    if shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        polygon = shape.polygon
        if polygon.is_box():
            box = polygon.bbox()
            return (box.left, box.bottom, box.right, box.top)
        return str(polygon)
    return f"type{shape.type()} " + str(shape).split(" props=")[0]


class Side:
    """One layout read into per-cell shape and instance tallies."""

    def __init__(self, path):
        self.layout = read(path)
        self.top = pick_top(self.layout, path)
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.names = [self.layout.cell(index).name for index in range(self.layout.cells())]
        self.used = {self.top.name} | {self.names[index] for index in self.top.called_cells()}
        self.shapes = {}
        self.instances = {}
        self.sizes = {}
        self.flat = {}

    def cell(self, name):
        return self.layout.cell(name)

    def shape_tally(self, name):
        if name not in self.shapes:
            cell = self.cell(name)
            self.shapes[name] = {key: Counter(shape_key(shape) for shape in cell.shapes(index).each())
                                 for key, index in self.layers.items() if not cell.shapes(index).is_empty()}
        return self.shapes[name]

    def instance_tally(self, name):
        # Keys carry the master's name in place of its index, which differs
        # between files.
        if name not in self.instances:
            tally = Counter()
            for instance in self.cell(name).each_inst():
                text = str(instance.cell_inst)
                split = text.index(" ")
                key = self.names[int(text[1:split])] + text[split:]
                tally[key] += 1
                if "[" in text:
                    self.sizes[key] = instance.cell_inst.size()
            self.instances[name] = tally
        return self.instances[name]

    def flat_count(self, name):
        if name not in self.flat:
            counts = Counter()
            cell = self.cell(name)
            for key, index in self.layers.items():
                counts[key] += cell.shapes(index).size()
            for instance, number in self.instance_tally(name).items():
                master = instance.split(" ")[0]
                for key, count in self.flat_count(master).items():
                    counts[key] += count * number * self.sizes.get(instance, 1)
            self.flat[name] = +counts
        return self.flat[name]


before = Side(args.before)
after = Side(args.after)
if before.top.name != after.top.name:
    fail(f"top cells differ: {before.top.name} in {args.before}, {after.top.name} in {args.after}")
if before.layout.dbu != after.layout.dbu:
    fail(f"database units differ: {before.layout.dbu} and {after.layout.dbu} um")
read_seconds = time.time() - start

all_layers = sorted(set(before.layers) | set(after.layers))
unnamed = [key for key in all_layers if key not in layer_names]
if unnamed:
    fail(f"no layer name for {' '.join(f'{layer}/{datatype}' for layer, datatype in unnamed)} in {args.lyp}")
classes = {key: layer_class(key) for key in all_layers}

# Hierarchical comparison
# Counts are flattened: an added instance adds every shape of its master, a
# common instance of a changed master adds the master's own change once per
# placement.
changes = {}


def compare(name):
    if name in changes:
        return changes[name]
    added, removed = Counter(), Counter()
    before_shapes, after_shapes = before.shape_tally(name), after.shape_tally(name)
    for key in set(before_shapes) | set(after_shapes):
        old, new = before_shapes.get(key, Counter()), after_shapes.get(key, Counter())
        added[key] += sum((new - old).values())
        removed[key] += sum((old - new).values())
    old_instances, new_instances = before.instance_tally(name), after.instance_tally(name)
    for instance, number in (new_instances - old_instances).items():
        size = number * after.sizes.get(instance, 1)
        for key, count in after.flat_count(instance.split(" ")[0]).items():
            added[key] += count * size
    for instance, number in (old_instances - new_instances).items():
        size = number * before.sizes.get(instance, 1)
        for key, count in before.flat_count(instance.split(" ")[0]).items():
            removed[key] += count * size
    for instance, number in (old_instances & new_instances).items():
        size = number * before.sizes.get(instance, 1)
        master_added, master_removed = compare(instance.split(" ")[0])
        for key, count in master_added.items():
            added[key] += count * size
        for key, count in master_removed.items():
            removed[key] += count * size
    changes[name] = (+added, +removed)
    return changes[name]


top = before.top.name
added, removed = compare(top)
flat_before, flat_after = before.flat_count(top), after.flat_count(top)
common_cells = sorted((set(before.names) & set(after.names)) - {top})
changed_masters = [name for name in common_cells if any(compare(name))]
only_before = sorted(before.used - set(after.names))
only_after = sorted(after.used - set(before.names))
old_instances, new_instances = before.instance_tally(top), after.instance_tally(top)
instances_added = sum((new_instances - old_instances).values())
instances_removed = sum((old_instances - new_instances).values())

# Merged geometry
# Shapes drawn differently can still give the same mask, as a via's li1 pad
# that lies inside the cell pin it lands on. Each layer that differs is
# flattened and merged in windows round the changed top shapes and
# placements, and the two are compared there. A master whose content
# differs changes every place it is drawn, so the whole top cell is then the
# window.


def instance_boxes(side, keys):
    boxes = []
    wanted = Counter(keys)
    for instance in side.top.each_inst():
        text = str(instance.cell_inst)
        split = text.index(" ")
        key = side.names[int(text[1:split])] + text[split:]
        if wanted[key] > 0:
            wanted[key] -= 1
            boxes.append(instance.bbox())
    return boxes


def shape_boxes(side, other):
    boxes = []
    for key, index in side.layers.items():
        mine = side.shape_tally(top).get(key, Counter())
        theirs = other.shape_tally(top).get(key, Counter())
        extra = mine - theirs
        if not extra:
            continue
        for shape in side.top.shapes(index).each():
            shape_id = shape_key(shape)
            if extra[shape_id] > 0:
                extra[shape_id] -= 1
                boxes.append(shape.bbox())
    return boxes


margin = int(round(1.0 / before.layout.dbu))
if changed_masters:
    windows = db.Region(before.top.bbox()) + db.Region(after.top.bbox())
else:
    windows = db.Region()
    for box in (instance_boxes(after, list((new_instances - old_instances).elements()))
                + instance_boxes(before, list((old_instances - new_instances).elements()))
                + shape_boxes(after, before) + shape_boxes(before, after)):
        windows.insert(box.enlarged(margin, margin))
windows.merge()
mask_area = {}
for key in all_layers:
    if not (added[key] or removed[key]):
        continue
    area = 0
    for window in windows.each():
        box = window.bbox()
        regions = []
        for side in (before, after):
            region = db.Region()
            if key in side.layers:
                region = db.Region(side.top.begin_shapes_rec_overlapping(side.layers[key], box)) & db.Region(box)
            regions.append(region)
        area += (regions[0] ^ regions[1]).area()
    mask_area[key] = area * before.layout.dbu ** 2

# Report
rows = []
differ = []
for key in sorted(all_layers, key=lambda key: (CLASS_ORDER.index(classes[key]), key)):
    state = "differs" if added[key] or removed[key] else "same"
    if state == "differs":
        differ.append(key)
    mask = f"{mask_area[key]:.3f}" if key in mask_area else "-"
    rows.append(f"{short_name(key):<22} {key[0]:>3}/{key[1]:<3} {classes[key]:<6} {flat_before[key]:>12} "
                f"{flat_after[key]:>12} {added[key]:>10} {removed[key]:>10} {mask:>12}  {state}")
duplicates = Counter(short_name(key) for key in all_layers)


def listed(keys):
    if not keys:
        return "none"
    return " ".join(short_name(key) + (f"({key[0]}/{key[1]})" if duplicates[short_name(key)] > 1 else "")
                    for key in keys)


lines = [
    "GDS layer comparison",
    f"before: {args.before}",
    f"after:  {args.after}",
    f"top cell {top}, layer names from {args.lyp}",
    "Shape counts are flattened to the top cell: the top's own shapes plus every shape that its placements",
    "draw. Added and removed are matched as whole shapes (boxes, polygons, paths as their outline, texts),",
    "in the top and in each master held by both files. A placement that moved counts as every shape of its",
    "master removed and added. Properties (net and instance names) are not compared.",
    f"top placements: {sum(old_instances.values())} before, {sum(new_instances.values())} after, "
    f"{instances_added} added, {instances_removed} removed",
    f"masters held by both files whose content differs: {' '.join(changed_masters) or 'none'}",
    f"masters used only before: {' '.join(only_before) or 'none'}",
    f"masters used only after: {' '.join(only_after) or 'none'}",
    "",
    "The mask column gives the area (um2) that differs once each layer is flattened and merged, in windows",
    f"1 um round every changed top shape and placement ({windows.count()} windows).",
    "",
    f"{'layer':<22} {'l/dt':<7} {'class':<6} {'before':>12} {'after':>12} {'added':>10} {'removed':>10} "
    f"{'mask um2':>12}  state",
    *rows,
    "",
    f"layers that differ: {listed(differ)}",
    f"base layers that differ: {listed([key for key in differ if classes[key] == 'base'])}",
    f"masks that change: {listed([key for key in differ if mask_area[key] > 0])}",
    f"base masks that change: {listed([key for key in differ if classes[key] == 'base' and mask_area[key] > 0])}",
]
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print(f"gds_layers: {len(differ)} of {len(all_layers)} layers differ, read in {read_seconds:.0f} s, "
      f"total {time.time() - start:.0f} s, report {args.report}")
