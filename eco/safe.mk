# Release 1.3: the safe bit by metal and vias on release 1.2's layout
# Releases 1.0 to 1.2 are built first if they are missing, and keep their own
# sources. Release 1.3's sources are a copy with release 1.1's patch and its
# own applied in turn.

SAFE_DIR ?= build/safe
SAFE_SOURCES = $(SAFE_DIR)/src
SAFE_PATCH = eco/safe_bit.patch
SAFE_DESIGN = $(SAFE_DIR)/design.json
SAFE_SYNTH_DIR = $(SAFE_DIR)/synth
SAFE_START_DB = $(SPARE_DB)
SAFE_START_DEF = $(SPARE_DEF)
SAFE_PLACED_DEF = $(SAFE_DIR)/placed/$(DESIGN_NAME).def
SAFE_ROUTED_DEF = $(SAFE_DIR)/held/routed.def
SAFE_DB = $(SAFE_DIR)/route/$(DESIGN_NAME).odb
SAFE_DEF = $(SAFE_DIR)/final/$(DESIGN_NAME).def
SAFE_NETLIST = $(SAFE_DIR)/final/$(DESIGN_NAME).v
SAFE_GDS = $(SAFE_DIR)/final/$(DESIGN_NAME).gds
export SAFE_SLEW_AIM ?= 0.45
export SAFE_KEEP_AWAY ?= 10
export SAFE_KEEP_AWAY_NETS ?= frame_tag_*
export SAFE_PIN_REACH ?= 30
SAFE_LAYERS ?= met1 met3
SAFE_TRIES ?= 3

.PHONY: safe_sources safe_synth safe_layout

# Sources of release 1.3
$(SAFE_DESIGN): $(ECO_PATCH) $(SAFE_PATCH) design.json eco/design_copy.py $(shell git ls-files rtl tb model tests 2> /dev/null)
	rm -rf $(SAFE_SOURCES)
	mkdir -p $(SAFE_SOURCES)
	cp -r rtl tb model tests design.json $(SAFE_SOURCES)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(SAFE_SOURCES) < $(ECO_PATCH)
	patch -p1 --quiet --no-backup-if-mismatch -d $(SAFE_SOURCES) < $(SAFE_PATCH)
	python3 eco/design_copy.py --design $(SAFE_SOURCES)/design.json --root $(SAFE_SOURCES) --out $@
	rm -rf $(SAFE_SOURCES)/tests/cases
	python3 $(SAFE_SOURCES)/tests/gen_cases.py --out $(SAFE_SOURCES)/tests/cases > /dev/null
safe_sources: $(SAFE_DESIGN)

