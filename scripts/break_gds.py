#!/usr/bin/env python3
"""Bad copy of a GDS for gds_layers_fails: one extra rectangle in the top cell."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--layer", default="67/20")
parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"break_gds: {len(tops)} top cells in {args.gds}")
layer, datatype = (int(value) for value in args.layer.split("/"))
tops[0].shapes(layout.layer(layer, datatype)).insert(db.DBox(*args.box))
layout.write(args.out)
print(f"break_gds: wrote {args.out}, one rectangle on {args.layer} in {tops[0].name} at {' '.join(f'{v:g}' for v in args.box)} um")
