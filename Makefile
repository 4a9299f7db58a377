include flow/config.mk
include tools/tools.mk
include tools/pnr.mk
include tools/scan.mk

STAMPS = $(FLOW_BUILD)/stamps
STAGE_DB = $(FLOW_BUILD)/$(1)/$(DESIGN_NAME).odb

# Content stamps
# A stage's stamp holds the checksums of its inputs and the values of the
# settings that its scripts read. It is rewritten only when that content
# changes, so a stage reruns on a changed input and never on a touched one.
open_paren := (
script_settings = $(sort $(shell grep -oh 'env[$(open_paren)]"\?[A-Z0-9_]*' $(1) | sed 's/.*[$(open_paren)]"\?//'))
define content_stamp
@mkdir -p $(STAMPS)
@{ sha256sum $(2); $(foreach name,$(call script_settings,$(1)),echo '$(name)=$($(name))';) } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: FORCE rules floorplan scan_swap place groute scan cts droute eco route gds scan_check picture check_floorplan check_floorplan_fails ci_place ci

# Rules
RULES_SCRIPTS = flow/rules.py
$(STAMPS)/rules.sum: FORCE
	$(call content_stamp,$(RULES_SCRIPTS),$(RULES_SCRIPTS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(MACRO_LIB))
$(RULE_DIR)/done: $(STAMPS)/rules.sum
	python3 flow/rules.py
	touch $@
rules: $(RULE_DIR)/done

# Floorplan
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/scan_twin.tcl flow/libraries.tcl
$(STAMPS)/floorplan.sum: $(STAMPS)/rules.sum $(FLOW_NETLIST) FORCE
	$(call content_stamp,$(FLOORPLAN_SCRIPTS),$(FLOORPLAN_SCRIPTS) $(FLOW_NETLIST) $(STAMPS)/rules.sum)
$(call STAGE_DB,floorplan): $(STAMPS)/floorplan.sum $(RULE_DIR)/done
	mkdir -p $(@D)
	$(call pnr_run,flow/floorplan.tcl,$(@D)/floorplan.log)
floorplan: $(call STAGE_DB,floorplan)

# Supply sources of the sign-off drop analysis
# signoff/silkmoth_hpm.power.toml is generated from the floorplan's met5
# straps by make power_sources. Each run of make signoff writes it again into
# the build, and the sign-off command's rebuilt check holds the two equal.
POWER_SOURCES = signoff/$(DESIGN_NAME).power.toml
BUILT_POWER_SOURCES = $(FLOW_BUILD)/floorplan/power_sources.toml
$(BUILT_POWER_SOURCES): $(call STAGE_DB,floorplan) scripts/power_sources.py
	python3 scripts/power_sources.py --def $(FLOW_BUILD)/floorplan/$(DESIGN_NAME).def --out $@
.PHONY: power_sources
power_sources: $(BUILT_POWER_SOURCES)
	cp $(BUILT_POWER_SOURCES) $(POWER_SOURCES)

# Scan flops
SCAN_SCRIPTS = flow/scan_swap.tcl flow/scan_twin.tcl
$(STAMPS)/scan_swap.sum: $(STAMPS)/floorplan.sum FORCE
	$(call content_stamp,$(SCAN_SCRIPTS),$(SCAN_SCRIPTS) $(STAMPS)/floorplan.sum)
$(call STAGE_DB,scan_swap): $(STAMPS)/scan_swap.sum $(call STAGE_DB,floorplan)
	mkdir -p $(@D)
	$(call pnr_run,flow/scan_swap.tcl,$(@D)/scan_swap.log)
scan_swap: $(call STAGE_DB,scan_swap)

# Placement
PLACE_SCRIPTS = flow/place.tcl flow/libraries.tcl flow/kit_padding.tcl
$(STAMPS)/place.sum: $(STAMPS)/scan_swap.sum $(FLOW_SDC) FORCE
	$(call content_stamp,$(PLACE_SCRIPTS),$(PLACE_SCRIPTS) $(FLOW_SDC) $(STAMPS)/scan_swap.sum)
$(call STAGE_DB,place): $(STAMPS)/place.sum $(call STAGE_DB,scan_swap)
	mkdir -p $(@D)
	$(call pnr_run,flow/place.tcl,$(@D)/place.log)
place: $(call STAGE_DB,place)

# Global route
GROUTE_SCRIPTS = flow/global_route.tcl flow/libraries.tcl
$(STAMPS)/groute.sum: $(STAMPS)/place.sum FORCE
	$(call content_stamp,$(GROUTE_SCRIPTS),$(GROUTE_SCRIPTS) $(STAMPS)/place.sum)
$(call STAGE_DB,groute): $(STAMPS)/groute.sum $(call STAGE_DB,place)
	mkdir -p $(@D)
	$(call pnr_run,flow/global_route.tcl,$(@D)/global_route.log)
groute: $(call STAGE_DB,groute)

# Scan chains
STITCH_SCRIPTS = flow/scan_stitch.tcl
$(STAMPS)/scan.sum: $(STAMPS)/place.sum FORCE
	$(call content_stamp,$(STITCH_SCRIPTS),$(STITCH_SCRIPTS) $(STAMPS)/place.sum)
$(call STAGE_DB,scan): $(STAMPS)/scan.sum $(call STAGE_DB,place)
	mkdir -p $(@D)
	$(call pnr_run,flow/scan_stitch.tcl,$(@D)/scan_stitch.log)
scan: $(call STAGE_DB,scan)

# Clock trees and timing repair
CTS_SCRIPTS = flow/clock_tree.tcl flow/corners.tcl flow/kit_padding.tcl flow/clock_window.tcl
$(STAMPS)/cts.sum: $(STAMPS)/scan.sum $(FLOW_SDC) FORCE
	$(call content_stamp,$(CTS_SCRIPTS),$(CTS_SCRIPTS) $(FLOW_SDC) $(STAMPS)/scan.sum)
$(call STAGE_DB,cts): $(STAMPS)/cts.sum $(call STAGE_DB,scan)
	mkdir -p $(@D)
	$(call pnr_run,flow/clock_tree.tcl,$(@D)/clock_tree.log)
cts: $(call STAGE_DB,cts)

# Detailed route
# Global and detailed route, antenna and timing repair, and the clock nets
# above the leaf buffers routed again on the clock layers.
DROUTE_SCRIPTS = flow/detail_route.tcl flow/corners.tcl flow/kit_padding.tcl flow/upper_clock_nets.tcl flow/clock_window.tcl $(NET_LAYERS_HOOK)
$(STAMPS)/droute.sum: $(STAMPS)/cts.sum FORCE
	$(call content_stamp,$(DROUTE_SCRIPTS),$(DROUTE_SCRIPTS) $(STAMPS)/cts.sum)
$(call STAGE_DB,droute): $(STAMPS)/droute.sum $(call STAGE_DB,cts)
	mkdir -p $(@D)
	$(call pnr_run,flow/detail_route.tcl,$(@D)/detail_route.log)
droute: $(call STAGE_DB,droute)

# Routing ECO
# Timing repair after the clock nets' second route, and the router's last
# violations routed again net by net.
ECO_SCRIPTS = flow/route_eco.tcl flow/eco_corners.tcl flow/kit_padding.tcl flow/upper_clock_nets.tcl flow/clock_window.tcl $(NET_LAYERS_HOOK)
$(STAMPS)/eco.sum: $(STAMPS)/droute.sum FORCE
	$(call content_stamp,$(ECO_SCRIPTS),$(ECO_SCRIPTS) $(STAMPS)/droute.sum)
$(call STAGE_DB,eco): $(STAMPS)/eco.sum $(call STAGE_DB,droute)
	mkdir -p $(@D)
	$(call pnr_run,flow/route_eco.tcl,$(@D)/route_eco.log)
eco: $(call STAGE_DB,eco)

# Pin access, fill and the final views
ROUTE_SCRIPTS = flow/route.tcl flow/corners.tcl flow/kit_padding.tcl flow/macro_pin_access.tcl flow/check_reserved_tracks.tcl
$(STAMPS)/route.sum: $(STAMPS)/eco.sum FORCE
	$(call content_stamp,$(ROUTE_SCRIPTS),$(ROUTE_SCRIPTS) $(STAMPS)/eco.sum)
$(call STAGE_DB,route): $(STAMPS)/route.sum $(call STAGE_DB,eco)
	mkdir -p $(@D)
	$(call pnr_run,flow/route.tcl,$(@D)/route.log)
route: $(call STAGE_DB,route)

# GDS
FINAL_GDS = $(FLOW_BUILD)/final/$(DESIGN_NAME).gds
$(FINAL_GDS): $(call STAGE_DB,route) flow/stream_gds.py
	python3 flow/stream_gds.py $(FLOW_BUILD)/final/$(DESIGN_NAME).def $@ > $(FLOW_BUILD)/final/stream_gds.log
gds: $(FINAL_GDS)

# Scan chain check
# Every chain of the final netlist is filled and flushed in shift mode, and
# each flop is read against the stitch's order. The same bench must refuse a
# copy of the netlist in which two flops of a chain swapped their scan data.
SCAN_CHECK_DIR = $(FLOW_BUILD)/scan_check
scan_check: $(call STAGE_DB,route)
	python3 scripts/scan_flush.py --netlist $(FLOW_BUILD)/final/$(DESIGN_NAME).v --chains $(FLOW_BUILD)/scan/chains.txt \
	  --out $(SCAN_CHECK_DIR) --swap-links $(SCAN_CHECK_DIR)/swapped.v
	$(call scan_sim,$(SCAN_CHECK_DIR)/scan_flush_bench.sv $(FLOW_BUILD)/final/$(DESIGN_NAME).v,$(SCAN_CHECK_DIR)/flush.log) \
	  || { tail -30 $(SCAN_CHECK_DIR)/flush.log; exit 1; }
	grep "^scan flush: .* no mismatch" $(SCAN_CHECK_DIR)/flush.log
	! $(call scan_sim,$(SCAN_CHECK_DIR)/scan_flush_bench.sv $(SCAN_CHECK_DIR)/swapped.v,$(SCAN_CHECK_DIR)/swapped.log)
	grep -m 3 "chain 0" $(SCAN_CHECK_DIR)/swapped.log
	@echo "scan check refused the swapped chain"

# Own checks and hand-off views
include scripts/rule_check.mk
include scripts/skew.mk
include tools/xcheck.mk
include flow/handoff.mk
include scripts/abstract.mk
include eco/eco.mk
include eco/spare.mk
include scripts/gds_layers.mk
include eco/safe.mk
include eco/core_reset.mk

# Spare tracks in the gaps
# Free met2 and met4 tracks in gaps 1 and 2 at the middle of each macro row
# of the routed block, which bound a later metal-only change there.
SPARE_TRACKS_REPORT = $(FLOW_BUILD)/final/spare_tracks.rpt
.PHONY: spare_tracks
spare_tracks: $(call STAGE_DB,route)
	python3 scripts/spare_tracks.py --def $(FLOW_BUILD)/final/$(DESIGN_NAME).def --macro-lef $(MACRO_LEF) \
	  --macro $(MACRO_NAME) --out $(SPARE_TRACKS_REPORT)

# Overflow of the route stage's first global route, by region
ROUTE_OVERFLOW_REPORT = $(FLOW_BUILD)/droute/overflow_by_region.rpt
.PHONY: route_overflow
route_overflow: $(call STAGE_DB,route)
	python3 scripts/overflow_by_region.py --congestion $(FLOW_BUILD)/droute/congestion_first.rpt \
	  --def $(FLOW_BUILD)/final/$(DESIGN_NAME).def --macro-lef $(MACRO_LEF) --macro $(MACRO_NAME) \
	  --out $(ROUTE_OVERFLOW_REPORT)

# Floorplan targets on the final layout
check_floorplan_final: $(call STAGE_DB,route)
	CHECK_DEF=$(FLOW_BUILD)/final/$(DESIGN_NAME).def CHECK_GUIDES= CHECK_STAGE=final openroad -no_splash -exit scripts/check_floorplan.tcl

# Sign-off
# The sign-off command judges the routed block, and our own scripts cover the
# targets that it does not measure, each with its refusal of a bad input.
# Every step runs, and the target fails if any of them failed. A whole run of
# the command takes about half an hour and up to 30 GB: run nothing heavy
# beside it. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
# base_signoff signs off release 1.0; eco_signoff, spare_signoff,
# safe_signoff and core_reset_signoff sign off releases 1.1 to 1.4, and make
# signoff runs all five.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = signoff_run scan_check reset_x_check reset_x_check_fails check_skew check_skew_fails \
  check_rules check_rules_fails check_floorplan_final spare_tracks route_overflow handoff check_abstract \
  check_abstract_fails
RELEASE_SIGNOFFS = base_signoff eco_signoff spare_signoff safe_signoff core_reset_signoff
.PHONY: signoff base_signoff signoff_run check_floorplan_final
signoff_run: $(FINAL_GDS) $(BUILT_POWER_SOURCES)
	signoff run signoff/silkmoth_hpm.toml --out build/signoff/full $(SIGNOFF_FLAGS)

base_signoff: $(FINAL_GDS)
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "base_signoff: failed:$$failed"; exit 1; fi; \
	echo "base_signoff: $(words $(SIGNOFF_STEPS)) steps passed"

signoff:
	@failed=""; \
	for release in $(RELEASE_SIGNOFFS); do \
	  echo "=== $$release"; \
	  $(MAKE) --no-print-directory $$release || failed="$$failed $$release"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: $(words $(RELEASE_SIGNOFFS)) releases signed off"

# Floorplan check
CHECK_DEF ?= $(FLOW_BUILD)/place/$(DESIGN_NAME).def
CHECK_GUIDES ?= $(wildcard $(FLOW_BUILD)/groute/$(DESIGN_NAME).guide)
check_floorplan: $(call STAGE_DB,place)
	CHECK_DEF=$(CHECK_DEF) CHECK_GUIDES=$(CHECK_GUIDES) openroad -no_splash -exit scripts/check_floorplan.tcl

# The check must refuse a layout with a turned macro, a cell in the keep-out,
# a cell in a padding, a pin on the wrong side, an unclocked flop, an
# unpowered cell, a capture register far from its SRAM pin, a net guided on
# met5 and a constraint that matches nothing.
BAD_DIR = $(FLOW_BUILD)/check_fails
check_floorplan_fails: $(call STAGE_DB,place)
	mkdir -p $(BAD_DIR)
	CHECK_DEF=$(CHECK_DEF) BAD_DIR=$(BAD_DIR) openroad -no_splash -exit scripts/break_floorplan.tcl > $(BAD_DIR)/break.log 2>&1
	! CHECK_DEF=$(BAD_DIR)/bad.def FLOW_SDC=$(BAD_DIR)/bad.sdc CHECK_GUIDES=$(BAD_DIR)/bad.guide \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(BAD_DIR)/check.log 2>&1
	grep "^FAIL" $(BAD_DIR)/check.log
	while read -r fault; do \
	  grep -qF "FAIL $$fault" $(BAD_DIR)/check.log || { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done < $(BAD_DIR)/expected_faults.txt
	@echo "check_floorplan refused the bad layout"

# Continuous integration
# The layout's part runs the flow up to placement, then both checks.
ci_place: check_floorplan check_floorplan_fails

CI_DIR = build/ci

# The reference model against its floating-point derivations
ci_model:
	python3 -m pytest -q tests

# The level package and the bench cases equal what their generators give now.
ci_generated:
	rm -rf $(CI_DIR)/generated
	mkdir -p $(CI_DIR)/generated/cases
	python3 model/levels.py --package $(CI_DIR)/generated/hpm_levels_pkg.sv
	cmp rtl/hpm_levels_pkg.sv $(CI_DIR)/generated/hpm_levels_pkg.sv
	python3 tests/gen_cases.py --out $(CI_DIR)/generated/cases > /dev/null
	diff -r -q tests/cases $(CI_DIR)/generated/cases

# Sources, bench, coverage and mutants, judged by the sign-off command
ci_function:
	signoff run signoff/silkmoth_hpm.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# Constraints and taps of the placed layout, judged by the sign-off command
ci_early: $(call STAGE_DB,place)
	signoff run signoff/silkmoth_hpm.toml --early $(FLOW_BUILD)/place/$(DESIGN_NAME).def --out $(CI_DIR)/early

# Release 1.1: the patch applied to a copy, its model tests, and its sources
# and bench judged by the ECO's sign-off configuration
ci_eco: eco_sources
	python3 -m pytest -q $(ECO_SOURCES)/tests
	signoff run signoff/silkmoth_hpm_eco.toml --only lock,design,bench --out $(CI_DIR)/eco

# Release 1.2: the configuration, its locked limits and its sources
ci_spare: eco_sources
	signoff run signoff/silkmoth_hpm_spare.toml --only lock,design --out $(CI_DIR)/spare

# Release 1.3: its source copy's model tests, and its configuration, sources
# and bench
ci_safe: safe_sources
	python3 -m pytest -q $(SAFE_SOURCES)/tests
	signoff run signoff/silkmoth_hpm_safe.toml --only lock,design,bench --out $(CI_DIR)/safe

# Release 1.4: its source copy's model tests, its configuration, sources and
# bench, and the FIFO bench on release 1.4 and against release 1.3
ci_core_reset: core_reset_sources safe_sources
	python3 -m pytest -q $(CORE_RESET_SOURCES)/tests
	signoff run signoff/silkmoth_hpm_core_reset.toml --only lock,design,bench --out $(CI_DIR)/core_reset
	$(MAKE) --no-print-directory core_reset_fifo_bench core_reset_fifo_bench_fails

CI_STEPS = ci_model ci_generated ci_function ci_eco ci_spare ci_safe ci_core_reset ci_place equiv ci_early
.PHONY: ci ci_model ci_generated ci_function ci_eco ci_spare ci_safe ci_core_reset ci_early
ci:
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "ci: step $$step failed"; exit 1; }; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Pictures
# doc/layout.png, the README's picture of the block, is generated by
# `make unit_picture` from the final DEF of `make route` (or any placed DEF
# given as UNIT_PICTURE_DEF): cells coloured by unit, macros, keep-out, pins.
LAYOUT_PNG ?= doc/layout.png
UNIT_PICTURE_DEF ?= $(FLOW_BUILD)/final/$(DESIGN_NAME).def
PYTHON_EXE ?= python3

# doc/routed_layout.png, the floorplan document's picture of the routed
# metal, is generated by `make layout_picture` from the final GDS.
ROUTED_PNG ?= doc/routed_layout.png
.PHONY: layout_picture
layout_picture: $(FINAL_GDS)
	PICTURE_GDS=$(FINAL_GDS) PICTURE_PNG=$(ROUTED_PNG) PICTURE_WIDTH=800 $(PYTHON_EXE) flow/layout_picture.py

.PHONY: unit_picture
unit_picture: $(UNIT_PICTURE_DEF) flow/unit_picture.py
	PICTURE_DEF=$(UNIT_PICTURE_DEF) PICTURE_LEFS="$(CELL_LEF) $(MACRO_LEF)" PICTURE_PNG=$(LAYOUT_PNG) \
	  PICTURE_WIDTH=800 $(PYTHON_EXE) flow/unit_picture.py

# The layout picture in the documents is made here from the global route.
PICTURE_PNG ?= doc/floorplan_layout.png
picture: $(call STAGE_DB,groute)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/groute/$(DESIGN_NAME).def PICTURE_WIDTH=800 \
	  PICTURE_PNG=$(PICTURE_PNG) CONGESTION_REPORT=$(FLOW_BUILD)/groute/congestion.rpt \
	  CONGESTION_PNG=$(FLOW_BUILD)/groute/congestion.png openroad -no_splash -gui -exit flow/picture.tcl
