# Safe bit of the map words by metal on release 1.2's layout
# Four gates of one spare group make bit 25 from the level bits' data nets.
# Only connections change here: no cell is placed, moved, resized or
# removed, and routing is left to the session that holds every other wire.
source flow/eco_corners.tcl
read_db $::env(SAFE_START_DB)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(RULE_DIR)/routing_layers.tcl
source eco/netlist_procs.tcl
set reports $::env(SAFE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_aim $::env(SAFE_SLEW_AIM)

proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] ne "NULL"
        && [string match *conb_1 [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Map buffer registers
# Bit 25's flop must hold its data pin on a tie since release 1.0, and the
# upper two bits of each level field must be ties as well, so that the two
# lower bits of each field decide the level.
set flop_name {evaluate.buffer.map_data[%d]$_DFFE_PP_}
set safe_flop [find_inst [format $flop_name 25]]
set old_tie [pin_net $safe_flop D]
if {![tie_net $old_tie]} {
  error "eco: bit 25's data pin is on [$old_tie getName], not on a tie"
}
foreach bit {18 19 22 23} {
  set net [pin_net [find_inst [format $flop_name $bit]] D]
  if {![tie_net $net]} {
    error "eco: bit $bit's data pin is on [$net getName], not on a tie"
  }
}
set level_nets {}
foreach bit {16 17 20 21} {
  set net [pin_net [find_inst [format $flop_name $bit]] D]
  if {[tie_net $net]} {
    error "eco: level bit $bit's data pin is on a tie"
  }
  lappend level_nets $net
}
puts "eco: bit 25 data pin on tie [$old_tie getName], level data nets [lmap net $level_nets {$net getName}]"

# Level drivers before the change
# The slew at the slow corner on extracted wires gives each driver's budget
# up to the aim.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
set budget [open $reports/level_budget.rpt w]
puts $budget [format "%-28s %-22s %10s %10s %10s" net driver load_ff slew_ns budget_ns]
foreach net $level_nets {
  set iterm [driver $net]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set slew [get_property $pin slew_max]
  dict set before [$net getName] $slew
  puts $budget [format "%-28s %-22s %10s %10.3f %10.3f" [$net getName] \
    [string map {sky130_fd_sc_hd__ {}} [[[$iterm getInst] getMaster] getName]] [net_load [$net getName]] $slew \
    [expr {$slew_aim - $slew}]]
}
close $budget

# Candidate groups
# A group serves when two nor2, one nand2 and one inv have an output that
# can be reached past the held wiring. Groups are ranked by the wire that
# the change adds: from each level driver to its nor2 and from the inv to
# bit 25's flop.
set skip {}
if {[file exists $::env(SAFE_SKIP)]} {
  set channel [open $::env(SAFE_SKIP)]
  set skip [split [string trim [read $channel]] "\n"]
  close $channel
}
set channel [open $reports/spare_outputs.csv]
gets $channel
set usable {}
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  set name [lindex $fields 0]
  set group [lindex $fields 4]
  set outputs [lindex $fields end]
  if {$outputs in {none tie} || $group in $skip} {
    continue
  }
  foreach kind {nor2_2 nand2_2 inv_2} {
    if {[string match spare_${group}_${kind}_* $name]} {
      dict lappend usable $group $kind $name
    }
  }
}
close $channel
set ranked {}
set flop_point [centre $safe_flop]
foreach group [dict keys $usable] {
  set cells [dict get $usable $group]
  set nors [lsort [lmap {kind name} $cells {expr {$kind eq "nor2_2" ? $name : [continue]}}]]
  set nands [lsort [lmap {kind name} $cells {expr {$kind eq "nand2_2" ? $name : [continue]}}]]
  set invs [lsort [lmap {kind name} $cells {expr {$kind eq "inv_2" ? $name : [continue]}}]]
  if {[llength $nors] < 2 || [llength $nands] < 1 || [llength $invs] < 1} {
    continue
  }
  set nors [lrange $nors 0 1]
  set wire 0
  foreach net $level_nets index {0 0 1 1} {
    set wire [expr {$wire + [distance [centre [[driver $net] getInst]] [centre [find_inst [lindex $nors $index]]]]}]
  }
  set inv [lindex $invs 0]
  set wire [expr {$wire + [distance [centre [find_inst $inv]] $flop_point]}]
  lappend ranked [list $wire $group {*}$nors [lindex $nands 0] $inv]
}
set ranked [lsort -integer -index 0 $ranked]
if {![llength $ranked]} {
  error "eco: no spare group has two nor2, a nand2 and an inv with reachable outputs; the change needs a base layer"
}
set choice [open $reports/group_choice.rpt w]
puts $choice "Groups with two nor2, a nand2 and an inv whose outputs can be reached, by added wire"
foreach entry [lrange $ranked 0 9] {
  lassign $entry wire group
  puts $choice [format "  %s  %8.1f um  %s" $group [expr {double($wire) / $dbu}] [lrange $entry 2 end]]
}
if {[llength $skip]} {
  puts $choice "Left out after an earlier try: $skip"
}
close $choice
lassign [lindex $ranked 0] wire group nor_rock nor_slope nand inv
set channel [open $reports/group.txt w]
puts $channel $group
close $channel
puts "eco: group $group chosen, [format %.1f [expr {double($wire) / $dbu}]] um of added wire by Manhattan distance"

# Connections
# The used inputs leave the group's tie net, and bit 25's data pin leaves
# the tie of the constant map bits. Both ties are routed again, since their
# old wires end on those pins.
set group_tie [$block findNet spare_${group}_tie]
if {$group_tie eq "NULL"} {
  error "eco: spare_${group}_tie is not in the layout"
}
set changed [list $old_tie $group_tie {*}$level_nets]
foreach net $changed {
  if {[$net getWire] eq "NULL"} {
    error "eco: [$net getName] has no wiring to route again"
  }
  set upper [upper_layers $net]
  if {[llength $upper]} {
    error "eco: [$net getName] has wiring on $upper, which this revision keeps"
  }
}

set new_nets {}
foreach name {safe_rock_zero safe_slope_zero safe_unsafe safe_bit} {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name is in release 1.2 already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set new_nets $name $net
}
move_pin [find_inst $nor_rock] A [lindex $level_nets 0]
move_pin [find_inst $nor_rock] B [lindex $level_nets 1]
move_pin [find_inst $nor_slope] A [lindex $level_nets 2]
move_pin [find_inst $nor_slope] B [lindex $level_nets 3]
move_pin [find_inst $nor_rock] Y [dict get $new_nets safe_rock_zero]
move_pin [find_inst $nor_slope] Y [dict get $new_nets safe_slope_zero]
move_pin [find_inst $nand] A [dict get $new_nets safe_rock_zero]
move_pin [find_inst $nand] B [dict get $new_nets safe_slope_zero]
move_pin [find_inst $nand] Y [dict get $new_nets safe_unsafe]
move_pin [find_inst $inv] A [dict get $new_nets safe_unsafe]
move_pin [find_inst $inv] Y [dict get $new_nets safe_bit]
move_pin $safe_flop D [dict get $new_nets safe_bit]
foreach net $changed {
  odb::dbWire_destroy [$net getWire]
}

# Every other input of the group stays on its tie.
foreach iterm [$group_tie getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] in [list $nor_rock $nor_slope $nand $inv]} {
    error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still on the tie"
  }
}
foreach name [list $nor_rock $nor_slope $nand $inv] {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: $name/[[$iterm getMTerm] getName] is open"
    }
  }
}
set route_nets [concat [lmap net $changed {$net getName}] [dict keys $new_nets]]
set channel [open $reports/route_nets.txt w]
puts $channel [join $route_nets "\n"]
close $channel
set channel [open $reports/used_spares.csv w]
puts $channel "instance,cell,net"
foreach name [list $nor_rock $nor_slope $nand $inv] net {safe_rock_zero safe_slope_zero safe_unsafe safe_bit} {
  puts $channel "$name,[[[find_inst $name] getMaster] getName],$net"
}
close $channel
puts "eco: [llength $route_nets] nets to route: $route_nets"

