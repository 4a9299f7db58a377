# Scan chain flush
# The simulator runs the final netlist on the kit's functional cell models.
# Flops and latches get a unit delay and gates none, so clock buffers cause
# no races between the links of a chain.
SCAN_SIM_TOOL ?= poppy
SCAN_SIM_THREADS ?= 2
SCAN_CELL_MODELS ?= $(KIT_LIBS)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_LIBS)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
scan_sim = $(SCAN_SIM_TOOL) sim --threads $(SCAN_SIM_THREADS) -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --top scan_flush_bench \
  $(SCAN_CELL_MODELS) tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv $(1) > $(2) 2>&1
