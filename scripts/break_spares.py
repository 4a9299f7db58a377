#!/usr/bin/env python3
"""A copy of a DEF with one spare group removed and one spare input left open, for the reach check's refusal."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--remove-group", required=True)
parser.add_argument("--open-pin", required=True, help="INSTANCE/PIN")
args = parser.parse_args()

with open(args.def_path) as handle:
    text = handle.read()

group = re.escape(f"spare_{args.remove_group}_")
removed = len(re.findall(rf"^\s*- {group}\S+ .*;\n", text, re.M))
if not removed:
    sys.exit(f"break_spares: no cell of group {args.remove_group} in {args.def_path}")
text = re.sub(rf"^\s*- {group}\S+ .*;\n", "", text, flags=re.M)
count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - removed} ;", text, count=1, flags=re.M)
text = re.sub(rf" \( {group}\S+ \S+ \)", "", text)

instance, pin = args.open_pin.split("/")
connection = f" ( {instance} {pin} )"
if connection not in text:
    sys.exit(f"break_spares: {args.open_pin} is not connected in {args.def_path}")
text = text.replace(connection, "", 1)

with open(args.out, "w") as handle:
    handle.write(text)
print(f"break_spares: {removed} cells of group {args.remove_group} removed, {args.open_pin} left open")
