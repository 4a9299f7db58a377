source flow/scan_twin.tcl
source $::env(RULE_DIR)/reserved_tracks.tcl

# Design
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(RULE_DIR)/$::env(MACRO_NAME).lef
source flow/libraries.tcl
read_verilog $::env(FLOW_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap_down {value grid {phase 0}} { return [expr {$phase + (($value - $phase) / $grid) * $grid}] }
proc snap_up {value grid} { return [expr {(($value + $grid - 1) / $grid) * $grid}] }

# Cell area, scan flops included
set macros {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(MACRO_NAME)} {
    lappend macros $inst
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $macros] != 8} {
  error "floorplan: [llength $macros] macros of $::env(MACRO_NAME), the grid holds 8"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [$macro_master getWidth]
set macro_height [$macro_master getHeight]

# Outline
set macro_area [expr {8.0 * $macro_width * $macro_height / $dbu / $dbu}]
set keepout_share [expr {$::env(KEEPOUT_WIDTH_SHARE) * $::env(KEEPOUT_HEIGHT_SHARE)}]
set core_area [expr {($cell_area / ($::env(CORE_UTILIZATION) / 100.0) + $macro_area) / (1.0 - $keepout_share)}]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set reserved_step [um $reserved_pitch]
set core_width [snap_up [um [expr {sqrt($core_area * $::env(ASPECT_RATIO))}]] $reserved_step]
set core_height [snap_up [um [expr {$core_area / ($core_width / double($dbu))}]] $row_height]
lassign $::env(CORE_MARGIN) margin_x margin_y
set margin_x [um $margin_x]
set margin_y [um $margin_y]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: cell area %.0f um2, core %.2f x %.2f um (%.3f:1), die %.2f x %.2f um" \
  $cell_area [expr {$core_width / double($dbu)}] [expr {$core_height / double($dbu)}] \
  [expr {double($core_width) / $core_height}] \
  [expr {($core_width + 2 * $margin_x) / double($dbu)}] [expr {($core_height + 2 * $margin_y) / double($dbu)}]]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {($core_x1 + $margin_x) / double($dbu)}] [expr {($core_y1 + $margin_y) / double($dbu)}]] \
  -core_area [list [expr {$core_x0 / double($dbu)}] [expr {$core_y0 / double($dbu)}] \
    [expr {$core_x1 / double($dbu)}] [expr {$core_y1 / double($dbu)}]]
make_tracks

# Macro x phase
# The column origins keep the one phase against the reserved tracks, among
# the site steps, that leaves the fewest signal pins of the macro under a
# reserved track. A pin under one cannot be left on met4.
set reserved_half [expr {[um $reserved_width] / 2}]
set reserved_first [um $reserved_offset]
set best_phase 0
set best_count -1
for {set phase 0} {$phase < $reserved_step} {incr phase $site_width} {
  set count 0
  foreach mterm [$macro_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $reserved_layer} {
          continue
        }
        set left [expr {[$box xMin] + $phase}]
        set right [expr {[$box xMax] + $phase}]
        set track [snap_down [expr {$left - $reserved_half}] $reserved_step $reserved_first]
        for {} {$track - $reserved_half < $right} {incr track $reserved_step} {
          if {$track + $reserved_half > $left} {
            incr count
            break
          }
        }
      }
    }
  }
  if {$best_count < 0 || $count < $best_count} {
    set best_count $count
    set best_phase $phase
  }
}
puts "floorplan: macro x phase [expr {$best_phase / double($dbu)}] um, $best_count pins under reserved tracks"

# Macro columns, from the east
set x [snap_down [expr {$core_x1 - [um $::env(EAST_MARGIN)] - $macro_width}] $reserved_step $best_phase]
set column_x [list $x]
foreach gap [lreverse $::env(MACRO_GAPS)] {
  set x [snap_down [expr {$x - [um $gap] - $macro_width}] $reserved_step $best_phase]
  set column_x [linsert $column_x 0 $x]
}

# Macro rows, from the north
# Each top edge sits 0.8 um above a multiple of 6.9 um, where the upper pins
# of these macros are known to route; other steps have overflowed there.
set top_grid [um $::env(MACRO_TOP_GRID)]
set top_offset [um $::env(MACRO_TOP_OFFSET)]
set row_y {}
set top [snap_down [expr {$core_y1 - [um $::env(NORTH_STRIP)]}] $top_grid $top_offset]
foreach strip [concat $::env(ROW_STRIPS) 0] {
  lappend row_y [expr {$top - $macro_height}]
  set top [snap_down [expr {$top - $macro_height - [um $strip]}] $top_grid $top_offset]
}
if {[lindex $column_x 0] - $core_x0 < [um 20] || [lindex $row_y 2] - $core_y0 < [um 20]} {
  error "floorplan: the macro grid leaves no west column or south strip"
}

