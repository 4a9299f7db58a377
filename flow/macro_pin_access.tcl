# Macro pin access
# A macro pin near a reserved track has a met3 shape in the run-time LEF that
# the macro's own layout lacks. Wherever the router's met3 touches that shape,
# the shape is drawn as wiring of the net, and a via joins it to the pin's
# met4 shape unless the router reached that on met4 itself. The router kept
# its wires clean against the shape as if it were metal, which it now is.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc macro_pin_access {} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set met3 [$tech findLayer met3]
  set met4 [$tech findLayer met4]
  set pin_via [$tech findVia M3M4_PR]
  set width [$met3 getWidth]
  set drawn 0
  set vias 0
  set checked 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_NAME)} {
      continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      set met3_shape ""
      set met4_shape ""
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set rect [odb::Rect]
          $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $transform apply $rect
          set corners [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          if {[$box getTechLayer] eq $met3} {
            set met3_shape $corners
          } elseif {[$box getTechLayer] eq $met4} {
            set met4_shape $corners
          }
        }
      }
      if {$met3_shape eq "" || $met4_shape eq ""} {
        continue
      }
      incr checked

      # Router shapes on the pin
      set on_met3 0
      set on_met4 0
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin [$net getWire]
      while {[$shapes next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            continue
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
          if {$met4 in $layers && [overlaps $box $met4_shape]} {
            set on_met4 1
          }
          if {$met3 in $layers && [overlaps $box $met3_shape]} {
            set on_met3 1
          }
        } elseif {[$shape getTechLayer] eq $met4 && [overlaps $box $met4_shape]} {
          set on_met4 1
        } elseif {[$shape getTechLayer] eq $met3 && [overlaps $box $met3_shape]} {
          set on_met3 1
        }
      }
      if {!$on_met3} {
        continue
      }

      # The shape is drawn as overlapping paths of met3's own width, so that
      # their union is exactly the shape. The via stands at the middle of the
      # met4 shape, where its met3 pad lies inside the drawn shape.
      lassign $met3_shape x0 y0 x1 y1
      lassign $met4_shape pin_x0 pin_y0 pin_x1 pin_y1
      set half [expr {$width / 2}]
      set via_x [expr {($pin_x0 + $pin_x1) / 2}]
      set via_y [expr {(max($y0, $pin_y0) + min($y1, $pin_y1)) / 2}]
      if {$x1 - $x0 < $width} {
        error "macro pin access: the met3 shape of [$iterm getName] is narrower than a met3 wire"
      }
      set access_net [odb::dbNet_create $block "macro_pin_access_$drawn"]
      set access_wire [odb::dbWire_create $access_net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $access_wire
      set path_y [expr {$y0 + $half}]
      while 1 {
        $encoder newPath $met3 ROUTED
        $encoder addPoint [expr {$x0 + $half}] $path_y
        $encoder addPoint [expr {$x1 - $half}] $path_y
        if {$path_y + $half >= $y1} {
          break
        }
        set path_y [expr {min($path_y + $width, $y1 - $half)}]
      }
      if {!$on_met4} {
        $encoder newPath $met3 ROUTED
        $encoder addPoint $via_x $via_y
        $encoder addTechVia $pin_via
        incr vias
      }
      $encoder end
      [$net getWire] append $access_wire
      odb::dbNet_destroy $access_net
      incr drawn
    }
  }
  puts "macro pin access: $checked pins with a met3 shape, $drawn reached on met3 and drawn, $vias given a via"
  return $drawn
}
