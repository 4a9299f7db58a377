# Scan twin of a plain flop master, or "" when it has none
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $name -> library cell]} {
    return ""
  }
  set twin [[ord::get_db] findMaster "${library}s${cell}"]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}
