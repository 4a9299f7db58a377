# Spare cell groups on release 1.1's routed block
# Places the groups, ties their inputs and joins each spare flop's clock to a
# leaf net. Routing is left to the next step, which holds every other wire.
source flow/eco_corners.tcl
read_db $::env(SPARE_START_DB)
source $::env(RULE_DIR)/padding.tcl
source flow/kit_padding.tcl
source flow/upper_clock_nets.tcl
source eco/place_cells.tcl
set reports $::env(SPARE_DIR)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($::env(SPARE_BIN) * $dbu)}]
set aim [expr {round($::env(SPARE_REACH_AIM) * $dbu)}]
set margin [expr {round($::env(SPARE_GROUP_SPREAD) * $dbu)}]
set prefix sky130_fd_sc_hd__
set full_group $::env(SPARE_FULL_GROUP)
set small_group $::env(SPARE_SMALL_GROUP)
set extra_units {control regs evaluate.buffer}

# Logic cells, macros and gaps
# Filler, taps and antenna diodes are not logic. A cell in a gap between
# macro columns or in the east margin is served by the small groups.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# A cell between two macros of a row, or east of a row's last macro when
# only a margin is left there, stands in a gap or the east margin.
proc in_gap {x y} {
  foreach interval $::gaps {
    lassign $interval x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set logic {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[string match $::env(FILL_CELLS) $name] || $name eq $::env(TAP_CELL) || $name eq $::env(DIODE_CELL)} {
    continue
  }
  lappend logic [list [$inst getName] {*}[centre $inst]]
}
set macro_boxes [lmap inst $macros {list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]}]
set west_column_edge [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set gaps {}
foreach box [lsort -integer -index 0 $macro_boxes] {
  lassign $box x0 y0 x1 y1
  set right {}
  foreach other $macro_boxes {
    if {[lindex $other 1] == $y0 && [lindex $other 0] > $x0} {
      lappend right [lindex $other 0]
    }
  }
  if {[llength $right]} {
    lappend gaps [list $x1 $y0 [tcl::mathfunc::min {*}$right] $y1]
  } elseif {[[$block getCoreArea] xMax] - $x1 < 60 * $dbu} {
    lappend gaps [list $x1 $y0 [[$block getCoreArea] xMax] $y1]
  }
}
puts "eco: gaps [lmap gap $gaps {lmap value $gap {expr {$value / $dbu}}}]"
puts "eco: [llength $logic] logic cells, [llength $macros] macros"

# Clock leaf nets
# A leaf net drives registers only. Its clock is the port that its driver
# chain starts from, and it is gated when a clock gate lies on that chain.
set upper [lmap net [upper_clock_nets] {$net getName}]
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set gated 1
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list none $gated]
    }
    set net [$input getNet]
  }
  return [list none $gated]
}
set leaves {}
set flop_clock {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in $upper} {
    continue
  }
  set sinks {}
  set has_macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set has_macro 1
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks {*}[centre $inst]
      }
    }
  }
  if {![llength $sinks]} {
    continue
  }
  lassign [clock_source $net] clock gated
  foreach {x y} $sinks {
    lappend flop_clock [list $x $y $clock]
  }
  # SRAM clock pins are balanced with their capture registers, so a spare
  # flop never loads a leaf net that clocks an SRAM.
  if {!$has_macro && $clock ne "none"} {
    lappend leaves [list $net $clock $gated $sinks]
  }
}
puts "eco: [llength $leaves] clock leaf nets that a spare flop may join"

# Bins and their anchors
set columns [expr {int(ceil(double([$core xMax] - $core_x) / $bin))}]
set bin_rows [expr {int(ceil(double([$core yMax] - $core_y) / $bin))}]
proc bin_of {x y} {
  return [list [expr {($x - $::core_x) / $::bin}] [expr {($y - $::core_y) / $::bin}]]
}
set bin_cells {}
set unit_cells {}
foreach cell $logic {
  lassign $cell name x y
  if {[in_gap $x $y]} {
    continue
  }
  dict lappend bin_cells [bin_of $x $y] [list $x $y]
  foreach unit $extra_units {
    if {[string match "$unit.*" $name]} {
      dict lappend unit_cells [list $unit {*}[bin_of $x $y]] [list $x $y]
    }
  }
}
proc mean {points} {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set plan {}
foreach key [lsort -dictionary [dict keys $bin_cells]] {
  lappend plan [list full "bin $key" {*}[mean [dict get $bin_cells $key]]]
}
# A unit's extra group goes where it has a real share of its cells, not
# where a few of its buffers stray into a bin.
set unit_min $::env(SPARE_UNIT_MIN_CELLS)
foreach key [lsort -dictionary [dict keys $unit_cells]] {
  set points [dict get $unit_cells $key]
  if {[llength $points] >= $unit_min} {
    lappend plan [list full "[lindex $key 0] in bin [lrange $key 1 2]" {*}[mean $points]]
  }
}

# Address pin clusters in the gaps and the east margin
# A macro edge that faces the west column faces logic rows, which the bin
# groups serve.
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  set transform [$inst getTransform]
  foreach side {west east} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {![string match addr* [[$iterm getMTerm] getName]]} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        set pin_box [$mpin getBBox]
        set rect [odb::Rect]
        $rect init [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]
        $transform apply $rect
        set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
        set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
        if {$side eq "west" && $x - [$box xMin] < 5 * $dbu} {
          lappend xs $x
          lappend ys $y
        } elseif {$side eq "east" && [$box xMax] - $x < 5 * $dbu} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      continue
    }
    if {$side eq "west" && [$box xMin] == $west_column_edge} {
      continue
    }
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set x [expr {$side eq "west" ? [$box xMin] - 4 * $dbu : [$box xMax] + 4 * $dbu}]
    lappend plan [list small "[$inst getName] $side address pins" $x $y]
  }
}

