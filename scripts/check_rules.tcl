# Check of the three layout rules on the routed block

# The rules as the plan states them. The flow's rule set-up is read from
# RULE_DIR and compared with these, so a changed setting cannot relax the check.
set clock_layers {met3 met4}
set padding_sites 1
set reserved_layer_rule met4
set reserved_every 5
set example_limit 20

proc cannot_run {message} {
  puts "rule check cannot run: $message"
  exit 2
}

foreach name {RULE_CHECK_DB RULE_REPORT RULE_DIR FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
foreach path [list $::env(RULE_CHECK_DB) $::env(RULE_DIR)/padding.tcl $::env(RULE_DIR)/reserved_tracks.tcl] {
  if {![file readable $path]} {
    cannot_run "$path cannot be read"
  }
}
set started [clock seconds]

# Rule set-up
# The set-up files are flow Tcl. They run in a child interpreter in which the
# padding command only records its arguments.
proc read_setup {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set reader [interp create -safe]
  $reader eval {proc set_placement_padding {args} {set ::padding_arguments $args}}
  $reader eval $text
  set values {}
  foreach name [$reader eval {info globals}] {
    if {[$reader eval [list array exists ::$name]]} {
      continue
    }
    dict set values $name [$reader eval [list set ::$name]]
  }
  interp delete $reader
  return $values
}
set padding_setup [read_setup $::env(RULE_DIR)/padding.tcl]
set track_setup [read_setup $::env(RULE_DIR)/reserved_tracks.tcl]
foreach name {padded_masters padding_arguments} {
  if {![dict exists $padding_setup $name]} {
    cannot_run "$::env(RULE_DIR)/padding.tcl sets no $name"
  }
}
foreach name {reserved_layer reserved_offset reserved_pitch reserved_width} {
  if {![dict exists $track_setup $name]} {
    cannot_run "$::env(RULE_DIR)/reserved_tracks.tcl sets no $name"
  }
}

# Design
read_db $::env(RULE_CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "$::env(RULE_CHECK_DB) holds no block"
}
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}
proc at {x y} {
  return "([um $x], [um $y])"
}
proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc placed_box {transform box} {
  set rect [odb::Rect]
  $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $transform apply $rect
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

set macros {}
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
    lappend outlines [corners [$inst getBBox]]
  }
}

# Via layers, relative to the via's lower left corner
set via_boxes {}
proc via_layer_boxes {via} {
  if {[dict exists $::via_boxes $via]} {
    return [dict get $::via_boxes $via]
  }
  set bbox [$via getBBox]
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    lappend boxes [list [$layer getName] [expr {[$box xMin] - [$bbox xMin]}] [expr {[$box yMin] - [$bbox yMin]}] \
      [expr {[$box xMax] - [$bbox xMin]}] [expr {[$box yMax] - [$bbox yMin]}]]
  }
  dict set ::via_boxes $via $boxes
  return $boxes
}

# Routing shapes of a net as {kind name layer x0 y0 x1 y1}, with kind wire,
# via or special. Shapes of one via share its name. With a layer given, only
# shapes on that layer are returned.
proc net_shapes {net {only ""}} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    set count 0
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        incr count
        foreach box [via_layer_boxes $via] {
          lassign $box layer x0 y0 x1 y1
          if {$only ne "" && $layer ne $only} {
            continue
          }
          lappend shapes [list via "via$count [$via getName]" $layer [expr {[$shape xMin] + $x0}] \
            [expr {[$shape yMin] + $y0}] [expr {[$shape xMin] + $x1}] [expr {[$shape yMin] + $y1}]]
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$only ne "" && $layer ne $only} {
          continue
        }
        lappend shapes [list wire "" $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        incr count
        foreach via_box [$box getViaBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && ($only eq "" || [$layer getName] eq $only)} {
            lappend shapes [list special "special via $count" [$layer getName] {*}[corners $via_box]]
          }
        }
      } elseif {$only eq "" || [[$box getTechLayer] getName] eq $only} {
        lappend shapes [list special "" [[$box getTechLayer] getName] {*}[corners $box]]
      }
    }
  }
  return $shapes
}

set report {}
proc add_line {{text ""}} {
  lappend ::report $text
}
set verdicts {}

# Rule 1, clock layers

# Cell roles
# A buffer is any cell with one input and one output, so inverters and delay
# cells count. A clock gate is found by its GCLK output.
set roles {}
proc role {master} {
  if {[dict exists $::roles $master]} {
    return [dict get $::roles $master]
  }
  set inputs 0
  set outputs 0
  set gate 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
      if {[$mterm getName] eq "GCLK"} {
        set gate 1
      }
    }
  }
  if {[$master getType] eq "BLOCK"} {
    set result sink
  } elseif {$gate} {
    set result gate
  } elseif {$inputs == 1 && $outputs == 1} {
    set result buffer
  } else {
    set result sink
  }
  dict set ::roles $master $result
  return $result
}
proc passes_clock {iterm} {
  set role [role [[$iterm getInst] getMaster]]
  return [expr {$role eq "buffer" || ($role eq "gate" && [[$iterm getMTerm] getName] eq "CLK")}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [passes_clock $iterm]} {
      return $iterm
    }
  }
  return NULL
}

