# Legal places for cells added to a routed block
# Shared by the ECO stages. A site is free for a new cell when no cell or
# only filler covers it. A new cell also keeps one free site on each side,
# which meets the padding of every padded and kit-padded neighbour. A new
# cell with padding of its own keeps two, since the legality check wants the
# padded outlines of two padded cells apart. No cell of the block is moved.

# Rows, cells and blockages
# Soft blockages count as taken unless the caller frees them: the spare cells
# may stand in the soft-blocked gaps beside the SRAM address drivers.
proc read_sites {filler_pattern {soft_blockages taken}} {
  set block [ord::get_db_block]
  set ::rows {}
  set ::row_sites {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
    dict set ::row_sites [$box yMin] [[$row getSite] getWidth]
  }
  set ::occupied {}
  set ::blocked {}
  set ::fillers {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $::row_sites $y]} {
      continue
    }
    if {[string match $filler_pattern [[$inst getMaster] getName]]} {
      dict lappend ::fillers $y [list [$box xMin] [$box xMax] $inst]
    } else {
      dict lappend ::occupied $y [list [$box xMin] [$box xMax]]
    }
  }
  dict for {y intervals} $::occupied {
    dict set ::occupied $y [lsort -integer -index 0 $intervals]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && $soft_blockages eq "free"} {
      continue
    }
    set box [$blockage getBBox]
    dict for {y site} $::row_sites {
      if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
        dict lappend ::blocked $y [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Held metal near a new cell's pins
# On a routed block every other wire is held as it is, so a new cell needs a
# way into each of its input pins past that metal: a landing on met1 over
# the pin, clear of other met1, that either goes up to met2 where met2 is
# clear or runs along its met1 track. Metal shapes are kept in buckets,
# short ones in fine buckets and long ones in coarse buckets.
proc metal_key {layer size x y} {
  return "$layer,$size,[expr {$x / $size}],[expr {$y / $size}]"
}
proc add_metal {layer x0 y0 x1 y1} {
  set long [expr {max($x1 - $x0, $y1 - $y0) > $::fine_bucket}]
  set size [expr {$long ? $::coarse_bucket : $::fine_bucket}]
  for {set bx [expr {$x0 / $size}]} {$bx <= $x1 / $size} {incr bx} {
    for {set by [expr {$y0 / $size}]} {$by <= $y1 / $size} {incr by} {
      dict lappend ::metal "$layer,$size,$bx,$by" [list $x0 $y0 $x1 $y1]
    }
  }
}
proc read_metal {layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::fine_bucket [expr {2 * $dbu}]
  set ::coarse_bucket [expr {40 * $dbu}]
  set ::metal {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      $shapes begin [$net getWire]
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            continue
          }
          set via_box [$via getBBox]
          set dx [expr {[$shape xMin] - [$via_box xMin]}]
          set dy [expr {[$shape yMin] - [$via_box yMin]}]
          foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in $layers} {
              add_metal $layer [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
            }
          }
        } elseif {[[$shape getTechLayer] getName] in $layers} {
          add_metal [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $layers} {
          add_metal [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
}
proc metal_clear {layer x0 y0 x1 y1} {
  foreach size [list $::fine_bucket $::coarse_bucket] {
    for {set bx [expr {($x0 / $size) - ($size == $::fine_bucket)}]} {$bx <= $x1 / $size} {incr bx} {
      for {set by [expr {($y0 / $size) - ($size == $::fine_bucket)}]} {$by <= $y1 / $size} {incr by} {
        if {![dict exists $::metal "$layer,$size,$bx,$by"]} {
          continue
        }
        foreach rect [dict get $::metal "$layer,$size,$bx,$by"] {
          lassign $rect rx0 ry0 rx1 ry1
          if {$rx0 < $x1 && $rx1 > $x0 && $ry0 < $y1 && $ry1 > $y0} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# Ways into the input pins of a cell at a place, and into the outputs named
# in routed_outputs. Access points lie on the pin's li1 shapes, at its middle, its ends and the
# met1 tracks over it. A pin drawn on met1 is reached by a via up to met2.
# The cell's own met1, pins and obstructions alike, must keep clear of the
# held met1.
proc place_box {box x y height orient} {
  set x0 [expr {$x + [$box xMin]}]
  set x1 [expr {$x + [$box xMax]}]
  if {$orient eq "MX"} {
    return [list $x0 [expr {$y + $height - [$box yMax]}] $x1 [expr {$y + $height - [$box yMin]}]]
  }
  return [list $x0 [expr {$y + [$box yMin]}] $x1 [expr {$y + [$box yMax]}]]
}
proc pins_reachable {master x y orient} {
  set key "[$master getName],$x,$y"
  if {![info exists ::reachable]} {
    set ::reachable {}
  }
  if {![dict exists $::reachable $key]} {
    dict set ::reachable $key [expr {![shut_in $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
      && [pins_clear $master $x $y $orient]}]
  }
  return [dict get $::reachable $key]
}

# Boxes where the router could not finish, in an earlier try of the same
# edit, take no new cell.
proc read_shut_in {path} {
  set ::shut_boxes {}
  if {$path eq "" || ![file exists $path]} {
    return
  }
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 4} {
      lappend ::shut_boxes $line
    }
  }
  close $channel
}
proc shut_in {x0 y0 x1 y1} {
  if {![info exists ::shut_boxes]} {
    return 0
  }
  foreach box $::shut_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

proc pins_clear {master x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [$master getHeight]
  set spacing [expr {round(0.14 * $dbu)}]

  # Own met1
  set own {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      lappend own {*}[$mpin getGeometry]
    }
  }
  lappend own {*}[$master getObstructions]
  foreach box $own {
    if {[[$box getTechLayer] getName] ne "met1"} {
      continue
    }
    lassign [place_box $box $x $y $height $orient] x0 y0 x1 y1
    if {![metal_clear met1 [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]} {
      return 0
    }
  }

  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] ne "INPUT" && !([info exists ::routed_outputs] && [$mterm getName] in $::routed_outputs)} {
      continue
    }
    if {![pin_reachable $mterm $x $y $orient]} {
      return 0
    }
  }
  return 1
}

proc pin_reachable {mterm x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [[$mterm getMaster] getHeight]
  set spacing [expr {round(0.14 * $dbu)}]
  set pitch [expr {round(0.34 * $dbu)}]
  set offset [expr {round(0.17 * $dbu)}]
  set half [expr {round(0.085 * $dbu)}]
  set pad_x [expr {round(0.145 * $dbu) + $spacing}]
  set pad_y [expr {round(0.115 * $dbu) + $spacing}]
  set up_x [expr {round(0.13 * $dbu) + $spacing}]
  set up_y [expr {round(0.16 * $dbu) + $spacing}]
  set run [expr {round(1.5 * $dbu)}]
  set wire_y [expr {round(0.07 * $dbu) + $spacing}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {li1 met1}} {
        continue
      }
      lassign [place_box $box $x $y $height $orient] x0 y0 x1 y1
      if {$x1 - $x0 < 2 * $half || $y1 - $y0 < 2 * $half} {
        continue
      }
      set xs [list [expr {($x0 + $x1) / 2}] [expr {$x0 + $half}] [expr {$x1 - $half}]]
      for {set tx [expr {$offset + (($x0 + $half - $offset + $pitch - 1) / $pitch) * $pitch}]} {$tx <= $x1 - $half} {incr tx $pitch} {
        lappend xs $tx
      }
      set ys [list [expr {($y0 + $y1) / 2}] [expr {$y0 + $half}] [expr {$y1 - $half}]]
      for {set ty [expr {$offset + (($y0 + $half - $offset + $pitch - 1) / $pitch) * $pitch}]} {$ty <= $y1 - $half} {incr ty $pitch} {
        lappend ys $ty
      }
      foreach ty $ys {
        foreach tx $xs {
          if {$layer eq "li1" && ![metal_clear met1 [expr {$tx - $pad_x}] [expr {$ty - $pad_y}] [expr {$tx + $pad_x}] [expr {$ty + $pad_y}]]
              && ![metal_clear met1 [expr {$tx - $pad_y}] [expr {$ty - $pad_x}] [expr {$tx + $pad_y}] [expr {$ty + $pad_x}]]} {
            continue
          }
          if {[metal_clear met2 [expr {$tx - $up_x}] [expr {$ty - $up_y}] [expr {$tx + $up_x}] [expr {$ty + $up_y}]]
              || ($layer eq "li1" && [metal_clear met1 [expr {$tx - $run}] [expr {$ty - $wire_y}] [expr {$tx + $run}] [expr {$ty + $wire_y}]])} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Cells of a row never overlap, so with their spans sorted only the last
# one that starts before a span can reach into it.
proc sorted_free {spans y low high} {
  if {![dict exists $spans $y]} {
    return 1
  }
  set intervals [dict get $spans $y]
  set index [lsearch -bisect -integer -index 0 $intervals [expr {$high - 1}]]
  return [expr {$index < 0 || [lindex $intervals $index 1] <= $low}]
}
proc span_free {y low high} {
  if {[dict exists $::blocked $y]} {
    foreach interval [dict get $::blocked $y] {
      if {[lindex $interval 0] < $high && [lindex $interval 1] > $low} {
        return 0
      }
    }
  }
  return [sorted_free $::occupied $y $low $high]
}

proc occupy {y low high} {
  set intervals [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}]
  set index [lsearch -bisect -integer -index 0 $intervals $low]
  dict set ::occupied $y [linsert $intervals [expr {$index + 1}] [list $low $high]]
}

# Nearest legal place to a point, searched over the rows within reach
proc legal_place {master x y reach {clear_sites 1}} {
  set width [$master getWidth]
  set best {}
  foreach row $::rows {
    lassign $row row_y row_low row_high orient site
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach} {
      continue
    }
    set start [expr {$row_low + round(double($x - $row_low) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set low [expr {$candidate - $clear_sites * $site}]
        set high [expr {$candidate + $width + $clear_sites * $site}]
        if {$low < $row_low || $high > $row_high} {
          continue
        }
        set cost [expr {abs($candidate - $x) + $dy}]
        if {[llength $best] && $cost >= [lindex $best 0]} {
          continue
        }
        if {[span_free $row_y $low $high] && (![info exists ::metal] \
            || [pins_reachable $master $candidate $row_y $orient])} {
          set best [list $cost $candidate $row_y $orient]
        }
      }
      if {[llength $best] && $step * $site > [lindex $best 0]} {
        break
      }
    }
  }
  if {![llength $best]} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    error "eco: no free place for [$master getName] within [expr {$reach / $dbu}] um of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
  }
  return [lrange $best 1 end]
}

# Filler under a new cell
proc clear_fillers {y low high} {
  set removed {}
  set kept {}
  if {![dict exists $::fillers $y]} {
    return {}
  }
  foreach filler [dict get $::fillers $y] {
    lassign $filler filler_low filler_high inst
    if {$filler_low < $high && $filler_high > $low} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    } else {
      lappend kept $filler
    }
  }
  dict set ::fillers $y $kept
  return $removed
}

# Place one new cell, with its filler and padding cleared
proc place_cell {master name x y reach {clear_sites 1}} {
  lassign [legal_place $master $x $y $reach $clear_sites] x y orient
  set width [$master getWidth]
  set site [dict get $::row_sites $y]
  set removed [clear_fillers $y [expr {$x - $clear_sites * $site}] [expr {$x + $width + $clear_sites * $site}]]
  occupy $y $x [expr {$x + $width}]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $removed]
}
