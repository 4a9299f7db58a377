# Release 1.4's database from the merged DEF, its checks and the timing of
# the nets that the change touched
source flow/eco_corners.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(RULE_DIR)/$::env(MACRO_NAME).lef
read_def $::env(CORE_RESET_DIR)/final/$::env(DESIGN_NAME).def
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(RULE_DIR)/routing_layers.tcl
source eco/netlist_procs.tcl
set reports $::env(CORE_RESET_DIR)
set block [ord::get_db_block]
set slew_aim $::env(CORE_RESET_SLEW_AIM)

# Placement, reserved tracks, layers and antennas
check_placement -verbose
source flow/check_reserved_tracks.tcl
set on_tracks [reserved_track_shapes]
if {$on_tracks > 0} {
  error "eco: $on_tracks wires or vias on reserved tracks outside the macros"
}
set channel [open $reports/route_nets.txt]
set route_names [split [string trim [read $channel]] "\n"]
close $channel
foreach name $route_names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco: $name has no wiring"
  }
  set upper [upper_layers $net]
  if {[llength $upper]} {
    error "eco: $name has wiring on $upper"
  }
}
check_antennas -report_file $reports/antenna.rpt
puts "eco: placement legal, no wire or via on a reserved track, [llength $route_names] routed nets on met1 to met3"

# Database and netlist
file mkdir $reports/route
write_db $reports/route/$::env(DESIGN_NAME).odb.new
write_verilog $reports/final/$::env(DESIGN_NAME).v

# Slew of the changed nets on extracted wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
set over {}
set channel [open $reports/changed_slews.rpt w]
puts $channel [format "%-28s %-34s %10s %10s" net driver load_ff slew_ns]
foreach name $route_names {
  if {[string match spare_*_tie $name]} {
    continue
  }
  set pin [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  sta::redirect_string_begin
  report_net -corner slow -digits 4 $name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> load]} {
    error "eco: no load reported for $name"
  }
  set load [format %.1f [expr {$load * 1000}]]
  set slew [get_property $pin slew_max]
  puts $channel [format "%-28s %-34s %10s %10.3f" $name [get_full_name $pin] $load $slew]
  if {$slew > $slew_aim} {
    lappend over "$name [format %.3f $slew]"
  }
}
close $channel

# Timing of the clear and of pt_ready
# The clear is the request net that the toggles' gates now read.
set channel [open $reports/timed_nets.txt]
set timed_nets [split [string trim [read $channel]] "\n"]
close $channel
foreach net $timed_nets title {request pt_ready} {
  report_checks -corner slow -path_delay max -through [get_nets $net] -format full_clock_expanded \
    -fields {slew cap} -digits 3 > $reports/${title}_setup_slow.rpt
  report_checks -corner fast -path_delay min -through [get_nets $net] -format full_clock_expanded \
    -fields {slew cap} -digits 3 > $reports/${title}_hold_fast.rpt
  foreach corner {slow fast} side {max min} {
    set path [find_timing_paths -corner $corner -path_delay $side -through [get_nets $net]]
    if {$path eq ""} {
      error "eco: no timed path through $net at the $corner corner"
    }
    puts "eco: $title ($net) [expr {$side eq "max" ? "setup" : "hold"}] slack at the $corner corner\
      [format %.3f [get_property $path slack]] ns"
  }
}
# Crossings at a reset
# An open can leave control one core_clk edge ahead of the reset request,
# and the write side must see the two within one pt_clk cycle, so their
# crossings may differ by less than 20 - 12.5 = 7.5 ns. The SDC bounds each
# at 12.5 ns, so the stage measures them and keeps 1.5 ns of the difference
# for the skew of the two clock trees.
set arrivals {}
foreach pattern {point_fifo.toggle_sync.first_stage* {point_fifo.core_reset_sync.first_stage\[1\]*}} {
  foreach pin [get_pins -of_objects [get_cells $pattern] -filter "direction == input"] {
    if {![string match */D [get_full_name $pin]]} {
      continue
    }
    set path [find_timing_paths -corner slow -path_delay max -to $pin]
    set arrival [get_property $path arrival]
    lappend arrivals $arrival
    puts "eco: crossing [get_full_name [get_property $path startpoint]] arrives at [format %.3f $arrival] ns (slow corner)"
  }
}
if {[llength $arrivals] != 3} {
  error "eco: found [llength $arrivals] crossing pins of the toggles and the reset request, not 3"
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
if {$spread > 6.0} {
  error "eco: the toggle and request crossings differ by [format %.3f $spread] ns, over 6.0 ns"
}
puts "eco: toggle and request crossings within [format %.3f $spread] ns of each other, against 6.0 ns"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
if {[llength $over]} {
  error "eco: slew over the aim of $slew_aim ns at: $over"
}
file rename -force $reports/route/$::env(DESIGN_NAME).odb.new $reports/route/$::env(DESIGN_NAME).odb
puts "eco: every changed net within $slew_aim ns at the slow corner"
