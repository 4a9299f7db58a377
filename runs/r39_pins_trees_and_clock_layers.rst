SRAM pins, clock trees and clock layers (r39 to r44)
====================================================

The whole sign-off of r38 left four layout faults: the met3 access of the
SRAM pins beside reserved tracks (an LVS fault and 87 met3 DRC markers),
29 npc.2 markers, six antenna faults on SRAM address pins and 19 clock-tree
slews over 0.5 ns. The layout rule check, first run on r38 in this series,
added a fifth: 172 pieces of met1 and met2 routing on clock nets above the
leaf buffers. The runs below took them one at a time. From r39 on the whole
flow, synthesis to GDS, takes about 10 minutes at 8 threads when the route
closes quickly.

Fixes that held
---------------

SRAM pin access
  The run-time LEF keeps the 0.7 um met3 access shape under each pin beside
  a reserved track, as a target for the router. After routing, the flow now
  draws each shape that the router touched as met3 of the net, with a via
  to the pin's met4 shape where the router did not reach met4. In r38 only
  short stubs were drawn, which left the m3.2 notches and m3.6 islands.
  Sign-off reads a copy of the macro LEF with the kit's pin shapes, so the
  macro comparison of LVS sees the macro as its layout is. In r40, 182 pins
  were reached on met3 and drawn, and 181 got a via.

npc.2
  All 29 markers of r38 lie at the left edge of an and2_0 cell beside an
  o21ai, a32oi or buf_1 cell, not at tie cells. and2_0 now keeps one free
  site on its left in every legalization, as conb_1 does on both sides.

Antennas into the SRAMs
  The six faulty nets ran 150 to 460 um of met4 onto address pins, whose
  gate area is that of a small cell input. The router's own check counts a
  diode's area with the gate and passed them (ratio 476 against sign-off's
  3,924 on the same net). Every SRAM input whose driver stands over 25 um
  away now gets a buffer 3 um outside the pin (294 to 343 buffers a run),
  and the net between them is left as it is.

Clock tree slew
  In r38 one inverter of the gated evaluate tree drove two others, 40 and
  460 um away, and both of their inputs were over the limit once extracted.
  The tree builder now runs no wire over 400 um between two cells.

Runs
----

r39: tree wires of at most 200 um
  The core_clk tree grew from 19 to 32 levels, with an estimated latency of
  5.3 ns against 4.1 ns, and the hold repair could no longer make up the
  difference between the cfg_clk and core_clk trees (-3.44 ns left). The
  run was stopped in detailed routing. At 2,000 um the tree kept 19 levels
  and at 400 um 20 levels (4.2 ns), and both repaired hold.

r40: 400 um, pin drivers, drawn access shapes
  The route closed with no router fault and no antenna fault, with +0.90 ns
  of setup and +0.14 ns of hold estimated on extracted wires. The router's
  check after drawing the access shapes counted 1,504 ties and 12 overlaps,
  one for each drawn shape over the met3 pin shape below it, so the check
  now runs before the shapes are drawn. The rule check found 246 routing
  pieces on met1 and met2 on 214 tree nets above the leaves.

r41: gap 1 widened to 72 um
  At global route of the placed block, gap 1 then carried 54% and 47% of
  its tracks at rows 2 and 3 (97% and 81% at 50 um), and the die over
  capacity fell from 9% to 8%. After the clock trees, 13% of the die was
  over capacity, setup on global routes was -2.58 ns, and the first detailed
  pass left 58,399 violations, so the run was stopped. r41 also had a new
  netlist (the ``map_last`` reset, 73,446 cells against 74,333), whose core
  is one row lower, and r43 and r44 show that the netlist alone moves these
  figures as much. Gap 1 went back to 50 um.

r42: wide met1/met2 rule on tree nets from the clock tree stage on
  Global routing then overflowed 14% of the die with 5,493 short gcell
  edges, and detailed routing diverged (85,318 then 123,796 violations). On
  a copy of r40, the same rule applied after the main route to the 628 nets
  above the leaves, which were then routed again, cut the pieces to 62 and
  the route closed. Routing those nets again with met3 as the lowest layer
  for all nets diverged instead (2,424 to 202,348 violations), and routing
  them first within guides of their own left 168 pieces.

r43 and r44: the new netlist
  With the rule after the main route, r43 still overflowed 14% of the die
  at the route stage's global route. The macros of the new netlist's
  floorplan had moved one 6.9 um step south, since the core is one row
  lower, which narrows the band under the bottom row. r44 holds them where
  they were by a north strip of 39.5 um in place of 40 um, and still
  overflowed 13 to 14%, with -1.21 ns of setup on global routes, against 9
  to 10% and +0.49 ns in r40 on the old netlist.

r44 went on to the GDS. Its route ended with 22 router shorts near the
corners of gap 2 and strip A (x = 1,857 to 1,920 um, y = 1,099 and
1,191 um), and setup on extracted wires read -2.10 ns (TNS -3.04 ns) with
+0.14 ns of hold. The rule check then found 75 pieces on met1 and met2
on 72 tree nets, the longest 15.5 um, and no fault of rules 2 and 3.

====================================== ========== ========== ==========
Figure                                 r38        r40        r44
====================================== ========== ========== ==========
Netlist cells                          74,333     74,333     73,446
Die over capacity, route stage         11%        9 to 10%   13 to 14%
Setup on global routes, route stage    ..         +0.49 ns   -1.21 ns
Setup on extracted wires, at the end   ..         +0.90 ns   -2.10 ns
Router violations at the end           0          0          22
SRAM pins drawn on met3, with a via    175 stubs  182, 181   181, 180
Tree pieces on met1/met2 (rule 1)      172        246        75
====================================== ========== ========== ==========
