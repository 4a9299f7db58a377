# Tool commands and the synthesis and equivalence targets

TOOL_THREADS ?= 8

SYNTH_TOOL ?= gatesyn
EQUIV_TOOL ?= eqcheck
PNR_TOOL ?= laypnr
PNR = $(PNR_TOOL) -threads $(TOOL_THREADS) -no_splash -exit

KIT_LIBS ?= $(PDK_ROOT)/sky130A/libs.ref
SYNTH_LIB ?= $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH_MACRO_LIB ?= $(KIT_LIBS)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Synthesis
# SYNTH_LEVELS builds with another level package, written into SYNTH_DIR from
# the reference model, for sizing studies.
SYNTH_TOP ?= silkmoth_hpm
SYNTH_DIR ?= build/flow/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_SDC ?= constraints/silkmoth_hpm.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_LEVELS ?=

ifneq ($(SYNTH_LEVELS),)
SYNTH_SOURCES = $(patsubst %/hpm_levels_pkg.sv,$(SYNTH_DIR)/hpm_levels_pkg.sv,$(RTL_FILES))
ifeq ($(filter $(SYNTH_DIR)/hpm_levels_pkg.sv,$(SYNTH_SOURCES)),)
$(error SYNTH_LEVELS is set, but no hpm_levels_pkg.sv among the sources to replace)
endif
else
SYNTH_SOURCES = $(RTL_FILES)
endif

.PHONY: synth equiv

# One synthesis run, given its folder and sources
synth_run = $(SYNTH_TOOL) tools/synth.tcl $(1) $(SYNTH_SDC) $(TOOL_THREADS) $(2) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/hpm_levels_pkg.sv: model/levels.py
	mkdir -p $(SYNTH_DIR)
	python3 model/levels.py --levels $(SYNTH_LEVELS) --package $@

$(SYNTH_NETLIST): $(SYNTH_SOURCES) $(SYNTH_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(TOOL_THREADS) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|SDC-00' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/logic_cells.txt

# Equivalence
# The checker refuses inputs behind a symbolic link or in its own folder, so
# it runs in the real path of EQUIV_DIR with copies of its inputs one level
# below.
EQUIV_DIR ?= build/flow/equiv
EQUIV_BUDGET_S ?= 7200

equiv: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(SYNTH_TOOL) ref --top $(SYNTH_TOP) --lib $(SYNTH_LIB) --lib $(SYNTH_MACRO_LIB) \
	  --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(SYNTH_SOURCES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	sed -e 's|@TOP@|$(SYNTH_TOP)|g' -e 's|@LIB@|$(SYNTH_LIB)|g' -e 's|@MACRO_LIB@|$(SYNTH_MACRO_LIB)|g' \
	  -e 's|@THREADS@|$(TOOL_THREADS)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|g' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -20 equiv.log; exit $$status
