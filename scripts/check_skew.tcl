# core_clk skew, SRAM read hold and the cfg_clk window of the routed block at one corner

foreach name {SKEW_CORNER SKEW_DB SKEW_SPEF SKEW_REPORT SKEW_LIMIT WINDOW_LIMIT READ_HOLD_CORNERS SRAM_DATA_HOLD READ_HOLD_GUARD
    KIT_ROOT RULE_DIR MACRO_NAME FLOW_SDC} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set corner $::env(SKEW_CORNER)
set cell_lib $::env(KIT_ROOT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set macro_lib $::env(RULE_DIR)/$::env(MACRO_NAME).lib
foreach path [list $cell_lib $macro_lib $::env(SKEW_DB) $::env(SKEW_SPEF) $::env(FLOW_SDC)] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
file delete $::env(SKEW_REPORT)

# Design and parasitics
read_liberty $cell_lib
read_liberty $macro_lib
read_db $::env(SKEW_DB)
read_spef $::env(SKEW_SPEF)

# Constraints
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Alignment window of cfg_clk
# The chip may bring a cfg_clk edge early or late against core_clk at the
# pins by as much as the paths between the two trees leave. An early edge
# eats hold from cfg_clk to core_clk and setup back, a late one the other two.
# Slacks are those of the constraints, with their derates and uncertainty,
# on paths from a register to a register or clock gate.
proc worst_slack {from_clock to_clock delay} {
  set worst ""
  set ends [find_timing_paths -from [all_registers -clock $from_clock -clock_pins] -to [get_clocks $to_clock] \
    -path_delay $delay -group_path_count 200 -endpoint_path_count 1]
  foreach end $ends {
    if {[get_property [$end pin] is_port]} {
      continue
    }
    set slack [expr {[$end slack] * 1e9}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$end pin]]]
    }
  }
  if {$worst eq ""} {
    error "no $delay path from $from_clock registers to $to_clock"
  }
  return $worst
}
set window_limit $::env(WINDOW_LIMIT)
set window {}
foreach {side hold_from hold_to setup_from setup_to} {early cfg_clk core_clk core_clk cfg_clk late core_clk cfg_clk cfg_clk core_clk} {
  set hold [worst_slack $hold_from $hold_to min]
  set setup [worst_slack $setup_from $setup_to max]
  dict set window $side [list $hold $setup]
}
set window_lines [list "" "cfg_clk alignment window at $corner (limit $window_limit ns on each side)" ""]
lappend window_lines [format "%-6s %-22s %8s  %-22s %8s  %s" Side "Hold" Slack "Setup" Slack "Bound by"]
set window_failed {}
foreach side {early late} {
  lassign [dict get $window $side] hold setup
  set hold_name [expr {$side eq "early" ? "cfg_clk to core_clk" : "core_clk to cfg_clk"}]
  set setup_name [expr {$side eq "early" ? "core_clk to cfg_clk" : "cfg_clk to core_clk"}]
  set bound [expr {[lindex $hold 0] <= [lindex $setup 0] ? $hold : $setup}]
  lappend window_lines [format "%-6s %-22s %8.3f  %-22s %8.3f  %s" $side $hold_name [lindex $hold 0] \
    $setup_name [lindex $setup 0] [lindex $bound 1]]
  dict set window $side [lindex $bound 0]
  if {[lindex $bound 0] < $window_limit} {
    lappend window_failed [format "FAIL window %s %s %.3f ns under %.3f ns at %s" $corner $side [lindex $bound 0] \
      $window_limit [lindex $bound 1]]
  }
}
lappend window_lines "" [format "Window %.3f ns early, %.3f ns late" [dict get $window early] [dict get $window late]]

# Hold buffers between the two clocks
# The repair names its hold buffers hold*. One counts here when a register
# of one clock starts a path through it and a register of the other ends one.
proc register_clocks {cells} {
  set names {}
  foreach cell $cells {
    if {![get_property $cell is_sequential]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        foreach clock [get_property $pin clocks] {
          dict set names [get_name $clock] 1
        }
      }
    }
  }
  return [dict keys $names]
}
set cross_hold 0
set hold_cells [get_cells -quiet hold*]
foreach cell $hold_cells {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set from [register_clocks [get_fanin -to $input -flat -only_cells -startpoints_only]]
  set to [register_clocks [get_cells -of_objects [get_fanout -from $output -flat -endpoints_only]]]
  if {("cfg_clk" in $from && "core_clk" in $to) || ("core_clk" in $from && "cfg_clk" in $to)} {
    incr cross_hold
  }
}
lappend window_lines [format "Hold buffers between cfg_clk and core_clk: %d of %d" $cross_hold [llength $hold_cells]]

