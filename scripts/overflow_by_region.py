"""Global-route overflow by floorplan region, from the router's congestion report."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--congestion", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--macro-lef", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def stop(message):
    sys.exit(f"overflow_by_region: {message}")


with open(args.def_path) as handle:
    text = handle.read()
with open(args.macro_lef) as handle:
    lef = handle.read()
with open(args.congestion) as handle:
    report = handle.read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
size = re.search(rf"MACRO {re.escape(args.macro)}\b.*?SIZE ([0-9.]+) BY ([0-9.]+) ;", lef, re.S)
if not units or not size:
    stop("no UNITS in the DEF or no SIZE of the macro in its LEF")
dbu = int(units.group(1))
width, height = float(size.group(1)), float(size.group(2))
macros = [(int(x) / dbu, int(y) / dbu) for x, y in
          re.findall(rf"^\s*- \S+ {re.escape(args.macro)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)]
if not macros:
    stop(f"no {args.macro} in {args.def_path}")

# Regions
# Rows are numbered from the north and columns from the west. The gaps lie
# between two macros of a row, the strips between two rows.
row_bottoms = sorted({y for x, y in macros})
column_lefts = sorted({x for x, y in macros})
occupied = set(macros)


def region(x, y):
    if y < row_bottoms[0]:
        return "south band"
    if y >= row_bottoms[-1] + height:
        return "north strip"
    for lower, upper in zip(row_bottoms, row_bottoms[1:]):
        if lower + height <= y < upper:
            return f"strip {chr(ord('A') + len(row_bottoms) - 2 - row_bottoms.index(lower))}"
    if x < column_lefts[0]:
        return "west column"
    row_y = max(bottom for bottom in row_bottoms if bottom <= y)
    in_row = sorted(left for left, bottom in occupied if bottom == row_y)
    for left, right in zip(in_row, in_row[1:]):
        if left + width <= x < right:
            return f"gap {column_lefts.index(left) + 1}"
    if any(left <= x < left + width for left in in_row):
        return "over a macro"
    if x >= in_row[-1] + width and in_row[-1] == column_lefts[-1]:
        return "east margin"
    return "south-east slot"


entry = re.compile(r"violation type: (\w+) congestion\n.*?\n\s*comment: capacity:(\d+) usage:(\d+) congestion:\d+\n"
                   r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
entries = entry.findall(report)
if not entries:
    stop(f"no congestion entry in {args.congestion}")
if len(entries) != report.count("violation type:"):
    stop(f"{report.count('violation type:') - len(entries)} entries of {args.congestion} could not be read")

totals = collections.defaultdict(lambda: [0, 0])
for direction, capacity, usage, x0, y0, x1, y1 in entries:
    key = (region((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2), direction.lower())
    totals[key][0] += 1
    totals[key][1] += max(0, int(usage) - int(capacity))
overflow = sum(value[1] for value in totals.values())

lines = [f"{'Region':<16} {'Direction':<10} {'Gcells':>7} {'Over':>7} {'Share':>6}"]
for key in sorted(totals, key=lambda key: -totals[key][1]):
    count, over = totals[key]
    lines.append(f"{key[0]:<16} {key[1]:<10} {count:>7} {over:>7} {100.0 * over / max(overflow, 1):>5.1f}%")
gaps = sum(value[1] for key, value in totals.items() if key[0].startswith("gap"))
lines.append(f"Overflow {overflow} tracks on {len(entries)} gcells, of which the gaps {gaps} "
             f"({100.0 * gaps / max(overflow, 1):.1f}%)")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
