# Macro pin vias
# A macro pin near a reserved track has a met3 shape in the run-time LEF that
# the macro's own layout lacks. Where the router reached such a pin on met3
# alone, a via up to the pin's met4 shape is put at the end of the router's
# wire, so the two join inside the outline.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc macro_pin_vias {} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set met3 [$tech findLayer met3]
  set met4 [$tech findLayer met4]
  set pin_via [$tech findVia M3M4_PR]
  set added 0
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

      # Wire ends and vias on the pin's shapes
      set on_met4 0
      set landing ""
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin [$net getWire]
      while {[$shapes next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {[$via getTopLayer] eq $met4 && [overlaps $box $met4_shape]} {
            set on_met4 1
          } elseif {[$via getTopLayer] eq $met3 && [overlaps $box $met3_shape]} {
            set landing [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
          }
        } elseif {[$shape getTechLayer] eq $met4 && [overlaps $box $met4_shape]} {
          set on_met4 1
        } elseif {[$shape getTechLayer] eq $met3 && [overlaps $box $met3_shape]} {
          lassign $box x0 y0 x1 y1
          set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
          if {$x1 - $x0 >= $y1 - $y0} {
            set ends [list [list [expr {$x0 + $half}] [expr {$y0 + $half}]] [list [expr {$x1 - $half}] [expr {$y0 + $half}]]]
          } else {
            set ends [list [list [expr {$x0 + $half}] [expr {$y0 + $half}]] [list [expr {$x0 + $half}] [expr {$y1 - $half}]]]
          }
          lassign $met4_shape pin_x0 pin_y0 pin_x1 pin_y1
          set centre_x [expr {($pin_x0 + $pin_x1) / 2}]
          foreach end $ends {
            set distance [expr {abs([lindex $end 0] - $centre_x)}]
            if {[inside {*}$end $met3_shape] && ($landing eq "" || $distance < $nearest)} {
              set landing $end
              set nearest $distance
            }
          }
        }
      }
      if {$on_met4 || $landing eq ""} {
        continue
      }

      # The via stands at the middle of the met4 shape, so its pad stays
      # inside the pin, and a short met3 stub leads to it from the wire's end.
      lassign $met4_shape x0 y0 x1 y1
      lassign $met3_shape access_x0 access_y0 access_x1 access_y1
      lassign $landing landing_x landing_y
      set via_box [$pin_via getBBox]
      set half_pad [expr {([$via_box yMax] - [$via_box yMin]) / 2}]
      set via_x [expr {($x0 + $x1) / 2}]
      set low [expr {max($y0, $access_y0) + $half_pad}]
      set high [expr {min($y1, $access_y1) - $half_pad}]
      set via_y [expr {max($low, min($high, $landing_y))}]
      set via_net [odb::dbNet_create $block "macro_pin_via_$added"]
      set via_wire [odb::dbWire_create $via_net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $via_wire
      $encoder newPath $met3 ROUTED
      $encoder addPoint $landing_x $landing_y
      if {$landing_y != $via_y} {
        $encoder addPoint $landing_x $via_y
      }
      if {$landing_x != $via_x} {
        $encoder addPoint $via_x $via_y
      }
      $encoder addTechVia $pin_via
      $encoder end
      [$net getWire] append $via_wire
      odb::dbNet_destroy $via_net
      incr added
    }
  }
  puts "macro pin vias: $checked pins with a met3 shape, $added reached on met3 and given a via"
  return $added
}
