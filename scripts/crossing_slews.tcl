# Slew at every pin of the frame tag crossing at the slow corner
# Reads a sign-off run's layout, slow-corner extraction and effective
# constraints, so that the figures are those of its electrical check, pin by
# pin. A run folder without them is an error.
set run $::env(CROSSING_RUN)
set corner ss_100C_1v60
set layout $run/layout/final.def
set spef $run/parasitics/$corner.spef
set sdc $run/timing/func/$corner/effective.sdc
foreach path [list $layout $spef $sdc] {
  if {![file exists $path]} {
    error "crossing: $path is missing"
  }
}
read_liberty $::env(SLOW_LIB)
read_liberty $::env(MACRO_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(RULE_DIR)/$::env(MACRO_NAME).lef
read_def $layout
read_spef $spef
read_sdc $sdc

set limit 0.5
set aim 0.45
set rows {}
foreach net [get_nets frame_tag_*] {
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    lappend rows [list [get_full_name $pin] [string map {sky130_fd_sc_hd__ {}} $cell] [get_property $pin direction] \
      [get_full_name $net] $slew]
  }
}
if {[llength $rows] == 0} {
  error "crossing: no pin on a frame_tag_* net"
}
set rows [lsort -real -decreasing -index 4 $rows]
set over_aim 0
set over_limit 0
set channel [open $::env(CROSSING_REPORT) w]
puts $channel "Frame tag crossing, slew at $corner from $run"
puts $channel [format "%-48s %-20s %-7s %-18s %9s" pin cell dir net slew_ns]
foreach row $rows {
  lassign $row pin cell direction net slew
  puts $channel [format "%-48s %-20s %-7s %-18s %9.4f" $pin $cell $direction $net $slew]
  if {$slew > $aim} {
    incr over_aim
  }
  if {$slew > $limit} {
    incr over_limit
  }
}
puts $channel "pins: [llength $rows], above $aim ns: $over_aim, above $limit ns: $over_limit"
puts $channel "worst: [lindex $rows 0 0] [format %.4f [lindex $rows 0 4]] ns"
close $channel