# Clock pins
# Register and clock-gate clock pins are the kit's USE CLOCK pins. The SRAM
# LEF marks no pin as a clock, so its clk pins are taken by name.
set clock_mterms {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set names {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK" || ([$master getType] eq "BLOCK" && [string match -nocase clk* [$mterm getName]])} {
        lappend names [$mterm getName]
      }
    }
    if {[llength $names]} {
      dict set clock_mterms $master $names
    }
  }
}
set register_pins 0
set macro_pins 0
set gate_pins 0
set open_clock_pins 0
set sink_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $clock_mterms $master]} {
    continue
  }
  foreach name [dict get $clock_mterms $master] {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] eq "NULL"} {
      incr open_clock_pins
      continue
    }
    dict set sink_nets [$iterm getNet] 1
    switch [role $master] {
      gate {incr gate_pins}
      sink {
        if {[$master getType] eq "BLOCK"} {incr macro_pins} else {incr register_pins}
      }
    }
  }
}

# Roots
set roots {}
set traced_back {}
foreach net [dict keys $sink_nets] {
  while {![dict exists $traced_back $net]} {
    dict set traced_back $net 1
    if {[llength [$net getBTerms]] > 0} {
      dict set roots $net "port [[lindex [$net getBTerms] 0] getName]"
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      dict set roots $net "undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set input [clock_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set master [$inst getMaster]
      set kind [expr {[dict exists $clock_mterms $master] ? "divider" : "logic"}]
      dict set roots $net "$kind [$inst getName]"
      break
    }
    set net [$input getNet]
  }
}

# Trees
# A net that feeds a buffer or a clock gate lies above the leaf buffers,
# whatever else it drives.
set tree_root {}
set above {}
set queue {}
dict for {net root} $roots {
  lappend queue $net $root
}
while {[llength $queue]} {
  set queue [lassign $queue net root]
  if {[dict exists $tree_root $net]} {
    continue
  }
  dict set tree_root $net $root
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![passes_clock $iterm]} {
      continue
    }
    dict set above $net 1
    set next [output_net [$iterm getInst]]
    if {$next ne "NULL"} {
      lappend queue $next $root
    }
  }
}
set unreached_clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $tree_root $net]} {
    incr unreached_clock_nets
  }
}

# Layers
set level {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set level [$layer getName] [$layer getRoutingLevel]
  }
}
foreach name $clock_layers {
  if {![dict exists $level $name]} {
    cannot_run "the kit has no routing layer $name"
  }
}
set lowest_clock [dict get $level [lindex $clock_layers 0]]
set highest_clock [dict get $level [lindex $clock_layers end]]

# Pin access allowance
# The top via of a stack down to a pin may land on the first track outside
# the cell, so the outline is widened by one pitch of the layers up to met3.
set margin_x 0
set margin_y 0
dict for {name value} $level {
  if {$value > $lowest_clock} {
    continue
  }
  set layer [$tech findLayer $name]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set margin_y [expr {max($margin_y, [$layer getPitch])}]
  } else {
    set margin_x [expr {max($margin_x, [$layer getPitch])}]
  }
}

proc group_of {parent i} {
  while {[lindex $parent $i] != $i} {
    set i [lindex $parent $i]
  }
  return $i
}

