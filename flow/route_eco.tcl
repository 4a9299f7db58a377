source flow/corners.tcl
read_db $::env(FLOW_BUILD)/droute/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(RULE_DIR)/routing_layers.tcl
set_extraction_rules_file $::env(REPAIR_EXTRACTION_RULES)
source $::env(RULE_DIR)/padding.tcl
source flow/kit_padding.tcl
set reports $::env(FLOW_BUILD)/eco
lassign $::env(SIGNAL_LAYERS) lowest_layer highest_layer

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc route_in_detail {report} {
  detailed_route -output_drc $report -bottom_routing_layer $::lowest_layer \
    -top_routing_layer $::highest_layer -droute_time_limit $::env(ROUTE_TIME_LIMIT)
  return [llength [regexp -all -inline {violation type:} [read_file $report]]]
}

proc check_route {report} {
  detailed_route -check_only -output_drc $report -bottom_routing_layer $::lowest_layer \
    -top_routing_layer $::highest_layer
  return [llength [regexp -all -inline {violation type:} [read_file $report]]]
}

# Signal nets named in a router report
# A name that the database does not hold stops the stage, since a net left
# out would keep its violation unseen.
proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read_file $report]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: net $name of $report is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

# Timing after the clock nets' second route
# The nets above the leaf buffers were routed again after the last repair,
# and the router moved their neighbours as well, so the block is timed once
# more on extracted wires and repaired where a path now fails.
extract_parasitics -ext_model_file $::env(REPAIR_EXTRACTION_RULES) -for_timing
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: setup %.3f ns, hold %.3f ns after the clock nets' route" $setup $hold]
if {$setup < 0 || $hold < 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
  detailed_placement
  global_route -end_incremental
  route_in_detail $reports/route_drc_timing.rpt
  extract_parasitics -ext_model_file $::env(REPAIR_EXTRACTION_RULES) -for_timing
  puts [format "eco: setup %.3f ns, hold %.3f ns after the repair" [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Nets that went a long way round
# A net whose wire is many times longer than its pins' box was routed round
# a full gap (r50: 3,041 um of wire for pins 160 um apart in gap 1), and its
# slew then breaks the limit. Such nets are routed again like the nets that
# the router's check names.
proc detoured_nets {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    set box_length [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]
    set limit [expr {$::env(DETOUR_RATIO) * $box_length + $::env(DETOUR_ALLOWANCE) * $dbu}]
    if {[[$net getWire] getLength] > $limit} {
      lappend nets $net
    }
  }
  return $nets
}

# Router violations and detours
# The few faults that the router leaves sit where wires crowd at the macro
# corners. Each round takes the wires of every net named in the check, and
# of every detoured net, off, routes those nets first from new global
# routes, and checks the block. The rounds stop once the count no longer
# falls.
proc reroute_round {report_from report_to} {
  set nets [concat [violation_nets $report_from] [detoured_nets]]
  set names {}
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend names [$net getName]
  }
  global_route -end_incremental
  detailed_route -output_drc $report_to -bottom_routing_layer $::lowest_layer \
    -top_routing_layer $::highest_layer -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -first_nets [lsort -unique $names]
  return [llength [lsort -unique $names]]
}
set violations [check_route $reports/check_drc_0.rpt]
set detours [llength [detoured_nets]]
puts "eco: $violations router violations and $detours detoured nets before the rounds"
for {set round 1} {$round <= $::env(ECO_ROUTE_ROUNDS) && $violations + $detours > 0} {incr round} {
  set before [expr {$violations + $detours}]
  set count [reroute_round $reports/check_drc_[expr {$round - 1}].rpt $reports/route_drc_eco_$round.rpt]
  set violations [check_route $reports/check_drc_$round.rpt]
  set detours [llength [detoured_nets]]
  puts "eco: round $round routed $count nets again and left $violations violations and $detours detoured nets"
  if {$violations + $detours >= $before} {
    break
  }
}

# Slew on extracted wires
# Signal nets are buffered or their drivers sized. A clock net above the
# limit gets the next size of its driver, since the tree was built for a
# slew well below it. The changed nets are routed again and checked.
proc next_size {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] match stem size]} {
    return NULL
  }
  set best NULL
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${stem}(\\d+)\$" [$candidate getName] match other] && $other > $size
          && ($best eq "NULL" || $other < $best_size)} {
        set best $candidate
        set best_size $other
      }
    }
  }
  return $best
}
proc slow_clock_drivers {limit} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [get_property $pin slew_max] > $limit} {
        dict set drivers [[[$net getFirstOutput] getInst] getName] 1
      }
    }
  }
  return [dict keys $drivers]
}
extract_parasitics -ext_model_file $::env(REPAIR_EXTRACTION_RULES) -for_timing
set slews [sta::max_slew_violation_count]
set drivers [slow_clock_drivers [expr {$::env(CLOCK_SLEW_LIMIT) * (1 - $::env(SLEW_MARGIN) / 100.0)}]]
puts "eco: $slews slew violations, [llength $drivers] clock drivers to size up"
if {$slews > 0 || [llength $drivers] > 0} {
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN)
  foreach name $drivers {
    set inst [[ord::get_db_block] findInst $name]
    set bigger [next_size [$inst getMaster]]
    if {$bigger ne "NULL"} {
      puts "eco: $name from [[$inst getMaster] getName] to [$bigger getName]"
      replace_cell $name [$bigger getName]
    }
  }
  detailed_placement
  global_route -end_incremental
  route_in_detail $reports/route_drc_slew.rpt
  set violations [check_route $reports/check_drc_slew.rpt]
  if {$violations > 0} {
    reroute_round $reports/check_drc_slew.rpt $reports/route_drc_slew_2.rpt
    set violations [check_route $reports/check_drc_slew_2.rpt]
  }
  extract_parasitics -ext_model_file $::env(REPAIR_EXTRACTION_RULES) -for_timing
  puts "eco: [sta::max_slew_violation_count] slew violations and $violations router violations after the repair"
}

# Antennas left by the rounds
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  global_route -start_incremental
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
  detailed_placement
  global_route -end_incremental
  route_in_detail $reports/route_drc_antenna.rpt
}

write_db $::env(FLOW_BUILD)/eco/$::env(DESIGN_NAME).odb
