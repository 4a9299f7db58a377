# Route a few nets of a routed block with every other wire held
# Each net outside the list becomes special wiring with its shapes as they
# are, so the router keeps them as fixed metal and never routes them again.
# The drawn SRAM pin access shapes would otherwise read to the router as
# faults on their nets.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(RULE_DIR)/$::env(MACRO_NAME).lef
read_def $::env(HELD_DEF)
source $::env(RULE_DIR)/routing_layers.tcl
set reports $::env(HELD_DIR)
lassign $::env(SIGNAL_LAYERS) lowest_layer highest_layer

# A metal-only revision keeps the upper masks, so its nets are held to a
# lower layer range in both routers.
if {[info exists ::env(HELD_LAYERS)] && $::env(HELD_LAYERS) ne ""} {
  lassign $::env(HELD_LAYERS) lowest_layer highest_layer
  set_routing_layers -signal $lowest_layer-$highest_layer
}

set block [ord::get_db_block]
set channel [open $::env(HELD_NETS)]
set route_names [split [string trim [read $channel]] "\n"]
close $channel
set to_route {}
foreach name $route_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the block"
  }
  dict set to_route $name $net
}

# Wires held as special wiring
set held 0
set held_nets {}
set shapes_held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $to_route [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shape_iterator [odb::dbWireShapeItr]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        set x [expr {[$shape xMin] - [$via_box xMin]}]
        set y [expr {[$shape yMin] - [$via_box yMin]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes_held
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "eco: $held nets held as special wiring ($shapes_held shapes), [dict size $to_route] nets to route"

# Keep-away boxes
# Each line names a layer and a box in database units that the new wires
# should avoid. The global router is given no capacity there, and the
# detailed router follows its guides. Held metal inside a box stays legal,
# which a routing blockage would not allow.
if {[info exists ::env(HELD_KEEP_AWAY)] && $::env(HELD_KEEP_AWAY) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set keep_away 0
  set channel [open $::env(HELD_KEEP_AWAY)]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 0} {
      continue
    }
    if {[llength $line] != 5} {
      error "eco: keep-away line not understood: $line"
    }
    lassign $line layer_name x0 y0 x1 y1
    if {[[ord::get_db_tech] findLayer $layer_name] eq "NULL"} {
      error "eco: keep-away layer $layer_name is not in the technology"
    }
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
    set_global_routing_region_adjustment $box -layer $layer_name -adjustment 1.0
    incr keep_away
  }
  close $channel
  puts "eco: $keep_away keep-away boxes"
}

# Routing
global_route -allow_congestion -verbose
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $lowest_layer -top_routing_layer $highest_layer
set unrouted {}
foreach name $route_names {
  if {[[dict get $to_route $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco: nets left without wiring: $unrouted"
}
set violations [llength [regexp -all -inline {violation type:} [read [open $reports/route_drc.rpt]]]]
puts "eco: $violations router violations after routing"

# Only the routed nets leave this session, so the held wiring is dropped
# before the DEF is written.
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $reports/routed.def
if {$violations > 0} {
  error "eco: the router left $violations violations, see $reports/route_drc.rpt"
}