# Wires of the nets above the leaf buffers
set layer_length {}
set near_cell 0
set access_count 0
set access_longest {0 "" ""}
set longest_piece {0 "" ""}
set clock_faults {}
set fault_length {}
foreach net [dict keys $above] {
  set low {}
  foreach shape [net_shapes $net] {
    lassign $shape kind name layer x0 y0 x1 y1
    if {![dict exists $level $layer]} {
      continue
    }
    set piece [expr {max($x1 - $x0, $y1 - $y0)}]
    if {$kind ne "via"} {
      dict incr layer_length $layer $piece
    }
    set layer_level [dict get $level $layer]
    if {$layer_level > $highest_clock} {
      lappend clock_faults [list $piece [$net getName] $layer [list $x0 $y0 $x1 $y1] "above [lindex $clock_layers end]"]
      dict incr fault_length $layer $piece
    } elseif {$layer_level < $lowest_clock} {
      lappend low $shape
      if {$kind ne "via" && $piece > [lindex $longest_piece 0]} {
        set longest_piece [list $piece [$net getName] "$layer at [at $x0 $y0]"]
      }
    }
  }
  if {[llength $low] == 0} {
    continue
  }

  # Pins of the net below the clock layers
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    set outline [corners [$inst getBBox]]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![dict exists $level [$layer getName]]} {
          continue
        }
        lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" [$layer getName] [placed_box $transform $box] $outline]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list "port [$bterm getName]" [[$box getTechLayer] getName] [corners $box] [corners $box]]
      }
    }
  }

  # Connected pieces below the clock layers
  set count [llength $low]
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $low $i] kind_a name_a layer_a
    set box_a [lrange [lindex $low $i] 3 6]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $low $j] kind_b name_b layer_b
      if {($layer_a eq $layer_b && [touches $box_a [lrange [lindex $low $j] 3 6]]) ||
          ($name_a ne "" && $name_a eq $name_b)} {
        lset parent [group_of $parent $i] [group_of $parent $j]
      }
    }
  }
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    dict lappend groups [group_of $parent $i] [lindex $low $i]
  }

  foreach group [dict values $groups] {
    set touched {}
    set length 0
    set longest 0
    set lengths {}
    set x0 {}; set y0 {}; set x1 {}; set y1 {}
    set centres {}
    foreach shape $group {
      lassign $shape kind name layer
      set box [lrange $shape 3 6]
      lassign $box bx0 by0 bx1 by1
      lappend x0 $bx0; lappend y0 $by0; lappend x1 $bx1; lappend y1 $by1
      if {$kind eq "via"} {
        set inset [expr {max($bx1 - $bx0, $by1 - $by0) / 2}]
      } else {
        set inset [expr {min($bx1 - $bx0, $by1 - $by0) / 2}]
      }
      lappend centres [list [expr {min($bx0 + $inset, ($bx0 + $bx1) / 2)}] [expr {min($by0 + $inset, ($by0 + $by1) / 2)}] \
        [expr {max($bx1 - $inset, ($bx0 + $bx1) / 2)}] [expr {max($by1 - $inset, ($by0 + $by1) / 2)}]]
      if {$kind ne "via"} {
        set piece [expr {max([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1])}]
        incr length $piece
        set longest [expr {max($longest, $piece)}]
        dict incr lengths $layer $piece
      }
      foreach pin $pins {
        lassign $pin pin_name pin_layer pin_box outline
        if {$pin_layer eq $layer && [overlaps $box $pin_box]} {
          dict set touched $pin_name $outline
        }
      }
    }
    set extent [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]]
    set centre_extent [list [tcl::mathfunc::min {*}[lmap box $centres {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $centres {lindex $box 1}]] \
      [tcl::mathfunc::max {*}[lmap box $centres {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $centres {lindex $box 3}]]]
    set reason ""
    if {[dict size $touched] == 0} {
      set reason "joins no pin"
    } elseif {[dict size $touched] > 1} {
      set reason "joins [dict size $touched] pins"
    } else {
      lassign [dict values $touched] outline
      lassign $outline ox0 oy0 ox1 oy1
      set allowed [list [expr {$ox0 - $margin_x}] [expr {$oy0 - $margin_y}] [expr {$ox1 + $margin_x}] [expr {$oy1 + $margin_y}]]
      if {![contains $allowed $centre_extent]} {
        lassign $centre_extent cx0 cy0 cx1 cy1
        set beyond [expr {max([lindex $allowed 0] - $cx0, [lindex $allowed 1] - $cy0, $cx1 - [lindex $allowed 2], $cy1 - [lindex $allowed 3])}]
        set reason "leaves the cell of [lindex [dict keys $touched] 0] by [um $beyond] um"
        if {$beyond <= max($margin_x, $margin_y)} {
          incr near_cell
        }
      }
    }
    if {$reason eq ""} {
      incr access_count
      if {$longest > [lindex $access_longest 0]} {
        set access_longest [list $longest [$net getName] "at [at {*}[lrange $extent 0 1]]"]
      }
    } else {
      set layers [lsort -unique [lmap shape $group {expr {[lindex $shape 0] eq "via" ? [continue] : [lindex $shape 2]}}]]
      if {[llength $layers] == 0} {
        set layers "vias"
      }
      lappend clock_faults [list $length [$net getName] [join $layers /] $extent $reason]
      dict for {layer piece} $lengths {
        dict incr fault_length $layer $piece
      }
    }
  }
}

set root_kinds {}
dict for {net root} $roots {
  dict lappend root_kinds [lindex $root 0] [lindex $root 1]
}
set fault_nets [llength [lsort -unique [lmap fault $clock_faults {lindex $fault 1}]]]
set clock_verdict [expr {[llength $clock_faults] == 0 && [dict size $above] > 0 ? "PASS" : "FAIL"}]
dict set verdicts 1 [list $clock_verdict [llength $clock_faults] "clock nets above the leaf buffers on [join $clock_layers { and }] only"]