# Group placement
# A group goes to the window nearest its anchor in which all of its cells
# fit within the window reach, largest cells first, so that a fix finds them
# together. A trial places nothing: the window's cells are then placed in
# the same order, which gives the same sites. Where no window fits near the
# anchor, the cells take the nearest free sites one by one.
read_sites $::env(FILL_CELLS) free
read_metal {met1 met2}
read_shut_in $::env(SPARE_SHUT_IN)

# Keep away from the frame tag crossing
# Release 1.1's crossing repeaters drive 400 um of wire each, and at ss the
# slew at the next repeater sits at the SDC's 0.5 ns limit. A spare group
# beside one of those wires added enough load to pass it (0.5002 ns), so no
# spare stands within the keep-away distance of their wiring.
set keep_away [expr {round($::env(SPARE_KEEP_AWAY) * $dbu)}]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {![string match $::env(SPARE_KEEP_AWAY_NETS) [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    lappend ::shut_boxes [list [expr {[$shape xMin] - $keep_away}] [expr {[$shape yMin] - $keep_away}] \
      [expr {[$shape xMax] + $keep_away}] [expr {[$shape yMax] + $keep_away}]]
  }
}
set routed_outputs {LO}
set padded [concat [lmap pattern $::env(PADDED_CELLS) {string cat $prefix $pattern}] [list ${prefix}conb_1]]
proc padded {name} {
  foreach pattern $::padded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc clear_sites {cell} {
  return [expr {[padded $::prefix$cell] ? 2 : 1}]
}
proc group_fits {cells x y reach} {
  set saved $::occupied
  set fits 1
  foreach cell $cells {
    set master [$::db findMaster $::prefix$cell]
    if {[catch {legal_place $master $x $y $reach [clear_sites $cell]} place]} {
      set fits 0
      break
    }
    lassign $place place_x place_y
    occupy $place_y $place_x [expr {$place_x + [$master getWidth]}]
  }
  set ::occupied $saved
  return $fits
}
set step [expr {round($::env(SPARE_WINDOW_STEP) * $dbu)}]
set steps [expr {round($::env(SPARE_WINDOW_SHIFT) * $dbu) / $step}]
set offsets {}
for {set i -$steps} {$i <= $steps} {incr i} {
  for {set j -$steps} {$j <= $steps} {incr j} {
    if {abs($i) + abs($j) <= $steps} {
      lappend offsets [list [expr {abs($i) + abs($j)}] [expr {$i * $step}] [expr {$j * $step}]]
    }
  }
}
set offsets [lsort -integer -index 0 $offsets]
set window_reaches [lmap value $::env(SPARE_WINDOW_REACH) {expr {round($value * $dbu)}}]
proc by_width {a b} {
  set width_a [[$::db findMaster $::prefix$a] getWidth]
  set width_b [[$::db findMaster $::prefix$b] getWidth]
  return [expr {$width_a == $width_b ? [string compare $a $b] : $width_b - $width_a}]
}

set removed_fillers {}
set tie_nets {}
set flops {}
set group_info {}
set loose_groups 0
set left_out {}
proc place_group {kind reason anchor_x anchor_y} {
  global block db dbu prefix
  set group_name [format %03d [dict size $::group_info]]
  set cells [lsort -command by_width [expr {$kind eq "full" ? $::full_group : $::small_group}]]
  set window ""
  foreach reach $::window_reaches {
    foreach offset $::offsets {
      set x [expr {$anchor_x + [lindex $offset 1]}]
      set y [expr {$anchor_y + [lindex $offset 2]}]
      if {[group_fits $cells $x $y $reach]} {
        set window [list $x $y $reach]
        break
      }
    }
    if {$window ne ""} {
      break
    }
  }
  if {$window eq ""} {
    set window [list $anchor_x $anchor_y [lindex $::window_reaches end]]
    incr ::loose_groups
    puts "eco: group $group_name has no window for all of its cells near its anchor"
  }
  lassign $window window_x window_y reach
  set counts {}
  set tie [odb::dbNet_create $block "spare_${group_name}_tie"]
  lappend ::tie_nets $tie
  set members {}
  foreach cell $cells {
    set master [$db findMaster $prefix$cell]
    set index [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
    dict set counts $cell [expr {$index + 1}]
    set name "spare_${group_name}_${cell}_$index"
    # A cell that finds no way into its pins within the reach is left out of
    # its group and reported.
    if {[catch {place_cell $master $name $window_x $window_y $reach [clear_sites $cell]} placed]} {
      if {$cell eq "conb_1"} {
        error $placed
      }
      lappend ::left_out [list $group_name $cell [expr {$window_x / double($dbu)}] [expr {$window_y / double($dbu)}]]
      puts "eco: $name left out, $placed"
      continue
    }
    lassign $placed inst removed
    lappend ::removed_fillers {*}$removed
    lappend members $inst
    if {$cell eq "conb_1"} {
      [$inst findITerm LO] connect $tie
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && $pin ne "CLK"} {
        $iterm connect $tie
      }
    }
    if {$cell eq "sdfxtp_2"} {
      lappend ::flops $inst
    }
  }

  # The member nearest the group's centre stands for it in the reach.
  set points [lmap inst $members {centre $inst}]
  lassign [mean $points] mean_x mean_y
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set boxes [lmap inst $members {$inst getBBox}]
  set box_width [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]) / double($dbu)}]
  set box_height [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]) / double($dbu)}]
  set spread [expr {max($box_width, $box_height)}]
  set shift [expr {(abs($window_x - $anchor_x) + abs($window_y - $anchor_y)) / double($dbu)}]
  set point [lindex [lsort -integer -index 0 [lmap point $points {list [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}] {*}$point}]] 0]
  dict set ::group_info $group_name [list $kind $reason [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}] $shift $spread [llength $members]]
  return [lrange $point 1 2]
}