# Banks
# The two macros of a bank share their address nets: pair them by that.
proc address_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match "addr*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}
set unpaired [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set banks {}
while {[llength $unpaired] > 0} {
  set first [lindex $unpaired 0]
  set unpaired [lrange $unpaired 1 end]
  set first_nets [address_nets $first]
  set partner_index 0
  set most_shared -1
  for {set i 0} {$i < [llength $unpaired]} {incr i} {
    set shared 0
    foreach net [address_nets [lindex $unpaired $i]] {
      if {$net in $first_nets} {
        incr shared
      }
    }
    if {$shared > $most_shared} {
      set most_shared $shared
      set partner_index $i
    }
  }
  lappend banks [list $first [lindex $unpaired $partner_index]]
  set unpaired [lreplace $unpaired $partner_index $partner_index]
  if {$most_shared == 0} {
    puts "floorplan: [$first getName] shares no address net, paired by name"
  }
}

# Macro placement
# With every row R0, each strip between two rows faces the port 0 edge of the
# row above and the port 1 edge of the row below, so the two strips carry
# about the same number of pins.
set slots {
  {0 0} {0 1}
  {1 0} {1 1}
  {2 0} {2 1}
  {0 2} {1 2}
}
set orientations $::env(ROW_ORIENTATIONS)
set slot 0
foreach bank $banks {
  foreach inst $bank {
    lassign [lindex $slots $slot] row column
    set x [lindex $column_x $column]
    set y [lindex $row_y $row]
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -orientation [lindex $orientations $row] -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.2f, %.2f) %s" [$inst getName] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [lindex $orientations $row]]
    incr slot
  }
}

# Channels
# The gaps beside the macros and a band along the middle of each strip are
# kept for routing. Left to itself, the placer fills them with logic, and
# global routing then overflows along the strips and at the gaps' mouths.
# Soft blockages keep the logic out while the taps stay.
proc soft_blockage {x0 y0 x1 y1} {
  if {$x1 > $x0 && $y1 > $y0} {
    create_blockage -soft -region [list [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] \
      [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}]]
  }
}
foreach y $row_y row {1 2 3} right [list $core_x1 $core_x1 [lindex $column_x 1]] {
  foreach column {0 1 2} channel {gap1 gap2 east} {
    set x0 [expr {[lindex $column_x $column] + $macro_width}]
    set x1 [expr {$column < 2 ? [lindex $column_x [expr {$column + 1}]] : $core_x1}]
    if {$x1 <= $right && "$channel:$row" ni $::env(OPEN_CHANNELS)} {
      soft_blockage $x0 $y $x1 [expr {$y + $macro_height}]
    }
  }
}
lassign $::env(ROUTING_BANDS) north_band band_a band_b
soft_blockage [lindex $column_x 0] [expr {$core_y1 - [um $north_band]}] $core_x1 $core_y1
foreach upper {0 1} band [list $band_a $band_b] right [list $core_x1 [expr {[lindex $column_x 1] + $macro_width}]] {
  set middle [expr {([lindex $row_y $upper] + [lindex $row_y [expr {$upper + 1}]] + $macro_height) / 2}]
  soft_blockage [lindex $column_x 0] [expr {$middle - [um $band] / 2}] $right [expr {$middle + [um $band] / 2}]
}

# Keep-out
set keepout_x0 [snap_down [expr {$core_x1 - round($core_width * $::env(KEEPOUT_WIDTH_SHARE))}] $site_width $core_x0]
set keepout_y1 [snap_up [expr {round($core_height * $::env(KEEPOUT_HEIGHT_SHARE))}] $row_height]
set keepout_y1 [expr {$core_y0 + $keepout_y1}]
odb::dbBlockage_create $block $keepout_x0 $core_y0 $core_x1 $keepout_y1

# The routing blockages reach out to the die's edges, or the router takes
# wires round the corner between core and die. They stop a micron short of
# the rows beside the keep-out: flush with them, they cut the supply rail on
# the row boundary and leave the cells of the next row unpowered.
set rail_clearance [um 1]
set die [$block getDieArea]
foreach layer {met1 met2 met3 met4} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] [expr {$keepout_x0 + $rail_clearance}] \
    [$die yMin] [$die xMax] [expr {$keepout_y1 - $rail_clearance}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y1 || [$box xMax] <= $keepout_x0} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($keepout_x0 - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
}
puts [format "floorplan: keep-out (%.2f, %.2f) to (%.2f, %.2f)" [expr {$keepout_x0 / double($dbu)}] \
  [expr {$core_y0 / double($dbu)}] [expr {$core_x1 / double($dbu)}] [expr {$keepout_y1 / double($dbu)}]]

