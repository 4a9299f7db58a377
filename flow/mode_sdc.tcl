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
write_sdc $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(SIGNOFF_MODE).sdc
