read_liberty $::env(SLOW_LIB)
read_liberty $::env(RULE_DIR)/$::env(MACRO_NAME).lib
