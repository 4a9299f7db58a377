#!/usr/bin/env python3
"""Whether spare buf_4 cells can bring every crossing segment above the aim under it."""
import argparse
import csv
import re
import sys


def stop(message):
    sys.exit(f"crossing_spares: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--slews", required=True, help="report of scripts/crossing_slews.tcl")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--spares", required=True, help="spare list with the output_reachable column")
parser.add_argument("--in-use", help="spares that a fix uses already")
parser.add_argument("--aim", type=float, default=0.45)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Slew of each segment, the worst of its pins
worst = {}
for line in open(args.slews):
    fields = line.split()
    if len(fields) == 5 and fields[2] in ("input", "output"):
        worst[fields[3]] = max(worst.get(fields[3], 0.0), float(fields[4]))
if not worst:
    stop(f"no pin rows in {args.slews}")

# Segment ends and spare places
text = open(args.def_path).read()
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
place = {}
for match in re.finditer(r"- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    place[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
ends = {}
for net in worst:
    entry = re.search(r"\n\s*- %s (.*?)(\+ |;)" % re.escape(net), nets, re.S)
    if not entry:
        stop(f"{net} is not in {args.def_path}")
    points = [place[name.replace("\\", "")] for name, _ in re.findall(r"\( (\S+) (\S+) \)", entry.group(1))]
    if len(points) != 2:
        stop(f"{net} has {len(points)} pins, a crossing segment has two")
    ends[net] = points


def length(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


in_use = set()
if args.in_use:
    in_use = {row["instance"] for row in csv.DictReader(open(args.in_use))}
buffers = [row["instance"] for row in csv.DictReader(open(args.spares))
           if "_buf_4_" in row["instance"] and row["output_reachable"] not in ("none", "") and row["instance"] not in in_use]
if not buffers:
    stop(f"no buf_4 with a reachable output in {args.spares}")

# A spliced segment splits into a wire from its driver to the spare and one
# from the spare to its load. On these loads a buf_4's output slew grows
# nearly in proportion to its wire, so each half must be no longer than the
# segment's length scaled by the aim over its worst slew today.
over = sorted(net for net, slew in worst.items() if slew > args.aim)
limit = {net: length(*ends[net]) * args.aim / worst[net] for net in over}
candidates = {net: [name for name in buffers
                    if length(ends[net][0], place[name]) <= limit[net] and length(place[name], ends[net][1]) <= limit[net]]
              for net in over}

# One spare for each segment, by augmenting paths
owner = {}


def assign(net, seen):
    for name in candidates[net]:
        if name in seen:
            continue
        seen.add(name)
        if name not in owner or assign(owner[name], seen):
            owner[name] = net
            return True
    return False


served = [net for net in over if assign(net, set())]
chosen = {net: name for name, net in owner.items()}
lines = [
    f"Crossing segments above {args.aim} ns and the spare buf_4 cells that could split them",
    "each half of a split must be no longer than the segment's length times the aim over its slew",
    "",
    f"{'segment':18} {'length_um':>9} {'slew_ns':>8} {'half_um':>8} {'spares':>6}  chosen",
]
for net in over:
    lines.append(f"{net:18} {length(*ends[net]):9.0f} {worst[net]:8.4f} {limit[net]:8.0f} {len(candidates[net]):6d}  "
                 f"{chosen.get(net, 'none')}")
lines += ["", f"segments above the aim: {len(over)}, with a spare each: {len(served)}"]
lines.append("splice possible: " + ("yes" if len(served) == len(over) else "no"))
open(args.out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines[-2:]))
