# Release 1.2's database from the merged DEF, its checks and the timing of
# the nets that the spare stage routed
source flow/eco_corners.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(RULE_DIR)/$::env(MACRO_NAME).lef
read_def $::env(SPARE_DIR)/final/$::env(DESIGN_NAME).def
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(RULE_DIR)/routing_layers.tcl
source $::env(RULE_DIR)/padding.tcl
source flow/kit_padding.tcl
set reports $::env(SPARE_DIR)
set block [ord::get_db_block]

# Placement, reserved tracks and antennas
check_placement -verbose
source flow/check_reserved_tracks.tcl
set on_tracks [reserved_track_shapes]
if {$on_tracks > 0} {
  error "eco: $on_tracks wires or vias on reserved tracks outside the macros"
}
check_antennas -report_file $reports/antenna.rpt
puts "eco: placement legal, no wire or via on a reserved track"

# Database and netlist
file mkdir $reports/route
write_db $reports/route/$::env(DESIGN_NAME).odb
write_verilog $reports/final/$::env(DESIGN_NAME).v

# Timing of the touched nets on extracted wires
# The spare flops load the leaf nets that they joined, so the registers on
# those nets capture a little later. Hold at the fast corner is the check.
set channel [open $reports/route_nets.txt]
set route_names [split [string trim [read $channel]] "\n"]
close $channel
set leaf_nets [lsearch -all -inline -not -glob $route_names spare_*]
set leaf_cells [get_cells -of_objects [get_pins -of_objects [get_nets $leaf_nets]]]
puts "eco: [llength $leaf_nets] leaf nets that gained a spare flop, [llength $leaf_cells] cells on them"
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -to $leaf_cells -group_path_count 5 -format full_clock_expanded \
    > $reports/leaf_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -to $leaf_cells -group_path_count 5 -format full_clock_expanded \
    > $reports/leaf_hold_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area