# Rule 1 report
add_line "Rule 1: clock nets above the leaf buffers route on [join $clock_layers { and }] only"
add_line
add_line "Reading. Every clock pin (the kit's USE CLOCK pins and the SRAM clk pins) is"
add_line "traced back through buffers, inverters and clock gates to its root, and each"
add_line "tree is followed forward from there, gated branches included. A tree net that"
add_line "feeds a buffer, an inverter or a clock gate's CLK pin lies above the leaf"
add_line "buffers. A net that feeds registers and SRAM pins alone is a leaf net and is"
add_line "not judged, also where a clock gate or a divider drives it. On nets above the"
add_line "leaf buffers every wire, via and special wire counts. Metal below [lindex $clock_layers 0] is pin"
add_line "access only where one connected piece of it touches exactly one pin and the"
add_line "centre lines of its wires and vias stay within that pin's cell outline widened"
add_line "by one track ([um $margin_x] um at the sides, [um $margin_y] um above and below). That admits a via"
add_line "stack down to the pin and a jog to the first track outside the cell. A piece"
add_line "that joins no pin, joins two pins (also of abutting cells) or leaves the cell"
add_line "further is routing, and so is any shape above [lindex $clock_layers end]."
add_line
set root_labels {port ports divider "divider outputs" logic "logic outputs" undriven "undriven nets"}
set root_text {}
foreach kind {port divider logic undriven} {
  set names [expr {[dict exists $root_kinds $kind] ? [dict get $root_kinds $kind] : {}}]
  if {[llength $names] || $kind in {port divider}} {
    lappend root_text [string trim "[llength $names] [dict get $root_labels $kind] [expr {[llength $names] ? "([join $names {, }])" : ""}]"]
  }
}
add_line [format "  %-44s %s" "Clock roots" [join $root_text {, }]]
add_line [format "  %-44s %d" "Clock tree nets checked" [dict size $tree_root]]
add_line [format "  %-44s %d" "Nets above the leaf buffers" [dict size $above]]
add_line [format "  %-44s %d" "Leaf nets" [expr {[dict size $tree_root] - [dict size $above]}]]
add_line [format "  %-44s %d registers, %d SRAM pins, %d clock gates" "Clock pins traced" $register_pins $macro_pins $gate_pins]
add_line [format "  %-44s %d" "Open clock pins" $open_clock_pins]
add_line [format "  %-44s %d" "Clock nets not reached from a root" $unreached_clock_nets]
add_line "  Wire on nets above the leaf buffers (um):"
foreach name [lsort -command {apply {{a b} {expr {[dict get $::level $a] - [dict get $::level $b]}}}} [dict keys $level]] {
  set length [expr {[dict exists $layer_length $name] ? [dict get $layer_length $name] : 0}]
  set routed [expr {[dict exists $fault_length $name] ? [dict get $fault_length $name] : 0}]
  if {[dict get $level $name] < $lowest_clock || [dict get $level $name] > $highest_clock} {
    add_line [format "    %-42s %12s  (%s of it routing)" $name [um $length] [um $routed]]
  } else {
    add_line [format "    %-42s %12s" $name [um $length]]
  }
}
add_line [format "  %-44s %d" "Pin access pieces" $access_count]
add_line [format "  %-44s %s um (%s %s)" "Longest piece in pin access" [um [lindex $access_longest 0]] {*}[lrange $access_longest 1 2]]
add_line [format "  %-44s %s um (%s %s)" "Longest piece below [lindex $clock_layers 0]" [um [lindex $longest_piece 0]] {*}[lrange $longest_piece 1 2]]
add_line [format "  %-44s %d on %d nets" "Routing pieces off [join $clock_layers /]" [llength $clock_faults] $fault_nets]
set reasons {none 0 pins 0 cell 0 above 0}
foreach fault $clock_faults {
  switch -glob [lindex $fault 4] {
    "joins no pin" {dict incr reasons none}
    "joins *" {dict incr reasons pins}
    "leaves *" {dict incr reasons cell}
    default {dict incr reasons above}
  }
}
add_line [format "    %-42s %d" "joining no pin" [dict get $reasons none]]
add_line [format "    %-42s %d" "joining two or more pins" [dict get $reasons pins]]
add_line [format "    %-42s %d (%d of them by one track or less)" "joining one pin but leaving its cell" [dict get $reasons cell] $near_cell]
add_line [format "    %-42s %d" "above [lindex $clock_layers end]" [dict get $reasons above]]
if {[dict size $above] == 0} {
  add_line "  No clock net above the leaf buffers was found, so the rule could not be judged."
}
if {[llength $clock_faults]} {
  add_line
  add_line "  Routing pieces, longest first (net, layers, lower left and upper right in um, length in um):"
  foreach fault [lrange [lsort -integer -decreasing -index 0 $clock_faults] 0 [expr {$example_limit - 1}]] {
    lassign $fault length name layers extent reason
    add_line "    $name  $layers  [at {*}[lrange $extent 0 1]] to [at {*}[lrange $extent 2 3]]  [um $length]  $reason"
  }
}
add_line

# Rule 2, cell padding

