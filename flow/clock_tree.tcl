source flow/corners.tcl
read_db $::env(FLOW_BUILD)/scan/$::env(DESIGN_NAME).odb
read_sdc $::env(FLOW_SDC)
source $::env(RULE_DIR)/routing_layers.tcl

# Wire estimates follow the slow extraction rules. Estimates from the layer
# values alone read about half the capacitance that sign-off extracts, which
# left thousands of nets over the slew limit once routed.
set_extraction_rules_file $::env(REPAIR_EXTRACTION_RULES)
source $::env(RULE_DIR)/padding.tcl
source flow/kit_padding.tcl
set reports $::env(FLOW_BUILD)/cts

# Port buffers and scan nets
# Every port that switches gets a buffer of its own. The chains and the scan
# enable tree came in after placement, so their cells are legalized and their
# nets repaired before the tree goes in.
buffer_ports -inputs -outputs

# SRAM input drivers
# Each SRAM input whose driver stands further off than MACRO_DRIVER_REACH gets
# a buffer of its own just outside the pin, and the short net between them is
# kept as it is. Otherwise the router can leave a long met4 run on the pin,
# whose gate area is a small cell input's, and the antenna rule then failed at
# sign-off with a diode beside the pin (r38, six address pins). Tied inputs
# are left to the repair, which copies tie cells to their loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(MACRO_DRIVER_REACH) * $dbu}]
set offset [expr {$::env(MACRO_DRIVER_OFFSET) * $dbu}]
set pin_drivers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_NAME)} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver eq "" || [string match *conb* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $reach} {
      continue
    }
    if {$pin_x - [$outline xMin] < $offset} {
      set pin_x [expr {[$outline xMin] - $offset}]
    } elseif {[$outline xMax] - $pin_x < $offset} {
      set pin_x [expr {[$outline xMax] + $offset}]
    } elseif {$pin_y - [$outline yMin] < $offset} {
      set pin_y [expr {[$outline yMin] - $offset}]
    } else {
      set pin_y [expr {[$outline yMax] + $offset}]
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set buffer [insert_buffer -buffer_cell $::env(MACRO_DRIVER_CELL) -load_pins $pin \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name sram_driver -net_name sram_input]
    set_dont_touch [get_nets -of_objects $pin]
    incr pin_drivers
  }
}
puts "SRAM input drivers: $pin_drivers buffers"
estimate_parasitics -placement
repair_design
detailed_placement

# Clock trees
# The trees aim at 0.4 ns on their own nets: at 0.5 ns, ten nets of the
# gated evaluate tree ended a few tens of ps over the limit once extracted.
# That would also relax the registers' clock pins, which keep their own aim.
# In r38 one inverter of that tree still drove two others 40 and 460 um
# away, at 0.74 ns once extracted, so no tree wire may run further than
# CTS_BUFFER_DISTANCE between two cells. At 200 um the tree grew from 19 to
# 32 levels and 1.2 ns later, which the hold repair could not make up
# between cfg_clk and core_clk; 400 um kept 20 levels.
set_max_transition 0.4 -clock_path [all_clocks]
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_SINK_SLEW) -apply_ndr none \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)
report_clock_skew > $reports/skew_tree.rpt

# Port budgets follow the tree, so the constraints are read again once it
# stands. Reading them drops the propagated clocks, which we set back.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# cfg_clk against core_clk
# cfg_clk is core_clk divided by two outside the block, and every path
# between the two is timed as synchronous, but its tree is a fifth as deep
# (0.9 against 4.5 to 5.0 ns at the slow corner in r66). Clock delay cells at
# its root bring the middle of its register arrivals to that of core_clk at
# the slow corner, one cell at a time, so that the chip may bring the
# cfg_clk edge early or late by about the same amount. In r67 four cells made
# up 3.3 ns, and at the fast corner they brought the cfg_clk registers to 1.65
# to 1.85 ns against 1.58 to 1.89 ns for core_clk (placement estimates).
proc clock_middle {clock} {
  with_output_to_variable text {report_clock_latency -clock [get_clocks $clock] -corner slow}
  if {![regexp {rise -> rise.*?\n\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> earliest latest]} {
    error "no rising latency of $clock in: $text"
  }
  return [expr {($earliest + $latest) / 2.0}]
}
set block [ord::get_db_block]
set cfg_pin [$block findBTerm cfg_clk]
set pin_box [$cfg_pin getBBox]
set chain_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set chain_y [expr {[$pin_box yMin] / double($dbu) - $::env(WINDOW_CELL_OFFSET)}]
estimate_parasitics -placement
set delay_cells 0
set step 0.0
set gap [expr {[clock_middle core_clk] - [clock_middle cfg_clk]}]
puts [format "cfg_clk trails core_clk by %.3f ns at the slow corner" $gap]
while {$gap > $step / 2.0 && $delay_cells < $::env(WINDOW_CELL_LIMIT)} {
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports cfg_clk]] -filter "direction == input"]
  insert_buffer -buffer_cell $::env(WINDOW_CELL) -load_pins $loads -location [list $chain_x $chain_y] \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delay
  foreach load $loads {
    [[$block findITerm [get_full_name $load]] getNet] setSigType CLOCK
  }
  incr delay_cells
  estimate_parasitics -placement
  set before $gap
  set gap [expr {[clock_middle core_clk] - [clock_middle cfg_clk]}]
  set step [expr {$before - $gap}]
}
puts [format "cfg_clk delay cells: %d, cfg_clk now trails core_clk by %.3f ns at the slow corner" $delay_cells $gap]
source flow/clock_window.tcl

# Timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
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