SAFE_RTL_FILES = $(shell test -f $(SAFE_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(SAFE_DESIGN)"))["files"]))')
$(SAFE_SYNTH_DIR)/$(DESIGN_NAME).v: $(SAFE_DESIGN) $(SYNTH_SDC) tools/synth.tcl
	mkdir -p $(SAFE_SYNTH_DIR)
	$(call synth_run,$(SAFE_SYNTH_DIR),$(SAFE_RTL_FILES))
safe_synth: $(SAFE_SYNTH_DIR)/$(DESIGN_NAME).v

# Spare outputs
# Reading only: which output of each spare can be reached past release
# 1.2's wiring. The spare list gains that column.
SAFE_OUTPUTS = $(SAFE_DIR)/spare_outputs.csv
$(SAFE_OUTPUTS): $(SPARE_DB) eco/spare_outputs.tcl eco/place_cells.tcl
	mkdir -p $(SAFE_DIR)
	SAFE_START_DB=$(SAFE_START_DB) SAFE_DIR=$(SAFE_DIR) SPARE_LIST=$(SPARE_DIR)/spare_list.csv \
	  $(call pnr_run,eco/spare_outputs.tcl,$(SAFE_DIR)/spare_outputs.log) > /dev/null \
	  || { tail -30 $(SAFE_DIR)/spare_outputs.log; rm -f $@; exit 1; }
	grep "^eco: " $(SAFE_DIR)/spare_outputs.log

# Change, routing and final database
# The connection session picks the group and writes the DEF. The new and
# changed nets are routed on met1 to met3 with every other wire held, merged
# into that DEF, and the final session measures the level drivers' slew on
# extracted wires. A group whose nets do not route, or whose drivers would
# pass the slew aim, is left out and the next one tried, up to SAFE_TRIES.
SAFE_SCRIPTS = eco/safe_bit.tcl eco/safe_final.tcl eco/netlist_procs.tcl eco/place_cells.tcl eco/route_held.tcl \
  flow/eco_corners.tcl flow/check_reserved_tracks.tcl
SAFE_SKIP = $(SAFE_DIR)/groups_left_out.txt
$(STAMPS)/safe_bit.sum: $(STAMPS)/spare_place.sum FORCE
	$(call content_stamp,$(SAFE_SCRIPTS),$(SAFE_SCRIPTS) $(STAMPS)/spare_place.sum)
$(SAFE_DB): $(STAMPS)/safe_bit.sum $(SAFE_OUTPUTS) $(SPARE_DB) eco/merge_routes.py
	mkdir -p $(SAFE_DIR)/held $(SAFE_DIR)/final $(SAFE_DIR)/route
	rm -f $(SAFE_SKIP) $@
	touch $(SAFE_SKIP)
	for try in $$(seq $(SAFE_TRIES)); do \
	  rm -f $(SAFE_DIR)/group.txt; \
	  SAFE_START_DB=$(SAFE_START_DB) SAFE_DIR=$(SAFE_DIR) SAFE_SKIP=$(SAFE_SKIP) \
	    $(call pnr_run,eco/safe_bit.tcl,$(SAFE_DIR)/safe_bit.log) > /dev/null \
	    || { grep "^eco: " $(SAFE_DIR)/safe_bit.log; test -s $(SAFE_DIR)/group.txt || exit 1; \
	         cat $(SAFE_DIR)/group.txt >> $(SAFE_SKIP); echo "safe: try $$try left out group $$(cat $(SAFE_DIR)/group.txt)"; \
	         continue; }; \
	  grep "^eco: " $(SAFE_DIR)/safe_bit.log; \
	  HELD_DEF=$(SAFE_PLACED_DEF) HELD_NETS=$(SAFE_DIR)/route_nets.txt HELD_DIR=$(SAFE_DIR)/held \
	    HELD_LAYERS='$(SAFE_LAYERS)' HELD_KEEP_AWAY=$(SAFE_DIR)/keep_away.txt \
	    $(call pnr_run,eco/route_held.tcl,$(SAFE_DIR)/held/route_held.log) > /dev/null \
	    || { tail -5 $(SAFE_DIR)/held/route_held.log; cat $(SAFE_DIR)/group.txt >> $(SAFE_SKIP); \
	         echo "safe: try $$try did not route group $$(cat $(SAFE_DIR)/group.txt)"; continue; }; \
	  grep "^eco: " $(SAFE_DIR)/held/route_held.log; \
	  python3 eco/merge_routes.py --placed $(SAFE_PLACED_DEF) --routed $(SAFE_ROUTED_DEF) \
	    --nets $(SAFE_DIR)/route_nets.txt --out $(SAFE_DEF) --report $(SAFE_DIR)/merge.rpt || exit 1; \
	  if SAFE_DIR=$(SAFE_DIR) $(call pnr_run,eco/safe_final.tcl,$(SAFE_DIR)/safe_final.log) > /dev/null; then \
	    grep "^eco: " $(SAFE_DIR)/safe_final.log; \
	    echo "safe: group $$(cat $(SAFE_DIR)/group.txt) in try $$try"; \
	    exit 0; \
	  fi; \
	  grep "^eco: " $(SAFE_DIR)/safe_final.log; \
	  cat $(SAFE_DIR)/group.txt >> $(SAFE_SKIP); \
	  echo "safe: try $$try left out group $$(cat $(SAFE_DIR)/group.txt)"; \
	done; \
	rm -f $@; exit 1
$(SAFE_GDS): $(SAFE_DB) flow/stream_gds.py
	python3 flow/stream_gds.py $(SAFE_DEF) $@ > $(SAFE_DIR)/final/stream_gds.log
safe_layout: $(SAFE_GDS)

# Own checks on release 1.3
# Release 1.2's scripts run on the new database, netlist and views. The scan
# chains are release 1.0's, since no spare flop is used.
SAFE_HANDOFF_DIR = $(SAFE_DIR)/handoff
SAFE_CHECKS = HANDOFF_DB=$(SAFE_DB) HANDOFF_DIR=$(SAFE_HANDOFF_DIR) RULE_CHECK_DB=$(SAFE_DB) \
  RULE_CHECK_DIR=$(SAFE_DIR)/rule_check SKEW_DB=$(SAFE_DB) SKEW_DIR=$(SAFE_DIR)/skew \
  XCHECK_NETLIST=$(SAFE_NETLIST) XCHECK_DIR=$(SAFE_DIR)/reset_x \
  ABSTRACT_LEF=$(SAFE_HANDOFF_DIR)/$(DESIGN_NAME).lef ABSTRACT_DEF=$(SAFE_DEF) \
  ABSTRACT_GDS=$(SAFE_HANDOFF_DIR)/$(DESIGN_NAME).gds ABSTRACT_DIR=$(SAFE_DIR)/abstract
SAFE_SCAN_DIR = $(SAFE_DIR)/scan_check
SPARE_LEF = $(SPARE_HANDOFF_DIR)/$(DESIGN_NAME).lef

.PHONY: safe_scan_check safe_reset_x safe_handoff safe_skew safe_rules safe_floorplan safe_abstract \
  safe_same_abstract safe_same_abstract_fails safe_tracks_check safe_reach safe_reach_fails safe_masks \
  safe_masks_fails safe_crossing_slews safe_crossing_slews_fails safe_signoff_run safe_signoff

safe_scan_check: $(SAFE_DB)
	python3 scripts/scan_flush.py --netlist $(SAFE_NETLIST) --chains $(FLOW_BUILD)/scan/chains.txt \
	  --out $(SAFE_SCAN_DIR) --swap-links $(SAFE_SCAN_DIR)/swapped.v
	$(call scan_sim,$(SAFE_SCAN_DIR)/scan_flush_bench.sv $(SAFE_NETLIST),$(SAFE_SCAN_DIR)/flush.log) \
	  || { tail -30 $(SAFE_SCAN_DIR)/flush.log; exit 1; }
	grep "^scan flush: .* no mismatch" $(SAFE_SCAN_DIR)/flush.log
	! $(call scan_sim,$(SAFE_SCAN_DIR)/scan_flush_bench.sv $(SAFE_SCAN_DIR)/swapped.v,$(SAFE_SCAN_DIR)/swapped.log)
	grep -m 3 "chain 0" $(SAFE_SCAN_DIR)/swapped.log
	@echo "scan check refused the swapped chain"

safe_reset_x: $(SAFE_DB)
	$(MAKE) --no-print-directory reset_x_check reset_x_check_fails $(SAFE_CHECKS)

# The views are written from release 1.3's database, with its GDS put in
# place first. The spare list marks the spares in use with the net that each
# now drives, and the change list gives the pins and nets that changed.
safe_handoff: $(SAFE_GDS) scripts/spare_changes.py
	mkdir -p $(SAFE_HANDOFF_DIR)
	cp $(SAFE_GDS) $(SAFE_HANDOFF_DIR)/$(DESIGN_NAME).gds
	python3 scripts/spare_changes.py --spare-list $(SAFE_OUTPUTS) --in-use $(SAFE_DIR)/used_spares.csv \
	  --before $(SPARE_DEF) --after $(SAFE_DEF) --nets $(SAFE_DIR)/route_nets.txt \
	  --list-out $(SAFE_HANDOFF_DIR)/$(DESIGN_NAME)_spares.csv --changes-out $(SAFE_HANDOFF_DIR)/$(DESIGN_NAME)_changes.txt
	$(MAKE) --no-print-directory handoff $(SAFE_CHECKS)

safe_skew: safe_handoff
	$(MAKE) --no-print-directory check_skew check_skew_fails $(SAFE_CHECKS)

safe_rules: $(SAFE_DB)
	$(MAKE) --no-print-directory check_rules_fails $(SAFE_CHECKS)
	$(MAKE) --no-print-directory check_rules $(SAFE_CHECKS)

safe_floorplan: $(SAFE_DB)
	CHECK_DEF=$(SAFE_DEF) CHECK_GUIDES= CHECK_STAGE=final openroad -no_splash -exit scripts/check_floorplan.tcl

safe_abstract: safe_handoff
	$(MAKE) --no-print-directory check_abstract check_abstract_fails $(SAFE_CHECKS)

# Release 1.3 keeps release 1.2's abstract, compared as release 1.2's was
# with release 1.1's.
safe_same_abstract: safe_handoff spare_handoff
	mkdir -p $(SAFE_DIR)/abstract
	$(call lef_pin_blocks,$(SPARE_LEF)) > $(SAFE_DIR)/abstract/release_1_2_pins.lef
	$(call lef_pin_blocks,$(SAFE_HANDOFF_DIR)/$(DESIGN_NAME).lef) > $(SAFE_DIR)/abstract/release_1_3_pins.lef
	grep -c "^  PIN " $(SAFE_DIR)/abstract/release_1_3_pins.lef
	diff $(SAFE_DIR)/abstract/release_1_2_pins.lef $(SAFE_DIR)/abstract/release_1_3_pins.lef
	@echo "release 1.3's LEF has release 1.2's outline and pins"
safe_same_abstract_fails: safe_handoff spare_handoff
	mkdir -p $(SAFE_DIR)/abstract/bad
	python3 scripts/break_abstract.py --lef $(SAFE_HANDOFF_DIR)/$(DESIGN_NAME).lef \
	  --out $(SAFE_DIR)/abstract/bad/moved_pin.lef --move-pin $(ABSTRACT_BAD_PIN) 0 1
	$(call lef_pin_blocks,$(SPARE_LEF)) > $(SAFE_DIR)/abstract/bad/release_1_2_pins.lef
	$(call lef_pin_blocks,$(SAFE_DIR)/abstract/bad/moved_pin.lef) > $(SAFE_DIR)/abstract/bad/moved_pin_pins.lef
	! diff $(SAFE_DIR)/abstract/bad/release_1_2_pins.lef $(SAFE_DIR)/abstract/bad/moved_pin_pins.lef
	@echo "the LEF comparison refused the moved pin"

safe_tracks_check: $(SAFE_DB)
	python3 scripts/spare_tracks.py --def $(SAFE_DEF) --macro-lef $(MACRO_LEF) --macro $(MACRO_NAME) \
	  --out $(SAFE_DIR)/final/spare_tracks.rpt

# Reach without the spares in use
safe_reach: $(SAFE_DB) scripts/spare_reach.py
	python3 scripts/spare_reach.py $(REACH_ARGS) --def $(SAFE_DEF) --spare-list $(SPARE_DIR)/spare_list.csv \
	  --in-use $(SAFE_DIR)/used_spares.csv --out $(SAFE_DIR)/final/spare_reach.rpt
safe_reach_fails: $(SAFE_DB) scripts/spare_reach.py scripts/break_spares.py
	mkdir -p $(SAFE_DIR)/reach_bad
	python3 scripts/break_spares.py --def $(SAFE_DEF) --out $(SAFE_DIR)/reach_bad/bad.def \
	  --remove-group $(REACH_BAD_GROUP) --open-pin $(REACH_BAD_PIN)
	! python3 scripts/spare_reach.py $(REACH_ARGS) --def $(SAFE_DIR)/reach_bad/bad.def \
	  --spare-list $(SPARE_DIR)/spare_list.csv --in-use $(SAFE_DIR)/used_spares.csv \
	  --out $(SAFE_DIR)/reach_bad/spare_reach.rpt > /dev/null
	grep "^FAIL spare_$(REACH_BAD_GROUP)_.* not in the layout" $(SAFE_DIR)/reach_bad/spare_reach.rpt | head -3
	grep "^FAIL $(REACH_BAD_PIN) is open" $(SAFE_DIR)/reach_bad/spare_reach.rpt
	@echo "the reach check refused the removed group and the open input"

# Masks that change
# Release 1.2's and release 1.3's GDS compared layer by layer.
safe_masks: $(SAFE_GDS) $(SPARE_GDS)
	$(MAKE) --no-print-directory gds_layers GDS_BEFORE=$(SPARE_GDS) GDS_AFTER=$(SAFE_GDS) \
	  GDS_LAYERS_REPORT=$(SAFE_DIR)/final/masks.rpt
safe_masks_fails: $(SAFE_GDS) $(SPARE_GDS)
	$(MAKE) --no-print-directory gds_layers_fails GDS_BEFORE=$(SPARE_GDS) GDS_AFTER=$(SAFE_GDS) \
	  GDS_LAYERS_BAD_DIR=$(SAFE_DIR)/masks_bad

# Slew of the frame tag crossing
# Every pin of the crossing at the slow corner, from the sign-off runs'
# layout, extraction and constraints of release 1.2 and release 1.3, and
# whether free spare buf_4 cells could split every segment above the aim.
CROSSING_SLEW_DIR = $(SAFE_DIR)/crossing
crossing_slews = CROSSING_RUN=$(1) CROSSING_REPORT=$(2).rpt $(call pnr_run,scripts/crossing_slews.tcl,$(2).log) > /dev/null
safe_crossing_slews: scripts/crossing_slews.tcl scripts/crossing_spares.py
	mkdir -p $(CROSSING_SLEW_DIR)
	for release in spare safe; do \
	  $(call crossing_slews,build/signoff/$$release,$(CROSSING_SLEW_DIR)/$$release) \
	    || { tail -20 $(CROSSING_SLEW_DIR)/$$release.log; exit 1; }; \
	  tail -2 $(CROSSING_SLEW_DIR)/$$release.rpt; \
	done
	python3 scripts/crossing_spares.py --slews $(CROSSING_SLEW_DIR)/safe.rpt --def $(SAFE_DEF) \
	  --spares $(SAFE_OUTPUTS) --in-use $(SAFE_DIR)/used_spares.csv --out $(CROSSING_SLEW_DIR)/spares.rpt
safe_crossing_slews_fails: scripts/crossing_slews.tcl scripts/crossing_spares.py
	mkdir -p $(CROSSING_SLEW_DIR)/bad
	! $(call crossing_slews,$(CROSSING_SLEW_DIR)/bad/no_run,$(CROSSING_SLEW_DIR)/bad/no_run)
	grep "crossing: .* is missing" $(CROSSING_SLEW_DIR)/bad/no_run.log
	head -2 $(CROSSING_SLEW_DIR)/safe.rpt > $(CROSSING_SLEW_DIR)/bad/no_pins.rpt
	! python3 scripts/crossing_spares.py --slews $(CROSSING_SLEW_DIR)/bad/no_pins.rpt --def $(SAFE_DEF) \
	  --spares $(SAFE_OUTPUTS) --out $(CROSSING_SLEW_DIR)/bad/spares.rpt 2> $(CROSSING_SLEW_DIR)/bad/spares.log
	grep "^crossing_spares: no pin rows" $(CROSSING_SLEW_DIR)/bad/spares.log
	@echo "the crossing listing refused a run folder without its files and a report without pins"

# Sign-off of release 1.3
SAFE_SIGNOFF_STEPS = safe_signoff_run safe_scan_check safe_reset_x safe_skew safe_rules safe_floorplan \
  safe_abstract safe_same_abstract safe_same_abstract_fails safe_tracks_check safe_reach safe_reach_fails \
  safe_masks safe_masks_fails safe_crossing_slews safe_crossing_slews_fails
safe_signoff_run: $(SAFE_GDS) $(SAFE_SYNTH_DIR)/$(DESIGN_NAME).v $(SAFE_DESIGN) $(BUILT_POWER_SOURCES)
	signoff run signoff/silkmoth_hpm_safe.toml --out build/signoff/safe $(SIGNOFF_FLAGS)

safe_signoff: $(SAFE_GDS) $(SAFE_SYNTH_DIR)/$(DESIGN_NAME).v spare_handoff
	@failed=""; \
	for step in $(SAFE_SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "safe_signoff: failed:$$failed"; exit 1; fi; \
	echo "safe_signoff: $(words $(SAFE_SIGNOFF_STEPS)) steps passed"
