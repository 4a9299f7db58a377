#!/usr/bin/env python3
"""Write a bench that shifts a pattern through every scan chain of a netlist."""
import argparse
import random
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chain order from the stitch: index and flop name a line")
parser.add_argument("--top", default="silkmoth_hpm")
parser.add_argument("--out", required=True, help="folder for the bench")
parser.add_argument("--swap-links", metavar="NETLIST",
                    help="also write a copy of the netlist with two links of chain 0 swapped")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
netlist = Path(args.netlist).read_text()

# Ports of the top
header = re.search(rf"^module {args.top}\s*\((.*?)\);(.*?)^\s*(?:wire|sky130|assign)", netlist, re.M | re.S)
if not header:
    sys.exit(f"scan flush: no module {args.top} in {args.netlist}")
ports = []
for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*([^;]+);", header.group(2), re.M):
    for name in names.split(","):
        ports.append((direction, width or "", name.strip()))
if not ports:
    sys.exit("scan flush: the top has no ports")

# Chains
chains = {}
for line in Path(args.chains).read_text().splitlines():
    index, name = line.split(maxsplit=1)
    chains.setdefault(int(index), []).append(name.replace("\\", ""))
if sorted(chains) != list(range(8)):
    sys.exit(f"scan flush: chains {sorted(chains)}, eight expected")
for index, flops in chains.items():
    for name in flops:
        if f"\\{name} " not in netlist:
            sys.exit(f"scan flush: chain {index} flop {name} is not in the netlist")

# Patterns
# Each chain gets its own random stream, long enough to fill the longest chain
# and flush it once more. The flops are read once every chain is full.
longest = max(len(flops) for flops in chains.values())
cycles = 2 * longest + 8
read_cycle = longest + 3
generator = random.Random(1)
streams = {index: [generator.randint(0, 1) for _ in range(cycles)] for index in chains}


def literal(bits):
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


lines = ["`timescale 1ns/1ps", "module scan_flush_bench;", "  logic clock = 1'b0;", "  logic [7:0] scan_in = 8'b0;",
         "  wire [7:0] scan_out;", "  int failures = 0;", ""]
for index in sorted(chains):
    lines.append(f"  localparam bit [{cycles - 1}:0] STREAM_{index} = {literal(streams[index])};")
lines += ["", "  always #10 clock = ~clock;", ""]

connections = []
for direction, width, name in ports:
    if name.endswith("_clk"):
        value = "clock"
    elif name.endswith("_rst_n"):
        value = "1'b1"
    elif name in ("scan_en", "test_mode"):
        value = "1'b1"
    elif name in ("scan_in", "scan_out"):
        value = name
    elif direction == "input":
        value = "'0"
    else:
        value = ""
    connections.append(f"    .{name}({value})")
lines.append(f"  {args.top} dut (")
lines.append(",\n".join(connections))
lines += ["  );", ""]

# Shift, read and flush
lines += ["  initial begin", "    repeat (2) @(negedge clock);", f"    for (int t = 0; t < {cycles}; t++) begin"]
for index in sorted(chains):
    lines.append(f"      scan_in[{index}] = STREAM_{index}[t];")
lines += ["      @(negedge clock);"]
for index in sorted(chains):
    length = len(chains[index])
    lines += [
        f"      if (t >= {length - 1} && scan_out[{index}] !== STREAM_{index}[t - {length - 1}]) begin",
        "        failures++;",
        f"        if (failures <= 20) $display(\"chain {index}: scan_out wrong after shift %0d\", t);",
        "      end",
    ]
lines += [f"      if (t == {read_cycle}) check_flops();", "    end"]
lines += [
    "    if (failures > 0) begin",
    "      $error(\"scan flush: %0d mismatches\", failures);",
    "    end else begin",
    f"      $display(\"scan flush: {len(chains)} chains, {sum(len(f) for f in chains.values())} flops, "
    f"{cycles} shifts, no mismatch\");",
    "    end",
    "    $finish;",
    "  end",
    "",
    "  task automatic check_flops();",
]
for index in sorted(chains):
    for position, name in enumerate(chains[index]):
        expected = streams[index][read_cycle - position]
        lines += [
            f"    if (dut.\\{name} .Q !== 1'b{expected}) begin",
            "      failures++;",
            f"      if (failures <= 20) $display(\"chain {index} position {position}: {name} holds %b\", dut.\\{name} .Q);",
            "    end",
        ]
lines += ["  endtask", "endmodule", ""]
(out / "scan_flush_bench.sv").write_text("\n".join(lines))
print(f"scan flush: bench for {len(chains)} chains, longest {longest}, {cycles} shifts in {out}")

# Bad input
# Two flops of chain 0 trade their scan data nets, which cuts the chain.
if args.swap_links:
    first, second = chains[0][10], chains[0][20]
    pattern = r"(\\{} \s*\((?:(?!\);).)*?\.SCD\()([^)]*)(\))"
    first_match = re.search(pattern.format(re.escape(first)), netlist, re.S)
    second_match = re.search(pattern.format(re.escape(second)), netlist, re.S)
    if not first_match or not second_match:
        sys.exit("scan flush: the flops to swap have no scan data pin")
    swapped = list(netlist)
    for match, net in sorted([(first_match, second_match.group(2)), (second_match, first_match.group(2))],
                             key=lambda item: -item[0].start(2)):
        swapped[match.start(2):match.end(2)] = net
    Path(args.swap_links).write_text("".join(swapped))
    print(f"scan flush: {first} and {second} swapped their scan data in {args.swap_links}")
