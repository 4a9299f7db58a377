"""Free vertical tracks in the gaps between macros at the middle of each macro row."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--macro-lef", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--layers", nargs="+", default=["met2", "met4"])
parser.add_argument("--out", required=True)
args = parser.parse_args()


def stop(message):
    sys.exit(f"spare_tracks: {message}")


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not found:
        stop(f"no {name} section in {args.def_path}")
    return found.group(1)


with open(args.def_path) as handle:
    text = handle.read()
with open(args.macro_lef) as handle:
    lef = handle.read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    stop(f"no UNITS in {args.def_path}")
dbu = int(units.group(1))
size = re.search(rf"MACRO {re.escape(args.macro)}\b.*?SIZE ([0-9.]+) BY ([0-9.]+) ;", lef, re.S)
if not size:
    stop(f"no SIZE of {args.macro} in {args.macro_lef}")
macro_width = round(float(size.group(1)) * dbu)
macro_height = round(float(size.group(2)) * dbu)

# Layer widths and spacing from the technology part of the DEF's LEF are not
# in the DEF, so a track counts as blocked where a wire of the layer's width
# on it would touch a strap or a blockage.
wire_width = {"met2": 140, "met4": 300}
spacing = {"met2": 140, "met4": 300}

# Vertical tracks
tracks = {}
for start, count, step, layer in re.findall(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
    if layer in args.layers:
        tracks[layer] = [int(start) + index * int(step) for index in range(int(count))]
for layer in args.layers:
    if layer not in tracks:
        stop(f"no vertical tracks on {layer}")

# Macro rows
rows = {}
for x, y in re.findall(rf"^\s*- \S+ {re.escape(args.macro)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
    rows.setdefault(int(y), []).append(int(x))
if not rows:
    stop(f"no {args.macro} in {args.def_path}")

# Blockages and straps
blocked = {layer: [] for layer in args.layers}
for layer, x0, y0, x1, y1 in re.findall(r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                         section(text, "BLOCKAGES")):
    if layer in blocked:
        blocked[layer].append((int(x0), int(y0), int(x1), int(y1)))
stripe = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
for layer, width, x0, y0, x1, y1 in stripe.findall(section(text, "SPECIALNETS")):
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    if layer in blocked and x0 == x1:
        half = int(width) // 2
        blocked[layer].append((int(x0) - half, min(int(y0), int(y1)), int(x0) + half, max(int(y0), int(y1))))

# Signal wires
used = {layer: [] for layer in args.layers}
segment = re.compile(r"(?:ROUTED|NEW) (met\d)(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)")
for layer, x0, y0, x1, y1 in segment.findall(section(text, "NETS")):
    if layer in used and x1 in ("*", x0) and y1 != "*":
        used[layer].append((int(x0), min(int(y0), int(y1)), max(int(y0), int(y1))))

# Count
lines = [f"{'Row':<4} {'Gap':<4} {'x (um)':<20} {'Layer':<6} {'Tracks':>6} {'Blocked':>8} {'Used':>5} {'Spare':>6}"]
row_number = 0
total_spare = 0
for row_y in sorted(rows, reverse=True):
    row_number += 1
    middle = row_y + macro_height // 2
    columns = sorted(rows[row_y])
    for gap, (left, right) in enumerate(zip(columns, columns[1:]), start=1):
        x0, x1 = left + macro_width, right
        for layer in args.layers:
            half = wire_width[layer] // 2
            inside = [x for x in tracks[layer] if x - half >= x0 and x + half <= x1]
            reach = half + spacing[layer]
            stopped = {x for x in inside for bx0, by0, bx1, by1 in blocked[layer]
                       if by0 <= middle <= by1 and bx0 - reach < x < bx1 + reach}
            taken = {x for x in inside for wx, wy0, wy1 in used[layer]
                     if wy0 <= middle <= wy1 and abs(wx - x) < wire_width[layer]} - stopped
            spare = len(inside) - len(stopped) - len(taken)
            total_spare += spare
            lines.append(f"{row_number:<4} {gap:<4} {f'{x0 / dbu:.2f}-{x1 / dbu:.2f}':<20} {layer:<6} "
                         f"{len(inside):>6} {len(stopped):>8} {len(taken):>5} {spare:>6}")
if len(lines) == 1:
    stop("no gap between two macros in a row")
lines.append(f"Spare tracks in the gaps: {total_spare}")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
