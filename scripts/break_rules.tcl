# Bad copy of the routed block with one fault of one layout rule, for the rule check to refuse

foreach name {RULE_CHECK_DB RULE_FAULT BAD_DB RULE_DIR FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "break rules: $name is not set"
  }
}
read_db $::env(RULE_CHECK_DB)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
proc at {x y} {
  return [format "(%.2f, %.2f)" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
proc find_via {bottom top} {
  foreach via [$::tech getVias] {
    if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
      return $via
    }
  }
  error "break rules: the kit has no via from $bottom to $top"
}

# Wire of a net extended by one path, which starts on an existing wire
proc add_path {net points} {
  set scratch [odb::dbNet_create $::block "rule_fault_[$net getName]"]
  set wire [odb::dbWire_create $scratch]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $points {
    switch [lindex $step 0] {
      start {$encoder newPath [$::tech findLayer [lindex $step 1]] ROUTED}
      point {$encoder addPoint [lindex $step 1] [lindex $step 2]}
      via {$encoder addTechVia [lindex $step 1]}
    }
  }
  $encoder end
  [$net getWire] append $wire
  odb::dbNet_destroy $scratch
}

# Longest horizontal met3 segment of a net, as {length x0 x1 y}
proc longest_met3 {net} {
  set best {0 0 0 0}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $best
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met3"} {
      continue
    }
    set length [expr {[$shape xMax] - [$shape xMin]}]
    if {$length > [lindex $best 0]} {
      set best [list $length [$shape xMin] [$shape xMax] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    }
  }
  return $best
}

switch $::env(RULE_FAULT) {
  clock {
    # A met2 stub under the longest met3 run of a clock port's net or of a
    # net driven from it. Both feed a buffer, so they lie above the leaves.
    set candidates {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      lappend candidates $net
      foreach iterm [$net getITerms] {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend candidates [$output getNet]
          }
        }
      }
    }
    set chosen {0}
    foreach net $candidates {
      set run [longest_met3 $net]
      if {[lindex $run 0] > [lindex $chosen 0]} {
        set chosen [list {*}$run $net]
      }
    }
    lassign $chosen length x0 x1 y net
    if {$length < 20 * $dbu} {
      error "break rules: no clock net near a port has a met3 run of 20 um"
    }
    set x [expr {($x0 + $x1) / 2 / 10 * 10}]
    set stub [expr {10 * $dbu}]
    add_path $net [list {start met3} [list point $x $y] [list via [find_via met2 met3]] [list point $x [expr {$y - $stub}]]]
    puts "planted: 10 um met2 stub on clock net [$net getName] at [at $x $y]"
  }

  padding {
    # The first plain cell that stands right of a padded cell behind fill is
    # moved left until it abuts it. The fill it then covers is removed.
    set reader [interp create -safe]
    $reader eval {proc set_placement_padding {args} {}}
    set channel [open $::env(RULE_DIR)/padding.tcl]
    $reader eval [read $channel]
    close $channel
    set padded [$reader eval {set padded_masters}]
    interp delete $reader
    proc is_fill {name} {
      foreach pattern $::env(FILL_CELLS) {
        if {[string match $pattern $name]} {
          return 1
        }
      }
      return 0
    }
    proc plain {inst padded} {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED" || [$master getName] in $padded} {
        return 0
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          return 0
        }
      }
      return 1
    }
    set rows {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] $inst]
    }
    set planted 0
    dict for {y cells} $rows {
      set cells [lsort -integer -index 0 $cells]
      for {set i 0} {$i < [llength $cells] && !$planted} {incr i} {
        set cell [lindex $cells $i 1]
        if {[[$cell getMaster] getName] ni $padded} {
          continue
        }
        set edge [[$cell getBBox] xMax]
        set fill {}
        for {set j [expr {$i + 1}]} {$j < [llength $cells]} {incr j} {
          set next [lindex $cells $j 1]
          if {![is_fill [[$next getMaster] getName]]} {
            break
          }
          lappend fill $next
        }
        if {$j == [llength $cells] || [llength $fill] == 0 || ![plain $next $padded]} {
          continue
        }
        set from [[$next getBBox] xMin]
        set width [[$next getMaster] getWidth]
        foreach filler $fill {
          if {[[$filler getBBox] xMin] < $edge + $width} {
            odb::dbInst_destroy $filler
          }
        }
        lassign [$next getLocation] x_origin y_origin
        $next setLocation [expr {$x_origin - ($from - $edge)}] $y_origin
        puts "planted: [$next getName] ([[$next getMaster] getName]) moved from [at $from $y] to abut [$cell getName] ([[$cell getMaster] getName]) at [at $edge $y]"
        set planted 1
      }
      if {$planted} {
        break
      }
    }
    if {!$planted} {
      error "break rules: no padded cell with a plain neighbour behind fill"
    }
  }

  tracks {
    # A met4 stub up from a signal net's met3 wire where it crosses a reserved
    # track, west of every macro
    source $::env(RULE_DIR)/reserved_tracks.tcl
    set offset [expr {round($reserved_offset * $dbu)}]
    set pitch [expr {round($reserved_pitch * $dbu)}]
    set west [[$block getDieArea] xMax]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        set west [expr {min($west, [[$inst getBBox] xMin])}]
      }
    }
    set planted 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [longest_met3 $net] length x0 x1 y
      if {$length < 20 * $dbu || $x1 > $west} {
        continue
      }
      set track [expr {$offset + (($x0 + $x1) / 2 - $offset) / $pitch * $pitch}]
      if {$track < $x0 + 2 * $dbu || $track > $x1 - 2 * $dbu} {
        continue
      }
      set stub [expr {5 * $dbu}]
      add_path $net [list {start met3} [list point $track $y] [list via [find_via met3 $reserved_layer]] [list point $track [expr {$y + $stub}]]]
      puts "planted: 5 um $reserved_layer stub on net [$net getName] on the reserved track at x [format %.2f [expr {$track / double($dbu)}]], from [at $track $y]"
      set planted 1
      break
    }
    if {!$planted} {
      error "break rules: no signal net with a met3 run across a reserved track west of the macros"
    }
  }

  empty {
    # The block without cells and nets, which the check must not pass.
    # The SRAM input nets are dont_touch and refuse to lose their pins.
    foreach net [$block getNets] {
      $net setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
      odb::dbInst_destroy $inst
    }
    foreach net [$block getNets] {
      odb::dbNet_destroy $net
    }
    puts "planted: every cell and net removed"
  }

  default {
    error "break rules: RULE_FAULT must be clock, padding, tracks or empty"
  }
}

file mkdir [file dirname $::env(BAD_DB)]
write_db $::env(BAD_DB)
