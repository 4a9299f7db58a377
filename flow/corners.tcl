define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(RULE_DIR)/$::env(MACRO_NAME).lib
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(RULE_DIR)/$::env(MACRO_NAME).lib
