# Margin for the cfg_clk alignment window
# The chip may bring the cfg_clk edge up to WINDOW_MARGIN early or late
# against core_clk at the pins, so setup and hold repair between the two
# clocks aim at that much more uncertainty than the constraints give.
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
  set_clock_uncertainty -setup [expr {$::env(WINDOW_SETUP_UNCERTAINTY) + $::env(WINDOW_MARGIN)}] \
    -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {$::env(WINDOW_HOLD_UNCERTAINTY) + $::env(WINDOW_MARGIN)}] \
    -from [get_clocks $from] -to [get_clocks $to]
}
