# Floorplan and scan check of a placed layout: openroad -exit scripts/check_floorplan.tcl

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}
proc note {message} {
  puts "note $message"
}

# The density and utilization limits hold at the first placement. On the
# routed block (CHECK_STAGE final) these figures are reported, and fill
# cells are left out of every count.
set final [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
proc um {value} { return [expr {$value / double($::dbu)}] }

foreach name {CHECK_DEF FLOW_SDC RULE_DIR TECH_LEF CELL_LEF MACRO_NAME SLOW_LIB RESERVED_MACRO_CLEARANCE CAPTURE_REACH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach path [list $::env(CHECK_DEF) $::env(FLOW_SDC) $::env(RULE_DIR)/routing_layers.tcl \
    $::env(RULE_DIR)/padding.tcl $::env(RULE_DIR)/reserved_tracks.tcl] {
  if {![file readable $path]} {
    puts "FAIL $path cannot be read"
    exit 1
  }
}

# Design
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(RULE_DIR)/$::env(MACRO_NAME).lef
read_liberty $::env(SLOW_LIB)
read_liberty $::env(RULE_DIR)/$::env(MACRO_NAME).lib
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $::env(CORE_MARGIN) margin_x margin_y
set core [odb::Rect]
$core init [expr {[$die xMin] + round($margin_x * $dbu)}] [expr {[$die yMin] + round($margin_y * $dbu)}] \
  [expr {[$die xMax] - round($margin_x * $dbu)}] [expr {[$die yMax] - round($margin_y * $dbu)}]

# Constraints
# Every object query of the constraints must match something: a pattern that
# matches nothing drops its constraint without an error.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {[llength [::unchecked_COMMAND {*}$options $pattern]] == 0} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return [::unchecked_COMMAND {*}$args]
  }]
}
read_sdc $::env(FLOW_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::unchecked_$command ::$command
}
if {[llength $unmatched] == 0} {
  pass "every constraint query matches"
} else {
  foreach query [lsort -unique $unmatched] {
    fail "constraint query matches nothing: $query"
  }
}

# Unconstrained endpoints
# The scan data and enable pins stay open until the chains are stitched, so
# an open pin does not count. Nor does an endpoint that only a path delay
# bounds, such as a reset synchronizer's first stage, since the setup check
# lists it although it is timed.
set unconstrained_file [file join [file dirname $::env(CHECK_DEF)] unconstrained.rpt]
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set unconstrained {}
set open_pins 0
set bounded 0
set report [open $unconstrained_file]
while {[gets $report line] >= 0} {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set escaped [string map {[ \\[ ] \\]} $name]
  set iterm [$block findITerm $escaped]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    incr open_pins
    continue
  }
  set endpoint [expr {$iterm ne "NULL" ? [get_pins $escaped] : [get_ports $escaped]}]
  if {[llength [find_timing_paths -to $endpoint -path_delay max]] > 0} {
    incr bounded
  } else {
    lappend unconstrained $name
  }
}
close $report
if {[llength $unconstrained] == 0} {
  pass "no unconstrained endpoint ($bounded bounded by a path delay, $open_pins open scan pins)"
} else {
  foreach name [lrange $unconstrained 0 49] {
    fail "unconstrained endpoint $name"
  }
  if {[llength $unconstrained] > 50} {
    fail "[expr {[llength $unconstrained] - 50}] more unconstrained endpoints, listed in $unconstrained_file"
  }
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} {
    lappend macros $inst
  }
}
set macro_faults 0
if {[llength $macros] != 8} {
  fail "[llength $macros] macros of $::env(MACRO_NAME), the floorplan has 8 slots"
  incr macro_faults
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
    incr macro_faults
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name is turned or mirrored in x ([$inst getOrient]), so its supply pins miss the straps"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
    incr macro_faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] > $name && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] \
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fail "$name overlaps [$other getName]"
      incr macro_faults
    }
  }
}

