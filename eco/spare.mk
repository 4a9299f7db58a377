# Release 1.2: spare cell groups on release 1.1's routed block
# Release 1.1 is built first if it is missing. Its sources, bench and
# synthesized netlist serve release 1.2 unchanged, since the spares change
# no function.

SPARE_DIR ?= build/spare
SPARE_START_DB = $(ECO_DB)
SPARE_START_DEF = $(ECO_DEF)
SPARE_PLACED_DEF = $(SPARE_DIR)/placed/$(DESIGN_NAME).def
SPARE_ROUTED_DEF = $(SPARE_DIR)/held/routed.def
SPARE_DB = $(SPARE_DIR)/route/$(DESIGN_NAME).odb
SPARE_DEF = $(SPARE_DIR)/final/$(DESIGN_NAME).def
SPARE_NETLIST = $(SPARE_DIR)/final/$(DESIGN_NAME).v
SPARE_GDS = $(SPARE_DIR)/final/$(DESIGN_NAME).gds
# Groups
# xor2_2 draws its B input and an inner net on two met1 tracks across the
# cell, and release 1.1's held met1 crosses them at every place where the
# cell fits, so the groups take xor2_1, which is drawn on li1.
export SPARE_FULL_GROUP ?= conb_1 sdfxtp_2 sdfxtp_2 mux2_2 a21oi_2 o21ai_2 xor2_1 nand2_2 nand2_2 nor2_2 nor2_2 \
  inv_2 inv_2 buf_4
export SPARE_SMALL_GROUP ?= conb_1 buf_4 nand2_2 inv_2 inv_2
export SPARE_BIN ?= 175
export SPARE_REACH_AIM ?= 150
export SPARE_GROUP_SPREAD ?= 10
export SPARE_REACH_GROUPS ?= 200
export SPARE_WINDOW_REACH ?= 10 15 20 30
export SPARE_WINDOW_STEP ?= 4
export SPARE_WINDOW_SHIFT ?= 80
export SPARE_UNIT_MIN_CELLS ?= 60
export SPARE_KEEP_AWAY ?= 10
export SPARE_KEEP_AWAY_NETS ?= frame_tag_*

.PHONY: spare_layout

# Placement of the groups and routing with release 1.1's wires held
# The groups are placed on release 1.1's database. A session from the placed
# DEF then routes the tie nets and the clock leaf nets that gained a flop
# with every other wire held, and their wiring is merged into the placed
# DEF. Where the router finds no way into a spare's pin past the held metal,
# that place is marked shut in and the groups are placed again, up to
# SPARE_TRIES times.
SPARE_SCRIPTS = eco/spare_cells.tcl eco/place_cells.tcl eco/route_held.tcl eco/shut_in.py flow/eco_corners.tcl \
  flow/kit_padding.tcl flow/upper_clock_nets.tcl
SPARE_SHUT_IN = $(SPARE_DIR)/shut_in.txt
SPARE_TRIES ?= 6
$(STAMPS)/spare_place.sum: $(STAMPS)/frame_tag.sum FORCE
	$(call content_stamp,$(SPARE_SCRIPTS),$(SPARE_SCRIPTS) $(STAMPS)/frame_tag.sum)
