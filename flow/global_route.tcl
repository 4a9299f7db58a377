read_db $::env(FLOW_BUILD)/place/$::env(DESIGN_NAME).odb
source flow/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $::env(RULE_DIR)/routing_layers.tcl

# Global route
set reports $::env(FLOW_BUILD)/groute
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
write_guides $reports/$::env(DESIGN_NAME).guide

# Timing
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $reports/hold.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Gap budgets
# Nets that cross each macro row, counted at the row's middle in each channel
# between macros, against the free vertical tracks of that channel.
set block [ord::get_db_block]
set tech [$block getTech]
source $::env(RULE_DIR)/reserved_tracks.tcl
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} {
    lappend macros $inst
  }
}
set row_spans {}
foreach inst $macros {
  lappend row_spans [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
}
set row_spans [lsort -unique $row_spans]
set core [$block getCoreArea]
lassign $::env(SIGNAL_LAYERS) lowest_layer highest_layer
set lowest_level [[$tech findLayer $lowest_layer] getRoutingLevel]
set highest_level [[$tech findLayer $highest_layer] getRoutingLevel]
set budget_file [open $reports/gap_budget.rpt w]
puts $budget_file [format "%-10s %-22s %8s %8s %7s" row channel_um nets tracks share]
foreach span $row_spans {
  lassign $span row_y0 row_y1
  set middle [expr {($row_y0 + $row_y1) / 2}]
  set edges [list [$core xMin]]
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
    set box [$inst getBBox]
    if {[$box yMin] == $row_y0} {
      lappend edges [$box xMin] [$box xMax]
    }
  }
  lappend edges [$core xMax]
  foreach {x0 x1} $edges {
    if {$x1 <= $x0} {
      continue
    }
    set nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getDirection] eq "VERTICAL" && [$box yMin] < $middle && [$box yMax] > $middle \
            && [$box xMax] > $x0 && [$box xMin] < $x1} {
          incr nets
          break
        }
      }
    }
    set tracks 0
    foreach layer [$tech getLayers] {
      set level [$layer getRoutingLevel]
      if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL" || $level < $lowest_level || $level > $highest_level} {
        continue
      }
      set pitch [$layer getPitch]
      set count [expr {($x1 - $x0) / $pitch}]
      # Every fifth track of the reserved layer is closed, and each strap of
      # a supply pair covers two more.
      if {[$layer getName] eq $reserved_layer} {
        set strap_pitch [expr {round($::env(STRAP4_EVERY) * $reserved_pitch * $dbu)}]
        set count [expr {$count * 4 / 5 - 4 * ($x1 - $x0) / $strap_pitch}]
      }
      incr tracks $count
    }
    puts $budget_file [format "%-10.1f %-22s %8d %8d %6.0f%%" [expr {$middle / double($dbu)}] \
      [format "%.1f-%.1f" [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]] $nets $tracks \
      [expr {100.0 * $nets / max($tracks, 1)}]]
  }
}
close $budget_file

# Checkpoint
write_db $::env(FLOW_BUILD)/groute/$::env(DESIGN_NAME).odb
write_def $::env(FLOW_BUILD)/groute/$::env(DESIGN_NAME).def
