# Kit padding
# The nitride poly cut of a tie cell, and that at the left edge of and2_0,
# come closer than npc.2 allows to the same layer in some neighbours (o21ai,
# a32oi, buf_1), so these cells keep free sites beside them. The router's own
# check does not know the rule, and sign-off's deck found 29 such pairs in r38.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