# Masters that the rule names
# The AND-OR and OR-AND families are known only by the kit's names (a22oi,
# o211ai). The rule names the inverting forms, and the floorplan pads the
# non-inverting ones as well, so both are checked.
set rule_masters {}
set wider_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} {
      continue
    }
    set name [$master getName]
    set base [regsub {_[0-9]+$} [regsub {^.*__} $name {}] {}]
    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend inputs [$mterm getName]
      }
    }
    set data_inputs [llength [lsearch -all -inline -not -glob $inputs S*]]
    if {"SCD" in $inputs && "SCE" in $inputs && [dict exists $clock_mterms $master]} {
      dict set rule_masters $name "scan flop"
    } elseif {[string match mux* $base] && $data_inputs >= 4} {
      dict set rule_masters $name "mux of $data_inputs inputs"
    } elseif {[llength $inputs] == 4 && [regexp {^(a[0-9b]+oi|o[0-9b]+ai)$} $base]} {
      dict set rule_masters $name "four-input AOI/OAI"
    } elseif {[llength $inputs] == 4 && [regexp {^(a[0-9b]+o|o[0-9b]+a)$} $base]} {
      dict set wider_masters $name "four-input AO/OA"
    }
  }
}

# The flow's list
set listed [dict get $padding_setup padded_masters]
set padding_arguments [dict get $padding_setup padding_arguments]
set listed_sites {}
foreach side {-left -right} {
  set index [lsearch -exact $padding_arguments $side]
  dict set listed_sites $side [expr {$index < 0 ? 0 : [lindex $padding_arguments $index+1]}]
}
set unlisted {}
foreach name [dict keys $rule_masters] {
  if {$name ni $listed} {
    lappend unlisted $name
  }
}
set unlisted_wider {}
foreach name [dict keys $wider_masters] {
  if {$name ni $listed} {
    lappend unlisted_wider $name
  }
}
set beyond_rule {}
foreach name $listed {
  if {![dict exists $rule_masters $name] && ![dict exists $wider_masters $name]} {
    lappend beyond_rule $name
  }
}

# Placement
# Decaps are spacers in the kit's LEF but hold devices, so only FILL_CELLS
# may stand in a padding site.
set fill_patterns $::env(FILL_CELLS)
proc is_fill {name} {
  foreach pattern $::fill_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set rows {}
set padded_checked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [$master getType] eq "BLOCK" || [is_fill $name]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst [$box yMax]]
}
set padding_faults {}
set padded_count {rule 0 wider 0}
set row_ends 0
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set reach_right -1
  set previous ""
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x0 x1 inst y1
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $rule_masters $name] || [dict exists $wider_masters $name] || $name in $listed} {
      set group [expr {[dict exists $rule_masters $name] ? "rule" : "wider"}]
      dict incr padded_count $group
      set site [[$master getSite] getWidth]
      set space [expr {$padding_sites * $site}]
      set neighbours {}
      if {$reach_right > $x0 - $space} {
        lappend neighbours "[[$previous getMaster] getName] on the left"
      }
      if {$i + 1 < $count && [lindex $cells $i+1 0] < $x1 + $space} {
        lappend neighbours "[[[lindex $cells $i+1 2] getMaster] getName] on the right"
      }
      foreach outline $outlines {
        if {[overlaps $outline [list [expr {$x0 - $space}] $y [expr {$x1 + $space}] $y1]]} {
          lappend neighbours "a macro"
        }
      }
      if {[llength $neighbours]} {
        lappend padding_faults [list [$inst getName] $name $x0 $y [join $neighbours ", "] $group]
      }
      set left_in_row 0
      set right_in_row 0
      if {[dict exists $row_pieces $y]} {
        foreach piece [dict get $row_pieces $y] {
          lassign $piece row_x0 row_x1
          if {$row_x0 <= $x0 - $space && $row_x1 >= $x0} {set left_in_row 1}
          if {$row_x0 <= $x1 && $row_x1 >= $x1 + $space} {set right_in_row 1}
        }
      }
      if {!$left_in_row || !$right_in_row} {
        incr row_ends
      }
    }
    if {$x1 > $reach_right} {
      set reach_right $x1
      set previous $inst
    }
  }
}
set rule_faults [llength [lsearch -all -index 5 $padding_faults rule]]
set wider_faults [llength [lsearch -all -index 5 $padding_faults wider]]
set setup_faults {}
foreach side {-left -right} {
  if {[dict get $listed_sites $side] < $padding_sites} {
    lappend setup_faults "the flow's list pads [dict get $listed_sites $side] sites at $side"
  }
}
set padded_total [expr {[dict get $padded_count rule] + [dict get $padded_count wider]}]
set padding_verdict [expr {[llength $padding_faults] == 0 && [llength $setup_faults] == 0 && $padded_total > 0 ? "PASS" : "FAIL"}]
dict set verdicts 2 [list $padding_verdict [expr {[llength $padding_faults] + [llength $setup_faults]}] "one free site beside every padded cell"]

