# Bad copy of a placed layout and its constraints, for the floorplan check to refuse

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(RULE_DIR)/$::env(MACRO_NAME).lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
file mkdir $::env(BAD_DIR)
set expected [open $::env(BAD_DIR)/expected_faults.txt w]

# Turned macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts $expected "[$inst getName] is turned"
    break
  }
}

# Cell in the keep-out, flop without a clock, cell without supply
set moved ""
set unclocked ""
set unpowered ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *tap* [$master getName]]} {
    continue
  }
  if {$moved eq ""} {
    $inst setLocation [expr {[$die xMax] - 20000}] 20000
    set moved [$inst getName]
  } elseif {$unclocked eq "" && [$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL"
      && [[$inst findITerm CLK] getNet] ne "NULL"} {
    [$inst findITerm CLK] disconnect
    set unclocked [$inst getName]
  } elseif {$unpowered eq "" && [$inst findITerm VPWR] ne "NULL"} {
    [$inst findITerm VPWR] disconnect
    set unpowered [$inst getName]
  }
}
puts $expected "$moved lies in the keep-out"
puts $expected "unconstrained endpoint [string map {\\ {}} $unclocked]/D"
puts $expected "$unpowered/VPWR is on no supply net"

# Cell in a padding
source $::env(RULE_DIR)/padding.tcl
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $padded_masters && [$inst isPlaced]} {
    set box [$inst getBBox]
    set intruder [$block findInst $unpowered]
    $intruder setOrient [$inst getOrient]
    $intruder setLocation [$box xMax] [$box yMin]
    puts $expected "[$inst getName] has $unpowered in its right padding"
    break
  }
}

# Capture register far from its SRAM read pin, at a macro that is not turned
set far_away ""
foreach inst [lreverse [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_NAME)} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[string match dout* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      foreach load [[$pin getNet] getITerms] {
        if {[$load getInst] ne $inst && [[[$load getInst] getMaster] isSequential]} {
          set far_away [$load getInst]
          set far_pin "[$inst getName]/[[$pin getMTerm] getName]"
          break
        }
      }
    }
    if {$far_away ne ""} {
      break
    }
  }
  if {$far_away ne ""} {
    break
  }
}
lassign [$far_away getLocation] x y
set y [expr {$y > 400000 ? $y - 300000 : $y + 300000}]
$far_away setLocation $x $y
puts $expected "capture register [$far_away getName] is far from $far_pin"

# Point stream pin on the north edge
foreach bterm [$block getBTerms] {
  if {[string match pt_* [$bterm getName]]} {
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$block getTech] findLayer met2]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    set x [expr {[$die xMax] / 3 / 460 * 460 + 230}]
    odb::dbBox_create $bpin $layer [expr {$x - 70}] [expr {[$die yMax] - 1000}] [expr {$x + 70}] [$die yMax]
    $bpin setPlacementStatus PLACED
    puts $expected "[$bterm getName] on the north side"
    break
  }
}
write_def $::env(BAD_DIR)/bad.def

# Net guided on met5
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    set guide [open $::env(BAD_DIR)/bad.guide w]
    puts $guide "[$net getName]\n(\n0 0 6900 6900 met5\n)"
    close $guide
    puts $expected "1 nets are guided on met5, such as [$net getName]"
    break
  }
}

# Constraint that matches nothing
set sdc [open $::env(BAD_DIR)/bad.sdc w]
puts $sdc "source [file normalize $::env(FLOW_SDC)]"
puts $sdc "set_false_path -to \[get_pins no_such_cell/D\]"
close $sdc
puts $expected "constraint query matches nothing: get_pins no_such_cell/D"
close $expected
