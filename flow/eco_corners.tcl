# Sign-off times hold at the typical corner too, where paths between the
# cfg_clk and core_clk trees can end closer than at the slow and fast ones
# (r52: -0.050 ns at tt_025C_1v80). The eco stage repairs at all three.
define_corners slow typical fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(RULE_DIR)/$::env(MACRO_NAME).lib
read_liberty -corner typical $::env(TYPICAL_LIB)
read_liberty -corner typical $::env(RULE_DIR)/$::env(MACRO_NAME).lib
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(RULE_DIR)/$::env(MACRO_NAME).lib
