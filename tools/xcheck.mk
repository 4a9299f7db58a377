# Four-state reset check
# The routed netlist runs on the kit's functional cell models as in the scan
# check, with every register unknown at the start. The bench pulses the
# resets at their minimum lengths and fails on any unknown control output.
XCHECK_DIR ?= $(FLOW_BUILD)/reset_x
XCHECK_NETLIST ?= $(FLOW_BUILD)/final/$(DESIGN_NAME).v
XCHECK_WALL_S ?= 900
xcheck_sim = timeout $(XCHECK_WALL_S) $(SCAN_SIM_TOOL) sim --threads $(SCAN_SIM_THREADS) -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify \
  --top silkmoth_hpm_reset_x_tb $(SCAN_CELL_MODELS) tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/silkmoth_hpm_reset_x_tb.sv \
  $(1) > $(2) 2>&1

.PHONY: reset_x_check reset_x_check_fails

reset_x_check: $(FLOW_BUILD)/route/$(DESIGN_NAME).odb
	mkdir -p $(XCHECK_DIR)
	$(call xcheck_sim,$(XCHECK_NETLIST),$(XCHECK_DIR)/reset_x.log) \
	  || { grep "^reset x check" $(XCHECK_DIR)/reset_x.log || tail -20 $(XCHECK_DIR)/reset_x.log; exit 1; }
	grep "^reset x check" $(XCHECK_DIR)/reset_x.log
	grep -q "^reset x check: PASS" $(XCHECK_DIR)/reset_x.log

# The same bench must refuse a copy of the netlist in which the register
# behind one output has lost its reset. XCHECK_CUT_OUTPUT names a one-bit
# output.
XCHECK_CUT_OUTPUT ?= axi_bvalid
reset_x_check_fails: $(FLOW_BUILD)/route/$(DESIGN_NAME).odb
	mkdir -p $(XCHECK_DIR)
	python3 scripts/cut_output_reset.py --netlist $(XCHECK_NETLIST) --output $(XCHECK_CUT_OUTPUT) \
	  --out $(XCHECK_DIR)/cut_reset.v
	! $(call xcheck_sim,$(XCHECK_DIR)/cut_reset.v,$(XCHECK_DIR)/cut_reset.log)
	grep "^reset x check" $(XCHECK_DIR)/cut_reset.log
	grep -q -E "^reset x check: FAIL, .*unknown outputs:[^,]* $(XCHECK_CUT_OUTPUT)[ ,]" $(XCHECK_DIR)/cut_reset.log
	@echo "reset x check refused the netlist with $(XCHECK_CUT_OUTPUT) cut off from its reset"

# Point FIFO reset bench
# The FIFO and control RTL given run alone under the bench, which prints one
# summary line and ends with an error on a failure.
FIFO_RESET_WALL_S ?= 300
fifo_reset_sim = timeout $(FIFO_RESET_WALL_S) $(SCAN_SIM_TOOL) sim --threads $(SCAN_SIM_THREADS) \
  --top hpm_point_fifo_reset_tb $(1) > $(2) 2>&1
