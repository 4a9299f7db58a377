# Release 1.1: the frame tag ECO on release 1.0's routed block
# Release 1.0's RTL, bench and flow stay as they are. The patch goes to a copy
# of the sources under ECO_DIR, and the layout change is one scripted stage
# on the released database, which make builds first if it is missing.

ECO_DIR ?= build/eco
ECO_SOURCES = $(ECO_DIR)/src
ECO_PATCH = eco/frame_tag.patch
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_START_DB = $(call STAGE_DB,eco)
RELEASE_DB = $(call STAGE_DB,route)
ECO_START_DEF = $(FLOW_BUILD)/final/$(DESIGN_NAME).def
ECO_DB = $(ECO_DIR)/route/$(DESIGN_NAME).odb
ECO_DEF = $(ECO_DIR)/final/$(DESIGN_NAME).def
ECO_NETLIST = $(ECO_DIR)/final/$(DESIGN_NAME).v
ECO_GDS = $(ECO_DIR)/final/$(DESIGN_NAME).gds
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_ROUTE_TCL = $(ECO_DIR)/crossing_route.tcl
export ECO_REPEATER_CELL ?= sky130_fd_sc_hd__buf_4
export ECO_REPEATER_SPACING ?= 400
export ECO_PLACE_REACH ?= 40

.PHONY: eco_sources eco_synth eco_layout

# Patched sources
# The copy holds the RTL, bench, model and case generator. Its design file
# names the copy, and its cases are written by the patched generator.
$(ECO_DESIGN): $(ECO_PATCH) design.json eco/design_copy.py $(shell git ls-files rtl tb model tests 2> /dev/null)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model tests design.json $(ECO_SOURCES)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCES) < $(ECO_PATCH)
	python3 eco/design_copy.py --design $(ECO_SOURCES)/design.json --root $(ECO_SOURCES) --out $@
	rm -rf $(ECO_SOURCES)/tests/cases
	python3 $(ECO_SOURCES)/tests/gen_cases.py --out $(ECO_SOURCES)/tests/cases > /dev/null
eco_sources: $(ECO_DESIGN)

# Synthesis of the patched RTL
ECO_RTL_FILES = $(shell test -f $(ECO_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
$(ECO_SYNTH_DIR)/$(DESIGN_NAME).v: $(ECO_DESIGN) $(SYNTH_SDC) tools/synth.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synth_run,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))
eco_synth: $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v

# Route of the crossing
# Free tracks along each channel of the released layout, and the route that
# the repeaters follow.
$(ECO_ROUTE_TCL): $(RELEASE_DB) eco/crossing_tracks.py
	mkdir -p $(@D)
	python3 eco/crossing_tracks.py --def $(ECO_START_DEF) --macro-lef $(MACRO_LEF) --macro $(MACRO_NAME) \
	  --from-cells 'control\.frame_count\[[0-3]\]\$$_DFFE_PP_' \
	  --to-cells 'evaluate\.buffer\.map_data\[(28|29|30|31)\]\$$_DFFE_PP_' --bits 4 \
	  --report $(ECO_DIR)/crossing_tracks.rpt --route-tcl $@

# Layout change
# The stage reruns when the content of its scripts, the crossing's route or
# release 1.0's layout changes, not on a newer date.
FRAME_TAG_SCRIPTS = eco/frame_tag.tcl eco/place_cells.tcl flow/eco_corners.tcl flow/kit_padding.tcl \
  flow/macro_pin_access.tcl flow/check_reserved_tracks.tcl
$(STAMPS)/frame_tag.sum: $(STAMPS)/route.sum $(ECO_ROUTE_TCL) FORCE
	$(call content_stamp,$(FRAME_TAG_SCRIPTS),$(FRAME_TAG_SCRIPTS) $(ECO_ROUTE_TCL) $(STAMPS)/route.sum)
$(ECO_DB): $(STAMPS)/frame_tag.sum $(RELEASE_DB)
	mkdir -p $(ECO_DIR)/route $(ECO_DIR)/final
	ECO_START_DB=$(ECO_START_DB) ECO_DIR=$(ECO_DIR) ECO_ROUTE_TCL=$(ECO_ROUTE_TCL) \
	  $(call pnr_run,eco/frame_tag.tcl,$(ECO_DIR)/frame_tag.log) > /dev/null \
	  || { tail -30 $(ECO_DIR)/frame_tag.log; rm -f $@; exit 1; }
	grep "^eco: " $(ECO_DIR)/frame_tag.log
$(ECO_GDS): $(ECO_DB) flow/stream_gds.py
	python3 flow/stream_gds.py $(ECO_DEF) $@ > $(ECO_DIR)/final/stream_gds.log
eco_layout: $(ECO_GDS)

# Own checks on the ECO layout
# The scripts of release 1.0's own checks run on the ECO's database, netlist
# and views. The scan chains are release 1.0's, since the ECO adds no flop.
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff
ECO_CHECKS = HANDOFF_DB=$(ECO_DB) HANDOFF_DIR=$(ECO_HANDOFF_DIR) RULE_CHECK_DB=$(ECO_DB) \
  RULE_CHECK_DIR=$(ECO_DIR)/rule_check SKEW_DB=$(ECO_DB) SKEW_DIR=$(ECO_DIR)/skew \
  XCHECK_NETLIST=$(ECO_NETLIST) XCHECK_DIR=$(ECO_DIR)/reset_x \
  ABSTRACT_LEF=$(ECO_HANDOFF_DIR)/$(DESIGN_NAME).lef ABSTRACT_DEF=$(ECO_DEF) \
  ABSTRACT_GDS=$(ECO_HANDOFF_DIR)/$(DESIGN_NAME).gds ABSTRACT_DIR=$(ECO_DIR)/abstract
