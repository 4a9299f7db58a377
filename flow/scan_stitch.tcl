read_db $::env(FLOW_BUILD)/place/$::env(DESIGN_NAME).odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock domains
# A flop belongs to the clock port that its clock pin traces back to, through
# buffers, inverters and the clock gates' GCLK to CLK.
proc clock_port {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match {sky130_fd_sc_hd__s*df*} [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops $port $inst
}
dict for {port members} $flops {
  puts "scan stitch: $port clocks [llength $members] scan flops"
}

# Chain order
# Flops are taken in strips of 20 um from south to north, west to east and
# back in turn, so each link is short.
set strip [expr {20 * $dbu}]
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

# Six core chains take equal shares of the core flops in bands from west to
# east. The other two clocks get one chain each.
set core [dict get $flops core_clk]
set keyed [lmap inst $core {list [lindex [$inst getLocation] 0] $inst}]
set core [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
set core_chains 6
set chains {}
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * [llength $core] / $core_chains}]
  set last [expr {($i + 1) * [llength $core] / $core_chains - 1}]
  lappend chains [serpentine [lrange $core $first $last]]
}
lappend chains [serpentine [dict get $flops pt_clk]]
lappend chains [serpentine [dict get $flops cfg_clk]]
if {[dict size $flops] != 3} {
  error "scan stitch: flops on [dict keys $flops], three clocks expected"
}

# A chain must not end on a synchronizer's first stage, whose output would
# then leave the block unsynchronized, nor on a flop that the constraints
# hold to a crossing bound (the FIFO words), which no shift-mode port budget
# can meet. Such a flop trades places with the nearest earlier flop that is
# neither.
proc ends_badly {inst} {
  foreach pattern $::env(SCAN_END_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
set ordered_chains {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  set other $last
  while {[ends_badly [lindex $chain $other]]} {
    incr other -1
  }
  if {$other != $last} {
    set moved [lindex $chain $last]
    set chain [lreplace $chain $last $last [lindex $chain $other]]
    set chain [lreplace $chain $other $other $moved]
    puts "scan stitch: [$moved getName] moved back from the end of its chain"
  }
  lappend ordered_chains $chain
}
set chains $ordered_chains

# Buffer cells
proc new_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}
proc centre {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $insts]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Stitching
# scan_in[i] enters through a buffer at its pin, and the buffer that tied
# scan_out[i] low now takes the chain's last flop.
file mkdir $::env(FLOW_BUILD)/scan
set chain_report [open $::env(FLOW_BUILD)/scan/chains.txt w]
set index 0
foreach chain $chains {
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set in_pin [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  set scan_in_buffer [new_cell sky130_fd_sc_hd__buf_2 scan_in_buffer_$index [$in_pin xMin] [expr {[$in_pin yMax] + 10 * $dbu}]]
  [$scan_in_buffer findITerm A] connect $in_net
  set previous_net [new_net scan_in_buffered_$index]
  [$scan_in_buffer findITerm X] connect $previous_net

  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [new_net scan_link_[$inst getId]]
      [$inst findITerm Q] connect $previous_net
    }
    puts $chain_report "$index [$inst getName]"
  }

  set out_driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_driver [$iterm getInst]
    }
  }
  if {$out_driver eq "" || ![string match {*buf*} [[$out_driver getMaster] getName]]} {
    error "scan stitch: scan_out\[$index\] has no buffer to take over"
  }
  # The tie buffer stood beside the tie cell, so it moves to the pin.
  set out_pin [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  $out_driver setLocation [$out_pin xMin] [expr {[$out_pin yMax] + 10 * $dbu}]
  $out_driver setPlacementStatus PLACED
  set out_input [$out_driver findITerm A]
  set tie_net [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous_net
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
  }
  puts "scan stitch: chain $index has [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}
close $chain_report

# Scan enable tree
# scan_en reaches every flop through a three-level buffer tree: a root at the
# pin, branch buffers for 20 leaves each, and a leaf buffer for 40 flops taken
# in chain order, which keeps each leaf's flops together.
set scan_en_net [[$block findBTerm scan_en] getNet]
set leaves {}
set leaf_index 0
foreach chain $chains {
  for {set first 0} {$first < [llength $chain]} {incr first 40} {
    set group [lrange $chain $first [expr {$first + 39}]]
    set leaf [new_cell sky130_fd_sc_hd__buf_4 scan_enable_leaf_buffer_$leaf_index {*}[centre $group]]
    set leaf_net [new_net scan_enable_leaf_$leaf_index]
    [$leaf findITerm X] connect $leaf_net
    foreach inst $group {
      set enable [$inst findITerm SCE]
      $enable disconnect
      $enable connect $leaf_net
    }
    lappend leaves $leaf
    incr leaf_index
  }
}
set root_net [new_net scan_enable_root]
set branch_index 0
for {set first 0} {$first < [llength $leaves]} {incr first 20} {
  set group [lrange $leaves $first [expr {$first + 19}]]
  set branch [new_cell sky130_fd_sc_hd__buf_8 scan_enable_branch_buffer_$branch_index {*}[centre $group]]
  set branch_net [new_net scan_enable_branch_$branch_index]
  [$branch findITerm A] connect $root_net
  [$branch findITerm X] connect $branch_net
  foreach leaf $group {
    [$leaf findITerm A] connect $branch_net
  }
  incr branch_index
}
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root [new_cell sky130_fd_sc_hd__buf_16 scan_enable_root_buffer [$pin_box xMin] [expr {[$pin_box yMax] + 20 * $dbu}]]
[$root findITerm A] connect $scan_en_net
[$root findITerm X] connect $root_net
puts "scan stitch: scan_en drives 1 root, $branch_index branch and $leaf_index leaf buffers"
global_connect

# Checkpoint
write_db $::env(FLOW_BUILD)/scan/$::env(DESIGN_NAME).odb
write_def $::env(FLOW_BUILD)/scan/$::env(DESIGN_NAME).def