proc families {masters} {
  set names {}
  foreach name $masters {
    lappend names [regsub {_[0-9]+$} [regsub {^.*__} $name {}] {}]
  }
  return [join [lsort -unique $names] {, }]
}
# Rule 2 report
add_line "Rule 2: scan flops, muxes of four or more inputs and four-input AOI/OAI cells keep one free site on each side"
add_line
add_line "Reading. The check takes the masters that the rule names from the kit and"
add_line "compares them with the flow's list in the rule set-up (padding.tcl). Every"
add_line "placed cell of those masters, and of the four-input AND-OR and OR-AND forms"
add_line "that the floorplan pads as well, must have no other cell within"
add_line "$padding_sites site on either side in its row. Fill cells hold no device and may"
add_line "stand there. Taps, diodes, decaps and macros count as neighbours. A padding"
add_line "site beyond the end of a row is free by construction."
add_line
foreach group {"scan flop" "mux of" "four-input AOI/OAI"} {
  set members [dict keys [dict filter $rule_masters script {name kind} {string match "$group*" $kind}]]
  add_line [format "  %-44s %d (%s)" "Rule masters, [string trimright $group { of}]" [llength $members] [families $members]]
}
add_line [format "  %-44s %d (%s)" "Non-inverting four-input AO/OA" [dict size $wider_masters] [families [dict keys $wider_masters]]]
add_line [format "  %-44s %d masters, %s site left, %s right" "Flow's list" [llength $listed] [dict get $listed_sites -left] [dict get $listed_sites -right]]
add_line [format "  %-44s %s" "Rule masters missing from the list" [expr {[llength $unlisted] ? [join $unlisted {, }] : "none"}]]
add_line [format "  %-44s %s" "AO/OA masters missing from the list" [expr {[llength $unlisted_wider] ? [join $unlisted_wider {, }] : "none"}]]
add_line [format "  %-44s %s" "Listed masters beyond both" [expr {[llength $beyond_rule] ? [join $beyond_rule {, }] : "none"}]]
add_line [format "  %-44s %d of rule masters, %d of AO/OA" "Padded cells checked" [dict get $padded_count rule] [dict get $padded_count wider]]
add_line [format "  %-44s %d" "Padded cells at a row end" $row_ends]
add_line [format "  %-44s %d (rule masters %d, AO/OA %d)" "Padded cells with a neighbour in the padding" [llength $padding_faults] $rule_faults $wider_faults]
foreach fault $setup_faults {
  add_line "  $fault"
}
if {$padded_total == 0} {
  add_line "  No placed cell of a padded master was found, so the rule could not be judged."
}
if {[llength $padding_faults]} {
  add_line
  add_line "  Cells with a neighbour in the padding (cell, master, lower left in um, neighbour):"
  foreach fault [lrange $padding_faults 0 [expr {$example_limit - 1}]] {
    lassign $fault name master x y neighbours
    add_line "    $name  [regsub {^.*__} $master {}]  [at $x $y]  $neighbours"
  }
}
add_line

# Rule 3, reserved tracks

set reserved_layer [dict get $track_setup reserved_layer]
set layer [$tech findLayer $reserved_layer]
if {$layer eq "NULL"} {
  cannot_run "the kit has no layer $reserved_layer"
}
set offset [expr {round([dict get $track_setup reserved_offset] * $dbu)}]
set pitch [expr {round([dict get $track_setup reserved_pitch] * $dbu)}]
set half [expr {round([dict get $track_setup reserved_width] * $dbu) / 2}]
set spacing [$layer getSpacing]

# Set-up against the rule and the block's track grid
set setup_faults {}
if {$reserved_layer ne $reserved_layer_rule} {
  lappend setup_faults "the set-up reserves $reserved_layer, the rule $reserved_layer_rule"
}
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
  lappend setup_faults "the block has no $reserved_layer track grid"
  set grid_x {}
} else {
  set grid_x [$grid getGridX]
}
set tracks {}
for {set x $offset} {$x < [$die xMax]} {incr x $pitch} {
  if {$x >= [$die xMin]} {
    lappend tracks $x
  }
}
if {[llength $grid_x] > 1} {
  set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  if {$pitch != $reserved_every * $step} {
    lappend setup_faults "reserved pitch [um $pitch] um is not $reserved_every $reserved_layer tracks of [um $step] um"
  }
  set off_grid [llength [lmap x $tracks {expr {[lsearch -sorted -integer $grid_x $x] < 0 ? $x : [continue]}}]]
  if {$off_grid} {
    lappend setup_faults "$off_grid reserved tracks lie off the block's $reserved_layer track grid"
  }
  if {2 * $half < [$layer getWidth]} {
    lappend setup_faults "reserved width [um [expr {2 * $half}]] um is below the $reserved_layer wire width"
  }
}
if {[llength $tracks] == 0} {
  lappend setup_faults "no reserved track lies within the die"
}