# Reserved tracks
# A blockage that meets a macro edge within met4 spacing of a pin on that
# edge, without covering the pin, stops that spacing short of the outline.
# Flush with the outline, its corner lies closer to the pin's corner than the
# spacing rule allows, which the router reports as soon as the pin is wired.
# A wire cannot enter the remaining gap, which is no wider than the spacing.
set reserved_tech_layer [[$block getTech] findLayer $reserved_layer]
set clearance [um $::env(RESERVED_MACRO_CLEARANCE)]
proc pin_beside_track {inst track edge} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {($edge eq "south" && [$pin yMin] != [$box yMin]) || ($edge eq "north" && [$pin yMax] != [$box yMax])} {
      continue
    }
    set gap [expr {max([$pin xMin] - ($track + $::reserved_half), ($track - $::reserved_half) - [$pin xMax])}]
    if {$gap > 0 && $gap < $::clearance} {
      return 1
    }
  }
  return 0
}
set blockages 0
set shortened 0
for {set track $reserved_first} {$track < [$die xMax]} {incr track $reserved_step} {
  set open {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < $track && [$box xMax] > $track} {
      set below [expr {[pin_beside_track $inst $track south] ? $clearance : 0}]
      set above [expr {[pin_beside_track $inst $track north] ? $clearance : 0}]
      incr shortened [expr {($below > 0) + ($above > 0)}]
      lappend open [list [expr {[$box yMin] - $below}] [expr {[$box yMax] + $above}]]
    }
  }
  set y [$die yMin]
  foreach span [lsort -integer -index 0 $open] {
    if {[lindex $span 0] > $y} {
      odb::dbObstruction_create $block $reserved_tech_layer [expr {$track - $reserved_half}] $y \
        [expr {$track + $reserved_half}] [lindex $span 0]
      incr blockages
    }
    set y [lindex $span 1]
  }
  if {$y < [$die yMax]} {
    odb::dbObstruction_create $block $reserved_tech_layer [expr {$track - $reserved_half}] $y \
      [expr {$track + $reserved_half}] [$die yMax]
    incr blockages
  }
}
puts "floorplan: $shortened blockage ends held $::env(RESERVED_MACRO_CLEARANCE) um off a macro edge beside a pin"
puts "floorplan: $blockages blockages on reserved $reserved_layer tracks"

# Pins
# The core clock enters at the middle of the north edge, the root that the
# clock tree is planned from.
set west_column_x1 [expr {([lindex $column_x 0] - [um $::env(MACRO_HALO)]) / double($dbu)}]
set map_y0 [expr {($keepout_y1 + [um 10]) / double($dbu)}]
set map_y1 [expr {([lindex $row_y 1] - [um $::env(MACRO_HALO)]) / double($dbu)}]
set_io_pin_constraint -pin_names [get_ports pt_*] -region left:*
set_io_pin_constraint -pin_names [get_ports map_*] -region right:$map_y0-$map_y1
set_io_pin_constraint -pin_names [get_ports {axi_* core_rst_n cfg_clk cfg_rst_n}] -region top:0-$west_column_x1
set die_middle [expr {[$die xMax] / 2.0 / $dbu}]
set_io_pin_constraint -pin_names [get_ports core_clk] -region top:[expr {$die_middle - 5}]-[expr {$die_middle + 5}]
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region bottom:0-$die_middle
lassign $::env(PIN_LAYERS) horizontal_layer vertical_layer
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -corner_avoidance 20

# Taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Power grid
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The met4 straps sit halfway between reserved tracks, at a whole number of
# reserved steps, so that no strap or via covers one.
set strap4_pitch [expr {$::env(STRAP4_EVERY) * $reserved_pitch}]
set strap4_offset [expr {$strap_offset - $core_x0 / double($dbu)}]
while {$strap4_offset < 0} {
  set strap4_offset [expr {$strap4_offset + $reserved_pitch}]
}
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRAP4_WIDTH) -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $::env(STRAP5_WIDTH) -pitch $::env(STRAP5_PITCH) \
  -offset [expr {$::env(STRAP5_PITCH) / 2.0}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
define_pdn_grid -name macros -macro -cells $::env(MACRO_NAME) -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}
pdngen

# Checkpoint
file mkdir $::env(FLOW_BUILD)/floorplan
write_db $::env(FLOW_BUILD)/floorplan/$::env(DESIGN_NAME).odb
write_def $::env(FLOW_BUILD)/floorplan/$::env(DESIGN_NAME).def
