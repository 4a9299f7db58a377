#!/usr/bin/env python3
"""Spare cell groups of the final layout: their list, ties and reach."""
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--start-def", required=True, help="layout before the spares, whose cells they serve")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--cell-lef", required=True)
parser.add_argument("--macro-lef", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--spare-list", required=True)
parser.add_argument("--aim", type=float, default=150.0)
parser.add_argument("--in-use", help="spares that a fix uses (instance,cell,net), left out of the reach")
parser.add_argument("--not-logic", nargs="+", default=["sky130_fd_sc_hd__fill_*", "sky130_fd_sc_hd__tapvpwrvgnd_1",
                                                        "sky130_fd_sc_hd__diode_2"])
parser.add_argument("--out", required=True)
args = parser.parse_args()

failures = []


def stop(message):
    sys.exit(f"spare_reach: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not found:
        stop(f"no {name} section in {path}")
    return found.group(1)


# Cell sizes and pins
def lef_macros(text):
    macros = {}
    for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", match.group(2))
        inputs = []
        for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END\s+\1\s*$", match.group(2), re.M | re.S):
            body = pin.group(2)
            if re.search(r"DIRECTION INPUT", body) and not re.search(r"USE (POWER|GROUND)", body):
                inputs.append(pin.group(1))
        if size:
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), inputs)
    return macros


cells = lef_macros(read(args.cell_lef))
cells.update(lef_macros(read(args.macro_lef)))
if args.macro not in cells:
    stop(f"no SIZE of {args.macro} in {args.macro_lef}")

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


def components(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        stop(f"no UNITS in {path}")
    dbu = int(units.group(1))
    body = section(text, "COMPONENTS", path)
    found = {}
    for name, master, x, y, orient in COMPONENT.findall(body):
        if master not in cells:
            stop(f"{master} of {name} is not in the LEFs")
        width, height, _ = cells[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        found[name] = (master, int(x) / dbu, int(y) / dbu, width, height)
    declared = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    if len(found) != declared:
        stop(f"{path} declares {declared} components and {len(found)} were read")
    return text, dbu, found


def not_logic(master):
    return any(re.fullmatch(pattern.replace("*", ".*"), master) for pattern in args.not_logic)


start_text, _, start = components(args.start_def)
final_text, dbu, final = components(args.def_path)
del start_text

# Regions of the floorplan
# Macro rows from top to bottom, the gaps between their columns, the east
# margin, the south-east slot and the strips.
macros = [(x, y, x + w, y + h) for master, x, y, w, h in final.values() if master == args.macro]
if not macros:
    stop(f"no {args.macro} in {args.def_path}")
row_spans = sorted({(box[1], box[3]) for box in macros}, key=lambda span: -span[0])
west_edge = min(box[0] for box in macros)
east_edge = max(box[2] for box in macros)
lowest = row_spans[-1]
slot_x = max(box[2] for box in macros if (box[1], box[3]) == lowest)
slot_y = min(box[1] for box in macros if box[0] >= slot_x)


def region(x, y):
    if x < west_edge:
        return "west column"
    if x >= slot_x and y < slot_y:
        return "south-east slot"
    for index, (bottom, top) in enumerate(row_spans):
        if bottom <= y < top:
            row = sorted(box for box in macros if (box[1], box[3]) == (bottom, top))
            for gap, (left, right) in enumerate(zip(row, row[1:]), start=1):
                if left[2] <= x < right[0]:
                    return f"gap {gap}, row {index + 1}"
            if x >= row[-1][2] and row[-1][2] == east_edge:
                return f"east margin, row {index + 1}"
            return f"row {index + 1}, beside its macros"
    if y >= row_spans[0][1]:
        return "north strip"
    if y < row_spans[-1][0]:
        return "south strip"
    for index in range(len(row_spans) - 1):
        if row_spans[index + 1][1] <= y < row_spans[index][0]:
            return f"strip between rows {index + 1} and {index + 2}"
    return "other"


# Spare list against the layout
with open(args.spare_list) as handle:
    listed = list(csv.DictReader(handle))
if not listed:
    stop(f"{args.spare_list} lists no spare cell")
spares = {name: value for name, value in final.items() if name.startswith("spare_")}
listed_names = {row["instance"] for row in listed}
for row in listed:
    name = row["instance"]
    if name not in spares:
        failures.append(f"{name} of the spare list is not in the layout")
        continue
    master, x, y, _, _ = spares[name]
    if master != row["cell"] or abs(x - float(row["x_um"])) > 0.001 or abs(y - float(row["y_um"])) > 0.001:
        failures.append(f"{name} stands at ({x}, {y}) as {master}, not where the spare list puts it")
for name in spares:
    if name not in listed_names:
        failures.append(f"{name} is in the layout but not in the spare list")
for name in start:
    if name.startswith("spare_"):
        failures.append(f"{name} is already in the start layout")
in_use = {}
if args.in_use:
    with open(args.in_use) as handle:
        in_use = {row["instance"]: row["net"] for row in csv.DictReader(handle)}
    if not in_use:
        stop(f"{args.in_use} lists no spare in use")
    for name in in_use:
        if name not in spares:
            failures.append(f"{name} is in use but not in the layout")

# Ties and clocks
# Every input of a spare, the flops' scan pins included, must be on its
# group's tie net, driven by the group's tie cell. A flop's clock pin must be
# on the net that the spare list gives.
pin_net = {}
net_pins = defaultdict(list)
for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(final_text, "NETS", args.def_path), re.M | re.S):
    net = entry.group(1)
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry.group(2).split("+ ROUTED")[0]):
        if instance.startswith("spare_"):
            pin_net[(instance, pin)] = net
            net_pins[net].append((instance, pin))
