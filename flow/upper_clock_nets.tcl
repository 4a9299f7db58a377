# Clock nets above the leaf buffers
# A routed clock net lies above the leaves where it starts at a clock port
# or drives a buffer, an inverter or a clock gate.
proc upper_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set above [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] eq "INPUT" && ![$master isBlock] \
          && ([[$iterm getMTerm] getName] eq "A" || [string match *dlclkp* [$master getName]])} {
        set above 1
      }
    }
    if {$above} {
      lappend nets $net
    }
  }
  return $nets
}
