source flow/scan_twin.tcl

read_db $::env(FLOW_BUILD)/floorplan/$::env(DESIGN_NAME).odb

# Scan flops
# Each plain flop becomes its scan twin under the same name and on the same
# nets. The database cannot swap masters whose pins differ, so the flop is
# made anew. The scan data and enable pins stay open until the chains are
# stitched after placement.
set block [ord::get_db_block]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    set iterm [$scan_flop findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan swap: [$twin getName] has no pin $pin for $name"
    }
    $iterm connect $net
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept left as they were"
global_connect

# Checkpoint
file mkdir $::env(FLOW_BUILD)/scan_swap
write_db $::env(FLOW_BUILD)/scan_swap/$::env(DESIGN_NAME).odb
write_def $::env(FLOW_BUILD)/scan_swap/$::env(DESIGN_NAME).def