# Macro grid
set columns [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMin}]]
set rows [lsort -integer -decreasing -unique [lmap inst $macros {[$inst getBBox] yMin}]]
if {[llength $columns] != 3 || [llength $rows] != 3} {
  fail "macros stand in [llength $columns] columns and [llength $rows] rows, not 3 by 3"
  incr macro_faults
} else {
  set south_east_taken 0
  foreach inst $macros {
    set column [lsearch $columns [[$inst getBBox] xMin]]
    set row [lsearch $rows [[$inst getBBox] yMin]]
    if {$column == 2 && $row == 2} {
      set south_east_taken 1
    }
    set expected [lindex $::env(ROW_ORIENTATIONS) $row]
    if {[$inst getOrient] ne $expected} {
      fail "[$inst getName] in row [expr {$row + 1}] is [$inst getOrient], its row is $expected"
      incr macro_faults
    }
  }
  if {$south_east_taken} {
    fail "the south-east macro slot is taken"
    incr macro_faults
  }
}
if {$macro_faults == 0} {
  pass "[llength $macros] macros fixed, unrotated, in a 3 by 3 grid with the south-east slot free, rows $::env(ROW_ORIENTATIONS)"
}

# Read-data capture registers
# Each read port's data goes straight into its register, through nothing but
# buffers, and the register stands within reach of the pin.
set reach [expr {$::env(CAPTURE_REACH) * $dbu}]
set captured 0
set unread 0
set farthest 0
set capture_faults 0
foreach macro $macros {
  foreach pin [$macro getITerms] {
    if {![string match dout* [[$pin getMTerm] getName]]} {
      continue
    }
    set name "[$macro getName]/[[$pin getMTerm] getName]"
    if {[$pin getNet] eq "NULL" || [llength [[$pin getNet] getITerms]] == 1} {
      incr unread
      continue
    }
    set nets [list [$pin getNet]]
    set registers {}
    set logic {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || $iterm eq $pin} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } elseif {[string match *diode* $master]} {
          continue
        } elseif {[[$inst getMaster] isSequential]} {
          lappend registers $iterm
        } else {
          lappend logic $iterm
        }
      }
    }
    if {[llength $logic] || [llength $registers] != 1} {
      fail "$name reaches [llength $registers] registers and [llength $logic] other cells, not one capture register"
      incr capture_faults
      continue
    }
    set register [lindex $registers 0]
    set pin_box [$pin getBBox]
    set register_box [$register getBBox]
    set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax] - [$register_box xMin] - [$register_box xMax]) / 2)
      + abs(([$pin_box yMin] + [$pin_box yMax] - [$register_box yMin] - [$register_box yMax]) / 2)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $reach} {
      fail [format "capture register %s is far from %s (%.1f um)" [[$register getInst] getName] $name [um $distance]]
      incr capture_faults
    }
    incr captured
  }
}
if {$captured == 0} {
  fail "no SRAM read pin reaches a capture register"
} elseif {$capture_faults == 0} {
  pass [format "%d capture registers within %s um of their SRAM read pins, the farthest %.1f um (%d read pins unused)" \
    $captured $::env(CAPTURE_REACH) [um $farthest] $unread]
}

