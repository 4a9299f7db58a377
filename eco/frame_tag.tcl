# Frame tag ECO on the released routed block
# The ECO starts from the database that the routing ECO stage of release 1.0
# leaves, before its last stage draws the macro pin access shapes and fills
# the rows. Those shapes are wiring that the router takes for faults, so on
# the final database it routed 450 SRAM pin nets again and one lost its tie
# to the pin. The last stage's steps run here after the change, as in
# release 1.0.
source flow/eco_corners.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(RULE_DIR)/routing_layers.tcl
source $::env(RULE_DIR)/padding.tcl
source flow/kit_padding.tcl
source $::env(ECO_ROUTE_TCL)
set reports $::env(ECO_DIR)
lassign $::env(SIGNAL_LAYERS) lowest_layer highest_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bits 4
set first_tag_bit 28

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $name is not in the released block"
  }
  return $inst
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc router_violations {report} {
  detailed_route -check_only -output_drc $report -bottom_routing_layer $::lowest_layer \
    -top_routing_layer $::highest_layer
  return [llength [regexp -all -inline {violation type:} [read_file $report]]]
}

# Counter and tag flops
# The tag flops are release 1.0's map_data[31:28] registers, enable flops
# whose data pin is tied low. Their own enable already loads them with each
# word, so the change is only their data pin: no gate is added.
set sources {}
set loads {}
set tie_nets {}
for {set bit 0} {$bit < $bits} {incr bit} {
  set source [find_instance "control.frame_count\[$bit\]\$_DFFE_PP_"]
  set load [find_instance "evaluate.buffer.map_data\[[expr {$first_tag_bit + $bit}]\]\$_DFFE_PP_"]
  set data [$load findITerm D]
  set tie [$data getNet]
  set tie_driver ""
  foreach term [$tie getITerms] {
    if {[$term isOutputSignal]} {
      set tie_driver [[[$term getInst] getMaster] getName]
    }
  }
  if {$tie_driver ne "sky130_fd_sc_hd__conb_1"} {
    error "eco: the data pin of [$load getName] is not tied low by a tie cell"
  }
  lappend sources $source
  lappend loads $load
  dict set tie_nets [$tie getName] $tie
}
puts "eco: tag flops [lmap load $loads {$load getName}] ([[[lindex $loads 0] getMaster] getName]), data tied by [dict keys $tie_nets]"

# Rows, cells and blockages
source eco/place_cells.tcl
read_sites $::env(FILL_CELLS)

# Repeater places along the route
# The first repeater of a bit stands beside its counter flop, and the others
# follow the chosen route at the repeater spacing, so that no wire is longer
# than the spacing.
set spacing [expr {round($::env(ECO_REPEATER_SPACING) * $dbu)}]
set points [lmap value $crossing_points {expr {round($value * $dbu)}}]
set route_length 0
foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
  set route_length [expr {$route_length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set stages [expr {int(ceil(double($route_length) / $spacing))}]
proc point_along {distance} {
  foreach {x0 y0} [lrange $::points 0 end-2] {x1 y1} [lrange $::points 2 end] {
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg} {
      set share [expr {$leg == 0 ? 0.0 : double($distance) / $leg}]
      return [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lrange $::points end-1 end]
}
puts "eco: route '$crossing_name', [expr {$route_length / $dbu}] um with $crossing_fewest_tracks free tracks at its tightest cut, $stages repeaters a bit"

# Edits
set repeater [$db findMaster $::env(ECO_REPEATER_CELL)]
set reach [expr {round($::env(ECO_PLACE_REACH) * $dbu)}]
set removed_fillers {}
set added {}
set changed_nets [dict values $tie_nets]
global_route -start_incremental
for {set bit 0} {$bit < $bits} {incr bit} {
  set source [lindex $sources $bit]
  set load [lindex $loads $bit]
  set net [[$source findITerm Q] getNet]
  lappend changed_nets $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    if {$stage == 0} {
      set target [[$source getBBox] xMin]
      set target [list $target [[$source getBBox] yMin]]
    } else {
      set target [point_along [expr {$stage * $spacing}]]
    }
    set name "frame_tag_repeater_${bit}_$stage"
    lassign [place_cell $repeater $name {*}$target $reach] inst removed
    lappend removed_fillers {*}$removed
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "frame_tag_${bit}_$stage"]
    [$inst findITerm X] connect $net
    lappend changed_nets $net
    lappend added [list $name [$repeater getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      "repeater $stage of frame tag bit $bit"]
  }
  set data [$load findITerm D]
  $data disconnect
  $data connect $net
}
global_connect
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set changed_names [lsort -unique [lmap net $changed_nets {$net getName}]]
puts "eco: [llength $added] repeaters placed, [llength $removed_fillers] filler cells removed, [llength $changed_names] nets to route"

# Routing of the changed nets
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $lowest_layer \
  -top_routing_layer $highest_layer -first_nets $changed_names
set violations [router_violations $reports/check_drc.rpt]
puts "eco: $violations router violations after routing"
if {$violations > 0} {
  error "eco: the router left $violations violations, see $reports/check_drc.rpt"
}
check_antennas -report_file $reports/antenna.rpt

# Macro pin access and fill, as in release 1.0's last stage
source flow/macro_pin_access.tcl
macro_pin_access
source flow/check_reserved_tracks.tcl
set on_tracks [reserved_track_shapes]
if {$on_tracks > 0} {
  error "eco: $on_tracks wires or vias on reserved tracks outside the macros"
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Changes
set channel [open $reports/changes.rpt w]
puts $channel "Cells added: [llength $added]"
foreach cell $added {
  puts $channel [format "  added %s %s at (%.2f, %.2f) um: %s" {*}$cell]
}
puts $channel "Cells resized: 0"
puts $channel "Tag flop data pins moved from the tie net to the crossing: [llength $loads]"
foreach load $loads {
  puts $channel "  [$load getName]/D: [[[$load findITerm D] getNet] getName]"
}
puts $channel "Filler cells removed: [llength $removed_fillers]"
foreach name [lsort $removed_fillers] {
  puts $channel "  removed $name: filler in a repeater's site or padding"
}
puts $channel "Nets routed again: [llength $changed_names]"
foreach name $changed_names {
  puts $channel "  $name"
}
close $channel
set channel [open $reports/removed_fillers.txt w]
puts $channel [join [lsort $removed_fillers] "\n"]
close $channel

# Views
file mkdir $::env(ECO_DIR)/route $::env(ECO_DIR)/final
write_db $::env(ECO_DIR)/route/$::env(DESIGN_NAME).odb
write_def $::env(ECO_DIR)/final/$::env(DESIGN_NAME).def
write_verilog $::env(ECO_DIR)/final/$::env(DESIGN_NAME).v

# Timing of the crossing on extracted wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -through [get_pins -of_objects [get_nets frame_tag_*_0]] \
    -group_path_count 4 -format full_clock_expanded > $reports/crossing_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -through [get_pins -of_objects [get_nets frame_tag_*_0]] \
    -group_path_count 4 -format full_clock_expanded > $reports/crossing_hold_$corner.rpt
  report_checks -corner $corner -path_delay max -to [get_ports map_data*] -group_path_count 4 > $reports/map_port_setup_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area