# The limits apply to the tree itself, so arrivals are compared without the
# derates of the constraints.
unset_timing_derate

# Clock nets without parasitics
# A net that the SPEF misses is timed as a bare pin load, which would hide
# the very delay that the check is after.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  if {[string match " *" $line]} {
    lappend unannotated [string map {\\ {}} [string trim $line]]
  }
}
set clock_drivers {}
foreach pin [get_fanout -from [get_ports core_clk]] {
  if {![get_property $pin is_port] && [get_property $pin direction] ne "output"} {
    continue
  }
  set net [get_property $pin net]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set name [get_full_name $pin]
  set loads [lmap load [get_pins -of_objects $net] {if {[get_full_name $load] ne $name} {set load} else continue}]
  if {[llength $loads]} {
    lappend clock_drivers $name
  }
}
set bare [lmap name $unannotated {if {$name in $clock_drivers} {set name} else continue}]
if {[llength $bare]} {
  error "[llength $bare] core_clk nets have no parasitics in $::env(SKEW_SPEF), first [lindex $bare 0]"
}

# Rising-edge arrival of core_clk
# The report gives the early and late arrival for each clock edge. A sink
# without a rising core_clk arrival stops the check.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising arrival of core_clk at [get_full_name $pin]: [string trim $text]"
  }
  return [list $early $late]
}

# Clock sinks
set macros [get_cells -filter "ref_name == $::env(MACRO_NAME)"]
if {[llength $macros] == 0} {
  error "no $::env(MACRO_NAME) instance in the design"
}
set sram_pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin name] in {clk0 clk1}} {
      lappend sram_pins $pin
    }
  }
}
if {[llength $sram_pins] != 2 * [llength $macros]} {
  error "found [llength $sram_pins] SRAM clock pins on [llength $macros] macros"
}

# The fan-out of the clock port and the timer's own registers on core_clk are
# merged, so a register that only one of them finds still counts.
set register_pins {}
set other_ends {}
foreach pin [concat [get_fanout -from [get_ports core_clk] -endpoints_only] [all_registers -clock core_clk -clock_pins]] {
  set instance [get_property $pin instance]
  if {[get_property $instance ref_name] eq $::env(MACRO_NAME) || [get_property $instance is_clock_gate]} {
    continue
  }
  if {![get_property $pin is_register_clock]} {
    lappend other_ends [get_full_name $pin]
    continue
  }
  dict set register_pins [get_full_name $pin] $pin
}
if {[dict size $register_pins] == 0} {
  error "no register clock pin on core_clk"
}

# Arrival at each sink
set sinks {}
set sink_pins $register_pins
dict for {name pin} $register_pins {
  dict set sinks $name [list register {*}[clock_arrival $pin]]
}
foreach pin $sram_pins {
  dict set sinks [get_full_name $pin] [list "SRAM pin" {*}[clock_arrival $pin]]
  dict set sink_pins [get_full_name $pin] $pin
}

# Skew
# The earliest sink is found by its early arrival and the latest by its late
# one, though the two agree without derates.
set limit $::env(SKEW_LIMIT)
set lines [list "core_clk at $corner" ""]
set failed {}
lappend lines [format "%-10s %6s %9s %9s  %-52s %s" Sinks Count Earliest Latest "Earliest sink" "Latest sink"]
foreach {group label} {register registers "SRAM pin" "SRAM pins" * all} {
  set rows {}
  dict for {name sink} $sinks {
    if {[string match $group [lindex $sink 0]]} {
      lappend rows [list $name {*}$sink]
    }
  }
  set first [lindex [lsort -real -index 2 $rows] 0]
  set last [lindex [lsort -real -index 3 $rows] end]
  lappend lines [format "%-10s %6d %9.3f %9.3f  %-52s %s" $label [llength $rows] [lindex $first 2] [lindex $last 3] \
    [lindex $first 0] [lindex $last 0]]
}
set skew [expr {[lindex $last 3] - [lindex $first 2]}]
set earliest "[lindex $first 0] ([lindex $first 1])"
set latest "[lindex $last 0] ([lindex $last 1])"
lappend lines "" [format "Skew %.3f ns (limit %.3f ns), earliest %s, latest %s" $skew $limit $earliest $latest]
if {[llength $other_ends]} {
  lappend lines "Left out, no register or SRAM clock pin: [join [lrange [lsort -unique $other_ends] 0 4] {, }]"
}
if {$skew > $limit} {
  set late_sinks 0
  set early_sinks 0
  set late_nets {}
  dict for {name sink} $sinks {
    lassign $sink kind early late
    if {$late > [lindex $first 2] + $limit} {
      incr late_sinks
      dict incr late_nets [get_full_name [get_property [dict get $sink_pins $name] net]]
    }
    if {$early < [lindex $last 3] - $limit} {
      incr early_sinks
    }
  }
  lappend lines [format "%d sinks arrive over %.3f ns after the earliest, %d over %.3f ns before the latest" \
    $late_sinks $limit $early_sinks $limit]
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $late_nets]
  lappend lines "Clock nets of the late sinks: [join [lmap {net count} [lrange $ranked 0 9] {format "%s (%d)" $net $count}] {, }]"
  lappend failed [format "FAIL skew %s %.3f ns over %.3f ns, latest %s, earliest %s" $corner $skew $limit $latest $earliest]
}

