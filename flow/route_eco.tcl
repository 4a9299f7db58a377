source flow/eco_corners.tcl
read_db $::env(FLOW_BUILD)/droute/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/clock_window.tcl
source $::env(RULE_DIR)/routing_layers.tcl
set_extraction_rules_file $::env(REPAIR_EXTRACTION_RULES)
source $::env(RULE_DIR)/padding.tcl
source flow/kit_padding.tcl
set reports $::env(FLOW_BUILD)/eco
lassign $::env(SIGNAL_LAYERS) lowest_layer highest_layer

# Clock layers
# Nets above the leaf buffers that a round here routes again keep to met3
# and met4, as in the droute stage.
source flow/upper_clock_nets.tcl
source $::env(NET_LAYERS_HOOK)
set upper_nets [upper_clock_nets]
keep_net_layers [lmap net $upper_nets {$net getName}] {*}$::env(CLOCK_LAYERS)

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Routing calls
# The calls here have no time limit. With one, the router goes on with new
# starts until the time is up, and a run on another machine would end
# elsewhere. A call ends after its own iterations, and the next round takes
# what it left.
proc route_in_detail {report args} {
  detailed_route -output_drc $report -bottom_routing_layer $::lowest_layer \
    -top_routing_layer $::highest_layer {*}$args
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

# Nets that went a long way round
# A net whose wire is many times longer than its pins' box was routed round
# a full gap (r50: 3,041 um of wire for pins 160 um apart in gap 1), and its
# slew then breaks the limit. Such nets are routed again like the nets that
# the router's check names. A clock net above the leaves gets a tighter
# bound, since its detour delays a whole branch: in r68 the net from
# clkbuf_16_7__f_core_clk to two leaves beside bank 2 took 469 um for pins
# 208 um apart (229 um in r66), and skew at ss rose from 0.52 to 0.80 ns.
proc detoured_nets {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets {}
  set clock_nets {}
  foreach net [upper_clock_nets] {
    dict set clock_nets [$net getName] 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    set box_length [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]
    if {[dict exists $clock_nets [$net getName]]} {
      set limit [expr {$::env(CLOCK_DETOUR_RATIO) * $box_length + $::env(CLOCK_DETOUR_ALLOWANCE) * $dbu}]
    } else {
      set limit [expr {$::env(DETOUR_RATIO) * $box_length + $::env(DETOUR_ALLOWANCE) * $dbu}]
    }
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
proc clean_route {name} {
  set reports $::reports
  set violations [check_route $reports/check_drc_${name}_0.rpt]
  set detours [llength [detoured_nets]]
  puts "eco: $violations router violations and $detours detoured nets before the rounds of $name"
  for {set round 1} {$round <= $::env(ECO_ROUTE_ROUNDS) && $violations + $detours > 0} {incr round} {
    set before [expr {$violations + $detours}]
    set nets [concat [violation_nets $reports/check_drc_${name}_[expr {$round - 1}].rpt] [detoured_nets]]
    if {[llength $nets] == 0} {
      puts "eco: the violations of $name name no signal net"
      break
    }
    set names {}
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend names [$net getName]
    }
    global_route -end_incremental
    set names [lsort -unique $names]
    route_in_detail $reports/route_drc_${name}_$round.rpt -first_nets $names
    set violations [check_route $reports/check_drc_${name}_$round.rpt]
    set detours [llength [detoured_nets]]
    puts "eco: $name round $round routed [llength $names] nets again and left $violations violations and $detours detoured nets"
    if {$violations + $detours >= $before} {
      break
    }
  }
  return [expr {$violations + $detours}]
}

# Slow clock drivers
# A clock net above the slew limit gets the next size of its driver, since
# the tree was built for a slew well below it. The limit keeps a wider
# margin than on data nets: on a 603 um tree net of r54, sign-off extracted
# 0.167 pF where the flow read 0.125 pF, and its slew was 0.541 ns against
# the flow's 0.412 ns.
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
# Antenna ratios without the diode's credit
# The router's antenna check adds a repair diode's diffusion to the gate
# area that it divides a wire's area by, while sign-off's check counts the
# diode only in the ratio that it allows (r53: an SRAM address net read 596
# of 3308 here and 4913 at sign-off). So each net with a diode is checked
# twice, once as it stands for the allowed ratios and once with its diodes
# taken off for the wire's ratios. On r53 this found exactly the two pins
# that sign-off failed. A gate pin over its allowed ratio less the margin is
# returned with its net.
proc antenna_pin_ratios {name report} {
  file delete $report
  check_antennas -net $name -verbose -report_file $report
  set text [read_file $report]
  set pins [dict create]
  foreach block [lrange [split [string map [list "  Pin:" \x01] $text] \x01] 1 end] {
    if {![regexp {^\s*(\S+)\s+\((\S+)\)} $block match pin master]} {
      error "eco: unreadable pin in the antenna report of $name"
    }
    if {$master ne $::env(DIODE_CELL)} {
      dict set pins $pin [regexp -all -inline {ratio:\s+([0-9.]+)\s+Required ratio:\s+([0-9.]+)} $block]
    }
  }
  return $pins
}

proc diode_credit_pins {report_dir margin} {
  set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
  set diodes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $diode_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict lappend diodes [$net getName] $iterm
      }
    }
  }
  set found {}
  set report $report_dir/antenna_net.rpt
  dict for {name diode_pins} $diodes {
    set net [[ord::get_db_block] findNet $name]
    set allowed [antenna_pin_ratios $name $report]
    foreach iterm $diode_pins {
      $iterm disconnect
    }
    set bare [antenna_pin_ratios $name $report]
    foreach iterm $diode_pins {
      $iterm connect $net
    }
    dict for {pin pairs} $allowed {
      set worst 0.0
      if {![dict exists $bare $pin] || [llength [dict get $bare $pin]] != [llength $pairs]} {
        error "eco: the antenna reports of $name with and without its diodes differ at $pin"
      }
      foreach {match ratio_unused required} $pairs {match ratio required_unused} [dict get $bare $pin] {
        if {$required > 0} {
          set worst [expr {max($worst, $ratio / $required)}]
        }
      }
      if {$worst > 1 - $margin / 100.0} {
        set iterm ""
        foreach candidate [$net getITerms] {
          set candidate_name "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]"
          if {$candidate_name eq $pin || [string map {\\ {}} $candidate_name] eq [string map {\\ {}} $pin]} {
            set iterm $candidate
          }
        }
        if {$iterm eq ""} {
          error "eco: pin $pin of the antenna report is not on $name"
        }
        puts [format "eco: %s at %s reads %.2f of its antenna limit without the diode's credit" $name $pin $worst]
        lappend found [list $net $iterm]
      }
    }
  }
  puts "eco: [dict size $diodes] nets with diodes, [llength $found] gate pins over the antenna limit less $margin%"
  return $found
}

