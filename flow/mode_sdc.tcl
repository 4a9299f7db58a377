# Constraints of one mode, resolved on the routed block
# The port budgets take their reference register from the clock arrivals,
# so every corner is loaded with its extracted wires, and the register
# nearest the mean arrival at all three is named.
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  read_liberty -corner $corner [format $::env(HANDOFF_CELL_LIB) $corner]
  read_liberty -corner $corner $::env(RULE_DIR)/$::env(MACRO_NAME).lib
}
read_db $::env(HANDOFF_DB)
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set mode_sdc $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(SIGNOFF_MODE).sdc
write_sdc $mode_sdc

# Driving cells without a library
# write_sdc names the first corner's library in each set_driving_cell, which
# stops a timer that has loaded only the typical or fast cells. Without the
# name, the cell is found in whichever library is loaded.
set channel [open $mode_sdc]
set constraints [read $channel]
close $channel
set dropped [regsub -all -line {^(set_driving_cell .*)-library \S+ } $constraints {\1} constraints]
if {$dropped == 0 || [regexp -line {^set_driving_cell .*-library } $constraints]} {
  error "mode sdc: library names in set_driving_cell not removed ($dropped removed)"
}
set channel [open $mode_sdc w]
puts -nonewline $channel $constraints
close $channel
puts "mode sdc: $dropped driving cells without a library"
