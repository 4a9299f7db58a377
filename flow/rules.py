#!/usr/bin/env python3
"""Write the layout rules for the installed kit into the rule folder."""
import fnmatch
import os
import re
import sys
from pathlib import Path


def env(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"rules: {name} is not set")
    return value


def read_layers(tech_lef):
    text = Path(tech_lef).read_text()
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
        name, body = match.groups()
        if not re.search(r"TYPE ROUTING", body):
            continue
        pitch = re.search(r"^\s*PITCH ([\d.]+)", body, re.M)
        offset = re.search(r"^\s*OFFSET ([\d.]+)", body, re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        direction = re.search(r"DIRECTION (\w+)", body)
        layers[name] = {
            "pitch": float(pitch.group(1)),
            "offset": float(offset.group(1)),
            "width": float(width.group(1)),
            "direction": direction.group(1),
        }
    return layers


def core_cells(cell_lef):
    text = Path(cell_lef).read_text()
    cells = []
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"CLASS CORE\s*;", body):
            cells.append(name)
    return cells


rule_dir = Path(env("RULE_DIR"))
rule_dir.mkdir(parents=True, exist_ok=True)
layers = read_layers(env("TECH_LEF"))
names = list(layers)

# Clock and signal layers
clock_low, clock_high = env("CLOCK_LAYERS").split()
signal_low, signal_high = env("SIGNAL_LAYERS").split()
for name in (clock_low, clock_high, signal_low, signal_high):
    if name not in layers:
        sys.exit(f"rules: {name} is no routing layer of the kit")
if not names.index(signal_low) <= names.index(clock_low) < names.index(clock_high) <= names.index(signal_high):
    sys.exit("rules: the clock layers must lie within the signal layers")
(rule_dir / "routing_layers.tcl").write_text(
    f"set_routing_layers -signal {signal_low}-{signal_high} -clock {clock_low}-{clock_high}\n"
    f"set_wire_rc -signal -layer {names[names.index(signal_low) + 1]}\n"
    f"set_wire_rc -clock -layer {clock_high}\n"
)

# Placement padding
patterns = env("PADDED_CELLS").split()
sites = int(env("PADDING_SITES"))
prefix = "sky130_fd_sc_hd__"
padded = sorted(
    cell for cell in core_cells(env("CELL_LEF"))
    if any(fnmatch.fnmatch(cell.removeprefix(prefix), pattern) for pattern in patterns)
)
for pattern in patterns:
    if not any(fnmatch.fnmatch(cell.removeprefix(prefix), pattern) for cell in padded):
        sys.exit(f"rules: no cell of the kit matches {pattern}")
with open(rule_dir / "padding.tcl", "w") as out:
    out.write(f"set padded_masters {{\n")
    for cell in padded:
        out.write(f"  {cell}\n")
    out.write("}\n")
    out.write(f"set_placement_padding -masters $padded_masters -left {sites} -right {sites}\n")

# Reserved tracks
reserved = layers[env("RESERVED_LAYER")]
if reserved["direction"] != "VERTICAL":
    sys.exit("rules: the reserved layer must run vertically")
every = int(env("RESERVED_EVERY"))
reserved_pitch = round(reserved["pitch"] * every, 4)
with open(rule_dir / "reserved_tracks.tcl", "w") as out:
    out.write(f"set reserved_layer {env('RESERVED_LAYER')}\n")
    out.write(f"set reserved_offset {reserved['offset']}\n")
    out.write(f"set reserved_pitch {reserved_pitch}\n")
    out.write(f"set reserved_width {reserved['width']}\n")
    out.write(f"set strap_offset {round(reserved['offset'] + reserved_pitch / 2, 4)}\n")

# Macro views
# The macro's Liberty limits its input slew to 0.04 ns, which no buffer meets at
# the slow corner, so we drop that limit in a run-time copy and bound the slew in
# the constraints instead.
macro = env("MACRO_NAME")
liberty = Path(env("MACRO_LIB")).read_text()
liberty, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\n", "", liberty, flags=re.M)
if count == 0:
    sys.exit("rules: the macro's Liberty has no pin slew limit to drop")
(rule_dir / f"{macro}.lib").write_text(liberty)

# The macro's LEF has no antenna values, so its inputs would be left unprotected:
# each input pin gets the gate area of a small cell input.
lef = Path(env("MACRO_LEF")).read_text()
lef, count = re.subn(r"(DIRECTION INPUT ;\n)", r"\1      ANTENNAGATEAREA 0.06 ;\n", lef)
if count == 0:
    sys.exit("rules: the macro's LEF has no input pins")
(rule_dir / f"{macro}.lef").write_text(lef)

print(f"rules: {len(padded)} padded masters, reserved {env('RESERVED_LAYER')} pitch {reserved_pitch}, "
      f"clock on {clock_low}-{clock_high}")