# Shapes on the reserved layer
set layer_shapes {}
foreach net [$block getNets] {
  foreach shape [net_shapes $net $reserved_layer] {
    lappend layer_shapes [list [lindex $shape 0] [$net getName] {*}[lrange $shape 3 6]]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend layer_shapes [list pin [$bterm getName] {*}[corners $box]]
      }
    }
  }
}
set master_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master getType] eq "BLOCK" ? "sram" : "cell"}]
  if {![dict exists $master_boxes $master]} {
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $layer} {lappend boxes $box}
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $layer} {lappend boxes $box}
    }
    dict set master_boxes $master $boxes
  }
  foreach box [dict get $master_boxes $master] {
    lappend layer_shapes [list $kind [$inst getName] {*}[placed_box [$inst getTransform] $box]]
  }
}

proc tracks_near {x0 x1 margin} {
  set first [expr {int(floor(double($x0 - $::half - $margin - $::offset) / $::pitch)) + 1}]
  set last [expr {int(ceil(double($x1 + $::half + $margin - $::offset) / $::pitch)) - 1}]
  set found {}
  for {set k [expr {max($first, 0)}]} {$k <= $last} {incr k} {
    lappend found [expr {$::offset + $k * $::pitch}]
  }
  return $found
}
proc inside_outline {box} {
  foreach outline $::outlines {
    if {[contains $outline $box]} {
      return 1
    }
  }
  return 0
}

# Shapes on the tracks
# Every shape on a track is a fault, the SRAMs' own pins and obstructions
# included. A track that carries any shape is a used track, and the rule
# counts used tracks.
set used_tracks {}
set track_faults {}
set outside_faults {}
set inside_count {}
set near_count 0
foreach shape $layer_shapes {
  lassign $shape kind name x0 y0 x1 y1
  foreach track [tracks_near $x0 $x1 0] {
    dict lappend used_tracks $track $kind
    lappend track_faults [list $kind $name $track $y0 $y1]
    set clipped [list [expr {max($x0, $track - $half)}] $y0 [expr {min($x1, $track + $half)}] $y1]
    if {[inside_outline $clipped]} {
      dict incr inside_count $kind
    } else {
      lappend outside_faults [list $kind $name $track $y0 $y1]
    }
  }
  if {[llength [tracks_near $x0 $x1 $spacing]] > [llength [tracks_near $x0 $x1 0]] &&
      ![inside_outline [list $x0 $y0 $x1 $y1]]} {
    incr near_count
  }
}
set sram_tracks 0
foreach track [dict keys $used_tracks] {
  if {"sram" in [dict get $used_tracks $track]} {
    incr sram_tracks
  }
}

# SRAM pins under the reserved tracks
set macro_signal_pins 0
set macro_supply_pins 0
set macro_pin_names {}
foreach inst $macros {
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    set under 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        lassign [placed_box $transform $box] x0 y0 x1 y1
        if {[llength [tracks_near $x0 $x1 0]]} {
          set under 1
        }
      }
    }
    if {!$under} {
      continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      incr macro_supply_pins
    } else {
      incr macro_signal_pins
      dict set macro_pin_names [$mterm getName] 1
    }
  }
}

# Free tracks
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [corners [$blockage getBBox]]
  }
}
set keepout_shapes 0
set keepout_depth 0
foreach shape $layer_shapes {
  lassign $shape kind name x0 y0 x1 y1
  foreach keepout $keepouts {
    if {[overlaps $keepout [list $x0 $y0 $x1 $y1]]} {
      lassign $keepout kx0 ky0 kx1 ky1
      set depth [expr {min(min($x1, $kx1) - max($x0, $kx0), min($y1, $ky1) - max($y0, $ky0))}]
      set keepout_depth [expr {max($keepout_depth, $depth)}]
      incr keepout_shapes
    }
  }
}
set free {}
set free_keepout 0
foreach track $tracks {
  if {[dict exists $used_tracks $track]} {
    continue
  }
  set band [list [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]]
  set mark ""
  foreach keepout $keepouts {
    if {[overlaps $keepout $band]} {
      set mark "*"
      incr free_keepout
    }
  }
  lappend free "[um $track]$mark"
}

set tracks_verdict [expr {[dict size $used_tracks] == 0 && [llength $setup_faults] == 0 && [llength $layer_shapes] > 0 ? "PASS" : "FAIL"}]
dict set verdicts 3 [list $tracks_verdict [expr {[dict size $used_tracks] + [llength $setup_faults]}] "reserved $reserved_layer tracks that carry a block shape"]
proc kinds {counts} {
  if {[dict size $counts] == 0} {
    return 0
  }
  set total 0
  set parts {}
  dict for {kind count} $counts {
    incr total $count
    lappend parts "$count $kind"
  }
  return "$total ([join $parts {, }])"
}
set outside_kinds {}
foreach fault $outside_faults {
  dict incr outside_kinds [lindex $fault 0]
}
set track_kinds {}
foreach fault $track_faults {
  dict incr track_kinds [lindex $fault 0]
}

