source flow/corners.tcl
read_db $::env(FLOW_BUILD)/eco/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(RULE_DIR)/routing_layers.tcl
source $::env(RULE_DIR)/padding.tcl
source flow/kit_padding.tcl
set reports $::env(FLOW_BUILD)/route

# Checks after routing
# The router's own check comes before the pin access shapes are drawn, since
# it counts each drawn shape as a tie to the met3 pin shape under it.
check_antennas -report_file $reports/antenna.rpt
detailed_route -check_only -output_drc $reports/check_drc.rpt

# Macro pin access
source flow/macro_pin_access.tcl
macro_pin_access
source flow/check_reserved_tracks.tcl
set on_tracks [reserved_track_shapes]
if {$on_tracks > 0} {
  error "route: $on_tracks wires or vias on reserved tracks outside the macros"
}
puts "reserved tracks: no wire or via outside the macros"

# Fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Final views
file mkdir $::env(FLOW_BUILD)/final
write_db $::env(FLOW_BUILD)/route/$::env(DESIGN_NAME).odb
write_def $::env(FLOW_BUILD)/final/$::env(DESIGN_NAME).def
write_verilog $::env(FLOW_BUILD)/final/$::env(DESIGN_NAME).v

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/hold_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area