RELEASE_LEF = $(FLOW_BUILD)/handoff/$(DESIGN_NAME).lef
ECO_SCAN_DIR = $(ECO_DIR)/scan_check

.PHONY: eco_scan_check eco_reset_x eco_handoff eco_skew eco_rules eco_floorplan eco_abstract eco_same_abstract \
  eco_same_abstract_fails eco_spare_tracks eco_signoff_run eco_signoff

eco_scan_check: $(ECO_DB)
	python3 scripts/scan_flush.py --netlist $(ECO_NETLIST) --chains $(FLOW_BUILD)/scan/chains.txt \
	  --out $(ECO_SCAN_DIR) --swap-links $(ECO_SCAN_DIR)/swapped.v
	$(call scan_sim,$(ECO_SCAN_DIR)/scan_flush_bench.sv $(ECO_NETLIST),$(ECO_SCAN_DIR)/flush.log) \
	  || { tail -30 $(ECO_SCAN_DIR)/flush.log; exit 1; }
	grep "^scan flush: .* no mismatch" $(ECO_SCAN_DIR)/flush.log
	! $(call scan_sim,$(ECO_SCAN_DIR)/scan_flush_bench.sv $(ECO_SCAN_DIR)/swapped.v,$(ECO_SCAN_DIR)/swapped.log)
	grep -m 3 "chain 0" $(ECO_SCAN_DIR)/swapped.log
	@echo "scan check refused the swapped chain"

eco_reset_x: $(ECO_DB)
	$(MAKE) --no-print-directory reset_x_check reset_x_check_fails $(ECO_CHECKS)

# The views are written from the ECO's database. Its GDS is put in place
# first, so that the view rules never stream release 1.0's layout.
eco_handoff: $(ECO_GDS)
	mkdir -p $(ECO_HANDOFF_DIR)
	cp $(ECO_GDS) $(ECO_HANDOFF_DIR)/$(DESIGN_NAME).gds
	$(MAKE) --no-print-directory handoff $(ECO_CHECKS)

eco_skew: eco_handoff
	$(MAKE) --no-print-directory check_skew check_skew_fails $(ECO_CHECKS)

eco_rules: $(ECO_DB)
	$(MAKE) --no-print-directory check_rules_fails $(ECO_CHECKS)
	$(MAKE) --no-print-directory check_rules $(ECO_CHECKS)

eco_floorplan: $(ECO_DB)
	CHECK_DEF=$(ECO_DEF) CHECK_GUIDES= CHECK_STAGE=final openroad -no_splash -exit scripts/check_floorplan.tcl

eco_abstract: eco_handoff
	$(MAKE) --no-print-directory check_abstract check_abstract_fails $(ECO_CHECKS)

# Release 1.1 keeps release 1.0's abstract: the outline and every pin of the
# two LEFs must be the same, line for line. A copy of the LEF with one pin
# moved must be refused.
lef_pins = awk '/^  SIZE / || /^  ORIGIN / { print } /^  PIN /,/^  END / { print }' $(1)
eco_same_abstract: eco_handoff $(RELEASE_LEF)
	$(call lef_pins,$(RELEASE_LEF)) > $(ECO_DIR)/abstract/release_1_0_pins.lef
	$(call lef_pins,$(ECO_HANDOFF_DIR)/$(DESIGN_NAME).lef) > $(ECO_DIR)/abstract/release_1_1_pins.lef
	grep -c "^  PIN " $(ECO_DIR)/abstract/release_1_1_pins.lef
	diff $(ECO_DIR)/abstract/release_1_0_pins.lef $(ECO_DIR)/abstract/release_1_1_pins.lef
	@echo "release 1.1's LEF has release 1.0's outline and pins"
eco_same_abstract_fails: eco_handoff $(RELEASE_LEF)
	mkdir -p $(ECO_DIR)/abstract/bad
	python3 scripts/break_abstract.py --lef $(ECO_HANDOFF_DIR)/$(DESIGN_NAME).lef \
	  --out $(ECO_DIR)/abstract/bad/moved_pin.lef --move-pin $(ABSTRACT_BAD_PIN) 0 1
	$(call lef_pins,$(RELEASE_LEF)) > $(ECO_DIR)/abstract/bad/release_1_0_pins.lef
	$(call lef_pins,$(ECO_DIR)/abstract/bad/moved_pin.lef) > $(ECO_DIR)/abstract/bad/moved_pin_pins.lef
	! diff $(ECO_DIR)/abstract/bad/release_1_0_pins.lef $(ECO_DIR)/abstract/bad/moved_pin_pins.lef
	@echo "the LEF comparison refused the moved pin"

eco_spare_tracks: $(ECO_DB)
	python3 scripts/spare_tracks.py --def $(ECO_DEF) --macro-lef $(MACRO_LEF) --macro $(MACRO_NAME) \
	  --out $(ECO_DIR)/final/spare_tracks.rpt

# Sign-off of release 1.1
ECO_SIGNOFF_STEPS = eco_signoff_run eco_scan_check eco_reset_x eco_skew eco_rules eco_floorplan eco_abstract \
  eco_same_abstract eco_same_abstract_fails eco_spare_tracks
eco_signoff_run: $(ECO_GDS) $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v $(ECO_DESIGN) $(BUILT_POWER_SOURCES)
	signoff run signoff/silkmoth_hpm_eco.toml --out build/signoff/eco $(SIGNOFF_FLAGS)

eco_signoff: $(ECO_GDS) $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
	@failed=""; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco_signoff: failed:$$failed"; exit 1; fi; \
	echo "eco_signoff: $(words $(ECO_SIGNOFF_STEPS)) steps passed"
