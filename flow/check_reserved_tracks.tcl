# Reserved tracks after routing
# Counts the wires and vias on the reserved layer that touch a reserved track
# outside every macro outline, and stops the flow if there are any.
proc reserved_track_shapes {} {
  source $::env(RULE_DIR)/reserved_tracks.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($reserved_pitch * $dbu)}]
  set first [expr {round($reserved_offset * $dbu)}]
  set half [expr {round($reserved_width * $dbu) / 2}]
  set layer [[$block getTech] findLayer $reserved_layer]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set found 0
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || ([$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer)} {
          continue
        }
      } elseif {[$shape getTechLayer] ne $layer} {
        continue
      }
      set x0 [$shape xMin]
      set x1 [$shape xMax]
      set track [expr {$first + (($x0 - $half - $first) / $step) * $step}]
      set on_track 0
      for {} {$track - $half < $x1} {incr track $step} {
        if {$track + $half > $x0} {
          set on_track 1
        }
      }
      if {!$on_track} {
        continue
      }
      set inside 0
      foreach outline $outlines {
        lassign $outline ox0 oy0 ox1 oy1
        if {$x0 >= $ox0 && $x1 <= $ox1 && [$shape yMin] >= $oy0 && [$shape yMax] <= $oy1} {
          set inside 1
        }
      }
      if {!$inside} {
        incr found
        if {$found <= 10} {
          puts [format "reserved tracks: %s has a shape at (%.2f, %.2f)" [$net getName] \
            [expr {$x0 / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]]
        }
      }
    }
  }
  return $found
}
