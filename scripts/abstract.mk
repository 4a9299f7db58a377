# Abstract check of the hand-off views
# The hand-off LEF is compared with the routed DEF (outline, pins, their
# directions, uses and shapes, the supply pins) and with the hand-off GDS
# (top cell, boundary, pin shapes and labels). The targets read the views as
# they lie and build none of them, so that a check never starts the flow:
# in SIGNOFF_STEPS they come after handoff. A missing view is an ERROR.

HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
ABSTRACT_DIR ?= $(FLOW_BUILD)/abstract
ABSTRACT_LEF ?= $(HANDOFF_DIR)/$(DESIGN_NAME).lef
ABSTRACT_DEF ?= $(FLOW_BUILD)/final/$(DESIGN_NAME).def
ABSTRACT_GDS ?= $(HANDOFF_DIR)/$(DESIGN_NAME).gds
ABSTRACT_MAP ?= $(dir $(KLAYOUT_TECH))sky130A.map
ABSTRACT_PYTHON ?= $(PYTHON_EXE)

.PHONY: check_abstract check_abstract_fails

# Given LEF, DEF, GDS and report; exits as the script does (0 pass, 1 mismatch, 2 error).
abstract_run = $(ABSTRACT_PYTHON) scripts/check_abstract.py --lef $(1) --def $(2) --gds $(3) \
  --map $(ABSTRACT_MAP) > $(4) 2>&1

check_abstract: scripts/check_abstract.py
	mkdir -p $(ABSTRACT_DIR)
	@status=0; $(call abstract_run,$(ABSTRACT_LEF),$(ABSTRACT_DEF),$(ABSTRACT_GDS),$(ABSTRACT_DIR)/check_abstract.rpt) \
	  || status=$$?; cat $(ABSTRACT_DIR)/check_abstract.rpt; exit $$status

# Refused bad copies
# Three bad copies of the LEF, each with one planted difference, must fail
# with its own MISMATCH line: one pin's rectangle moved by 1 um, the SIZE one
# micron narrower and one pin dropped. A LEF with no pin, a DEF cut off inside
# its PINS section and a missing GDS must stop the check with an ERROR.
ABSTRACT_BAD_DIR ?= $(ABSTRACT_DIR)/bad
ABSTRACT_BAD_PIN ?= map_valid
ABSTRACT_DROP_PIN ?= core_clk
ABSTRACT_BAD_SIZE ?= 2644 1659.2
abstract_break = python3 scripts/break_abstract.py --lef $(ABSTRACT_LEF) --out $(ABSTRACT_BAD_DIR)/$(1).lef $(2)
abstract_refuse = ! $(call abstract_run,$(ABSTRACT_BAD_DIR)/$(1).lef,$(ABSTRACT_DEF),$(ABSTRACT_GDS),$(ABSTRACT_BAD_DIR)/$(1).rpt)

check_abstract_fails: scripts/check_abstract.py scripts/break_abstract.py
	rm -rf $(ABSTRACT_BAD_DIR)
	mkdir -p $(ABSTRACT_BAD_DIR)
	$(call abstract_break,moved_pin,--move-pin $(ABSTRACT_BAD_PIN) 0 1)
	$(call abstract_refuse,moved_pin)
	grep -F "MISMATCH shape $(ABSTRACT_BAD_PIN): LEF " $(ABSTRACT_BAD_DIR)/moved_pin.rpt
	grep -F "MISMATCH gds pin $(ABSTRACT_BAD_PIN): LEF " $(ABSTRACT_BAD_DIR)/moved_pin.rpt
	$(call abstract_break,size,--size $(ABSTRACT_BAD_SIZE))
	$(call abstract_refuse,size)
	grep -F "MISMATCH outline LEF SIZE width " $(ABSTRACT_BAD_DIR)/size.rpt
	$(call abstract_break,dropped_pin,--drop-pin $(ABSTRACT_DROP_PIN))
	$(call abstract_refuse,dropped_pin)
	grep -F "MISMATCH pin $(ABSTRACT_DROP_PIN): in the DEF, not in the LEF" $(ABSTRACT_BAD_DIR)/dropped_pin.rpt
	$(call abstract_break,no_pins,--drop-pin '*')
	$(call abstract_refuse,no_pins)
	grep "^check_abstract: ERROR .* has no PIN" $(ABSTRACT_BAD_DIR)/no_pins.rpt
	awk '{ print } /^END PINS/ { exit }' $(ABSTRACT_DEF) | head -n -20 > $(ABSTRACT_BAD_DIR)/cut.def
	! $(call abstract_run,$(ABSTRACT_LEF),$(ABSTRACT_BAD_DIR)/cut.def,$(ABSTRACT_GDS),$(ABSTRACT_BAD_DIR)/cut_def.rpt)
	grep "^check_abstract: ERROR " $(ABSTRACT_BAD_DIR)/cut_def.rpt
	! $(call abstract_run,$(ABSTRACT_LEF),$(ABSTRACT_DEF),$(ABSTRACT_BAD_DIR)/missing.gds,$(ABSTRACT_BAD_DIR)/missing_gds.rpt)
	grep "^check_abstract: ERROR .*missing" $(ABSTRACT_BAD_DIR)/missing_gds.rpt
	@echo "the abstract check refused every bad copy"
