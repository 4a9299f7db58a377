# Layer comparison of two GDS files of the block
# Lists the layers on which GDS_AFTER differs from GDS_BEFORE, with shape
# counts. It judges nothing: a layout that differs still exits 0.

GDS_LAYERS_DIR ?= $(FLOW_BUILD)/gds_layers
GDS_LAYERS_REPORT ?= $(GDS_LAYERS_DIR)/gds_layers.rpt
GDS_LAYERS_PYTHON ?= $(PYTHON_EXE)

.PHONY: gds_layers gds_layers_fails

gds_layers_run = $(GDS_LAYERS_PYTHON) scripts/gds_layers.py --before $(1) --after $(2) --report $(3)
gds_layers_inputs = $(if $(GDS_BEFORE),,$(error GDS_BEFORE is not set))$(if $(GDS_AFTER),,$(error GDS_AFTER is not set))

# The old report is removed first, so that a run that stops leaves none.
gds_layers: scripts/gds_layers.py
	$(gds_layers_inputs)
	mkdir -p $(dir $(GDS_LAYERS_REPORT))
	rm -f $(GDS_LAYERS_REPORT)
	$(call gds_layers_run,$(GDS_BEFORE),$(GDS_AFTER),$(GDS_LAYERS_REPORT))
	cat $(GDS_LAYERS_REPORT)

# Bad copies
# The first half of GDS_AFTER must be refused with a reason and no report.
# GDS_BEFORE with one li1 rectangle of 1 um2 added to the top cell must give
# li1 as the only layer and mask that differ, with some area in the mask.
GDS_LAYERS_BAD_DIR ?= $(GDS_LAYERS_DIR)/bad
GDS_BREAK_BOX ?= 20 20 21 21

gds_layers_fails: scripts/gds_layers.py scripts/break_gds.py
	$(gds_layers_inputs)
	rm -rf $(GDS_LAYERS_BAD_DIR)
	mkdir -p $(GDS_LAYERS_BAD_DIR)
	head -c $$(( $$(stat -c %s $(GDS_AFTER)) / 2 )) $(GDS_AFTER) > $(GDS_LAYERS_BAD_DIR)/cut.gds
	! $(call gds_layers_run,$(GDS_BEFORE),$(GDS_LAYERS_BAD_DIR)/cut.gds,$(GDS_LAYERS_BAD_DIR)/cut.rpt) \
	  2> $(GDS_LAYERS_BAD_DIR)/cut.log
	grep "^gds_layers: cannot read $(GDS_LAYERS_BAD_DIR)/cut.gds: " $(GDS_LAYERS_BAD_DIR)/cut.log
	test ! -e $(GDS_LAYERS_BAD_DIR)/cut.rpt
	@echo "gds_layers refused the cut copy of $(GDS_AFTER)"
	$(GDS_LAYERS_PYTHON) scripts/break_gds.py --gds $(GDS_BEFORE) --out $(GDS_LAYERS_BAD_DIR)/li1.gds --box $(GDS_BREAK_BOX)
	$(call gds_layers_run,$(GDS_BEFORE),$(GDS_LAYERS_BAD_DIR)/li1.gds,$(GDS_LAYERS_BAD_DIR)/li1.rpt)
	grep -E "^li1 +67/20 +base +[0-9]+ +[0-9]+ +1 +0 +[0-9.]*[1-9][0-9.]*  differs$$" $(GDS_LAYERS_BAD_DIR)/li1.rpt
	grep -x "layers that differ: li1" $(GDS_LAYERS_BAD_DIR)/li1.rpt
	grep -x "base layers that differ: li1" $(GDS_LAYERS_BAD_DIR)/li1.rpt
	grep -x "base masks that change: li1" $(GDS_LAYERS_BAD_DIR)/li1.rpt
	@echo "gds_layers listed li1 for the extra rectangle"
