#!/usr/bin/env python3
"""Stream the routed DEF to GDS with the kit's layer map and cell layouts."""
import os
import sys

import klayout.db as db


def env(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"stream_gds: {name} is not set")
    return value


def_path, gds_path = sys.argv[1:3]

# Cell layouts
# Standard cells and macros come from their own GDS, never from the LEF
# abstracts. The run-time macro LEF holds met3 access shapes that the macro
# does not have, and these must not reach the GDS.
cell_layouts = []
for path in (env("CELL_GDS"), env("MACRO_GDS")):
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

technology = db.Technology()
technology.load(env("KLAYOUT_TECH"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(env("KLAYOUT_TECH")), "sky130A.map")
config.lef_files = [os.path.abspath(path) for path in (env("TECH_LEF"), env("CELL_LEF"), os.path.join(env("RULE_DIR"), env("MACRO_NAME") + ".lef"))]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cells()
if len(top) != 1 or top[0].name != env("DESIGN_NAME"):
    sys.exit(f"stream_gds: top cells {[cell.name for cell in top]}, expected {env('DESIGN_NAME')}")
top = top[0]

# Every placed master must have come with a layout.
empty = sorted({
    layout.cell(instance.cell_index).name
    for instance in top.each_inst()
    if layout.cell(instance.cell_index).bbox().empty()
})
if empty:
    sys.exit(f"stream_gds: masters without a layout: {' '.join(empty[:20])}")

# Pin shapes
# The top's pins are written on the pin datatype (16). The DRC deck and a
# parent block read metal on the drawing datatype (20) only, so the pin shapes
# are copied there.
for layer_number in (67, 68, 69, 70, 71, 72):
    pin_layer = layout.find_layer(layer_number, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(layer_number, 20)
    top.shapes(drawing_layer).insert(top.shapes(pin_layer))

# Macro outlines hold no met3 within reach of their access shapes.
macro = layout.cell(env("MACRO_NAME"))
met3 = layout.find_layer(70, 20)
reach = float(env("MACRO_PIN_REACH"))
if macro is not None and met3 is not None:
    box = macro.bbox()
    scale = 1 / layout.dbu
    bands = db.Region([
        db.Box(box.left, box.bottom, box.right, box.bottom + round(reach * scale)),
        db.Box(box.left, box.top - round(reach * scale), box.right, box.top),
    ])
    inside = db.Region(macro.begin_shapes_rec(met3)) & bands
    if not inside.is_empty():
        sys.exit("stream_gds: the macro's layout has met3 where the router was given access shapes")

layout.write(gds_path)
print(f"stream_gds: wrote {gds_path}, {sum(1 for _ in top.each_inst())} instances")