del final_text
checked_pins = 0
for name, net in in_use.items():
    if name not in [instance for instance, _ in net_pins.get(net, [])]:
        failures.append(f"{name} is in use but has no pin on {net}")
for name, (master, *_rest) in spares.items():
    if name in in_use:
        continue
    group = name.split("_")[1]
    tie_cell = [other for other in spares if other.startswith(f"spare_{group}_conb_1_")]
    tie_net = pin_net.get((tie_cell[0], "LO")) if tie_cell else None
    if tie_net is None:
        failures.append(f"group {group} has no tie cell driving a net")
        continue
    for pin in cells[master][2]:
        checked_pins += 1
        net = pin_net.get((name, pin))
        if pin == "CLK":
            row = next((row for row in listed if row["instance"] == name), None)
            if net is None or row is None or net != row["clock_net"]:
                failures.append(f"{name}/CLK is on {net}, not on the clock net of the spare list")
        elif net is None:
            failures.append(f"{name}/{pin} is open")
        elif net != tie_net:
            failures.append(f"{name}/{pin} is on {net}, not on its group's tie net {tie_net}")

# Reach
logic = [(name, x + w / 2, y + h / 2) for name, (master, x, y, w, h) in start.items()
         if master != args.macro and not not_logic(master)]
free = {name: value for name, value in spares.items() if name not in in_use}
spare_points = numpy.array([(x + w / 2, y + h / 2) for _, x, y, w, h in free.values()] or [(1e9, 1e9)])
points = numpy.array([(x, y) for _, x, y in logic])
nearest = numpy.full(len(points), numpy.inf)
for chunk in range(0, len(spare_points), 64):
    block = spare_points[chunk:chunk + 64]
    distance = numpy.abs(points[:, None, 0] - block[None, :, 0]) + numpy.abs(points[:, None, 1] - block[None, :, 1])
    nearest = numpy.minimum(nearest, distance.min(axis=1))


def nearest_of(targets):
    found = numpy.full(len(points), numpy.inf)
    for chunk in range(0, len(targets), 64):
        block = targets[chunk:chunk + 64]
        distance = numpy.abs(points[:, None, 0] - block[None, :, 0]) + numpy.abs(points[:, None, 1] - block[None, :, 1])
        found = numpy.minimum(found, distance.min(axis=1))
    return found


flop_points = numpy.array([(x + w / 2, y + h / 2) for master, x, y, w, h in free.values() if "sdf" in master]
                          or [(1e9, 1e9)])
nearest_flop = nearest_of(flop_points)
by_region = defaultdict(list)
for (name, x, y), distance, flop in zip(logic, nearest, nearest_flop):
    by_region[region(x, y)].append((distance, name, x, y, flop))

groups = Counter(name.split("_")[1] for name in spares)
kinds = Counter(master for master, *_rest in spares.values())
small = sum(1 for count in groups.values() if count <= 5)
with_flops = sum(1 for group in groups if any(name.startswith(f"spare_{group}_sdf") for name in spares))
lines = [
    f"Spare groups: {len(groups)} ({len(groups) - small} full, {small} small, {with_flops} with flops), {len(spares)} cells",
    "",
    f"{'Cell':34} {'Count':>6}",
]
lines += [f"{kind:34} {count:6d}" for kind, count in sorted(kinds.items())]
lines += [
    "",
    f"Spare inputs checked: {checked_pins}, each on its group's tie net or, for a flop's clock, on its listed clock net",
    f"Spares in use: {len(in_use)}, each on the net that its fix gives and left out of the reach below",
    "",
    f"Reach: Manhattan distance from each logic cell's centre to the nearest spare cell's centre, aim {args.aim:.0f} um",
    "",
    "The last column gives the worst distance to the nearest spare flop, which is not held to the aim.",
    "",
    f"{'Region':34} {'Cells':>7} {'Worst um':>9} {'Over aim':>9}  {'Farthest cell':60} {'Flop um':>8}",
]
over_total = 0
for name in sorted(by_region):
    rows = by_region[name]
    worst = max(rows)
    over = sum(1 for row in rows if row[0] > args.aim)
    over_total += over
    farthest = f"{worst[1]} ({worst[2]:.1f}, {worst[3]:.1f})"
    flop = max(row[4] for row in rows)
    lines.append(f"{name:34} {len(rows):7d} {worst[0]:9.1f} {over:9d}  {farthest:60} {flop:8.1f}")
lines.append(f"{'All':34} {len(logic):7d} {nearest.max():9.1f} {over_total:9d}  {'':60} {nearest_flop.max():8.1f}")
if over_total:
    failures.append(f"{over_total} logic cells lie farther than {args.aim:.0f} um from every spare cell")
lines.append("")
lines += [f"FAIL {failure}" for failure in failures]
lines.append("spare_reach: FAIL" if failures else "spare_reach: PASS")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:3] + lines[-12:]))
sys.exit(1 if failures else 0)