# SRAM read hold
# Read data hold for SRAM_DATA_HOLD after the rising edge that ends their
# window, and static timing launches them from the falling edge, so no path
# check sees this. We take the late arrival of the capture clock and the
# early arrival of the SRAM clock, though the two agree without derates.
# The larger hold time of a rising and a falling data edge counts.
proc hold_time {macro outputs pin} {
  set times {}
  foreach edge {-rise_to -fall_to} {
    foreach end [find_timing_paths -from $macro -through $outputs $edge $pin -path_delay min] {
      lappend times [expr {[$end margin] * 1e9}]
    }
  }
  if {[llength $times] == 0} {
    error "no read path from [get_full_name $macro] to [get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$times]
}

if {$corner in $::env(READ_HOLD_CORNERS)} {
  set data_hold $::env(SRAM_DATA_HOLD)
  set guard $::env(READ_HOLD_GUARD)
  lappend lines "" [format "SRAM read hold at %s: capture clock - SRAM clock + hold + %.3f must stay below %.3f ns" $corner $guard $data_hold] ""
  lappend lines [format "%-44s %4s %8s %8s %8s %8s  %s" "Macro port" Regs Capture SRAM Hold Margin "Worst capture pin"]
  set worst {}
  foreach macro $macros {
    set macro_name [get_full_name $macro]
    foreach port {0 1} {
      set outputs [lmap pin [get_pins -of_objects $macro] {if {[string first "dout$port\[" [get_property $pin name]] == 0} {set pin} else continue}]
      lassign [dict get $sinks $macro_name/clk$port] kind sram_early
      set rows {}
      foreach pin [get_fanout -from $outputs -endpoints_only] {
        if {[get_property $pin is_port]} {
          continue
        }
        set register [get_property $pin instance]
        if {[get_property $register ref_name] eq $::env(MACRO_NAME) || ![get_property $register is_sequential]} {
          continue
        }
        set clock_pins [lmap clock [get_pins -of_objects $register] {if {[dict exists $register_pins [get_full_name $clock]]} {get_full_name $clock} else continue}]
        if {[llength $clock_pins] != 1} {
          error "[get_full_name $pin] reads $macro_name dout$port but is no register on core_clk"
        }
        set capture_late [lindex [dict get $sinks [lindex $clock_pins 0]] 2]
        set hold [hold_time $macro $outputs $pin]
        set margin [expr {$data_hold - ($capture_late - $sram_early + $hold + $guard)}]
        lappend rows [list [get_full_name $pin] $capture_late $hold $margin]
      }
      if {[llength $rows] == 0} {
        error "no register captures $macro_name dout$port"
      }
      set row [lindex [lsort -real -index 3 $rows] 0]
      lassign $row register capture_late hold margin
      lappend lines [format "%-44s %4d %8.3f %8.3f %8.3f %8.3f  %s" "$macro_name port $port" [llength $rows] \
        $capture_late $sram_early $hold $margin $register]
      if {$margin <= 0} {
        lappend failed [format "FAIL read hold %s %s port %d margin %.3f ns at %s" $corner $macro_name $port $margin $register]
      }
      if {$worst eq "" || $margin < [lindex $worst 1]} {
        set worst [list "$macro_name port $port" $margin $register]
      }
    }
  }
  lappend lines "" [format "Worst read hold margin %.3f ns at %s (%s)" [lindex $worst 1] [lindex $worst 0] [lindex $worst 2]]
} else {
  lappend lines "" "SRAM read hold is not checked at $corner"
}

# Report
lappend lines {*}$window_lines
lappend failed {*}$window_failed
lappend lines "" {*}$failed
if {[llength $failed]} {
  lappend lines "Result $corner: FAIL"
} else {
  lappend lines "Result $corner: PASS"
}
set channel [open $::env(SKEW_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failed]} {
  exit 1
}
