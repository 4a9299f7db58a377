#!/usr/bin/env python3
"""Places of the spare groups that the router could not finish, from its log and report."""
import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--drc", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--spare-list", required=True)
args = parser.parse_args()

with open(args.log) as handle:
    log = handle.read()
drc = ""
if os.path.exists(args.drc):
    with open(args.drc) as handle:
        drc = handle.read()
with open(args.spare_list) as handle:
    flops_on = {}
    for row in csv.DictReader(handle):
        if row["clock_net"]:
            flops_on.setdefault(row["clock_net"], set()).add(row["group"])

# Groups behind each fault
# A pin without a way in or walled in names its cell. A violation names its
# nets: a spare tie net names its group, and a clock leaf net the groups of
# the spare flops that joined it.
groups = set()
for name in re.findall(r"No access point for (spare_\d+)_\S+/\S+ \(", log):
    groups.add(name.split("_")[1])
for walled in re.findall(r"DRT-9911\] \d+ pins are walled in by [^:]*: (.*)", log):
    groups.update(pin.split("_")[1] for pin in walled.split() if pin.startswith("spare_"))
for net in re.findall(r"net:(\S+)", drc):
    if re.fullmatch(r"spare_\d+_tie", net):
        groups.add(net.split("_")[1])
    groups.update(flops_on.get(net, ()))
if not groups:
    sys.exit(f"shut_in: the routing session failed for another reason than the spares, see {args.log}")

with open(args.def_path) as handle:
    text = handle.read()
# Each group's box, with a margin, is shut for the next try.
margin = 12000
for group in sorted(groups):
    cells = re.findall(rf"^\s*- spare_{group}_\S+ \S+ \+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M)
    if not cells:
        sys.exit(f"shut_in: group {group} is not placed in {args.def_path}")
    xs = [int(x) for x, _ in cells]
    ys = [int(y) for _, y in cells]
    print(f"{min(xs) - margin} {min(ys) - margin} {max(xs) + margin} {max(ys) + margin}")
print(f"shut_in: groups {' '.join(sorted(groups))}", file=sys.stderr)
