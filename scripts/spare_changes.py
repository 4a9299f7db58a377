#!/usr/bin/env python3
"""Spare list with the spares in use, and the change list of a metal-only revision."""
import argparse
import csv
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)(.*?);\s*$", re.M | re.S)
PIN = re.compile(r"\( (\S+) (\S+) \)")


def stop(message):
    sys.exit(f"spare_changes: {message}")


def connections(path):
    """Pin to net of every net in the NETS section of a DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        stop(f"{path} has no NETS section")
    pins = {}
    nets = set()
    for entry in ENTRY.finditer(text, start + 1, end):
        net = entry.group(1).replace("\\", "")
        nets.add(net)
        for instance, pin in PIN.findall(entry.group(2).split("+ ROUTED")[0]):
            pins[(instance.replace("\\", ""), pin)] = net
    if not nets:
        stop(f"{path} lists no net")
    return pins, nets


parser = argparse.ArgumentParser()
parser.add_argument("--spare-list", required=True, help="spare list with the output column")
parser.add_argument("--in-use", required=True, help="instance,cell,net of each spare that the revision uses")
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--nets", required=True, help="nets routed again")
parser.add_argument("--list-out", required=True)
parser.add_argument("--changes-out", required=True)
args = parser.parse_args()

with open(args.in_use) as handle:
    in_use = {row["instance"]: row["net"] for row in csv.DictReader(handle)}
if not in_use:
    stop(f"{args.in_use} lists no spare")
with open(args.nets) as handle:
    routed = [name for name in handle.read().split() if name]
before_pins, before_nets = connections(args.before)
after_pins, after_nets = connections(args.after)

# Spare list
with open(args.spare_list) as handle:
    reader = csv.DictReader(handle)
    rows = list(reader)
    fields = reader.fieldnames
if not rows or "output_reachable" not in fields:
    stop(f"{args.spare_list} has no spare or no output_reachable column")
found = set()
with open(args.list_out, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fields + ["in_use_on_net"])
    writer.writeheader()
    for row in rows:
        row["in_use_on_net"] = in_use.get(row["instance"], "")
        found.add(row["instance"])
        writer.writerow(row)
missing = sorted(set(in_use) - found)
if missing:
    stop(f"spares in use but not in the list: {' '.join(missing)}")

# Change list
changed_pins = sorted((instance, pin, before_pins.get((instance, pin), "-"), net)
                      for (instance, pin), net in after_pins.items() if before_pins.get((instance, pin)) != net)
dropped_pins = sorted((instance, pin, net) for (instance, pin), net in before_pins.items()
                      if (instance, pin) not in after_pins)
added_nets = sorted(after_nets - before_nets)
removed_nets = sorted(before_nets - after_nets)
lines = [
    f"Change list from {args.before} to {args.after}",
    "",
    f"Pins whose net changed: {len(changed_pins) + len(dropped_pins)}",
    f"{'instance':48} {'pin':5} {'before':28} after",
]
lines += [f"{instance:48} {pin:5} {old:28} {new}" for instance, pin, old, new in changed_pins]
lines += [f"{instance:48} {pin:5} {old:28} -" for instance, pin, old in dropped_pins]
lines += ["", f"Nets added: {len(added_nets)}"] + [f"  {net}" for net in added_nets]
lines += ["", f"Nets removed: {len(removed_nets)}"] + [f"  {net}" for net in removed_nets]
lines += ["", f"Nets routed again: {len(routed)}"] + [f"  {net}" for net in routed]
lines += ["", f"Spares in use: {len(in_use)}"] + [f"  {name} on {net}" for name, net in sorted(in_use.items())]
with open(args.changes_out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"spare_changes: {len(changed_pins) + len(dropped_pins)} pins changed, {len(added_nets)} nets added, "
      f"{len(routed)} routed again, {len(in_use)} spares in use")