# Reach
# Every logic cell's distance to its nearest group. Where a cell lies past
# the aim, a group is added for the cells past the aim round the farthest
# one, at their mean, which lies within the aim of it. A cell that a group
# placed for it leaves past the aim is given up and reported.
set nearest [lrepeat [llength $logic] 1e12]
proc update_nearest {ax ay} {
  set updated {}
  foreach cell $::logic distance $::nearest {
    set d [expr {abs([lindex $cell 1] - $ax) + abs([lindex $cell 2] - $ay)}]
    lappend updated [expr {min($distance, $d)}]
  }
  set ::nearest $updated
}
foreach group $plan {
  update_nearest {*}[place_group {*}$group]
}
set base_groups [dict size $group_info]
set far 0
foreach distance $nearest {
  if {$distance > $aim} {
    incr far
  }
}
puts "eco: $base_groups groups of the bins, units and address pins placed, $far cells past the aim"

set added_for_reach 0
set given_up {}
while {$added_for_reach < $::env(SPARE_REACH_GROUPS)} {
  set worst 0
  set worst_index -1
  set index 0
  foreach distance $nearest {
    if {$distance > $worst && $index ni $given_up} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $aim} {
    break
  }
  lassign [lindex $logic $worst_index] name far_x far_y
  set near_far {}
  foreach cell $logic distance $nearest {
    lassign $cell other x y
    if {$distance > $aim && abs($x - $far_x) + abs($y - $far_y) <= $aim - $margin} {
      lappend near_far [list $x $y]
    }
  }
  lassign [mean $near_far] x y
  set kind [expr {[in_gap $x $y] ? "small" : "full"}]
  update_nearest {*}[place_group $kind "reach of $name ([expr {$worst / $dbu}] um)" $x $y]
  incr added_for_reach
  if {[lindex $nearest $worst_index] > $aim} {
    lappend given_up $worst_index
  }
}
set worst [tcl::mathfunc::max {*}$nearest]
puts "eco: [dict size $group_info] groups, $added_for_reach of them for reach, [llength $given_up] cells given up, worst reach [expr {$worst / double($dbu)}] um by the groups' centre cells"