# Regions
# The free area is cut into the west column, the horizontal strips, the south
# band, the gaps between columns, the east margin and the south-east slot.
set macro_width [[lindex $macros 0] getBBox]
set macro_width [$macro_width getDX]
set macro_height [[[lindex $macros 0] getBBox] getDY]
lassign $columns column1 column2 column3
lassign $rows row1 row2 row3
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set keepout_x0 [expr {[$core xMax] - (round([$core dx] * $::env(KEEPOUT_WIDTH_SHARE)) + $site_width - 1) / $site_width * $site_width}]
set keepout_y1 [expr {[$core yMin] + (round([$core dy] * $::env(KEEPOUT_HEIGHT_SHARE)) + $row_height - 1) / $row_height * $row_height}]
set regions [list \
  west_column [list [list [$core xMin] [$core yMin] $column1 [$core yMax]]] \
  north_strip [list [list $column1 [expr {$row1 + $macro_height}] [$core xMax] [$core yMax]]] \
  strip_A [list [list $column1 [expr {$row2 + $macro_height}] [$core xMax] $row1]] \
  strip_B [list [list $column1 [expr {$row3 + $macro_height}] [expr {$column2 + $macro_width}] $row2]] \
  south_band [list [list $column1 [$core yMin] [expr {$column2 + $macro_width}] $row3]] \
  gap_1 [list [list [expr {$column1 + $macro_width}] $row1 $column2 [expr {$row1 + $macro_height}]] \
              [list [expr {$column1 + $macro_width}] $row2 $column2 [expr {$row2 + $macro_height}]] \
              [list [expr {$column1 + $macro_width}] $row3 $column2 [expr {$row3 + $macro_height}]]] \
  gap_2 [list [list [expr {$column2 + $macro_width}] $row1 $column3 [expr {$row1 + $macro_height}]] \
              [list [expr {$column2 + $macro_width}] $row2 $column3 [expr {$row2 + $macro_height}]]] \
  east_margin [list [list [expr {$column3 + $macro_width}] $row2 [$core xMax] [expr {$row1 + $macro_height}]]] \
  south_east_slot [list [list [expr {$column2 + $macro_width}] [$core yMin] $keepout_x0 $row2] \
                        [list $keepout_x0 $keepout_y1 [$core xMax] $row2]]]

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}
set region_names [dict keys $regions]
foreach name $region_names {
  dict set free $name 0
  dict set used $name 0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach name $region_names {
    foreach rect [dict get $regions $name] {
      lassign $rect x0 y0 x1 y1
      set area [expr {double([overlap [$box xMin] [$box xMax] $x0 $x1]) * [overlap [$box yMin] [$box yMax] $y0 $y1]}]
      dict set free $name [expr {[dict get $free $name] + $area}]
    }
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set cell_area [expr {$cell_area + $area}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach name $region_names {
    foreach rect [dict get $regions $name] {
      lassign $rect x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict set used $name [expr {[dict get $used $name] + $area}]
      }
    }
  }
}
set density_limit $::env(REGION_DENSITY_LIMIT)
foreach name $region_names {
  set density [expr {100.0 * [dict get $used $name] / max([dict get $free $name], 1)}]
  set line [format "%-16s density %5.1f%% of %8.0f um2" $name $density [expr {[dict get $free $name] / $dbu / $dbu}]]
  if {$final} {
    note $line
  } elseif {$density > $density_limit} {
    fail "$line, over $density_limit%"
  } else {
    pass $line
  }
}

# Utilization
set keepout_area [expr {double([$core xMax] - $keepout_x0) * ($keepout_y1 - [$core yMin])}]
set open_area [expr {double([$core dx]) * [$core dy] - [llength $macros] * double($macro_width) * $macro_height - $keepout_area}]
set utilization [expr {100.0 * $cell_area / $open_area}]
# The outline starts at the target, and placement adds buffers and larger
# cells on top, so the placed figure may lie somewhat above it.
lassign $::env(UTILIZATION_RANGE) lowest highest
set line [format "utilization %.1f%% of the core less macros and keep-out, start %s%%" $utilization $::env(CORE_UTILIZATION)]
if {$final} {
  note $line
} elseif {$utilization < $lowest || $utilization > $highest} {
  fail "$line, outside $lowest to $highest%"
} else {
  pass $line
}

# Aspect
set ratio [expr {double([$core dx]) / [$core dy]}]
if {$ratio < 1.5 || $ratio > 1.7} {
  fail [format "core ratio %.3f:1 outside 1.5 to 1.7" $ratio]
} else {
  pass [format "core ratio %.3f:1" $ratio]
}

# Keep-out
set keepout_faults 0
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 && [$box yMin] <= [$core yMin] \
      && [$box xMax] >= [$core xMax] && [$box yMax] >= $keepout_y1} {
    set blocked 1
  }
}
if {!$blocked} {
  fail "no placement blockage covers the keep-out"
  incr keepout_faults
}
set rail_clearance [expr {round(1.0 * $dbu)}]
foreach layer_name {met1 met2 met3 met4} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= $keepout_x0 + $rail_clearance \
        && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= $keepout_y1 - $rail_clearance} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no routing blockage on $layer_name covers the keep-out"
    incr keepout_faults
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box xMax] > $keepout_x0 && [$box yMin] < $keepout_y1} {
    fail "[$inst getName] lies in the keep-out"
    incr keepout_faults
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  if {[llength $box] == 4 && [lindex $box 2] > $keepout_x0 && [lindex $box 1] < $keepout_y1} {
    fail "wiring of [$net getName] enters the keep-out"
    incr keepout_faults
  }
}
if {[info exists ::env(CHECK_GUIDES)] && $::env(CHECK_GUIDES) ne ""} {
  # Guides are whole routing cells, so one that only reaches over the edge
  # of the keep-out is let pass.
  set gcell_margin [expr {round(7.0 * $dbu)}]
  set guides [open $::env(CHECK_GUIDES)]
  set net_name ""
  while {[gets $guides line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
      set net_name $line
    } elseif {[llength $line] == 5} {
      lassign $line x0 y0 x1 y1 layer_name
      if {$net_name ni {VDD VSS}} {
        lappend guide_layers($layer_name) $net_name
      }
      if {$layer_name in {met1 met2 met3 met4} && $x1 > $keepout_x0 + $gcell_margin \
          && $y0 < $keepout_y1 - $gcell_margin && $net_name ni {VDD VSS}} {
        fail "route guide of $net_name on $layer_name enters the keep-out"
        incr keepout_faults
      }
    }
  }
  close $guides
}
if {$keepout_faults == 0} {
  pass [format "keep-out (%.2f, %.2f) to (%.2f, %.2f) blocked and empty" [um $keepout_x0] [um [$core yMin]] \
    [um [$core xMax]] [um $keepout_y1]]
}