$(SPARE_ROUTED_DEF): $(STAMPS)/spare_place.sum $(ECO_DB)
	mkdir -p $(SPARE_DIR)/placed $(@D)
	rm -f $(SPARE_SHUT_IN) $@ $(@D)/route_drc.rpt
	touch $(SPARE_SHUT_IN)
	for try in $$(seq $(SPARE_TRIES)); do \
	  SPARE_START_DB=$(SPARE_START_DB) SPARE_DIR=$(SPARE_DIR) SPARE_SHUT_IN=$(SPARE_SHUT_IN) \
	    $(call pnr_run,eco/spare_cells.tcl,$(SPARE_DIR)/spare_cells.log) > /dev/null \
	    || { tail -30 $(SPARE_DIR)/spare_cells.log; exit 1; }; \
	  grep "^eco: [0-9]* groups" $(SPARE_DIR)/spare_cells.log; \
	  if HELD_DEF=$(SPARE_PLACED_DEF) HELD_NETS=$(SPARE_DIR)/route_nets.txt HELD_DIR=$(@D) \
	    $(call pnr_run,eco/route_held.tcl,$(@D)/route_held.log) > /dev/null; then \
	    grep "^eco: " $(@D)/route_held.log; \
	    echo "spare: routed in try $$try, $$(wc -l < $(SPARE_SHUT_IN)) places shut in"; \
	    exit 0; \
	  fi; \
	  python3 eco/shut_in.py --log $(@D)/route_held.log --drc $(@D)/route_drc.rpt --def $(SPARE_PLACED_DEF) \
	    --spare-list $(SPARE_DIR)/spare_list.csv >> $(SPARE_SHUT_IN) \
	    || { tail -30 $(@D)/route_held.log; exit 1; }; \
	  echo "spare: try $$try left pins shut in, $$(wc -l < $(SPARE_SHUT_IN)) places marked"; \
	done; \
	rm -f $@; exit 1
$(SPARE_DEF): $(SPARE_ROUTED_DEF) eco/merge_routes.py
	mkdir -p $(@D)
	python3 eco/merge_routes.py --placed $(SPARE_PLACED_DEF) --routed $(SPARE_ROUTED_DEF) \
	  --nets $(SPARE_DIR)/route_nets.txt --out $@ --report $(SPARE_DIR)/merge.rpt

# Final database, checks and timing of the touched nets
$(SPARE_DB): $(SPARE_DEF) eco/spare_final.tcl flow/eco_corners.tcl flow/check_reserved_tracks.tcl
	mkdir -p $(@D)
	SPARE_DIR=$(SPARE_DIR) $(call pnr_run,eco/spare_final.tcl,$(SPARE_DIR)/spare_final.log) > /dev/null \
	  || { tail -30 $(SPARE_DIR)/spare_final.log; rm -f $@; exit 1; }
	grep "^eco: " $(SPARE_DIR)/spare_final.log
$(SPARE_GDS): $(SPARE_DB) flow/stream_gds.py
	python3 flow/stream_gds.py $(SPARE_DEF) $@ > $(SPARE_DIR)/final/stream_gds.log
spare_layout: $(SPARE_GDS)

# Own checks on release 1.2
# Release 1.0's and 1.1's scripts run on the new database, netlist and views.
# The scan chains are release 1.0's: the spare flops stand outside every
# chain, with SCE tied low, until a fix links one in.
SPARE_HANDOFF_DIR = $(SPARE_DIR)/handoff
SPARE_CHECKS = HANDOFF_DB=$(SPARE_DB) HANDOFF_DIR=$(SPARE_HANDOFF_DIR) RULE_CHECK_DB=$(SPARE_DB) \
  RULE_CHECK_DIR=$(SPARE_DIR)/rule_check SKEW_DB=$(SPARE_DB) SKEW_DIR=$(SPARE_DIR)/skew \
  XCHECK_NETLIST=$(SPARE_NETLIST) XCHECK_DIR=$(SPARE_DIR)/reset_x \
  ABSTRACT_LEF=$(SPARE_HANDOFF_DIR)/$(DESIGN_NAME).lef ABSTRACT_DEF=$(SPARE_DEF) \
  ABSTRACT_GDS=$(SPARE_HANDOFF_DIR)/$(DESIGN_NAME).gds ABSTRACT_DIR=$(SPARE_DIR)/abstract
SPARE_SCAN_DIR = $(SPARE_DIR)/scan_check
ECO_LEF = $(ECO_HANDOFF_DIR)/$(DESIGN_NAME).lef

.PHONY: spare_scan_check spare_reset_x spare_handoff spare_skew spare_rules spare_floorplan spare_abstract \
  spare_same_abstract spare_same_abstract_fails spare_tracks_check spare_reach spare_reach_fails \
  spare_signoff_run spare_signoff

