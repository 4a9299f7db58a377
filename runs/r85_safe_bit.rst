Safe bit in metal on release 1.2 (r85 to r87)
=============================================

Release 1.3 makes bit 25 of the map words from four spare gates, by metal
and vias alone (plan, Release 1.3). r85 is the stage's development on r81's
release 1.2 in a scratch folder, r86 ``make safe_signoff`` in the working
tree, and r87 ``make signoff`` with ``--release`` from a clean checkout, the
run of record.

Before the change
-----------------

The netlist of release 1.2 holds bit 25's flop
(``evaluate.buffer.map_data[25]$_DFFE_PP_``, an sedfxtp_1) with its data pin
on the tie ``_2636_`` and its data enable with the other constant bits. Bits
18, 19, 22 and 23 sit on ties too. The data nets of bits 16, 17, 20 and 21
are driven by an o2bb2a_1, an a22o_1, a nor2_1 and an a22o_1, each with one
flop pin and 2.6 to 3.1 fF in all.

Reading release 1.2's layout only, the spare outputs that can be reached
past the held met1 and met2 are:

========= ========= =======
Cell      Reachable Blocked
========= ========= =======
a21oi_2   125       11
buf_4     142       11
inv_2     276       32
mux2_2    124       13
nand2_2   270       20
nor2_2    242       26
o21ai_2   129       6
sdfxtp_2  170       1
xor2_1    115       21
========= ========= =======

Group 087, east of the map buffer's column (its cells at x 2,622 to 2,634 um,
y 680 to 699 um), has all four outputs reachable and the least added wire
by Manhattan distance (252 um); groups 084 and 091 come next at 635 and 638
um. With its inputs on wires estimated from placement, the drivers reach
0.220, 0.317, 0.338 and 0.284 ns at ss, within the aim of 0.45 ns.

Routing with the crossing kept away
-----------------------------------

The crossing's last segments run along y 631 to 679 um into the map
buffer's column and end on the tag flops, among the level flops. The stage
marks every crossing wire on met1 to met3, grown by 10 um, except within 30
um of a pin of a routed net (4,122 boxes). The first try made them routing
blockages, and the router then counted every held wire and pin inside them
as a fault (855,774 shorts and 23,072 spacing faults). The boxes now take
all the global router's capacity instead (``set_global_routing_region_adjustment``
at 1.0), and held metal inside them is legal. The ten nets then routed with
0 violations, global wire length 558 um, all on met1 to met3.

========================== ========= ========= ========= =========
Net                        Load fF   Slew ss   Before    Aim
========================== ========= ========= ========= =========
data net of bit 16         11.5      0.207     0.109     0.45
data net of bit 17         16.8      0.282     0.081     0.45
data net of bit 20         10.6      0.356     0.143     0.45
data net of bit 21         15.7      0.266     0.080     0.45
``safe_rock_zero``         5.6       0.151     ..        0.45
``safe_slope_zero``        6.7       0.171     ..        0.45
``safe_unsafe``            5.5       0.079     ..        0.45
``safe_bit``               17.8      0.137     ..        0.45
========================== ========= ========= ========= =========

The stage's own timing on extracted wires (typical rules) gives the safe
path +1.325 ns of setup at ss and +0.545 ns of hold at ff.

Masks
-----

Shape by shape, li1 differs as well as the metal and via layers, since a
new mcon lands on a cell's li1 pin through the via's own li1 pad. Merged
and flattened, the li1 mask is the same (0 um2 of difference), so
``scripts/gds_layers.py`` reports both columns. The masks that change are
mcon, via, via2, met1, met2 and met3.

The frame tag crossing
----------------------

On release 1.2 (r81's sign-off extraction), 21 of the crossing's 64 pins
are above 0.45 ns at ss, on 11 segments, and the worst is
``frame_tag_repeater_3_5/A`` at 0.4990 ns. ``scripts/crossing_spares.py``
finds a free spare buf_4 that could split 9 of the 11 segments. The four
segments of the crossing's fourth stage (``frame_tag_*_4``) compete for the
two buf_4 of groups 149 and 047, so ``frame_tag_2_4`` and ``frame_tag_3_4``
have none, and the crossing is left as it is.
