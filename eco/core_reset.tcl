# Point FIFO across a core reset by metal on release 1.3's layout
# The toggles' clear moves from the core reset to the write side's reset
# request as the core sees it, and one spare pair drops pt_ready in every
# cycle in which the write side is held. Only connections change here, and
# routing is left to the held session.
source flow/eco_corners.tcl
read_db $::env(CORE_RESET_START_DB)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(RULE_DIR)/routing_layers.tcl
source eco/netlist_procs.tcl
set reports $::env(CORE_RESET_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_aim $::env(CORE_RESET_SLEW_AIM)

# A register by its RTL name, as synthesis named its flop (NAME$...)
proc find_flop {name} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string first "$name\$" [$inst getName]] == 0 ? $inst : [continue]}
  }]
  if {[llength $found] != 1} {
    error "eco: [llength $found] flops named $name, not one"
  }
  return [lindex $found 0]
}
proc cell_kind {inst} {
  return [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
  return [regexp {^(clkbuf|buf|dlygate|clkdlybuf|dlymetal)} [cell_kind $inst]]
}

# The gate behind a net, past any buffers that repair put in
proc logic_driver {net} {
  while {1} {
    set inst [[driver $net] getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
}

# Inversions from a net back to a register's output through buffers and
# inverters, or -1 where the chain meets another cell.
proc inversions_to {net register} {
  set count 0
  while {1} {
    set iterm [driver $net]
    set inst [$iterm getInst]
    if {$inst eq $register} {
      return $count
    }
    set kind [cell_kind $inst]
    if {[regexp {^(clk)?inv} $kind]} {
      incr count
    } elseif {![is_buffer $inst]} {
      return -1
    }
    set net [pin_net $inst A]
  }
}

# Toggle registers
# Each toggle's data pin is a nor2 of the core reset, active high, and the
# toggle's next value inverted. The reset pin moves to the new clear.
set reset_flop [find_flop core_reset_sync.rst_n]
set toggle_gates {}
set reset_nets {}
foreach toggle {open_toggle close_toggle} {
  set flop [find_flop control.$toggle]
  set gate [logic_driver [pin_net $flop D]]
  if {![string match nor2_* [cell_kind $gate]]} {
    error "eco: $toggle's data pin is driven by [cell_kind $gate], not a nor2"
  }
  set reset_pin ""
  foreach pin {A B} {
    set inversions [inversions_to [pin_net $gate $pin] $reset_flop]
    if {$inversions >= 0 && $inversions % 2 == 1} {
      set reset_pin $pin
    }
  }
  if {$reset_pin eq ""} {
    error "eco: neither input of [$gate getName] is the core reset"
  }
  dict set toggle_gates $toggle [list $gate $reset_pin]
  dict set reset_nets [[pin_net $gate $reset_pin] getName] [pin_net $gate $reset_pin]
  puts "eco: $toggle from [$gate getName] ([cell_kind $gate]), reset on $reset_pin from [[pin_net $gate $reset_pin] getName]"
}

# Clear sources
# The request is the second bit of the synchronizer from pt_clk, whose first
# stage samples the write side's request register.
set request_flop [find_flop {point_fifo.pt_reset_sync.data_out\[1\]}]
set first_stage [[driver [pin_net $request_flop D]] getInst]
set write_request [[driver [pin_net $first_stage D]] getInst]
if {[string first {point_fifo.pt_request$} [$write_request getName]] != 0} {
  error "eco: [$request_flop getName] does not follow point_fifo.pt_request"
}
set request_net [pin_net $request_flop Q]

# Ready register and hold
# The port is driven by an output buffer, fed from the ready register
# through repair buffers. The mask goes between that feed and the output
# buffer, so the port's own wire stays. The hold is the or4 that masks
# transfer, and its four inputs are the write side's reset terms.
set ready_flop [find_flop point_fifo.pt_ready]
set port_net [$block findNet pt_ready]
if {$port_net eq "NULL" || [llength [$port_net getBTerms]] != 1} {
  error "eco: no port net pt_ready"
}
set output_buffer [[driver $port_net] getInst]
if {![is_buffer $output_buffer]} {
  error "eco: the port pt_ready is driven by [cell_kind $output_buffer], not an output buffer"
}
set ready_net [pin_net $output_buffer A]
if {[logic_driver $ready_net] ne $ready_flop} {
  error "eco: [$output_buffer getName] is not fed from [$ready_flop getName]"
}
set hold_net ""
foreach iterm [[pin_net $ready_flop Q] getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $ready_flop && [string match and3b_* [cell_kind $inst]]} {
    set hold_net [pin_net $inst A_N]
  }
}
if {$hold_net eq ""} {
  error "eco: no and3b masks the ready register with the hold"
}
set hold_gate [logic_driver $hold_net]
if {![string match or4_* [cell_kind $hold_gate]]} {
  error "eco: the hold net [$hold_net getName] is driven by [cell_kind $hold_gate], not an or4"
}
set hold_terms {}
foreach pin {A B C D} {
  set source [logic_driver [pin_net $hold_gate $pin]]
  if {[regexp {^(clk)?inv} [cell_kind $source]]} {
    set source [logic_driver [pin_net $source A]]
  }
  lappend hold_terms [regsub {\$.*} [$source getName] {}]
}
foreach term {point_fifo.pt_armed point_fifo.pt_request {point_fifo.core_reset_sync.data_out\[1\]} pt_reset_sync.rst_n} {
  if {$term ni $hold_terms} {
    error "eco: the hold gate [$hold_gate getName] has no term from $term ($hold_terms)"
  }
}
puts "eco: clear from [$request_net getName], hold [$hold_net getName] from $hold_terms"
puts "eco: pt_ready from [$ready_net getName] into [$output_buffer getName] ([cell_kind $output_buffer])"

# Nets that change must have no wiring on the kept upper layers.
set changed [list $request_net $hold_net $ready_net {*}[dict values $reset_nets]]
foreach net $changed {
  if {[$net getWire] eq "NULL"} {
    error "eco: [$net getName] has no wiring to route again"
  }
  set upper [upper_layers $net]
  if {[llength $upper]} {
    error "eco: [$net getName] has wiring on $upper, which this revision keeps"
  }
}

# Candidate groups
# The mask needs an inverter and a nor2 whose outputs can be reached past
# the held wiring. A nor2 with its B input left on the group's tie serves as
# the inverter where the group's inv is taken. Groups are ranked by the
# Manhattan wire that the pair adds.
set in_use {}
set channel [open $::env(CORE_RESET_IN_USE)]
gets $channel
while {[gets $channel line] >= 0} {
  lappend in_use [lindex [split $line ,] 0]
}
close $channel
set channel [open $reports/spare_outputs.csv]
gets $channel
set usable {}
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  set name [lindex $fields 0]
  set group [lindex $fields 4]
  if {[lindex $fields end] in {none tie} || $name in $in_use} {
    continue
  }
  foreach kind {nor2_2 inv_2} {
    if {[string match spare_${group}_${kind}_* $name]} {
      dict lappend usable $group $kind $name
    }
  }
}
close $channel

proc pair_cells {cells} {
  set nors [lsort [lmap {kind name} $cells {expr {$kind eq "nor2_2" ? $name : [continue]}}]]
  set invs [lsort [lmap {kind name} $cells {expr {$kind eq "inv_2" ? $name : [continue]}}]]
  if {[llength $invs] && [llength $nors]} {
    return [list [lindex $invs 0] [lindex $nors 0]]
  }
  if {[llength $nors] >= 2} {
    return [lrange $nors 0 1]
  }
  return {}
}

set feed_point [centre [[driver $ready_net] getInst]]
set hold_point [centre $hold_gate]
set buffer_point [centre $output_buffer]
set ranked {}
foreach group [dict keys $usable] {
  set pair [pair_cells [dict get $usable $group]]
  if {![llength $pair]} {
    continue
  }
  lassign $pair inverter nor
  set inverter_point [centre [find_inst $inverter]]
  set nor_point [centre [find_inst $nor]]
  set wire [expr {[distance $feed_point $inverter_point] + [distance $inverter_point $nor_point]
                  + [distance $hold_point $nor_point] + [distance $nor_point $buffer_point]}]
  lappend ranked [list $wire $group $inverter $nor]
}
set ranked [lsort -integer -index 0 $ranked]
if {![llength $ranked]} {
  error "eco: no spare group has an inverter and a nor2 with reachable outputs; the change needs a base layer"
}
set choice [open $reports/group_choice.rpt w]
puts $choice "Spare pairs for the pt_ready mask by added wire"
foreach entry [lrange $ranked 0 9] {
  lassign $entry wire group inverter nor
  puts $choice [format "  %s  %8.1f um  %s %s" $group [expr {double($wire) / $dbu}] $inverter $nor]
}
close $choice
lassign [lindex $ranked 0] wire group ready_inverter ready_nor
set channel [open $reports/group.txt w]
puts $channel $group
close $channel
puts "eco: pt_ready mask from group $group ($ready_inverter, $ready_nor), [format %.1f [expr {double($wire) / $dbu}]] um"

# Connections
# The used inputs leave the group's tie, which is routed again with the
# changed nets. An inverter made of a nor2 keeps its B input on the tie.
set tie [$block findNet spare_${group}_tie]
if {$tie eq "NULL"} {
  error "eco: spare_${group}_tie is not in the layout"
}
set new_nets {}
foreach name {pt_ready_feed_n pt_ready_masked} {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name is in release 1.3 already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set new_nets $name $net
}
foreach net [concat $changed $tie] {
  odb::dbWire_destroy [$net getWire]
}

dict for {toggle entry} $toggle_gates {
  lassign $entry gate pin
  move_pin $gate $pin $request_net
}
move_pin $output_buffer A [dict get $new_nets pt_ready_masked]
move_pin [find_inst $ready_inverter] A $ready_net
move_pin [find_inst $ready_inverter] Y [dict get $new_nets pt_ready_feed_n]
move_pin [find_inst $ready_nor] A [dict get $new_nets pt_ready_feed_n]
move_pin [find_inst $ready_nor] B $hold_net
move_pin [find_inst $ready_nor] Y [dict get $new_nets pt_ready_masked]

# Every other input of the used cells stays on its tie, and none is open.
set used [list $ready_inverter $ready_nor]
foreach name $used {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: $name/[[$iterm getMTerm] getName] is open"
    }
  }
}
foreach net [dict values $reset_nets] {
  if {[llength [$net getITerms]] < 2} {
    error "eco: the reset net [$net getName] is left without a load"
  }
}

