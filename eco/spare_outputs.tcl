# Ways out of every spare's output on release 1.2's layout
# Reads the database and writes the spare list with one more column, and
# changes nothing. A fix reroutes the tie net of each group that it uses, so
# the spare tie nets' wires are taken out of the held metal first, in memory
# only.
read_db $::env(SAFE_START_DB)
source eco/place_cells.tcl
set reports $::env(SAFE_DIR)
set block [ord::get_db_block]

foreach net [$block getNets] {
  if {[string match spare_*_tie [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
read_metal {met1 met2}

set list_in [open $::env(SPARE_LIST)]
set header [gets $list_in]
set list_out [open $reports/spare_outputs.csv w]
puts $list_out "$header,output_reachable"
set counts {}
while {[gets $list_in line] >= 0} {
  set name [lindex [split $line ,] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: spare $name of the list is not in the layout"
  }
  set master [$inst getMaster]
  lassign [$inst getOrigin] x y
  set orient [$inst getOrient]
  set reachable {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match *conb_1 [$master getName]]} {
      set reachable tie
      continue
    }
    if {[pin_reachable $mterm $x $y $orient]} {
      lappend reachable [$mterm getName]
    }
  }
  if {$reachable eq ""} {
    set reachable none
  }
  puts $list_out "$line,[join $reachable { }]"
  set kind [expr {$reachable eq "none" ? "blocked" : "reachable"}]
  dict incr counts "[$master getName] $kind"
}
close $list_in
close $list_out
foreach key [lsort [dict keys $counts]] {
  puts "eco: spare outputs [string map {sky130_fd_sc_hd__ {}} $key] [dict get $counts $key]"
}
