# Release 1.4: the point FIFO across a core reset, by metal and vias on
# release 1.3's layout
# Release 1.4's sources are a copy with the patches of releases 1.1 and 1.3
# and its own applied in turn.

CORE_RESET_DIR ?= build/core_reset
CORE_RESET_SOURCES = $(CORE_RESET_DIR)/src
CORE_RESET_PATCH = eco/core_reset.patch
CORE_RESET_DESIGN = $(CORE_RESET_DIR)/design.json
CORE_RESET_SYNTH_DIR = $(CORE_RESET_DIR)/synth

.PHONY: core_reset_sources core_reset_synth

# Sources of release 1.4
$(CORE_RESET_DESIGN): $(ECO_PATCH) $(SAFE_PATCH) $(CORE_RESET_PATCH) design.json eco/design_copy.py \
  $(shell git ls-files rtl tb model tests 2> /dev/null)
	rm -rf $(CORE_RESET_SOURCES)
	mkdir -p $(CORE_RESET_SOURCES)
	cp -r rtl tb model tests design.json $(CORE_RESET_SOURCES)/
	for patch in $(ECO_PATCH) $(SAFE_PATCH) $(CORE_RESET_PATCH); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(CORE_RESET_SOURCES) < $$patch || exit 1; \
	done
	python3 eco/design_copy.py --design $(CORE_RESET_SOURCES)/design.json --root $(CORE_RESET_SOURCES) --out $@
	rm -rf $(CORE_RESET_SOURCES)/tests/cases
	python3 $(CORE_RESET_SOURCES)/tests/gen_cases.py --out $(CORE_RESET_SOURCES)/tests/cases > /dev/null
core_reset_sources: $(CORE_RESET_DESIGN)