spare_scan_check: $(SPARE_DB)
	python3 scripts/scan_flush.py --netlist $(SPARE_NETLIST) --chains $(FLOW_BUILD)/scan/chains.txt \
	  --out $(SPARE_SCAN_DIR) --swap-links $(SPARE_SCAN_DIR)/swapped.v
	$(call scan_sim,$(SPARE_SCAN_DIR)/scan_flush_bench.sv $(SPARE_NETLIST),$(SPARE_SCAN_DIR)/flush.log) \
	  || { tail -30 $(SPARE_SCAN_DIR)/flush.log; exit 1; }
	grep "^scan flush: .* no mismatch" $(SPARE_SCAN_DIR)/flush.log
	! $(call scan_sim,$(SPARE_SCAN_DIR)/scan_flush_bench.sv $(SPARE_SCAN_DIR)/swapped.v,$(SPARE_SCAN_DIR)/swapped.log)
	grep -m 3 "chain 0" $(SPARE_SCAN_DIR)/swapped.log
	@echo "scan check refused the swapped chain"

spare_reset_x: $(SPARE_DB)
	$(MAKE) --no-print-directory reset_x_check reset_x_check_fails $(SPARE_CHECKS)

# The views are written from release 1.2's database, with its GDS put in
# place first and the spare list beside them.
spare_handoff: $(SPARE_GDS)
	mkdir -p $(SPARE_HANDOFF_DIR)
	cp $(SPARE_GDS) $(SPARE_HANDOFF_DIR)/$(DESIGN_NAME).gds
	cp $(SPARE_DIR)/spare_list.csv $(SPARE_HANDOFF_DIR)/$(DESIGN_NAME)_spares.csv
	$(MAKE) --no-print-directory handoff $(SPARE_CHECKS)

spare_skew: spare_handoff
	$(MAKE) --no-print-directory check_skew check_skew_fails $(SPARE_CHECKS)

spare_rules: $(SPARE_DB)
	$(MAKE) --no-print-directory check_rules_fails $(SPARE_CHECKS)
	$(MAKE) --no-print-directory check_rules $(SPARE_CHECKS)

spare_floorplan: $(SPARE_DB)
	CHECK_DEF=$(SPARE_DEF) CHECK_GUIDES= CHECK_STAGE=final openroad -no_splash -exit scripts/check_floorplan.tcl

spare_abstract: spare_handoff
	$(MAKE) --no-print-directory check_abstract check_abstract_fails $(SPARE_CHECKS)

# Release 1.2 keeps release 1.1's abstract: the outline and every pin, line
# for line. Each pin's lines are joined and the pins sorted by name, because
# the database read from the merged DEF lists the supply pins first, and the
# order of pins in a LEF carries no meaning.
lef_pin_blocks = awk '/^  SIZE / || /^  ORIGIN / { print; next } /^  PIN / { block = $$0; pin = 1; next } \
  pin { block = block " | " $$0; if ($$0 ~ /^  END /) { print block; pin = 0 } }' $(1) | sort
spare_same_abstract: spare_handoff
	mkdir -p $(SPARE_DIR)/abstract
	$(call lef_pin_blocks,$(ECO_LEF)) > $(SPARE_DIR)/abstract/release_1_1_pins.lef
	$(call lef_pin_blocks,$(SPARE_HANDOFF_DIR)/$(DESIGN_NAME).lef) > $(SPARE_DIR)/abstract/release_1_2_pins.lef
	grep -c "^  PIN " $(SPARE_DIR)/abstract/release_1_2_pins.lef
	diff $(SPARE_DIR)/abstract/release_1_1_pins.lef $(SPARE_DIR)/abstract/release_1_2_pins.lef
	@echo "release 1.2's LEF has release 1.1's outline and pins"
spare_same_abstract_fails: spare_handoff
	mkdir -p $(SPARE_DIR)/abstract/bad
	python3 scripts/break_abstract.py --lef $(SPARE_HANDOFF_DIR)/$(DESIGN_NAME).lef \
	  --out $(SPARE_DIR)/abstract/bad/moved_pin.lef --move-pin $(ABSTRACT_BAD_PIN) 0 1
	$(call lef_pin_blocks,$(ECO_LEF)) > $(SPARE_DIR)/abstract/bad/release_1_1_pins.lef
	$(call lef_pin_blocks,$(SPARE_DIR)/abstract/bad/moved_pin.lef) > $(SPARE_DIR)/abstract/bad/moved_pin_pins.lef
	! diff $(SPARE_DIR)/abstract/bad/release_1_1_pins.lef $(SPARE_DIR)/abstract/bad/moved_pin_pins.lef
	@echo "the LEF comparison refused the moved pin"