# Level drivers with the group's inputs, on estimated wires
estimate_parasitics -placement
set budget [open $reports/level_budget.rpt a]
puts $budget "\nWith the group's inputs, wires estimated from placement"
foreach net $level_nets {
  set iterm [driver $net]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set slew [get_property $pin slew_max]
  puts $budget [format "%-28s %8s fF %8.3f ns (was %.3f)" [$net getName] [net_load [$net getName]] $slew \
    [dict get $before [$net getName]]]
  if {$slew > $slew_aim} {
    close $budget
    error "eco: [$net getName] would reach [format %.3f $slew] ns at its driver with group $group, over $slew_aim"
  }
}
close $budget

# Keep-away from the frame tag crossing
# New wires keep 10 um from the crossing's wiring. Near the map buffer the
# crossing ends on flops that stand among the level flops, so the crossing's
# shapes within the pin reach of a routed net take no keep-away there.
set keep [expr {round($::env(SAFE_KEEP_AWAY) * $dbu)}]
set pin_reach [expr {round($::env(SAFE_PIN_REACH) * $dbu)}]
set pins {}
foreach net [concat $changed [dict values $new_nets]] {
  foreach iterm [$net getITerms] {
    lappend pins [centre [$iterm getInst]]
  }
}
set channel [open $reports/keep_away.txt w]
set boxes 0
foreach net [$block getNets] {
  if {![string match $::env(SAFE_KEEP_AWAY_NETS) [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni {met1 met2 met3}} {
      continue
    }
    set near 0
    foreach point $pins {
      lassign $point px py
      set dx [expr {max([$shape xMin] - $px, $px - [$shape xMax], 0)}]
      set dy [expr {max([$shape yMin] - $py, $py - [$shape yMax], 0)}]
      if {$dx + $dy < $pin_reach} {
        set near 1
        break
      }
    }
    if {$near} {
      continue
    }
    foreach keep_layer {met1 met2 met3} {
      puts $channel "$keep_layer [expr {[$shape xMin] - $keep}] [expr {[$shape yMin] - $keep}] [expr {[$shape xMax] + $keep}] [expr {[$shape yMax] + $keep}]"
      incr boxes
    }
  }
}
close $channel
puts "eco: $boxes keep-away boxes round the crossing's wiring"

file mkdir $reports/placed
write_def $reports/placed/$::env(DESIGN_NAME).def