CORE_RESET_RTL_FILES = $(shell test -f $(CORE_RESET_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(CORE_RESET_DESIGN)"))["files"]))')
$(CORE_RESET_SYNTH_DIR)/$(DESIGN_NAME).v: $(CORE_RESET_DESIGN) $(SYNTH_SDC) tools/synth.tcl
	mkdir -p $(CORE_RESET_SYNTH_DIR)
	$(call synth_run,$(CORE_RESET_SYNTH_DIR),$(CORE_RESET_RTL_FILES))
core_reset_synth: $(CORE_RESET_SYNTH_DIR)/$(DESIGN_NAME).v

# Spare outputs on release 1.3
# Release 1.3's wiring can close a way out that release 1.2 left, so the
# listing of eco/spare_outputs.tcl runs again on release 1.3's database.
CORE_RESET_OUTPUTS = $(CORE_RESET_DIR)/spare_outputs.csv
$(CORE_RESET_OUTPUTS): $(SAFE_DB) eco/spare_outputs.tcl eco/place_cells.tcl
	mkdir -p $(CORE_RESET_DIR)
	SAFE_START_DB=$(SAFE_DB) SAFE_DIR=$(CORE_RESET_DIR) SPARE_LIST=$(SPARE_DIR)/spare_list.csv \
	  $(call pnr_run,eco/spare_outputs.tcl,$(CORE_RESET_DIR)/spare_outputs.log) > /dev/null \
	  || { tail -30 $(CORE_RESET_DIR)/spare_outputs.log; rm -f $@; exit 1; }
	grep "^eco: " $(CORE_RESET_DIR)/spare_outputs.log

# Change, routing and final database
# The connection session picks two spare pairs and writes the DEF. The new
# and changed nets are routed on met1 to met3 with every other wire held,
# merged into that DEF, and the final session measures them on extracted
# wires.
CORE_RESET_START_DB = $(SAFE_DB)
CORE_RESET_PLACED_DEF = $(CORE_RESET_DIR)/placed/$(DESIGN_NAME).def
CORE_RESET_ROUTED_DEF = $(CORE_RESET_DIR)/held/routed.def
CORE_RESET_DB = $(CORE_RESET_DIR)/route/$(DESIGN_NAME).odb
CORE_RESET_DEF = $(CORE_RESET_DIR)/final/$(DESIGN_NAME).def
CORE_RESET_NETLIST = $(CORE_RESET_DIR)/final/$(DESIGN_NAME).v
CORE_RESET_GDS = $(CORE_RESET_DIR)/final/$(DESIGN_NAME).gds
CORE_RESET_IN_USE = $(SAFE_DIR)/used_spares.csv
export CORE_RESET_SLEW_AIM ?= 0.45
CORE_RESET_LAYERS ?= met1 met3
CORE_RESET_SCRIPTS = eco/core_reset.tcl eco/core_reset_final.tcl eco/netlist_procs.tcl eco/route_held.tcl \
  flow/eco_corners.tcl flow/check_reserved_tracks.tcl

.PHONY: core_reset_layout
$(STAMPS)/core_reset.sum: $(STAMPS)/safe_bit.sum FORCE
	$(call content_stamp,$(CORE_RESET_SCRIPTS),$(CORE_RESET_SCRIPTS) $(STAMPS)/safe_bit.sum)
$(CORE_RESET_DB): $(STAMPS)/core_reset.sum $(CORE_RESET_OUTPUTS) $(SAFE_DB) eco/merge_routes.py
	mkdir -p $(CORE_RESET_DIR)/held $(CORE_RESET_DIR)/final $(CORE_RESET_DIR)/route
	rm -f $@
	CORE_RESET_START_DB=$(CORE_RESET_START_DB) CORE_RESET_DIR=$(CORE_RESET_DIR) CORE_RESET_IN_USE=$(CORE_RESET_IN_USE) \
	  $(call pnr_run,eco/core_reset.tcl,$(CORE_RESET_DIR)/core_reset.log) > /dev/null \
	  || { grep "^eco: \|ERROR\|Error" $(CORE_RESET_DIR)/core_reset.log; exit 1; }
	grep "^eco: " $(CORE_RESET_DIR)/core_reset.log
	HELD_DEF=$(CORE_RESET_PLACED_DEF) HELD_NETS=$(CORE_RESET_DIR)/route_nets.txt HELD_DIR=$(CORE_RESET_DIR)/held \
	  HELD_LAYERS='$(CORE_RESET_LAYERS)' \
	  $(call pnr_run,eco/route_held.tcl,$(CORE_RESET_DIR)/held/route_held.log) > /dev/null \
	  || { tail -5 $(CORE_RESET_DIR)/held/route_held.log; exit 1; }
	grep "^eco: " $(CORE_RESET_DIR)/held/route_held.log
	python3 eco/merge_routes.py --placed $(CORE_RESET_PLACED_DEF) --routed $(CORE_RESET_ROUTED_DEF) \
	  --nets $(CORE_RESET_DIR)/route_nets.txt --out $(CORE_RESET_DEF) --report $(CORE_RESET_DIR)/merge.rpt
	CORE_RESET_DIR=$(CORE_RESET_DIR) $(call pnr_run,eco/core_reset_final.tcl,$(CORE_RESET_DIR)/core_reset_final.log) > /dev/null \
	  || { grep "^eco: \|ERROR" $(CORE_RESET_DIR)/core_reset_final.log; exit 1; }
	grep "^eco: " $(CORE_RESET_DIR)/core_reset_final.log
$(CORE_RESET_GDS): $(CORE_RESET_DB) flow/stream_gds.py
	python3 flow/stream_gds.py $(CORE_RESET_DEF) $@ > $(CORE_RESET_DIR)/final/stream_gds.log
core_reset_layout: $(CORE_RESET_GDS)

# Own checks on release 1.4
# Release 1.3's scripts run on the new database, netlist and views. The scan
# chains are release 1.0's, since no spare flop is used.
CORE_RESET_HANDOFF_DIR = $(CORE_RESET_DIR)/handoff
CORE_RESET_CHECKS = HANDOFF_DB=$(CORE_RESET_DB) HANDOFF_DIR=$(CORE_RESET_HANDOFF_DIR) RULE_CHECK_DB=$(CORE_RESET_DB) \
  RULE_CHECK_DIR=$(CORE_RESET_DIR)/rule_check SKEW_DB=$(CORE_RESET_DB) SKEW_DIR=$(CORE_RESET_DIR)/skew \
  XCHECK_NETLIST=$(CORE_RESET_NETLIST) XCHECK_DIR=$(CORE_RESET_DIR)/reset_x \
  ABSTRACT_LEF=$(CORE_RESET_HANDOFF_DIR)/$(DESIGN_NAME).lef ABSTRACT_DEF=$(CORE_RESET_DEF) \
  ABSTRACT_GDS=$(CORE_RESET_HANDOFF_DIR)/$(DESIGN_NAME).gds ABSTRACT_DIR=$(CORE_RESET_DIR)/abstract
CORE_RESET_SCAN_DIR = $(CORE_RESET_DIR)/scan_check
CORE_RESET_ALL_IN_USE = $(CORE_RESET_DIR)/spares_in_use.csv
SAFE_LEF = $(SAFE_HANDOFF_DIR)/$(DESIGN_NAME).lef

.PHONY: core_reset_scan_check core_reset_reset_x core_reset_handoff core_reset_skew core_reset_rules \
  core_reset_floorplan core_reset_abstract core_reset_same_abstract core_reset_same_abstract_fails \
  core_reset_tracks_check core_reset_reach core_reset_reach_fails core_reset_masks core_reset_masks_fails \
  core_reset_fifo_bench core_reset_fifo_bench_fails core_reset_signoff_run core_reset_signoff

core_reset_scan_check: $(CORE_RESET_DB)
	python3 scripts/scan_flush.py --netlist $(CORE_RESET_NETLIST) --chains $(FLOW_BUILD)/scan/chains.txt \
	  --out $(CORE_RESET_SCAN_DIR) --swap-links $(CORE_RESET_SCAN_DIR)/swapped.v
	$(call scan_sim,$(CORE_RESET_SCAN_DIR)/scan_flush_bench.sv $(CORE_RESET_NETLIST),$(CORE_RESET_SCAN_DIR)/flush.log) \
	  || { tail -30 $(CORE_RESET_SCAN_DIR)/flush.log; exit 1; }
	grep "^scan flush: .* no mismatch" $(CORE_RESET_SCAN_DIR)/flush.log
	! $(call scan_sim,$(CORE_RESET_SCAN_DIR)/scan_flush_bench.sv $(CORE_RESET_SCAN_DIR)/swapped.v,$(CORE_RESET_SCAN_DIR)/swapped.log)
	grep -m 3 "chain 0" $(CORE_RESET_SCAN_DIR)/swapped.log
	@echo "scan check refused the swapped chain"

core_reset_reset_x: $(CORE_RESET_DB)
	$(MAKE) --no-print-directory reset_x_check reset_x_check_fails $(CORE_RESET_CHECKS)

# The views are written from release 1.4's database, with its GDS put in
# place first. The spare list marks the spares of releases 1.3 and 1.4 in
# use, and the change list gives the pins and nets that changed.
$(CORE_RESET_ALL_IN_USE): $(CORE_RESET_DB)
	{ cat $(SAFE_DIR)/used_spares.csv; tail -n +2 $(CORE_RESET_DIR)/used_spares.csv; } > $@
core_reset_handoff: $(CORE_RESET_GDS) $(CORE_RESET_ALL_IN_USE) scripts/spare_changes.py
	mkdir -p $(CORE_RESET_HANDOFF_DIR)
	cp $(CORE_RESET_GDS) $(CORE_RESET_HANDOFF_DIR)/$(DESIGN_NAME).gds
	python3 scripts/spare_changes.py --spare-list $(CORE_RESET_OUTPUTS) --in-use $(CORE_RESET_ALL_IN_USE) \
	  --before $(SAFE_DEF) --after $(CORE_RESET_DEF) --nets $(CORE_RESET_DIR)/route_nets.txt \
	  --list-out $(CORE_RESET_HANDOFF_DIR)/$(DESIGN_NAME)_spares.csv \
	  --changes-out $(CORE_RESET_HANDOFF_DIR)/$(DESIGN_NAME)_changes.txt
	$(MAKE) --no-print-directory handoff $(CORE_RESET_CHECKS)

core_reset_skew: core_reset_handoff
	$(MAKE) --no-print-directory check_skew check_skew_fails $(CORE_RESET_CHECKS)

core_reset_rules: $(CORE_RESET_DB)
	$(MAKE) --no-print-directory check_rules_fails $(CORE_RESET_CHECKS)
	$(MAKE) --no-print-directory check_rules $(CORE_RESET_CHECKS)

core_reset_floorplan: $(CORE_RESET_DB)
	CHECK_DEF=$(CORE_RESET_DEF) CHECK_GUIDES= CHECK_STAGE=final openroad -no_splash -exit scripts/check_floorplan.tcl

core_reset_abstract: core_reset_handoff
	$(MAKE) --no-print-directory check_abstract check_abstract_fails $(CORE_RESET_CHECKS)

# Release 1.4 keeps release 1.3's abstract.
core_reset_same_abstract: core_reset_handoff safe_handoff
	mkdir -p $(CORE_RESET_DIR)/abstract
	$(call lef_pin_blocks,$(SAFE_LEF)) > $(CORE_RESET_DIR)/abstract/release_1_3_pins.lef
	$(call lef_pin_blocks,$(CORE_RESET_HANDOFF_DIR)/$(DESIGN_NAME).lef) > $(CORE_RESET_DIR)/abstract/release_1_4_pins.lef
	grep -c "^  PIN " $(CORE_RESET_DIR)/abstract/release_1_4_pins.lef
	diff $(CORE_RESET_DIR)/abstract/release_1_3_pins.lef $(CORE_RESET_DIR)/abstract/release_1_4_pins.lef
	@echo "release 1.4's LEF has release 1.3's outline and pins"
core_reset_same_abstract_fails: core_reset_handoff safe_handoff
	mkdir -p $(CORE_RESET_DIR)/abstract/bad
	python3 scripts/break_abstract.py --lef $(CORE_RESET_HANDOFF_DIR)/$(DESIGN_NAME).lef \
	  --out $(CORE_RESET_DIR)/abstract/bad/moved_pin.lef --move-pin $(ABSTRACT_BAD_PIN) 0 1
	$(call lef_pin_blocks,$(SAFE_LEF)) > $(CORE_RESET_DIR)/abstract/bad/release_1_3_pins.lef
	$(call lef_pin_blocks,$(CORE_RESET_DIR)/abstract/bad/moved_pin.lef) > $(CORE_RESET_DIR)/abstract/bad/moved_pin_pins.lef
	! diff $(CORE_RESET_DIR)/abstract/bad/release_1_3_pins.lef $(CORE_RESET_DIR)/abstract/bad/moved_pin_pins.lef
	@echo "the LEF comparison refused the moved pin"

core_reset_tracks_check: $(CORE_RESET_DB)
	python3 scripts/spare_tracks.py --def $(CORE_RESET_DEF) --macro-lef $(MACRO_LEF) --macro $(MACRO_NAME) \
	  --out $(CORE_RESET_DIR)/final/spare_tracks.rpt

# Reach without the spares in use
core_reset_reach: $(CORE_RESET_ALL_IN_USE) scripts/spare_reach.py
	python3 scripts/spare_reach.py $(REACH_ARGS) --def $(CORE_RESET_DEF) --spare-list $(SPARE_DIR)/spare_list.csv \
	  --in-use $(CORE_RESET_ALL_IN_USE) --out $(CORE_RESET_DIR)/final/spare_reach.rpt
core_reset_reach_fails: $(CORE_RESET_ALL_IN_USE) scripts/spare_reach.py scripts/break_spares.py
	mkdir -p $(CORE_RESET_DIR)/reach_bad
	python3 scripts/break_spares.py --def $(CORE_RESET_DEF) --out $(CORE_RESET_DIR)/reach_bad/bad.def \
	  --remove-group $(REACH_BAD_GROUP) --open-pin $(REACH_BAD_PIN)
	! python3 scripts/spare_reach.py $(REACH_ARGS) --def $(CORE_RESET_DIR)/reach_bad/bad.def \
	  --spare-list $(SPARE_DIR)/spare_list.csv --in-use $(CORE_RESET_ALL_IN_USE) \
	  --out $(CORE_RESET_DIR)/reach_bad/spare_reach.rpt > /dev/null
	grep "^FAIL spare_$(REACH_BAD_GROUP)_.* not in the layout" $(CORE_RESET_DIR)/reach_bad/spare_reach.rpt | head -3
	grep "^FAIL $(REACH_BAD_PIN) is open" $(CORE_RESET_DIR)/reach_bad/spare_reach.rpt
	@echo "the reach check refused the removed group and the open input"

# Masks that change
# Release 1.3's and release 1.4's GDS compared layer by layer.
core_reset_masks: $(CORE_RESET_GDS) $(SAFE_GDS)
	$(MAKE) --no-print-directory gds_layers GDS_BEFORE=$(SAFE_GDS) GDS_AFTER=$(CORE_RESET_GDS) \
	  GDS_LAYERS_REPORT=$(CORE_RESET_DIR)/final/masks.rpt
core_reset_masks_fails: $(CORE_RESET_GDS) $(SAFE_GDS)
	$(MAKE) --no-print-directory gds_layers_fails GDS_BEFORE=$(SAFE_GDS) GDS_AFTER=$(CORE_RESET_GDS) \
	  GDS_LAYERS_BAD_DIR=$(CORE_RESET_DIR)/masks_bad

# Point FIFO across a core reset
# The FIFO bench drives release 1.4's FIFO as its control unit does, with
# the toggle changes crossing ahead of the reset request, and must refuse
# release 1.3's FIFO and control.
CORE_RESET_FIFO_DIR = $(CORE_RESET_DIR)/fifo_reset
fifo_reset_files = $(addprefix $(1)/,rtl/hpm_sync.sv rtl/hpm_clock_gate.sv rtl/hpm_point_fifo.sv rtl/hpm_control.sv \
  tb/sky130_fd_sc_hd__sdlclkp.sv) $(CORE_RESET_SOURCES)/tb/hpm_point_fifo_reset_tb.sv
core_reset_fifo_bench: $(CORE_RESET_DESIGN)
	mkdir -p $(CORE_RESET_FIFO_DIR)
	$(call fifo_reset_sim,$(call fifo_reset_files,$(CORE_RESET_SOURCES)),$(CORE_RESET_FIFO_DIR)/release_1_4.log) \
	  || { grep "^point fifo reset check" $(CORE_RESET_FIFO_DIR)/release_1_4.log \
	       || tail -20 $(CORE_RESET_FIFO_DIR)/release_1_4.log; exit 1; }
	grep "^point fifo reset check" $(CORE_RESET_FIFO_DIR)/release_1_4.log
	grep -q "^point fifo reset check: PASS" $(CORE_RESET_FIFO_DIR)/release_1_4.log
core_reset_fifo_bench_fails: $(CORE_RESET_DESIGN) $(SAFE_DESIGN)
	mkdir -p $(CORE_RESET_FIFO_DIR)
	! $(call fifo_reset_sim,$(call fifo_reset_files,$(SAFE_SOURCES)),$(CORE_RESET_FIFO_DIR)/release_1_3.log)
	grep "^point fifo reset check: FAIL" $(CORE_RESET_FIFO_DIR)/release_1_3.log
	@echo "the FIFO bench refused release 1.3's FIFO and control"

# Sign-off of release 1.4
CORE_RESET_SIGNOFF_STEPS = core_reset_signoff_run core_reset_fifo_bench core_reset_fifo_bench_fails \
  core_reset_scan_check core_reset_reset_x core_reset_skew core_reset_rules core_reset_floorplan \
  core_reset_abstract core_reset_same_abstract core_reset_same_abstract_fails core_reset_tracks_check \
  core_reset_reach core_reset_reach_fails core_reset_masks core_reset_masks_fails
core_reset_signoff_run: $(CORE_RESET_GDS) $(CORE_RESET_SYNTH_DIR)/$(DESIGN_NAME).v $(CORE_RESET_DESIGN) $(BUILT_POWER_SOURCES)
	signoff run signoff/silkmoth_hpm_core_reset.toml --out build/signoff/core_reset $(SIGNOFF_FLAGS)

core_reset_signoff: $(CORE_RESET_GDS) $(CORE_RESET_SYNTH_DIR)/$(DESIGN_NAME).v safe_handoff
	@failed=""; \
	for step in $(CORE_RESET_SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "core_reset_signoff: failed:$$failed"; exit 1; fi; \
	echo "core_reset_signoff: $(words $(CORE_RESET_SIGNOFF_STEPS)) steps passed"
