# Skew of core_clk, SRAM read hold and the cfg_clk window on the routed block

SKEW_DB ?= $(FLOW_BUILD)/route/$(DESIGN_NAME).odb
SKEW_DIR ?= $(FLOW_BUILD)/skew
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
SKEW_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SKEW_THREADS ?= 2
SKEW_SPEFS = $(foreach corner,$(SKEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)

export SKEW_LIMIT ?= 0.7
export READ_HOLD_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
export SRAM_DATA_HOLD ?= 1.0
export READ_HOLD_GUARD ?= 0.05
export WINDOW_LIMIT ?= 0.5

.PHONY: check_skew check_skew_fails

# One session for each corner, given corner, SPEF and the stem of its report and log
skew_run = SKEW_CORNER=$(1) SKEW_SPEF=$(2) SKEW_REPORT=$(3).rpt SKEW_DB=$(SKEW_DB) \
  $(PNR) scripts/check_skew.tcl > $(3).log 2>&1

# The sessions run one after the other on a few threads, beside the layout.
check_skew check_skew_fails: private TOOL_THREADS = $(SKEW_THREADS)

# A corner passes only on its own PASS line. A session that stops without
# one gets an ERROR line with the first errors of its log.
check_skew: $(SKEW_DB) $(SKEW_SPEFS)
	rm -rf $(SKEW_DIR)
	mkdir -p $(SKEW_DIR)
	@status=0; \
	for corner in $(SKEW_CORNERS); do \
	  start=$$(date +%s); \
	  $(call skew_run,$$corner,$(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.spef,$(SKEW_DIR)/$$corner) || status=1; \
	  if ! grep -q "^Result $$corner: " $(SKEW_DIR)/$$corner.rpt 2> /dev/null; then \
	    { echo "Result $$corner: ERROR, see $(SKEW_DIR)/$$corner.log"; grep -m 3 "Error" $(SKEW_DIR)/$$corner.log; } > $(SKEW_DIR)/$$corner.rpt; \
	  fi; \
	  grep -q "^Result $$corner: PASS$$" $(SKEW_DIR)/$$corner.rpt || status=1; \
	  echo "$$corner: $$(( $$(date +%s) - start )) s"; \
	done; \
	for corner in $(SKEW_CORNERS); do cat $(SKEW_DIR)/$$corner.rpt; echo; done > $(SKEW_DIR)/skew.rpt; \
	grep -E "^(Skew|Worst|Window|Hold buffers|FAIL|Result|Error)" $(SKEW_DIR)/skew.rpt; \
	exit $$status

# The check must refuse three bad copies of a corner's SPEF. In the first, one
# SRAM clock net carries SKEW_BAD_PF more, so that pin arrives last and the
# skew fails. In the second, the clock net of a register that captures the
# same macro's port 0 carries it, so that port's read hold fails. In the
# third, the net into the root of the cfg_clk tree carries it, so that every
# cfg_clk register is clocked late and the window's late side fails.
SKEW_BAD_DIR ?= $(SKEW_DIR)/bad
SKEW_BAD_CORNER ?= ff_n40C_1v95
SKEW_BAD_MACRO ?= bank[1].memory.weight_memory.memory
SKEW_BAD_PF ?= 2
WINDOW_BAD_PIN ?= clkbuf_0_cfg_clk/A
skew_good_spef = $(HANDOFF_DIR)/$(DESIGN_NAME)_$(SKEW_BAD_CORNER).spef

check_skew_fails: $(SKEW_DB) $(skew_good_spef)
	rm -rf $(SKEW_BAD_DIR)
	mkdir -p $(SKEW_BAD_DIR)
	python3 scripts/load_clock_net.py --spef $(skew_good_spef) --add-pf $(SKEW_BAD_PF) \
	  --pin '$(SKEW_BAD_MACRO)/clk1' --out $(SKEW_BAD_DIR)/late_sram.spef
	! $(call skew_run,$(SKEW_BAD_CORNER),$(SKEW_BAD_DIR)/late_sram.spef,$(SKEW_BAD_DIR)/late_sram)
	grep -F "FAIL skew $(SKEW_BAD_CORNER) " $(SKEW_BAD_DIR)/late_sram.rpt | grep -F "latest $(SKEW_BAD_MACRO)/clk1 (SRAM pin)"
	python3 scripts/load_clock_net.py --spef $(skew_good_spef) --add-pf $(SKEW_BAD_PF) \
	  --capture-of '$(SKEW_BAD_MACRO)/dout0[0]' --out $(SKEW_BAD_DIR)/late_capture.spef
	! $(call skew_run,$(SKEW_BAD_CORNER),$(SKEW_BAD_DIR)/late_capture.spef,$(SKEW_BAD_DIR)/late_capture)
	grep -F "FAIL read hold $(SKEW_BAD_CORNER) $(SKEW_BAD_MACRO) port 0 " $(SKEW_BAD_DIR)/late_capture.rpt
	python3 scripts/load_clock_net.py --spef $(skew_good_spef) --add-pf $(SKEW_BAD_PF) \
	  --pin '$(WINDOW_BAD_PIN)' --out $(SKEW_BAD_DIR)/late_cfg_clk.spef
	! $(call skew_run,$(SKEW_BAD_CORNER),$(SKEW_BAD_DIR)/late_cfg_clk.spef,$(SKEW_BAD_DIR)/late_cfg_clk)
	grep -F "FAIL window $(SKEW_BAD_CORNER) late " $(SKEW_BAD_DIR)/late_cfg_clk.rpt
	@echo "the skew check refused all three bad SPEFs"
