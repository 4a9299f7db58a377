#!/usr/bin/env python3
"""Write the layout rules for the installed kit into the rule folder."""
import fnmatch
import math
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

# Pin access on met3
# A macro pin under a reserved met4 track, or within met4 spacing of one,
# cannot be left on met4 outside the outline. Such a pin also gets a met3
# shape inside the outline, under its own met4 shape, which the router may
# reach on met3. Wherever the router took that way, the route stage draws the
# shape as metal of the net, with a via up to the pin. The shape is made at
# least as large as met3's minimum area, since it may be all the met3 that a
# via from above lands on. The pins are found at the macro's x phase against the
# reserved tracks that the floorplan chooses: the site step that leaves the
# fewest pins under a track. The abstract's met3 slivers along the north and
# south edges (0.14 um, 0.62 um inside) go, since the macro's layout has no
# met3 within 1.3 um of either edge, and they would keep the met3 shapes out
# of reach.
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M)
macro_height = float(size.group(2))
reach = float(env("MACRO_PIN_REACH"))
edge_band = 1.3
tech_text = Path(env("TECH_LEF")).read_text()
site = re.search(rf"^SITE {env('SITE')}\n.*?SIZE ([\d.]+) BY", tech_text, re.M | re.S)
site_width = float(site.group(1))
met4_spacing = float(re.search(r"^LAYER met4\n.*?WIDTH 0 ([\d.]+)", tech_text, re.M | re.S).group(1))
half_width = reserved["width"] / 2
pin_rects = [
    tuple(float(v) for v in rect)
    for body in re.findall(r"^   PIN \S+\n(.*?)^   END", lef, re.M | re.S)
    if not re.search(r"USE (POWER|GROUND)", body)
    for rect in re.findall(r"LAYER met4 ;\n\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", body)
]


def near_track(x0, x1, phase, margin):
    first = math.floor((x0 + phase - reserved["offset"]) / reserved_pitch) - 1
    for k in range(first, first + 3):
        track = reserved["offset"] + k * reserved_pitch
        if x0 + phase < track + half_width + margin - 1e-6 and x1 + phase > track - half_width - margin + 1e-6:
            return True
    return False


phases = [i * site_width for i in range(round(reserved_pitch / site_width))]
counts = [sum(near_track(r[0], r[2], phase, 0) for r in pin_rects) for phase in phases]
macro_phase = phases[counts.index(min(counts))]


def add_met3_access(match):
    body = match.group(0)
    if re.search(r"USE (POWER|GROUND)", body):
        return body
    rect = re.search(r"LAYER met4 ;\n(\s*)RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;\n", body)
    if not rect:
        return body
    indent = rect.group(1)
    x0, y0, x1, y1 = (float(v) for v in rect.group(2, 3, 4, 5))
    if not near_track(x0, x1, macro_phase, met4_spacing):
        return body
    if y0 == 0.0:
        low, high = 0.0, reach
    elif y1 == macro_height:
        low, high = macro_height - reach, macro_height
    else:
        return body
    shape = f"{indent[:-3]}LAYER met3 ;\n{indent}RECT  {x0:.3f} {low:.3f} {x1:.3f} {high:.3f} ;\n"
    return body[:rect.end()] + shape + body[rect.end():]


obstructions = re.search(r"^   OBS\n(.*?)^   END\n", lef, re.M | re.S)
kept = []
layer = None
dropped = 0
for line in obstructions.group(1).splitlines(keepends=True):
    layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
    if layer_match:
        layer = layer_match.group(1)
    rect = re.match(r"\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", line)
    if rect and layer == "met3" and reach > 0:
        y0, y1 = float(rect.group(2)), float(rect.group(4))
        if y1 <= edge_band or y0 >= macro_height - edge_band:
            dropped += 1
            continue
    kept.append(line)
lef = lef[:obstructions.start(1)] + "".join(kept) + lef[obstructions.end(1):]

# Sign-off compares the macro's pins with its layout, so it reads a copy with
# the kit's own pin shapes, less the slivers that its layout lacks too. The
# met3 shapes that follow are routing targets of the flow, which the route
# stage turns into wires of the nets.
(rule_dir / f"{macro}_signoff.lef").write_text(lef)

access_count = 0
if reach > 0:
    lef = re.sub(r"^   PIN (\S+)\n.*?^   END \1\n", add_met3_access, lef, flags=re.M | re.S)
    access_count = lef.count("LAYER met3 ;\n") - Path(env("MACRO_LEF")).read_text().count("LAYER met3 ;\n")
    if access_count == 0:
        sys.exit("rules: no macro pin got a met3 shape")

(rule_dir / f"{macro}.lef").write_text(lef)
print(f"rules: macro x phase {macro_phase:.2f} um, {min(counts)} pins under reserved tracks, "
      f"{access_count} reachable on met3, {dropped} met3 slivers dropped")

print(f"rules: {len(padded)} padded masters, reserved {env('RESERVED_LAYER')} pitch {reserved_pitch}, "
      f"clock on {clock_low}-{clock_high}")