# Spare flop clocks
# The bin's clock is the one that clocks most of its registers, or the
# nearest register's where the bin has none.
proc bin_clock {x y} {
  set key [bin_of $x $y]
  set counts {}
  set nearest_clock none
  set nearest_distance 1e12
  foreach flop $::flop_clock {
    lassign $flop fx fy clock
    if {[bin_of $fx $fy] eq $key} {
      dict incr counts $clock
    }
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$d < $nearest_distance} {
      set nearest_distance $d
      set nearest_clock $clock
    }
  }
  if {![dict size $counts]} {
    return $nearest_clock
  }
  set best none
  set best_count 0
  dict for {clock count} $counts {
    if {$count > $best_count} {
      set best $clock
      set best_count $count
    }
  }
  return $best
}
set touched_leaves {}
set flop_clocks {}
foreach flop $flops {
  set box [[$flop findITerm CLK] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clock [bin_clock {*}[centre $flop]]
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_clock gated sinks
    if {$leaf_clock ne $clock} {
      continue
    }
    foreach {sx sy} $sinks {
      set d [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$d < $best_distance} {
        set best_distance $d
        set best $leaf
      }
    }
  }
  if {$best eq ""} {
    error "eco: no $clock leaf net for [$flop getName]"
  }
  lassign $best net leaf_clock gated
  [$flop findITerm CLK] connect $net
  dict set touched_leaves [$net getName] $net
  dict set flop_clocks [$flop getName] [list [$net getName] $clock $gated [expr {$best_distance / double($dbu)}]]
}
global_connect

# Fill, checks and the nets to route
# The leaf nets that gained a flop keep their wiring, and the router adds
# the stub to the new clock pin.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
set route_names [lsort [concat [lmap net $tie_nets {$net getName}] [dict keys $touched_leaves]]]
set channel [open $reports/route_nets.txt w]
puts $channel [join $route_names "\n"]
close $channel

# Spare list and changes
set kinds {}
set channel [open $reports/spare_list.csv w]
puts $channel "instance,cell,x_um,y_um,group,clock_net,clock,gated,clock_stub_um"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set cell [[$inst getMaster] getName]
  dict incr kinds $cell
  set box [$inst getBBox]
  set group [lindex [split $name _] 1]
  if {[dict exists $flop_clocks $name]} {
    lassign [dict get $flop_clocks $name] net clock gated stub
    set clocking [format "%s,%s,%s,%.1f" $net $clock [expr {$gated ? "gated" : "free"}] $stub]
  } else {
    set clocking ",,,"
  }
  puts $channel [format "%s,%s,%.3f,%.3f,%s,%s" $name $cell [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] $group $clocking]
}
close $channel

set channel [open $reports/groups.rpt w]
puts $channel "Anchor: the point that the group serves. Shift: Manhattan distance from the anchor to the"
puts $channel "window where the group stands. Spread: the longer side of the box round the group's cells."
puts $channel ""
puts $channel [format "%-5s %-6s %9s %9s %9s %9s %6s  %s" Group Kind "Anchor x" "Anchor y" "Shift um" "Spread um" Cells Reason]
dict for {name info} $group_info {
  lassign $info kind reason x y shift spread count
  puts $channel [format "%-5s %-6s %9.1f %9.1f %9.1f %9.1f %6d  %s" $name $kind $x $y $shift $spread $count $reason]
}
close $channel

set added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]
set channel [open $reports/changes.rpt w]
puts $channel "Groups: [dict size $group_info] ([llength [lsearch -all -index 0 [dict values $group_info] full]] full, [llength [lsearch -all -index 0 [dict values $group_info] small]] small, $added_for_reach added for reach)"
puts $channel "Cells added: $added"
dict for {cell count} $kinds {
  puts $channel "  $cell $count"
}
puts $channel "Groups with no window for all of their cells within $::env(SPARE_WINDOW_SHIFT) um of the anchor: $loose_groups"
puts $channel "Cells left out where held metal left no way into their pins: [llength $left_out]"
foreach item $left_out {
  puts $channel [format "  group %s %s near (%.1f, %.1f) um" {*}$item]
}
puts $channel "Cells moved: 0"
puts $channel "Cells resized: 0"
puts $channel "Filler cells removed: [llength $removed_fillers]"
puts $channel "Nets to route: [llength $route_names] ([llength $tie_nets] tie nets, [dict size $touched_leaves] clock leaf nets)"
foreach name $route_names {
  puts $channel "  $name"
}
close $channel
set channel [open $reports/removed_fillers.txt w]
puts $channel [join [lsort $removed_fillers] "\n"]
close $channel
puts "eco: [dict size $group_info] groups, $added cells, [llength $removed_fillers] filler cells removed, [llength $route_names] nets to route"

file mkdir $reports/placed
write_db $reports/placed/$::env(DESIGN_NAME).odb
write_def $reports/placed/$::env(DESIGN_NAME).def