# Rule 3 report
add_line "Rule 3: one $reserved_layer_rule track in $reserved_every is reserved for chip routing and carries no block shape"
add_line
add_line "Reading. The reserved tracks are those of the rule set-up (reserved_tracks.tcl),"
add_line "x = [um $offset] + [um $pitch] k um from the die's origin, each as wide as a wire"
add_line "([um [expr {2 * $half}]] um). The set-up is checked against the rule and the block's"
add_line "$reserved_layer track grid. Every $reserved_layer shape of the block counts over the whole"
add_line "block: wires, vias and special wires of every net, power straps included, the"
add_line "block's pins, the cells' own metal and the SRAMs' pins and obstructions. A"
add_line "track that carries any shape breaks the rule, and the fault count is the"
add_line "number of such tracks."
add_line
add_line [format "  %-44s %d, x = %s to %s um" "Reserved tracks across the die" [llength $tracks] [um [lindex $tracks 0]] [um [lindex $tracks end]]]
add_line [format "  %-44s %d" "Block shapes on $reserved_layer checked" [llength $layer_shapes]]
add_line [format "  %-44s %d" "Tracks that carry a block shape" [dict size $used_tracks]]
add_line [format "  %-44s %d" "Tracks that carry an SRAM shape" $sram_tracks]
add_line [format "  %-44s %s" "Shapes on a track, by kind" [kinds $track_kinds]]
add_line [format "  %-44s %s" "Shapes on a track outside the SRAM outlines" [kinds $outside_kinds]]
add_line [format "  %-44s %s" "Shapes on a track inside an SRAM outline" [kinds $inside_count]]
add_line [format "  %-44s %d signal pins (%d names), %d supply pins" "SRAM $reserved_layer pins under a track" $macro_signal_pins [dict size $macro_pin_names] $macro_supply_pins]
add_line [format "  %-44s %s" "Signal pins under a track, by name" [join [lsort -dictionary [dict keys $macro_pin_names]] {, }]]
add_line [format "  %-44s %d" "Shapes outside within [um $spacing] um of a track" $near_count]
foreach fault $setup_faults {
  add_line "  $fault"
}
if {[llength $layer_shapes] == 0} {
  add_line "  The block has no $reserved_layer shape, so the rule could not be judged."
}
if {[llength $outside_faults]} {
  add_line
  add_line "  Shapes on reserved tracks outside the SRAM outlines (kind, net or cell, track x, y range in um):"
  foreach fault [lrange $outside_faults 0 [expr {$example_limit - 1}]] {
    lassign $fault kind name track y0 y1
    add_line "    $kind  $name  x [um $track]  y [um $y0] to [um $y1]"
  }
}
if {[dict size $used_tracks]} {
  add_line
  add_line "  Tracks that carry a block shape, by the SRAM columns they cross (x range in um, tracks):"
  set columns {}
  foreach outline $outlines {
    dict set columns [list [lindex $outline 0] [lindex $outline 2]] 1
  }
  foreach column [lsort -integer -index 0 [dict keys $columns]] {
    lassign $column cx0 cx1
    set count 0
    foreach track [dict keys $used_tracks] {
      if {$track + $half > $cx0 && $track - $half < $cx1} {
        incr count
      }
    }
    add_line "    [um $cx0] to [um $cx1]  $count"
  }
}
add_line
add_line "Free reserved tracks: [llength $free] of [llength $tracks]"
add_line
add_line "These tracks carry no block shape over the whole block height, so the chip"
add_line "can route them from edge to edge. The $free_keepout tracks"
add_line "marked with * cross the south-east keep-out, which the block keeps clear with"
add_line "routing blockages rather than metal ($keepout_shapes $reserved_layer shapes of the block reach into"
add_line "it by at most [um $keepout_depth] um along its edges). A top level that keeps its own"
add_line "wires out of the keep-out must leave the marked tracks out."
foreach keepout $keepouts {
  add_line "Keep-out: [at {*}[lrange $keepout 0 1]] to [at {*}[lrange $keepout 2 3]] um."
}
add_line
for {set i 0} {$i < [llength $free]} {incr i 10} {
  add_line "  [join [lmap x [lrange $free $i [expr {$i + 9}]] {format %8s $x}] { }]"
}

# Report
set failed {}
set summary {}
dict for {rule verdict} $verdicts {
  lassign $verdict result count title
  lappend summary [format "Rule %d  %s  %6d faults  %s" $rule $result $count $title]
  if {$result ne "PASS"} {
    lappend failed $rule
  }
}
set header [list "Layout rule check of [$block getName]" "" \
  "Database: $::env(RULE_CHECK_DB)" "Rule set-up: $::env(RULE_DIR)" "" {*}$summary ""]
set result [expr {[llength $failed] ? "FAIL (rule [join $failed {, }])" : "PASS"}]
set channel [open $::env(RULE_REPORT).partial w]
puts $channel [join [concat $header $report [list "" "Result: $result"]] \n]
close $channel
file rename -force $::env(RULE_REPORT).partial $::env(RULE_REPORT)
puts [join $summary \n]
puts "rule check: $result in [expr {[clock seconds] - $started}] s, report in $::env(RULE_REPORT)"
exit [expr {[llength $failed] ? 1 : 0}]
