include = ["signoff/silkmoth_hpm.limits.toml", "signoff/silkmoth_hpm.power.toml"]
name = "silkmoth_hpm-core_reset"
design = "build/core_reset/design.json"

# Release 1.4 is release 1.3's layout with the point FIFO mended across a
# core reset by metal and vias alone: the write side's toggles are cleared
# while the core sees the write side's own reset request, in place of the
# core reset, and pt_ready is low in every cycle in which the write side is
# held. Its
# sources are release 1.3's with the patch eco/core_reset.patch, synthesized
# on their own. The sections after the goals are those of
# signoff/silkmoth_hpm_safe.toml.
[files]
synth = "build/core_reset/synth/silkmoth_hpm.v"
def = "build/core_reset/final/silkmoth_hpm.def"
gds = "build/core_reset/final/silkmoth_hpm.gds"

[[rebuilt]]
committed = "signoff/silkmoth_hpm.power.toml"
built = "build/flow/floorplan/power_sources.toml"

# Only connections and the wires of the changed nets differ from release
# 1.3: the same cells in the same places, fill included, and no wire or via
# on met4, met5, via3 or via4.
[frozen]
start = "build/safe/final/silkmoth_hpm.def"
keep = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["met4", "met5", "via3", "via4"]
reason = "release 1.4 is a metal-only revision of release 1.3: base layers, cells and places, clock tree, ports, pins and outline stay, and the new wires stay on met1 to met3 so that the upper masks are kept"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The stage routes 7 nets with every other wire held: the two new nets of
# the spare pair, the request and hold nets that gain pins, the core reset
# net and the ready feed that lose one, and the used group's tie. No
# neighbour has to move.
[[goal]]
figure = "nets_rerouted"
max = 8

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/rules/sky130_sram_2kbyte_1rw1r_32x512_8_signoff.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# The kit's clock gates with a counter of what they did in test mode, for
# the bench's test_mode run (tb/hpm_test_probe.svh); they behave as the cells.
[sim]
models = ["tb/sky130_fd_sc_hd__sdlclkp.sv"]

[[mode]]
name = "func"
sdc = ["constraints/silkmoth_hpm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/silkmoth_hpm.sdc"]

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "cfg_rst_n", "pt_rst_n"]
reason = "each reset port is sampled by a two-flop synchronizer in its own domain, and every register resets synchronously from its output"