# Pins
# Each group of ports keeps to its edge: the point stream west, the map stream
# east above the keep-out, the register interface with its clocks north and
# the core clock in the middle of that edge, and the test ports south in the
# west half.
set pin_faults 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side ""
  if {$x <= [$core xMin]} {
    set side west
  } elseif {$x >= [$core xMax]} {
    set side east
  } elseif {$y >= [$core yMax]} {
    set side north
  } elseif {$y <= [$core yMin]} {
    set side south
  }
  if {[string match pt_* $name]} {
    set expected west
  } elseif {[string match map_* $name]} {
    set expected east
    if {$y < $keepout_y1} {
      fail "$name lies beside the keep-out"
      incr pin_faults
    }
  } elseif {[string match axi_* $name] || $name in {core_clk core_rst_n cfg_clk cfg_rst_n}} {
    set expected north
    if {$name eq "core_clk" && abs($x - ([$die xMin] + [$die xMax]) / 2) > round(10 * $dbu)} {
      fail "core_clk lies [format %.1f [um [expr {abs($x - ([$die xMin] + [$die xMax]) / 2)}]]] um off the middle of the north edge"
      incr pin_faults
    }
  } elseif {[string match scan_* $name] || $name eq "test_mode"} {
    set expected south
    if {$x > ([$die xMin] + [$die xMax]) / 2} {
      fail "$name lies in the east half"
      incr pin_faults
    }
  } else {
    fail "$name belongs to no pin group"
    incr pin_faults
    continue
  }
  if {$side ne $expected} {
    fail "$name on the [expr {$side eq {} ? {inside} : $side}] side, its group goes $expected"
    incr pin_faults
  }
  incr pin_count
}

# Reserved tracks
source $::env(RULE_DIR)/reserved_tracks.tcl
set reserved_step [expr {round($reserved_pitch * $dbu)}]
set reserved_first [expr {round($reserved_offset * $dbu)}]
set reserved_half [expr {round($reserved_width * $dbu) / 2}]
proc on_reserved_track {x0 x1} {
  set track [expr {$::reserved_first + (($x0 - $::reserved_half - $::reserved_first) / $::reserved_step) * $::reserved_step}]
  for {} {$track - $::reserved_half < $x1} {incr track $::reserved_step} {
    if {$track + $::reserved_half > $x0} {
      return $track
    }
  }
  return ""
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $reserved_layer && [on_reserved_track [$box xMin] [$box xMax]] ne ""} {
        fail "pin [$bterm getName] lies on a reserved track"
        incr pin_faults
      }
    }
  }
}
if {$pin_faults == 0} {
  pass "$pin_count pins on their sides, none on a reserved track"
}