# Splitting those nets
# A diode cannot lift the allowed ratio far enough on a long wire, so each
# gate pin found on a signal net gets a buffer halfway between the net's
# driver and the pin, which halves the wire on both sides. The old wire is
# taken off and both nets are routed again. A buffer in a clock net would
# shift that branch's arrival, so a clock pin gets a second diode beside it
# instead (r54: an SRAM clock pin at 3,151 against 3,130 with one diode).
proc box_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc split_antenna_nets {} {
  set pins [diode_credit_pins $::reports $::env(ANTENNA_SPLIT_MARGIN)]
  if {[llength $pins] == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
  global_route -start_incremental
  foreach pair $pins {
    lassign $pair net iterm
    set to [box_centre [$iterm getBBox]]
    if {[$net getSigType] eq "CLOCK"} {
      set index 0
      while {[$block findInst antenna_extra_$index] ne "NULL"} {
        incr index
      }
      set diode [odb::dbInst_create $block $diode_master antenna_extra_$index]
      $diode setLocation [expr {round([lindex $to 0] * $dbu)}] [expr {round([lindex $to 1] * $dbu)}]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      puts "eco: [$net getName] gets [$diode getName] beside [[$iterm getInst] getName]"
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set from [box_centre [$driver getBBox]]
    } elseif {[llength [$net getBTerms]] > 0} {
      set from [box_centre [[lindex [$net getBTerms] 0] getBBox]]
    } else {
      error "eco: [$net getName] has no driver"
    }
    set location [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    unset_dont_touch [get_nets -of_objects $pin]
    set buffer [insert_buffer -buffer_cell $::env(ANTENNA_SPLIT_CELL) -load_pins $pin -location $location \
      -buffer_name antenna_split -net_name antenna_split]
    puts "eco: [$net getName] split by [get_full_name $buffer] at $location"
  }
  detailed_placement
  global_route -end_incremental
  route_in_detail $::reports/route_drc_antenna_split.rpt
  return [llength $pins]
}

# Neighbouring tree cells
# Where two cells on one net above the leaf buffers stand side by side, the
# router joins the driver's output to the neighbour's input by a short met1
# wire, which the layer range lets through as a way into a pin (r60: 1.5 um
# between a buf_4 and the buf_12 abutting it; r65: 2.4 um across a gap of
# two sites). The right-hand cell of each pair closer than CLOCK_ABUT_SITES
# is given that many free sites on its left, and the nets whose pins moved
# lose their wires in the incremental session and are routed again. The
# repair below sizes tree cells too, so the search runs again after it.
proc part_abutting_tree_cells {name} {
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set apart [expr {$::env(CLOCK_ABUT_SITES) * $site_width}]
  set abutting {}
  foreach net $::upper_nets {
    set insts [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
    foreach left $insts {
      foreach right $insts {
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        set gap [expr {[$right_box xMin] - [$left_box xMax]}]
        if {$left ne $right && [$left_box yMin] == [$right_box yMin] && $gap >= 0 && $gap < $apart} {
          lappend abutting [$right getName]
        }
      }
    }
  }
  set abutting [lsort -unique $abutting]
  puts "eco: [llength $abutting] tree cells stand within $::env(CLOCK_ABUT_SITES) sites of another cell of their clock net"
  if {[llength $abutting] > 0} {
    set_placement_padding -instances $abutting -left $::env(CLOCK_ABUT_SITES)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    route_in_detail $::reports/route_drc_$name.rpt
  }
  return [llength $abutting]
}
part_abutting_tree_cells abutting

# Mirrored and2_0 cells
# The kit padding keeps a free site on the left of and2_0, where its nitride
# poly cut lies. The legalizer also mirrors cells, which puts the cut on the
# right, and sign-off's deck then found nine such cells against a neighbour
# (r65, rule npc.2). Each mirrored and2_0 with a cell against its right edge
# gets a free site there too, and the nets whose pins moved are routed again.
proc pad_mirrored_cut_cells {name} {
  set block [ord::get_db_block]
  set left_edges [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set left_edges "[$box yMin],[$box xMin]" 1
    }
  }
  set mirrored {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0" && [$inst getOrient] in {MY R180}} {
      set box [$inst getBBox]
      if {[dict exists $left_edges "[$box yMin],[$box xMax]"]} {
        lappend mirrored [$inst getName]
      }
    }
  }
  puts "eco: [llength $mirrored] mirrored and2_0 cells have a neighbour against their cut"
  if {[llength $mirrored] > 0} {
    set_placement_padding -instances $mirrored -left 1 -right 1
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    route_in_detail $::reports/route_drc_$name.rpt
    clean_route $name
  }
  return [llength $mirrored]
}
pad_mirrored_cut_cells mirrored

# Long nets with diodes
split_antenna_nets

# Repair on extracted wires
# The nets above the leaf buffers were routed again after the last repair
# of the droute stage, and the router moved their neighbours as well (r50:
# setup from +0.1 to -0.95 ns). So the block is routed clean first, then
# timed on extracted wires at all three corners, repaired where a path fails
# setup, misses the hold margin or a slew is over the limit less the margin,
# and routed clean again. The hold margin here is 0.1 ns: on r52 sign-off
# read hold between the cfg_clk and core_clk trees 0.053 ns below the
# flow's estimate at tt_025C_1v80.
clean_route droute
for {set pass 1} {$pass <= $::env(ECO_REPAIR_PASSES)} {incr pass} {
  extract_parasitics -ext_model_file $::env(REPAIR_EXTRACTION_RULES) -for_timing
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set drivers [slow_clock_drivers [expr {$::env(CLOCK_SLEW_LIMIT) * (1 - $::env(CLOCK_SLEW_MARGIN) / 100.0)}]]
  puts [format "eco: pass %d: setup %.3f ns, hold %.3f ns, %d slew violations, %d slow clock drivers" \
    $pass $setup $hold $slews [llength $drivers]]
  if {$setup >= 0 && $hold >= $::env(ECO_HOLD_MARGIN) && $slews == 0 && [llength $drivers] == 0} {
    break
  }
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
  if {$setup < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
  }
  if {$hold < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
  }
  detailed_placement
  global_route -end_incremental
  route_in_detail $reports/route_drc_repair_$pass.rpt
  clean_route repair_$pass
  if {[part_abutting_tree_cells abutting_$pass] > 0} {
    clean_route abutting_$pass
  }
  pad_mirrored_cut_cells mirrored_$pass
}
extract_parasitics -ext_model_file $::env(REPAIR_EXTRACTION_RULES) -for_timing
puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew violations at the end of the repair" \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]

# Antennas left by the rounds
# A split leaves the gate's side of the net without a diode, so the
# router's own check runs again after it.
for {set round 1} {$round <= 2} {incr round} {
  set antenna_nets [check_antennas]
  if {$antenna_nets > 0} {
    global_route -start_incremental
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
    detailed_placement
    global_route -end_incremental
    route_in_detail $reports/route_drc_antenna_$round.rpt
    clean_route antenna_$round
  }
  if {[split_antenna_nets] == 0} {
    break
  }
  clean_route antenna_split_$round
}

# Diodes on the clock nets above the leaves
# A repair diode is a pin of its clock net, and the router reaches it from
# the net's own layers. Where the diode stands in a gap whose lower tracks
# the crossing buses fill, the router reached it by a met1 wire to the next
# free track, which the clock-layer rule counts as routing (r71: 4.9 um from
# ANTENNA_11 in gap 2). Such a diode moves beside its net's driver, and the
# net is routed again. A wire below the clock layers is pin access while it
# stays within a pin's cell widened by one track.
proc far_reached_clock_diodes {} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set lowest_clock [[$tech findLayer [lindex $::env(CLOCK_LAYERS) 0]] getRoutingLevel]
  set side [[$tech findLayer met2] getPitch]
  set above [[$tech findLayer [lindex $::env(CLOCK_LAYERS) 0]] getPitch]
  set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
  set found {}
  foreach net $::upper_nets {
    set boxes {}
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set widened [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $above}] \
        [expr {[$box xMax] + $side}] [expr {[$box yMax] + $above}]]
      lappend boxes $widened
      if {[$inst getMaster] eq $diode_master} {
        lappend diodes [list $inst $widened]
      }
    }
    if {[llength $diodes] == 0 || [$net getWire] eq "NULL"} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $lowest_clock} {
        continue
      }
      set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set inside 0
      foreach box $boxes {
        if {[lindex $shape_box 0] >= [lindex $box 0] && [lindex $shape_box 1] >= [lindex $box 1] \
            && [lindex $shape_box 2] <= [lindex $box 2] && [lindex $shape_box 3] <= [lindex $box 3]} {
          set inside 1
          break
        }
      }
      if {$inside} {
        continue
      }
      foreach diode $diodes {
        lassign [lindex $diode 1] x0 y0 x1 y1
        if {[lindex $shape_box 0] <= $x1 && [lindex $shape_box 2] >= $x0 && [lindex $shape_box 1] <= $y1 \
            && [lindex $shape_box 3] >= $y0} {
          dict set found [[lindex $diode 0] getName] [$net getName]
        }
      }
    }
  }
  return $found
}
for {set round 1} {$round <= 2} {incr round} {
  set diodes [far_reached_clock_diodes]
  puts "eco: [dict size $diodes] diodes on clock nets above the leaves reached by a wire below the clock layers"
  if {[dict size $diodes] == 0} {
    break
  }
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  global_route -start_incremental
  dict for {name net_name} $diodes {
    set diode [$block findInst $name]
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set driver_box [$driver getBBox]
    $diode setLocation [expr {[$driver_box xMin] - $::env(CLOCK_ABUT_SITES) * $site_width}] [$driver_box yMin]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $name on $net_name moved beside its driver [$driver getName]"
  }
  detailed_placement
  global_route -end_incremental
  route_in_detail $reports/route_drc_diodes_$round.rpt -first_nets [lsort -unique [dict values $diodes]]
  clean_route diodes_$round
}
puts "eco: [check_antennas] nets over the antenna limit, [llength [diode_credit_pins $reports 0]] gate pins over it without the diode's credit"

write_db $::env(FLOW_BUILD)/eco/$::env(DESIGN_NAME).odb
