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

Sign-off of release 1.3 in the working tree (r86)
-------------------------------------------------

r86 rebuilt release 1.2 at commit 0159289 with the shared routing code
(byte for byte r81's DEF) and ran ``make safe_signoff
SIGNOFF_FLAGS=--record``. The stage chose group 087 in its first try and
wrote the same final DEF as r85. The sign-off gave SIGNOFF PASS with 32
checks (record written, not compared):

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       12 of 12 items passed
   SIGNOFF PASS silkmoth_hpm-safe: 32 passed; not applicable: levels, record

The frozen items ports, base_layers, placement, clock_tree, pins, pin_order,
outline and the layers met4, met5, via3 and via4 show 0 changes. The goals
read cells added, removed, moved and resized 0 and nets routed again 10 (at
most 11). Equivalence proved all 15,272 registers' next states against
release 1.3's synthesis (74,126 cells), with ``scan_en`` low. Setup +0.498
ns (ss), hold +0.060 ns (ff) and power 145.2 mW are release 1.2's.

Of the 15 own-check steps after the sign-off step, 14 passed.
``safe_masks_fails`` failed: its bad
copy's rectangle at (20, 20) um lies partly on li1 that is already drawn, so
the mask area was 0.544 um2 and not the 1.000 that the target asked for. The
target now asks for li1 as the only layer and mask that differ with some
area, and passed on r86's build. The other steps gave the scan flush of 8
chains and 15,272 flops, the four-state run, skew 0.648, 0.325 and 0.191 ns
with SRAM read hold 0.965 ns (ss) and 0.934 ns (ff) and the window 0.810 ns
early and 0.647 ns late (ff), the three rules at 0 faults, the final
floorplan and abstract checks, the same LEF pins as release 1.2, the reach
without the four spares in use at 141.1 um (the same as r81), and the masks
that change: mcon, via, via2, met1, met2 and met3.

The crossing on release 1.3 keeps release 1.2's figures except on its last
segments, which end among the new wires and gain 0.1 to 0.5 ps (for
example ``evaluate.buffer.map_data[28]$_DFFE_PP_/D`` 0.1900 to 0.1905 ns).
The worst pin stays ``frame_tag_repeater_3_5/A`` at 0.4990 ns. The sign-off's
electrical item names only its worst pins, two SRAM address pins
(0.4356 ns); a session on the sign-off's own layout, SPEF and effective
constraints gives the crossing pins above, the same with either layout
tool.

Release run (r87)
-----------------

r87 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 3685965 beside the locked limits, into an empty build folder, at 8
threads: 172 minutes. It rebuilt all four releases with the same final DEFs
as r73, r75, r81 and r86, and every sign-off ran under the release bars
with the lock and the record compared:

.. code-block:: text

   SIGNOFF PASS silkmoth_hpm: 31 passed; not applicable: frozen, levels, faults
   base_signoff: 14 steps passed
   SIGNOFF PASS silkmoth_hpm-frame_tag: 33 passed; not applicable: levels
   eco_signoff: 10 steps passed
   SIGNOFF PASS silkmoth_hpm-spare: 33 passed; not applicable: levels
   spare_signoff: 12 steps passed
   SIGNOFF PASS silkmoth_hpm-safe: 33 passed; not applicable: levels
   safe_signoff: 16 steps passed
   signoff: 4 releases signed off

Release 1.3's figures are r86's: frozen 0 changes on every kept item and
layer, nets routed again 10, setup +0.498 ns, hold +0.060 ns, power 145.2
mW, skew 0.648, 0.325 and 0.191 ns, window 0.810 ns early and 0.647 ns late
(ff), reach 141.1 um without the spares in use, masks that change mcon,
via, via2, met1, met2 and met3, and the split test as in r85 (9 of 11).

Crossing slews at ss, every pin, from ``make safe_crossing_slews`` of r87
(release 1.2's and release 1.3's sign-off runs):

============================================ =============== =========== ===========
Pin                                          Net             Release 1.2 Release 1.3
============================================ =============== =========== ===========
``frame_tag_repeater_3_5/A``                 frame_tag_3_4        0.4990      0.4990
``frame_tag_repeater_2_6/A``                 frame_tag_2_5        0.4962      0.4962
``frame_tag_repeater_3_6/A``                 frame_tag_3_5        0.4952      0.4952
``frame_tag_repeater_3_4/X``                 frame_tag_3_4        0.4940      0.4940
``frame_tag_repeater_3_5/X``                 frame_tag_3_5        0.4914      0.4914
``frame_tag_repeater_2_5/X``                 frame_tag_2_5        0.4904      0.4904
``frame_tag_repeater_1_6/A``                 frame_tag_1_5        0.4826      0.4826
``frame_tag_repeater_1_7/A``                 frame_tag_1_6        0.4818      0.4818
``frame_tag_repeater_1_6/X``                 frame_tag_1_6        0.4801      0.4801
``frame_tag_repeater_1_5/X``                 frame_tag_1_5        0.4798      0.4798
``frame_tag_repeater_0_5/A``                 frame_tag_0_4        0.4677      0.4677
``frame_tag_repeater_0_4/X``                 frame_tag_0_4        0.4622      0.4622
``frame_tag_repeater_1_5/A``                 frame_tag_1_4        0.4611      0.4611
``frame_tag_repeater_2_5/A``                 frame_tag_2_4        0.4590      0.4590
``frame_tag_repeater_2_4/A``                 frame_tag_2_3        0.4588      0.4588
``frame_tag_repeater_1_4/X``                 frame_tag_1_4        0.4557      0.4557
``frame_tag_repeater_0_3/A``                 frame_tag_0_2        0.4546      0.4546
``frame_tag_repeater_1_4/A``                 frame_tag_1_3        0.4540      0.4540
``frame_tag_repeater_2_4/X``                 frame_tag_2_4        0.4536      0.4536
``frame_tag_repeater_2_3/X``                 frame_tag_2_3        0.4519      0.4519
``frame_tag_repeater_0_2/X``                 frame_tag_0_2        0.4513      0.4513
``frame_tag_repeater_1_3/X``                 frame_tag_1_3        0.4494      0.4494
``frame_tag_repeater_3_7/A``                 frame_tag_3_6        0.4487      0.4487
``frame_tag_repeater_0_6/A``                 frame_tag_0_5        0.4481      0.4481
``frame_tag_repeater_0_7/A``                 frame_tag_0_6        0.4467      0.4467
``frame_tag_repeater_3_6/X``                 frame_tag_3_6        0.4467      0.4467
``frame_tag_repeater_1_3/A``                 frame_tag_1_2        0.4459      0.4459
``frame_tag_repeater_2_3/A``                 frame_tag_2_2        0.4447      0.4447
``frame_tag_repeater_3_3/A``                 frame_tag_3_2        0.4440      0.4440
``frame_tag_repeater_0_6/X``                 frame_tag_0_6        0.4436      0.4436
``frame_tag_repeater_0_5/X``                 frame_tag_0_5        0.4428      0.4428
``frame_tag_repeater_1_2/X``                 frame_tag_1_2        0.4427      0.4427
``frame_tag_repeater_2_2/X``                 frame_tag_2_2        0.4399      0.4399
``frame_tag_repeater_3_2/X``                 frame_tag_3_2        0.4397      0.4397
``frame_tag_repeater_2_7/A``                 frame_tag_2_6        0.4378      0.4378
``frame_tag_repeater_2_6/X``                 frame_tag_2_6        0.4348      0.4348
``frame_tag_repeater_3_1/A``                 frame_tag_3_0        0.4333      0.4333
``frame_tag_repeater_0_4/A``                 frame_tag_0_3        0.4323      0.4323
``frame_tag_repeater_3_0/X``                 frame_tag_3_0        0.4317      0.4317
``frame_tag_repeater_0_3/X``                 frame_tag_0_3        0.4286      0.4286
``frame_tag_repeater_3_4/A``                 frame_tag_3_3        0.4271      0.4271
``frame_tag_repeater_3_3/X``                 frame_tag_3_3        0.4238      0.4238
``frame_tag_repeater_0_2/A``                 frame_tag_0_1        0.4236      0.4236
``frame_tag_repeater_0_1/X``                 frame_tag_0_1        0.4216      0.4216
``frame_tag_repeater_2_1/A``                 frame_tag_2_0        0.4208      0.4208
``frame_tag_repeater_2_0/X``                 frame_tag_2_0        0.4158      0.4158
``frame_tag_repeater_2_2/A``                 frame_tag_2_1        0.4114      0.4114
``frame_tag_repeater_2_1/X``                 frame_tag_2_1        0.4078      0.4078
``frame_tag_repeater_1_1/A``                 frame_tag_1_0        0.4075      0.4075
``frame_tag_repeater_1_0/X``                 frame_tag_1_0        0.4045      0.4045
``frame_tag_repeater_3_2/A``                 frame_tag_3_1        0.3870      0.3870
``frame_tag_repeater_3_1/X``                 frame_tag_3_1        0.3847      0.3847
``frame_tag_repeater_1_2/A``                 frame_tag_1_1        0.3756      0.3756
``frame_tag_repeater_1_1/X``                 frame_tag_1_1        0.3720      0.3720
``frame_tag_repeater_0_1/A``                 frame_tag_0_0        0.3545      0.3545
``frame_tag_repeater_0_0/X``                 frame_tag_0_0        0.3505      0.3505
``evaluate.buffer.map_data[30]$_DFFE_PP_/D`` frame_tag_2_7        0.2023      0.2024
``frame_tag_repeater_2_7/X``                 frame_tag_2_7        0.2022      0.2024
``evaluate.buffer.map_data[31]$_DFFE_PP_/D`` frame_tag_3_7        0.1949      0.1950
``frame_tag_repeater_3_7/X``                 frame_tag_3_7        0.1948      0.1950
``evaluate.buffer.map_data[28]$_DFFE_PP_/D`` frame_tag_0_7        0.1900      0.1905
``frame_tag_repeater_0_7/X``                 frame_tag_0_7        0.1899      0.1904
``evaluate.buffer.map_data[29]$_DFFE_PP_/D`` frame_tag_1_7        0.1773      0.1774
``frame_tag_repeater_1_7/X``                 frame_tag_1_7        0.1772      0.1773
============================================ =============== =========== ===========
