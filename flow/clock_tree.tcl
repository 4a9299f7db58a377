source flow/corners.tcl
read_db $::env(FLOW_BUILD)/scan/$::env(DESIGN_NAME).odb
read_sdc $::env(FLOW_SDC)
source $::env(RULE_DIR)/routing_layers.tcl

# Wire estimates follow the slow extraction rules. Estimates from the layer
# values alone read about half the capacitance that sign-off extracts, which
# left thousands of nets over the slew limit once routed.
set_extraction_rules_file $::env(REPAIR_EXTRACTION_RULES)
source $::env(RULE_DIR)/padding.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set reports $::env(FLOW_BUILD)/cts

# Port buffers and scan nets
# Every port that switches gets a buffer of its own. The chains and the scan
# enable tree came in after placement, so their cells are legalized and their
# nets repaired before the tree goes in.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# Clock trees
# The trees aim at 0.4 ns on their own nets: at 0.5 ns, ten nets of the
# gated evaluate tree ended a few tens of ps over the limit once extracted.
# That would also relax the registers' clock pins, which keep their own aim.
set_max_transition 0.4 -clock_path [all_clocks]
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_SINK_SLEW) -apply_ndr none
report_clock_skew > $reports/skew_tree.rpt

# Port budgets follow the tree, so the constraints are read again once it
# stands. Reading them drops the propagated clocks, which we set back.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/hold_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew > $reports/skew.rpt
report_clock_skew -hold >> $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area

# Checkpoint
write_db $::env(FLOW_BUILD)/cts/$::env(DESIGN_NAME).odb
write_def $::env(FLOW_BUILD)/cts/$::env(DESIGN_NAME).def
