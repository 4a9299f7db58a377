# Hand-off views written from the routed database
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set views $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)

# Netlists
# Fill and tap cells carry no signal, so the netlist for timing leaves them
# out. The power-aware netlist keeps every cell.
if {"netlist" in $::env(HANDOFF_VIEWS)} {
  write_verilog -include_pwr_gnd $views.pg.v
  write_verilog -remove_cells [list $::env(FILL_CELLS) $::env(TAP_CELL)] $views.v
}

# Parasitics
if {"spef" in $::env(HANDOFF_VIEWS)} {
  foreach {corner rules} $::env(HANDOFF_EXTRACTION) {
    extract_parasitics -ext_model_file $rules
    write_spef ${views}_$corner.spef
  }
}

# Abstract
# The abstract writer blocks every layer in use over the whole die, which
# would hide what the block leaves to the chip. So three kinds of opening are
# cut out of its obstructions again: the areas that the block's own routing
# blockages keep free (the keep-out), a lane from each supply pin to the die
# edge for the chip's straps to meet it, and a channel along every reserved
# track that no macro and no shape of the block comes within spacing of over
# the whole height.
if {"lef" in $::env(HANDOFF_VIEWS)} {
  source $::env(RULE_DIR)/reserved_tracks.tcl
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set reserved [$tech findLayer $reserved_layer]
  set track_width [expr {round($reserved_width * $dbu)}]
  set channel_half [expr {$track_width / 2 + [$reserved getSpacing]}]
  set pitch [expr {round($reserved_pitch * $dbu)}]
  set first [expr {round($reserved_offset * $dbu)}]

  # Keep-out and supply lanes
  # Each opening is kept by layer with the net that may touch it.
  set openings [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getDX] > $track_width && [$box getDY] > $track_width} {
      dict lappend openings [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$bterm getNet] getName]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] > [$die xMin]} {
          dict lappend openings $layer [list [$die xMin] [$box yMin] [$box xMin] [$box yMax] $net]
        }
        if {[$box xMax] < [$die xMax]} {
          dict lappend openings $layer [list [$box xMax] [$box yMin] [$die xMax] [$box yMax] $net]
        }
      }
    }
  }

  # Shapes of the block
  # Each shape closes the reserved channels within spacing of it, and must
  # keep its spacing from every opening on its layer but its own net's.
  set track_count [expr {([$die xMax] - $first) / $pitch + 1}]
  set closed [lrepeat $track_count 0]
  proc take_shape {layer x0 y0 x1 y1 net} {
    global closed openings reserved_layer first pitch channel_half track_count tech dbu
    if {$layer eq $reserved_layer} {
      set low [expr {max(0, ($x0 - $channel_half - $first) / $pitch)}]
      set high [expr {min($track_count - 1, ($x1 + $channel_half - $first) / $pitch + 1)}]
      for {set track $low} {$track <= $high} {incr track} {
        set x [expr {$first + $track * $pitch}]
        if {$x1 > $x - $channel_half && $x0 < $x + $channel_half} {
          lset closed $track 1
        }
      }
    }
    if {![dict exists $openings $layer]} {
      return
    }
    set spacing [[$tech findLayer $layer] getSpacing]
    foreach opening [dict get $openings $layer] {
      lassign $opening ox0 oy0 ox1 oy1 owner
      if {$owner ne "" && $owner eq $net} {
        continue
      }
      if {$x1 > $ox0 - $spacing && $x0 < $ox1 + $spacing && $y1 > $oy0 - $spacing && $y0 < $oy1 + $spacing} {
        error [format "abstract: %s has a shape on %s within spacing of an opening at (%.2f, %.2f)" \
          $net $layer [expr {$ox0 / double($dbu)}] [expr {$oy0 / double($dbu)}]]
      }
    }
  }
  proc via_boxes {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getBlockVia]
    }
    set local [$via getBBox]
    set dx [expr {[$shape xMin] - [$local xMin]}]
    set dy [expr {[$shape yMin] - [$local yMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    }
    return $boxes
  }

  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set boxes [via_boxes $shape]
        } else {
          set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
        foreach piece $boxes {
          take_shape {*}$piece [$net getName]
        }
      }
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set boxes [via_boxes $box]
        } else {
          set boxes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
        foreach piece $boxes {
          take_shape {*}$piece [$net getName]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        take_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]
      }
    }
  }

  # Cells and macros
  # Every instance counts on each layer up to the reserved one, since the
  # macros reach met4 and the cells at least met1.
  set instance_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend instance_layers [$layer getName]
      if {[$layer getName] eq $reserved_layer} {
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set is_macro [expr {[[$inst getMaster] getType] eq "BLOCK"}]
    foreach layer $instance_layers {
      if {$layer eq $reserved_layer && !$is_macro} {
        continue
      }
      take_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
    }
  }

  # Obstructions with the openings cut out
  proc cut {rects hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set kept {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
        lappend kept $rect
        continue
      }
      set inner_x0 [expr {max($x0, $hx0)}]
      set inner_x1 [expr {min($x1, $hx1)}]
      if {$x0 < $hx0} { lappend kept [list $x0 $y0 $hx0 $y1] }
      if {$hx1 < $x1} { lappend kept [list $hx1 $y0 $x1 $y1] }
      if {$y0 < $hy0} { lappend kept [list $inner_x0 $y0 $inner_x1 $hy0] }
      if {$hy1 < $y1} { lappend kept [list $inner_x0 $hy1 $inner_x1 $y1] }
    }
    return $kept
  }
  set holes [dict create]
  dict for {layer entries} $openings {
    foreach opening $entries {
      dict lappend holes $layer [lrange $opening 0 3]
    }
  }
  set channels 0
  for {set track 0} {$track < $track_count} {incr track} {
    if {![lindex $closed $track]} {
      set x [expr {$first + $track * $pitch}]
      dict lappend holes $reserved_layer [list [expr {$x - $channel_half}] [$die yMin] [expr {$x + $channel_half}] [$die yMax]]
      incr channels
    }
  }
  puts "abstract: $channels reserved channels open over the whole height, [llength [concat {*}[dict values $openings]]] other openings"

  write_abstract_lef -bloat_occupied_layers $views.lef.full
  set source [open $views.lef.full]
  set target [open $views.lef w]
  set in_obstructions 0
  set skip 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    }
    if {$in_obstructions && [regexp {^(\s*)LAYER (\S+) ;} $line -> indent layer]} {
      set skip [dict exists $holes $layer]
      puts $target $line
      if {$skip} {
        set rects [list $die_box]
        foreach hole [dict get $holes $layer] {
          set rects [cut $rects $hole]
        }
        foreach rect $rects {
          puts $target [format "%s RECT  %s ;" $indent [join [lmap value $rect {expr {$value / double($dbu)}}]]]
        }
      }
      continue
    }
    if {$in_obstructions && $skip && [regexp {^\s*RECT\s} $line]} {
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $views.lef.full
}
