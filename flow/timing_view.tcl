# Timing view of the routed block at one corner
# Only this corner's libraries and wires are loaded. With several corners in
# one session the fast view would take the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
read_liberty [format $::env(HANDOFF_CELL_LIB) $corner]
read_liberty $::env(RULE_DIR)/$::env(MACRO_NAME).lib
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef
read_sdc $::env(HANDOFF_SDC)

set view $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $view

# SRAM caveat
# The view says itself which of its figures rest on the SRAM's typical view.
set channel [open $view]
set text [read $channel]
close $channel
set channel [open $view w]
puts $channel "/* SRAM timing comes from its typical view with a 10% derate at every corner, so a\n\
   figure of this view that ends at an SRAM (core_clk minimum_period,\n\
   min_clock_tree_path or max_clock_tree_path) is an estimate. */"
puts -nonewline $channel $text
close $channel

# Reports beside the view
set reports $::env(HANDOFF_DIR)/logs/timing_$corner.rpt
report_clock_latency -digits 3 > $reports
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $reports
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $reports