[[crossing]]
scheme = "synchroniser"
from = ["point_fifo.write_gray", "point_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per write or pop"

[[crossing]]
scheme = "synchroniser"
from = ["control.open_toggle", "control.close_toggle", "point_fifo.close_answer", "point_fifo.answer_idle"]
reason = "open and close requests and their answer are toggles. Control flips one toggle at a time and opens only while the write side is not held, and clears both only while the core sees the write side's reset request, so that the change reaches the write side while it is still held. The idle flag settles one pt_clk cycle before its toggle moves"

[[crossing]]
scheme = "synchroniser"
from = ["point_fifo.core_request", "point_fifo.core_acknowledge", "point_fifo.pt_request", "point_fifo.pt_acknowledge"]
reason = "FIFO reset handshake levels, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["point_fifo.entry[*].word"]
reason = "FIFO words are read only after the synchronized write pointer shows them, and stay until they are popped"

[[allow]]
what = "unread_input"
names = ["axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "no register has a bit in the top byte, the widest being VAR_FLOOR with 24 bits"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "axi_rdata[24]", "axi_rdata[25]", "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[30]", "axi_rdata[31]"]
reason = "a response is OKAY or SLVERR, both with bit 0 low, and reads return 0 in the top byte, where no register has a bit"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, and the RTL only declares the scan ports with the outputs tied low"

[[timing.macro_pin]]
name = ["*_memory.memory/addr0*", "*_memory.memory/addr1*", "*_memory.memory/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, a slew that no cell of the library reaches at the slow corner, so they are held to the 0.5 ns of the SDC, which the same view gives its data and control pins"

# The chains stand idle in functional use, but their end flops still reach
# the scan ports, so the ports get a budget well inside each chain's period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Faults
# Each edits release 1.4's RTL copy in one place, and the bench must fail.
# The first five are release 1.1's frame tag faults and the next seven
# release 1.3's safe bit faults, written against this copy.
[[fault]]
name = "tag_stuck_at_zero"
build = "sed -i \"s/map_data <= {frame_tag, 2'd0, out_safe,/map_data <= {4'd0, 2'd0, out_safe,/\" build/core_reset/src/rtl/hpm_map_buffer.sv"
fails = "bench"

[[fault]]
name = "tag_bit_3_inverted"
build = "sed -i \"s/map_data <= {frame_tag,/map_data <= {frame_tag ^ 4'b1000,/\" build/core_reset/src/rtl/hpm_map_buffer.sv"
fails = "bench"

[[fault]]
name = "tag_from_count_bits_4_to_1"
build = "sed -i \"s/\\.frame_tag(frame_count\\[3:0\\])/.frame_tag(frame_count[4:1])/\" build/core_reset/src/rtl/silkmoth_hpm.sv"
fails = "bench"

[[fault]]
name = "tag_one_map_early"
build = "sed -i \"s/\\.frame_tag(frame_count\\[3:0\\])/.frame_tag(frame_count[3:0] + 4'd1)/\" build/core_reset/src/rtl/silkmoth_hpm.sv"
fails = "bench"

[[fault]]
name = "tag_bits_1_and_0_swapped"
build = "sed -i \"s/\\.frame_tag(frame_count\\[3:0\\])/.frame_tag({frame_count[3:2], frame_count[0], frame_count[1]})/\" build/core_reset/src/rtl/silkmoth_hpm.sv"
fails = "bench"

[[fault]]
name = "safe_stuck_low"
build = "sed -i \"s/2'd0, out_safe, out_nodata/2'd0, 1'b0, out_nodata/\" build/core_reset/src/rtl/hpm_map_buffer.sv"
fails = "bench"

[[fault]]
name = "safe_ignores_slope"
build = "sed -i \"s/assign out_safe = out_rock == '0 \\&\\& out_slope == '0;/assign out_safe = out_rock == '0;/\" build/core_reset/src/rtl/hpm_map_buffer.sv"
fails = "bench"

[[fault]]
name = "safe_ignores_rock_bit_0"
build = "sed -i \"s/assign out_safe = out_rock == '0/assign out_safe = out_rock[LEVEL_BITS-1:1] == '0/\" build/core_reset/src/rtl/hpm_map_buffer.sv"
fails = "bench"

[[fault]]
name = "safe_inverted"
build = "sed -i \"s/2'd0, out_safe, out_nodata/2'd0, !out_safe, out_nodata/\" build/core_reset/src/rtl/hpm_map_buffer.sv"
fails = "bench"

[[fault]]
name = "safe_one_word_late"
build = "sed -i \"s/2'd0, out_safe, out_nodata/2'd0, map_data[23:16] == 8'd0 \\&\\& !map_data[24], out_nodata/\" build/core_reset/src/rtl/hpm_map_buffer.sv"
fails = "bench"

[[fault]]
name = "safe_ignores_no_data"
build = "sed -i \"s/assign out_safe = out_rock == '0 \\&\\& out_slope == '0;/assign out_safe = rock_store[read_pointer][LEVEL_BITS-1:0] == '0 \\&\\& slope_store[read_pointer] == '0;/\" build/core_reset/src/rtl/hpm_map_buffer.sv"
fails = "bench"

# Bit 25 follows the buffer's next word while a word waits on map_ready.
[[fault]]
name = "safe_not_held"
build = '''sed -i "s/^    if (move) begin$/    map_data[25] <= out_safe;\n    if (move) begin/" build/core_reset/src/rtl/hpm_map_buffer.sv && grep -q "^    map_data\[25\] <= out_safe;" build/core_reset/src/rtl/hpm_map_buffer.sv'''
fails = "bench"

# pt_ready shows the registered ready in a held cycle, so the front end's
# point is taken and then lost with the pointer clear.
[[fault]]
name = "ready_not_masked_by_hold"
build = "sed -i \"s/assign pt_ready = ready_registered \\& ~pt_hold;/assign pt_ready = ready_registered;/\" build/core_reset/src/rtl/hpm_point_fifo.sv && grep -q '^  assign pt_ready = ready_registered;' build/core_reset/src/rtl/hpm_point_fifo.sv"
fails = "bench"