set track_faults 0
set blocked_tracks {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer && [$box getDX] == 2 * $reserved_half} {
    dict lappend blocked_tracks [expr {[$box xMin] + $reserved_half}] [list [$box yMin] [$box yMax]]
  }
}
set track_count 0
for {set track $reserved_first} {$track < [$die xMax]} {incr track $reserved_step} {
  incr track_count
  set spans {}
  if {[dict exists $blocked_tracks $track]} {
    set spans [dict get $blocked_tracks $track]
  }
  # The floorplan may stop a blockage the met4 spacing short of a macro edge
  # beside a pin, so each outline counts that much wider here.
  set clearance [expr {round($::env(RESERVED_MACRO_CLEARANCE) * $dbu)}]
  foreach inst $macros {
    set outline [$inst getBBox]
    if {[$outline xMin] < $track && [$outline xMax] > $track} {
      lappend spans [list [expr {[$outline yMin] - $clearance}] [expr {[$outline yMax] + $clearance}]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set reach [$die yMin]
  foreach span $spans {
    if {[lindex $span 0] <= $reach} {
      set reach [expr {max($reach, [lindex $span 1])}]
    }
  }
  if {$reach < [$die yMax]} {
    fail [format "reserved track at x = %.2f is open from y = %.2f" [um $track] [um $reach]]
    incr track_faults
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layers [list [[$box getBlockVia] getBottomLayer] [[$box getBlockVia] getTopLayer]]
        if {[$box getTechVia] ne "NULL"} {
          set layers [list [[$box getTechVia] getBottomLayer] [[$box getTechVia] getTopLayer]]
        }
        set on_layer [expr {$reserved_layer in [lmap layer $layers {$layer getName}]}]
      } else {
        set on_layer [expr {[[$box getTechLayer] getName] eq $reserved_layer}]
      }
      if {!$on_layer} {
        continue
      }
      set track [on_reserved_track [$box xMin] [$box xMax]]
      if {$track eq ""} {
        continue
      }
      set inside_macro 0
      foreach inst $macros {
        set outline [$inst getBBox]
        if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] && [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
          set inside_macro 1
        }
      }
      if {!$inside_macro} {
        fail [format "%s supply shape at (%.2f, %.2f) covers the reserved track at x = %.2f" [$net getName] \
          [um [$box xMin]] [um [$box yMin]] [um $track]]
        incr track_faults
      }
    }
  }
}
if {$track_faults == 0} {
  pass "$track_count reserved $reserved_layer tracks blocked outside the macros, no strap or via on them"
}

# Routing layers
set layer_faults 0
set settings [read [open $::env(RULE_DIR)/routing_layers.tcl]]
lassign $::env(CLOCK_LAYERS) clock_low clock_high
lassign $::env(SIGNAL_LAYERS) signal_low signal_high
if {![regexp -- "-clock $clock_low-$clock_high" $settings]} {
  fail "the flow routes clock nets above the leaves off $clock_low-$clock_high"
  incr layer_faults
}
if {![regexp -- "-signal $signal_low-$signal_high" $settings]} {
  fail "the flow routes signal nets off $signal_low-$signal_high"
  incr layer_faults
}
set top_level [[$tech findLayer $signal_high] getRoutingLevel]
foreach layer_name [array names guide_layers] {
  set layer [$tech findLayer $layer_name]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    set nets [lsort -unique $guide_layers($layer_name)]
    fail "[llength $nets] nets are guided on $layer_name, such as [lindex $nets 0]"
    incr layer_faults
  }
}
if {$layer_faults == 0} {
  pass "signal nets on $signal_low-$signal_high, clock nets above the leaves on $clock_low-$clock_high"
}

# Padding
# Every padded cell keeps one free site on either side within its row.
source $::env(RULE_DIR)/padding.tcl
set padding_faults 0
set padded_count 0
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x0 x1 inst
    if {[[$inst getMaster] getName] ni $padded_masters} {
      continue
    }
    incr padded_count
    if {$i > 0 && [lindex $cells [expr {$i - 1}] 1] > $x0 - $site_width} {
      fail "[$inst getName] has [[lindex $cells [expr {$i - 1}] 2] getName] in its left padding"
      incr padding_faults
    }
    if {$i < [llength $cells] - 1 && [lindex $cells [expr {$i + 1}] 0] < $x1 + $site_width} {
      fail "[$inst getName] has [[lindex $cells [expr {$i + 1}] 2] getName] in its right padding"
      incr padding_faults
    }
  }
}
if {$padded_count == 0} {
  fail "no padded cell is placed"
} elseif {$padding_faults == 0} {
  pass "$padded_count padded cells keep a free site on each side"
}

# Scan
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__e?df} $name]} {
    if {[[ord::get_db] findMaster [regsub {__} $name {__s}]] ne "NULL"} {
      incr plain
    }
  } elseif {[regexp {^sky130_fd_sc_hd__s?e?df} $name]} {
    incr scan
  }
}
if {$plain > 0} {
  fail "$plain flops have no scan input"
} else {
  pass "$scan scan flops, no plain flop"
}

# Supplies
set supply_faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr supply_faults
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "$net_name grid: $message"
    incr supply_faults
  }
}
if {$supply_faults == 0} {
  pass "every supply pin on its net, VDD and VSS grids connected"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
