#!/usr/bin/env python3
"""Merge the wiring of routed nets into a placed DEF."""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def net_entries(lines):
    """Yield (start, end, name) of each entry of the NETS section."""
    inside = False
    start = name = None
    for index, line in enumerate(lines):
        if not inside:
            if line.startswith("NETS "):
                inside = True
            continue
        if line.startswith("END NETS"):
            return
        if name is None:
            match = ENTRY.match(line)
            if not match:
                raise ValueError(f"unexpected line {index + 1} in NETS: {line.strip()}")
            start, name = index, match.group(1)
        if line.rstrip().endswith(";"):
            yield start, index + 1, name
            name = None
    raise ValueError("no END NETS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = [name for name in handle.read().split() if name]
    with open(args.placed) as handle:
        placed = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()

    # Routed entries
    replacements = {}
    for start, end, name in net_entries(routed):
        if name in wanted:
            text = routed[start:end]
            if not any("ROUTED" in line for line in text):
                sys.exit(f"merge: {name} has no wiring in {args.routed}")
            replacements[name] = text
    missing = [name for name in wanted if name not in replacements]
    if missing:
        sys.exit(f"merge: {len(missing)} nets missing from {args.routed}: {' '.join(missing[:10])}")

    # Placed DEF with those entries swapped
    out = []
    position = 0
    merged = {}
    for start, end, name in net_entries(placed):
        if name in replacements:
            out.extend(placed[position:start])
            out.extend(replacements[name])
            merged[name] = sum(line.count("(") for line in replacements[name])
            position = end
    out.extend(placed[position:])
    absent = [name for name in wanted if name not in merged]
    if absent:
        sys.exit(f"merge: {len(absent)} nets missing from {args.placed}: {' '.join(absent[:10])}")

    with open(args.out, "w") as handle:
        handle.writelines(out)
    with open(args.report, "w") as handle:
        handle.write(f"Nets merged from the routing session: {len(merged)}\n")
        for name in wanted:
            handle.write(f"  {name}\n")
    print(f"merge: {len(merged)} nets merged, other lines as placed")


if __name__ == "__main__":
    main()
