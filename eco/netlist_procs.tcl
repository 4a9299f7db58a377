# Netlist look-ups and edits of the metal-only revisions

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $name is not in the layout"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc net_load {name} {
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> load]} {
    error "eco: no load reported for $name"
  }
  return [format %.1f [expr {$load * 1000}]]
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Layers of a net's wiring that a metal-only revision keeps
proc upper_layers {net {kept {met4 met5 via3 via4}}} {
  set found {}
  if {[$net getWire] eq "NULL"} {
    return $found
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [expr {$via eq "NULL" ? [list] : [lmap box [$via getBoxes] {[$box getTechLayer] getName}]}]
    } else {
      set layers [[$shape getTechLayer] getName]
    }
    foreach layer $layers {
      if {$layer in $kept && $layer ni $found} {
        lappend found $layer
      }
    }
  }
  return $found
}
