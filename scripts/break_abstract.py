#!/usr/bin/env python3
"""Bad copy of an abstract LEF for check_abstract_fails."""
import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--move-pin", nargs=3, metavar=("NAME", "DX", "DY"))
group.add_argument("--size", nargs=2, type=float, metavar=("W", "H"))
group.add_argument("--drop-pin", metavar="GLOB")
args = parser.parse_args()


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")



lines = open(args.lef).read().splitlines(keepends=True)
out = []
changed = 0
if args.size:
    for line in lines:
        if re.match(r"\s*SIZE\s", line):
            line = re.sub(r"SIZE .*;", f"SIZE {number(args.size[0])} BY {number(args.size[1])} ;", line)
            changed += 1
        out.append(line)
else:
    in_pin = None
    for line in lines:
        match = re.match(r"\s*PIN (\S+)\s*$", line)
        if match and (fnmatch.fnmatchcase(match.group(1), args.drop_pin) if args.drop_pin
                      else match.group(1) == args.move_pin[0]):
            in_pin = match.group(1)
            changed += 1
        if in_pin and args.drop_pin:
            if re.match(rf"\s*END {re.escape(in_pin)}\s*$", line):
                in_pin = None
            continue
        if in_pin and re.match(r"\s*RECT\s", line):
            dx, dy = float(args.move_pin[1]), float(args.move_pin[2])
            x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            line = f"{indent}RECT  {' '.join(number(v) for v in (x0 + dx, y0 + dy, x1 + dx, y1 + dy))} ;\n"
            in_pin = None
        out.append(line)
if changed == 0 or (changed > 1 and not args.drop_pin):
    sys.exit(f"break_abstract: {changed} places to change in {args.lef}")
open(args.out, "w").write("".join(out))
print(f"break_abstract: wrote {args.out}, {changed} {'pins dropped' if args.drop_pin else 'place changed'}")
