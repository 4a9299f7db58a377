source flow/corners.tcl
read_db $::env(FLOW_BUILD)/cts/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/clock_window.tcl
source $::env(RULE_DIR)/routing_layers.tcl
set_extraction_rules_file $::env(REPAIR_EXTRACTION_RULES)
source $::env(RULE_DIR)/padding.tcl
source flow/kit_padding.tcl
set reports $::env(FLOW_BUILD)/droute

# Global route
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
file copy -force $reports/congestion.rpt $reports/congestion_first.rpt

# Timing on global routes
estimate_parasitics -global_routing
with_output_to_variable worst {report_worst_slack -max}
with_output_to_variable total {report_tns}
set channel [open $reports/global_route_timing.rpt w]
puts $channel "Before repair, slow and fast corners\n$worst\n$total"
close $channel
puts "global route: $worst, $total"

# Timing repair on global routes
# Setup is repaired first and again after the slew and load repair. That
# repair buffers nets that meet their limits narrowly, and on the margin
# paths of evaluate its buffers cost up to 1.2 ns, which a setup repair
# after it could no longer win back in r67 (-1.2 ns into the detailed route).
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
detailed_placement
global_route -end_incremental

# Antennas
# The macro inputs carry the gate area that the rule set-up gave them, so
# nets into the SRAMs are judged too.
global_route -start_incremental
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Detailed route
# The route does not close in one call on this floorplan: each call stops
# once its count falls too slowly, and a further call goes on from its wires.
# We call it again while the count keeps falling.
lassign $::env(SIGNAL_LAYERS) lowest_layer highest_layer
proc route_in_detail {report} {
  detailed_route -output_drc $report -bottom_routing_layer $::lowest_layer \
    -top_routing_layer $::highest_layer -droute_time_limit $::env(ROUTE_TIME_LIMIT)
  return [llength [regexp -all -inline {violation type:} [read_file $report]]]
}
proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
set violations [route_in_detail $reports/route_drc_1.rpt]
for {set round 2} {$round <= $::env(ROUTE_CALLS) && $violations > 0} {incr round} {
  set before $violations
  set violations [route_in_detail $reports/route_drc_$round.rpt]
  puts "detailed route: call $round left $violations violations, $before before"
  if {$violations >= $before} {
    break
  }
}

# Antennas after the detailed route
set antenna_nets [check_antennas -report_file $reports/antenna_route.rpt]
if {$antenna_nets > 0} {
  global_route -start_incremental
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  global_route -end_incremental
  set violations [route_in_detail $reports/route_drc_antenna.rpt]
}

# Timing repair on extracted wires
# Estimates on global routes read about 2 ns better than the routed wires
# at the slow corner, mostly on long nets into the macros, so setup and hold
# are repaired once more on extracted wires, and the changed nets routed again.
# The new buffers' own wires are known only once routed, so this runs twice.
for {set round 1} {$round <= $::env(REPAIR_ROUNDS)} {incr round} {
  extract_parasitics -ext_model_file $::env(REPAIR_EXTRACTION_RULES) -for_timing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
  detailed_placement
  global_route -end_incremental
  set violations [route_in_detail $reports/route_drc_timing_$round.rpt]
}

# Clock nets above the leaf buffers
# The global router keeps these nets to the clock layers, but the detailed
# router still joined nearby tree cells on met1 and met2 (246 pieces in
# r40). A rule of six times the width and four times the spacing on those
# layers cut that to 51 (r58). Once the rest is routed, the nets are now
# routed again with their own layer range of met3 and met4, which leaves
# only the way into a pin below met3, and one wire between two abutting
# cells, which the eco stage moves apart (r59 to r61).
source flow/upper_clock_nets.tcl
source $::env(NET_LAYERS_HOOK)
set tree_nets {}
global_route -start_incremental
foreach net [upper_clock_nets] {
  odb::dbWire_destroy [$net getWire]
  lappend tree_nets [$net getName]
}
keep_net_layers $tree_nets {*}$::env(CLOCK_LAYERS)
global_route -end_incremental
puts "clock layers: [llength $tree_nets] nets above the leaf buffers routed again"
detailed_route -output_drc $reports/route_drc_clock.rpt -bottom_routing_layer $lowest_layer \
  -top_routing_layer $highest_layer -first_nets $tree_nets -droute_time_limit $::env(ROUTE_TIME_LIMIT)

# Antennas left by the repair
# Diodes alone here: a repeater put in now would drive a wire that no
# repair sees any more.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  global_route -start_incremental
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
  detailed_placement
  global_route -end_incremental
  set violations [route_in_detail $reports/route_drc_antenna_2.rpt]
}

write_db $::env(FLOW_BUILD)/droute/$::env(DESIGN_NAME).odb