spare_tracks_check: $(SPARE_DB)
	python3 scripts/spare_tracks.py --def $(SPARE_DEF) --macro-lef $(MACRO_LEF) --macro $(MACRO_NAME) \
	  --out $(SPARE_DIR)/final/spare_tracks.rpt

# Reach of the spare groups
# Every logic cell of release 1.1 is measured to the nearest spare cell. The
# check must refuse a layout with a group removed and one with a spare input
# left open.
REACH_ARGS = --start-def $(ECO_DEF) --cell-lef $(CELL_LEF) --macro-lef $(RULE_DIR)/$(MACRO_NAME).lef \
  --macro $(MACRO_NAME) --aim $(SPARE_REACH_AIM)
spare_reach: $(SPARE_DB) scripts/spare_reach.py
	python3 scripts/spare_reach.py $(REACH_ARGS) --def $(SPARE_DEF) --spare-list $(SPARE_DIR)/spare_list.csv \
	  --out $(SPARE_DIR)/final/spare_reach.rpt
spare_reach_fails: $(SPARE_DB) scripts/spare_reach.py scripts/break_spares.py
	mkdir -p $(SPARE_DIR)/reach_bad
	python3 scripts/break_spares.py --def $(SPARE_DEF) --out $(SPARE_DIR)/reach_bad/bad.def \
	  --remove-group $(REACH_BAD_GROUP) --open-pin $(REACH_BAD_PIN)
	! python3 scripts/spare_reach.py $(REACH_ARGS) --def $(SPARE_DIR)/reach_bad/bad.def \
	  --spare-list $(SPARE_DIR)/spare_list.csv --out $(SPARE_DIR)/reach_bad/spare_reach.rpt > /dev/null
	grep "^FAIL spare_$(REACH_BAD_GROUP)_.* not in the layout" $(SPARE_DIR)/reach_bad/spare_reach.rpt | head -3
	grep "^FAIL $(REACH_BAD_PIN) is open" $(SPARE_DIR)/reach_bad/spare_reach.rpt
	@echo "the reach check refused the removed group and the open input"
REACH_BAD_GROUP ?= 000
REACH_BAD_PIN ?= spare_001_nand2_2_0/B

# Sign-off of release 1.2
SPARE_SIGNOFF_STEPS = spare_signoff_run spare_scan_check spare_reset_x spare_skew spare_rules spare_floorplan \
  spare_abstract spare_same_abstract spare_same_abstract_fails spare_tracks_check spare_reach spare_reach_fails
spare_signoff_run: $(SPARE_GDS) $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v $(ECO_DESIGN) $(BUILT_POWER_SOURCES)
	signoff run signoff/silkmoth_hpm_spare.toml --out build/signoff/spare $(SIGNOFF_FLAGS)

spare_signoff: $(SPARE_GDS) $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v eco_handoff
	@failed=""; \
	for step in $(SPARE_SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "spare_signoff: failed:$$failed"; exit 1; fi; \
	echo "spare_signoff: $(words $(SPARE_SIGNOFF_STEPS)) steps passed"

# Picture of release 1.2
# doc/spare_layout.png is drawn by `make spare_picture` from release 1.2's
# final DEF: the cells by unit as in the README's picture, the spare cells
# in black.
SPARE_PNG ?= doc/spare_layout.png
.PHONY: spare_picture
spare_picture: $(SPARE_DEF) flow/unit_picture.py
	PICTURE_DEF=$(SPARE_DEF) PICTURE_LEFS="$(CELL_LEF) $(MACRO_LEF)" PICTURE_PNG=$(SPARE_PNG) \
	  PICTURE_WIDTH=800 $(PYTHON_EXE) flow/unit_picture.py