set route_nets [lsort [concat [lmap net [concat $changed $tie] {$net getName}] [dict keys $new_nets]]]
set channel [open $reports/route_nets.txt w]
puts $channel [join $route_nets "\n"]
close $channel
set channel [open $reports/timed_nets.txt w]
puts $channel [join [list [$request_net getName] pt_ready] "\n"]
close $channel
set channel [open $reports/used_spares.csv w]
puts $channel "instance,cell,net"
foreach name $used net {pt_ready_feed_n pt_ready_masked} {
  puts $channel "$name,[[[find_inst $name] getMaster] getName],$net"
}
close $channel
puts "eco: [llength $route_nets] nets to route: $route_nets"

# Slew of the new and changed drivers on estimated wires
estimate_parasitics -placement
set budget [open $reports/estimated_slews.rpt w]
puts $budget [format "%-28s %-34s %10s %10s" net driver load_ff slew_ns]
set over {}
foreach net [concat $changed [dict values $new_nets]] {
  set iterm [driver $net]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set slew [get_property $pin slew_max]
  puts $budget [format "%-28s %-34s %10s %10.3f" [$net getName] [get_full_name $pin] [net_load [$net getName]] $slew]
  if {$slew > $slew_aim} {
    lappend over "[$net getName] [format %.3f $slew]"
  }
}
close $budget
if {[llength $over]} {
  error "eco: estimated slew over the aim of $slew_aim ns at: $over"
}

file mkdir $reports/placed
write_def $reports/placed/$::env(DESIGN_NAME).def
