#!/usr/bin/env python3
"""Write a copy of a netlist in which the register behind one output loses its reset."""
import argparse
import re
import sys
from collections import deque
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True, help="output port whose register is cut off from its reset")
parser.add_argument("--out", required=True, help="netlist to write")
parser.add_argument("--depth", type=int, default=3, help="gate levels searched in front of the register")
args = parser.parse_args()

netlist = Path(args.netlist).read_text()

# Cells and pins
cell_pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
output_pins = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
buffer_type = re.compile(r"__(?:clk)?(?:buf|bufbuf|dlygate|dlybuf|dlymetal|clkdlybuf)\w*_\d+$")
inverter_type = re.compile(r"__(?:clk)?inv\w*_\d+$")
register_type = re.compile(r"__s?e?df\w*_\d+$")

cells = {}
driver = {}
readers = {}
for match in cell_pattern.finditer(netlist):
    kind, name = match.group(1), match.group(2).strip()
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
    cells[name] = (kind, pins, match.start(3), match.end(3))
    for pin, net in pins.items():
        if pin in output_pins:
            driver[net] = (name, pin)
        else:
            readers.setdefault(net, []).append((name, pin))
if not cells:
    sys.exit(f"cut output reset: no cells in {args.netlist}")


def passes_through(kind):
    return buffer_type.search(kind) or inverter_type.search(kind)


# Register behind the output
net = args.output
while True:
    if net not in driver:
        sys.exit(f"cut output reset: {args.output} is not driven through buffers by a register")
    name, _ = driver[net]
    kind, pins, _, _ = cells[name]
    if register_type.search(kind):
        register = name
        break
    if not passes_through(kind):
        sys.exit(f"cut output reset: {args.output} comes from {kind} {name}, not from a register")
    net = pins["A"]
print(f"cut output reset: {args.output} comes from {register} ({cells[register][0]})")

# Synchronized resets
# Every net fed by a reset synchronizer's output through buffers and
# inverters, with the level that it takes once the reset is released.
released = {}
queue = deque()
for name, (kind, pins, _, _) in cells.items():
    if ".rst_n" in name and "reset_sync" in name and register_type.search(kind):
        released[pins["Q"]] = 1
        queue.append(pins["Q"])
if not queue:
    sys.exit("cut output reset: no reset synchronizer in the netlist")
while queue:
    net = queue.popleft()
    for name, pin in readers.get(net, []):
        kind, pins = cells[name][:2]
        if pin == "A" and passes_through(kind):
            out_net = pins.get("X", pins.get("Y"))
            level = released[net] ^ (1 if inverter_type.search(kind) else 0)
            if out_net not in released:
                released[out_net] = level
                queue.append(out_net)

# Reset gating in front of the register
# The nearest gate input on a reset net is tied to its released level, so
# the register keeps whatever it held before the reset.
kind, pins = cells[register][:2]
front = deque((pins[pin], 1) for pin in ("D", "DE") if pin in pins)
seen = set()
cut = None
while front and cut is None:
    net, level = front.popleft()
    if net in seen or net not in driver:
        continue
    seen.add(net)
    name, _ = driver[net]
    gate_kind, gate_pins = cells[name][:2]
    if register_type.search(gate_kind) or "sram" in gate_kind:
        continue
    for pin, source in gate_pins.items():
        if pin not in output_pins and source in released:
            cut = (name, pin, source)
            break
        if pin not in output_pins and level < args.depth:
            front.append((source, level + 1))
if cut is None:
    sys.exit(f"cut output reset: no reset gating within {args.depth} gates of {register}")

name, pin, source = cut
gate_kind, gate_pins, body_start, body_end = cells[name]
body = netlist[body_start:body_end]
tied, count = re.subn(rf"\.{pin}\(\s*{re.escape(source)}\s*\)", f".{pin}(1'b{released[source]})", body)
if count != 1:
    sys.exit(f"cut output reset: pin {pin} of {name} found {count} times")
Path(args.out).write_text(netlist[:body_start] + tied + netlist[body_end:])
output_net = gate_pins.get("X", gate_pins.get("Y"))
print(f"cut output reset: pin {pin} of {name} ({gate_kind}) tied to 1'b{released[source]} instead of {source}; "
      f"the gate has {len(readers.get(output_net, []))} loads, written to {args.out}")
