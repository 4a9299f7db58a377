# Hand-off views of the routed block

HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
RULE_CHECK_DIR ?= $(FLOW_BUILD)/rule_check
HANDOFF_DB ?= $(FLOW_BUILD)/route/$(DESIGN_NAME).odb
FINAL_GDS ?= $(FLOW_BUILD)/final/$(DESIGN_NAME).gds
HANDOFF_NAME = $(HANDOFF_DIR)/$(DESIGN_NAME)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

# Corners
# Slow cells with the slow extraction rules, typical with typical and fast
# with fast. The SRAM has a typical view only, which every corner reads.
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RC_RULES = $(KIT_ROOT)/libs.tech/openlane/rules.openrcx.sky130A
HANDOFF_EXTRACTION = ss_100C_1v60 $(HANDOFF_RC_RULES).max.calibre tt_025C_1v80 $(HANDOFF_RC_RULES).nom.calibre \
  ff_n40C_1v95 $(HANDOFF_RC_RULES).min.calibre
HANDOFF_CELL_LIB = $(KIT_ROOT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__%s.lib
HANDOFF_MACRO_LIB = $(RULE_DIR)/$(MACRO_NAME).lib

# Views
HANDOFF_GDS = $(HANDOFF_NAME).gds
HANDOFF_NETLISTS = $(HANDOFF_NAME).v $(HANDOFF_NAME).pg.v
HANDOFF_LEF = $(HANDOFF_NAME).lef
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).spef)
HANDOFF_SDCS = $(HANDOFF_NAME)_func.sdc $(HANDOFF_NAME)_shift.sdc
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib)
HANDOFF_RULE_FILES = $(HANDOFF_DIR)/rules.py $(HANDOFF_DIR)/rule_check.rpt
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_NETLISTS) $(HANDOFF_LEF) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
  $(HANDOFF_LIBS) $(HANDOFF_RULE_FILES)

# One layout session with its log
# Each session loads the whole routed block, so the views are written one
# session at a time. A failed session shows the end of its log and removes
# its views, so that a rerun never takes a half-written view as up to date.
HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
  HANDOFF_CELL_LIB=$(HANDOFF_CELL_LIB)
define handoff_session
$(HANDOFF_ENV) $(3) $(call pnr_run,$(1),$(2)) > /dev/null || { tail -20 $(2); rm -f $(4); exit 1; }
endef
handoff_written = for view in $(1); do test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done

.PHONY: handoff handoff_gds handoff_netlist handoff_lef handoff_spef handoff_sdc handoff_liberty handoff_rules
.NOTPARALLEL: handoff

# GDS
$(HANDOFF_GDS): $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_written,$@)
handoff_gds: $(HANDOFF_GDS)

# Netlists
$(HANDOFF_NETLISTS) &: $(HANDOFF_DB) flow/handoff_views.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_session,flow/handoff_views.tcl,$(HANDOFF_LOGS)/netlist.log,HANDOFF_VIEWS=netlist,$(HANDOFF_NETLISTS))
	$(call handoff_written,$(HANDOFF_NETLISTS))
handoff_netlist: $(HANDOFF_NETLISTS)

# Abstract
$(HANDOFF_LEF): $(HANDOFF_DB) flow/handoff_views.tcl $(RULE_DIR)/reserved_tracks.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_session,flow/handoff_views.tcl,$(HANDOFF_LOGS)/lef.log,HANDOFF_VIEWS=lef,$@ $@.full)
	grep "^abstract:" $(HANDOFF_LOGS)/lef.log
	$(call handoff_written,$@)
handoff_lef: $(HANDOFF_LEF)

# Parasitics
$(HANDOFF_SPEFS) &: $(HANDOFF_DB) flow/handoff_views.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_session,flow/handoff_views.tcl,$(HANDOFF_LOGS)/spef.log,HANDOFF_VIEWS=spef HANDOFF_EXTRACTION='$(HANDOFF_EXTRACTION)',$(HANDOFF_SPEFS))
	$(call handoff_written,$(HANDOFF_SPEFS))
handoff_spef: $(HANDOFF_SPEFS)

# Constraints of each mode
$(HANDOFF_SDCS) &: $(HANDOFF_DB) $(HANDOFF_SPEFS) $(HANDOFF_MACRO_LIB) $(FLOW_SDC) flow/mode_sdc.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_session,flow/mode_sdc.tcl,$(HANDOFF_LOGS)/sdc_func.log,SIGNOFF_MODE=func,$(HANDOFF_SDCS))
	$(call handoff_session,flow/mode_sdc.tcl,$(HANDOFF_LOGS)/sdc_shift.log,SIGNOFF_MODE=shift,$(HANDOFF_SDCS))
	$(call handoff_written,$(HANDOFF_SDCS))
handoff_sdc: $(HANDOFF_SDCS)

# Timing views
# A view written with the ports' driving cells counts each cell into every
# arc, so the views read the functional constraints without them.
HANDOFF_VIEW_SDC = $(HANDOFF_LOGS)/func_without_drivers.sdc
$(HANDOFF_LIBS) &: $(HANDOFF_NAME)_func.sdc $(HANDOFF_SPEFS) $(HANDOFF_DB) $(HANDOFF_MACRO_LIB) flow/timing_view.tcl
	mkdir -p $(HANDOFF_LOGS)
	grep -c "^set_driving_cell " $<
	grep -v "^set_driving_cell " $< > $(HANDOFF_VIEW_SDC)
	! grep -n "driving_cell" $(HANDOFF_VIEW_SDC)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,flow/timing_view.tcl,$(HANDOFF_LOGS)/liberty_$$corner.log,HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_VIEW_SDC),$(HANDOFF_LIBS)); \
	done
	$(call handoff_written,$(HANDOFF_LIBS))
handoff_liberty: $(HANDOFF_LIBS)

# Rule set-up and rule check
$(HANDOFF_DIR)/rules.py: flow/rules.py
	mkdir -p $(@D)
	cp $< $@
# The report goes to the chip with its verdict. A block that breaks a rule
# still hands over its views, with the failed report in their place, while a
# check that did not finish stops the hand-off.
$(HANDOFF_DIR)/rule_check.rpt: $(RULE_CHECK_DB) scripts/check_rules.tcl
	mkdir -p $(@D)
	rm -f $@
	$(MAKE) --no-print-directory $(RULE_CHECK_DIR)/rule_check.rpt || true
	if [ -s $(RULE_CHECK_DIR)/rule_check.rpt ]; then cp $(RULE_CHECK_DIR)/rule_check.rpt $@; \
	elif [ -s $(RULE_CHECK_DIR)/rule_check_failed.rpt ]; then cp $(RULE_CHECK_DIR)/rule_check_failed.rpt $@; \
	else echo "handoff: the rule check wrote no report"; exit 1; fi
	grep '^Result: ' $@
	$(call handoff_written,$@)
handoff_rules: $(HANDOFF_RULE_FILES)

# All views
handoff: $(HANDOFF_VIEWS)
	@$(call handoff_written,$^)
	@ls -lh $^
