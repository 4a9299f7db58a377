Silkmoth-HPM floorplan
======================

The block is a rectangle of about 2.6 by 1.7 mm. Its eight SRAMs stand in a
grid of three columns and three rows pushed into the north-east corner, with
the south-east slot of the grid left to logic and a keep-out in the die's
south-east corner. The west column, the band south of the macros and the
south-east slot hold most of the logic. Between the macro rows run two
horizontal strips that hold each bank's port logic next to the macro pins,
and between the columns run two vertical gaps that carry the buses that
cross a macro row.

.. figure:: floorplan_layout.png

   Cell density in 20 um squares at the global route of the placement of
   run r73 (dark red are the macros, blue the gaps and the routing bands,
   hatched the keep-out). ``make picture`` writes it.

Everything below is derived by the floorplan script from the synthesized
netlist and the flow's settings, so the outline follows the netlist when it
changes. The numbers are those of the frozen netlist ``n5`` (73,446 cells,
15,272 registers) in run ``r73`` of Layout runs, whose placement is that of
``r65``.

Outline
-------

The core is sized so that the standard cells fill 45% of the area that is
left once the macros and the keep-out are taken out. Every flop is counted at
the area of its scan twin, since the flow swaps the flops before placement.

The Silkmoth-HPM implementation plan (RTL freeze) gives the sum for the
frozen netlist. Its 862,338 um2 of cells need 1,916,307 um2 of open area,
and with the macros and the keep-out that makes a core of 2,626.60 x
1,637.44 um (602 rows, 1.604:1) and a die of 2,645.00 x 1,659.20 um, with
9.20 um margins west and east and 10.88 um south and north.

The core width is a whole number of reserved-track steps (4.6 um), and the
margins keep the core's lower left corner on both the site grid and the row
grid. With a margin that is not a whole number of rows, the floorplan tool
moves the first row up and the core shrinks by a fraction of a row.

The first estimate of about 36,000 cells gave a core of about 2.29 by
1.43 mm by the same rule. The implementation plan's Size section corrects
the size to about 74,000 logic cells, and the outline has grown with it.

Macro grid
----------

The macros are found by their master, ``sky130_sram_2kbyte_1rw1r_32x512_8``.
They keep their orientation (R0), so that their met4 supply stripes run
north to south under the met5 straps. Port 0 (72 pins on met4 along the
south edge and ten on met3 on the west edge) and port 1 (35 pins on met4
along the north edge and six on met3 on the east edge) lie on opposite edges.
With every row R0, each strip between two rows gets the port 0 edge of the
row above and the port 1 edge of the row below.

The two macros of a bank share their address nets, and the floorplan pairs
them by that. Banks 0, 1 and 2 stand side by side in the two west columns of
rows 1 to 3. With the south-east slot free, rows 1 and 2 each have one slot
left in the east column, so bank 3 stands there with one macro above the
other.

===================================== ========= ========= ======
Macro                                 x (um)    y (um)    Orient
===================================== ========= ========= ======
``bank[0].memory.height_memory``      443.44    1,191.96  R0
``bank[0].memory.weight_memory``      1,179.44  1,191.96  R0
``bank[1].memory.height_memory``      443.44    681.36    R0
``bank[1].memory.weight_memory``      1,179.44  681.36    R0
``bank[2].memory.height_memory``      443.44    170.76    R0
``bank[2].memory.weight_memory``      1,179.44  170.76    R0
``bank[3].memory.height_memory``      1,920.04  1,191.96  R0
``bank[3].memory.weight_memory``      1,920.04  681.36    R0
===================================== ========= ========= ======

Columns are set from the east edge and rows from the north edge. Each
column's x position lies 1.84 um past a multiple of 4.6 um from the die's
origin. Of the ten site steps within one reserved-track step, this one leaves
the fewest signal pins of the macro under a reserved met4 track, 11 of 107
(the worst step leaves 24). These are ``din0[2]``, ``din0[6]``,
``din0[28]``, ``addr0[1]``, ``wmask0[3]``, ``dout0[5]``, ``dout0[15]``,
``dout0[29]``, ``dout1[1]``, ``dout1[5]`` and ``dout1[26]``, and they must be
reached without a met4 wire outside the macro. Each macro's top edge lies
0.8 um above a multiple of 6.9 um, where the upper pins of these SRAMs are
known to route; other steps have overflowed there.

Strips, gaps and bands
----------------------

================= =========== ============================================
Region            Width (um)  Holds
================= =========== ============================================
West column       434.24      logic, point stream and AXI pins
Gap 1             52.90       routing only (soft blockage)
Gap 2             57.50       routing only beside row 2
East margin       32.66       routing only beside row 2, east-side met3
                              pins of bank 3
North strip       39.82       port 1 logic of row 1, core clock pin
Strip A           94.06       port 0 of row 1, port 1 of row 2
Strip B           94.06       port 0 of row 2, port 1 of row 3
South band        159.88      port 0 of row 3, logic, test pins
South-east slot   773 x 670   logic, map stream pins, keep-out
================= =========== ============================================

The widths were set from the first placements and global routes. The gaps
and the east margin carry the nets that cross a macro row. Each bank reads
its sums at port 1 and writes them back at port 0, on the other side of its
row, so every bank's scatter lane sends about 80 nets across its own row,
and evaluate and normalize add their reads. The gaps sit between the two
macros of a bank, and that is where these nets cross.

A gap offers about 2.9 free vertical tracks per micron. Met2 gives 2.17 at
its 0.46 um pitch. Met4 gives 1.09, less the reserved fifth and the two
tracks under each strap of a pair every 27.6 um, which leaves 0.72. With 70%
of the tracks as the budget, a gap carries about 2 crossing nets per micron.
At the first placement of the real netlist, 119 nets crossed the middle row
at gap 1 and 186 at gap 2 (by the channel nearest each net), which asks for
59 and 92 um. We could not give the gaps that much. Placement fills every
region it can reach to about 57% and repair adds 8% of area on top, so the
open area left after the channel blockages decides whether the 60% density
limit holds. The gaps, the east margin and the bands together take about
160,000 um2, which is about all that the limit leaves. Wider gaps also drew more
nets into them: at 71 um, gap 1 carried 184 nets at the middle row instead
of 109. See `Results`_ for the shares that remain above 70%.

Without blockages the placer fills the gaps with logic. On the stub netlist
the gaps and the east margin reached 38 to 41% density, and the east margin
carried 78 to 84% of its tracks. Soft placement blockages over the gaps and
the east margin keep them for routing while their tap cells stay in place.
Beside row 1, gap 2 and the east margin carried only 30 to 40% of their
tracks, so they are left open to logic there. That returns about 40,000 um2
to placement, which pays for wider bands.

The strips route horizontally on met1 and met3 only, and they overflowed
where the datapath units were spread along them. A soft blockage 16 um high
along the middle of strips A and B (a routing band) keeps that part free of
cells. Bands of 30 to 35 um gave the least overflow (5 to 8% of the die over
capacity, at most 92 short gcell edges) but pushed the west column or the
south-east slot to 60.0 to 61.2% density, so the bands are 16 um.

Pins
----

Pins are placed on met3 (east and west) and met2 (north and south), so no
pin of the block lies on a reserved met4 track. The ports are found by name.

======================================= ====== ==============================
Ports                                   Edge   Stretch
======================================= ====== ==============================
``pt_*``, with ``pt_clk``, ``pt_rst_n`` west    whole edge
``map_*``                               east   10 um above the keep-out to the
                                               bottom of row 2
``axi_*``, ``cfg_clk``, ``cfg_rst_n``,  north  above the west column
``core_rst_n``
``core_clk``                            north  within 5 um of the middle
``scan_*``, ``test_mode``               south  west half
======================================= ====== ==============================

The core clock enters at the middle of the north edge, where the plan roots
its tree.

Keep-out
--------

The keep-out is the south-east corner of the core, an eighth of its width by
a fifth of its height, rounded out to sites and rows: (2,307.36, 10.88) to
(2,635.80, 340.00). It has a hard placement blockage, and its rows are cut
short at its west edge. Routing blockages on met1 to met4 cover it and reach
out to the die's south and east edges, or the router takes wires round the
corner between core and die. They stop 1 um short of the keep-out's north
and west edges. Flush with them, pdngen cut the supply rail on the row
boundary above, and the cells of that row were left unpowered.

Reserved tracks
---------------

Every fifth met4 track, at x = 0.46 + 4.6 k um from the die's origin, carries
no wire, via, strap or pin of the block outside the SRAM outlines. The rule
set-up reads the met4 pitch (0.92 um), offset (0.46 um) and width (0.30 um)
from the kit's technology LEF. The floorplan puts a routing blockage of one
wire's width on each of the 575 tracks, from the die's south edge to its
north edge, broken only where a macro covers the track (1,759 blockages).
Where a blockage would meet a macro edge beside a pin, it stops 0.3 um short
(see `Macro pins beside the reserved tracks`_).

Power grid
----------

=========== ============================================================
Layer       Shapes
=========== ============================================================
met1        rails of 0.48 um along the rows
met4        straps of 1.6 um, a VDD and VSS pair every 27.6 um, centred
            2.76 um past a reserved track, so they lie halfway between two
met5        straps of 1.6 um every 27.2 um (13.6 um apart), the block's
            supply pins
=========== ============================================================

The met4 pitch is six reserved-track steps. A strap's edge then stays 1.35 um
from the nearest reserved track, and its vias to met1 and met5 sit on the
strap. Over the macros the met5 straps cross the SRAMs' met4 supply stripes,
and a macro grid puts vias there, so ``vccd1`` and ``vssd1`` join VDD and VSS
(global connections by pin name).

Rows and taps
-------------

Taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``) are placed every 14 um, 25,225 in
all. Rows are cut 1.38 um from each macro. Every row piece next to a macro
is at least 14 um long, since no space between a macro and the core edge or
another macro is narrower than 32 um, so every row gets its taps. The early
sign-off run found every cell within reach of a tap.

Placement rules
---------------

The rule set-up script writes three rules from the kit into
``build/flow/rules``:

* clock nets above the leaf buffers route on met3 and met4 only, and signal
  nets on met1 to met4;
* scan flops (``sdf*``, ``sedf*``), ``mux4`` and the four-input AND-OR and
  OR-AND cells of either polarity (``a22o``, ``a31o``, ``a211o``,
  ``a2bb2o``, ``o22a``, ``o31a``, ``o211a``, ``o2bb2a`` and their inverting
  forms) keep one free site on each side, 75 masters of the kit in all;
* the reserved met4 tracks described above.

The tie cell ``conb_1`` and ``and2_0`` also keep a free site on each side,
since beside some cells their nitride poly cut breaks rule npc.2 of the
kit's deck. The cut of ``and2_0`` lies at its left edge, and the legalizer
mirrors some cells, which puts it on the right (r65).

Capture registers
-----------------

Read data of an SRAM port is valid only from the falling-edge access to the
next rising edge, so each port's capture register stands next to its pin.
Of the 512 read pins, 404 feed a register. The other 108 carry bits that
neither evaluate nor normalize uses.

Left to itself, the placer puts these registers beside their loads. In r64
314 of them stood over 100 um from their pins, the farthest 2.25 mm away
behind 13 buffers, and the worst read path kept 1.48 ns of setup slack at
the slow corner on the SRAM's typical view. So after global placement the
flow removes the buffers between each pin and its register and moves the
register into the second or third row from the pin, alternating between the
two. The row at the macro edge stays free for the pins' wires and drivers:
with the registers in it, the router left shorts at the mouth of gap 2 that
the eco stage could not clear (r65). The long wire is then on the
register's output, which has a whole cycle. The floorplan check holds each
capture register within 100 um of its pin (``CAPTURE_REACH``), on the
placed and on the routed block.

Results
-------

The first placement of the frozen netlist and its global route (run
``r73``, with the placement of ``r65``; ``make check_floorplan`` and ``make
groute``). Rows are numbered from the north, and each share is the nets
that cross the middle of the row in that channel over its vertical tracks
on met2 and met4.

================= ======== ==================================================
Region            Density  Crossing nets / tracks at the middle of each row
================= ======== ==================================================
West column       59.4%    678/1259 (54%), 499/1259 (40%), 649/1259 (52%)
Gap 1             2.3%     56/153 (37%), 117/153 (76%), 141/153 (92%)
Gap 2             19.5%    110/166 (66%), 154/166 (93%)
East margin       32.3%    65/95 (68%), 64/95 (67%)
North strip       54.6%
Strip A           35.9%
Strip B           34.6%
South band        53.7%
South-east slot   59.0%    1181/2241 (53%) at row 3, with gap 2 and the
                           east margin
================= ======== ==================================================

Placement brings the cells to 49.9% of the open area. Global routing finds
8% of the die asking for more than detailed routing can fill, up to 179%
at the south end of gap 2 beside row 2, with no gcell edge short of free
tracks. The congestion markers lie along the north strip, strips A and B,
the gaps and the south band, and round the south-east slot.

At ss_100C_1v60 with ideal clocks the worst setup slack is +0.61 ns after
placement and -3.68 ns after global route (-30.8 ns in all), and the worst
hold slack is +0.26 ns. The worst path at global route runs from
evaluate's walk into its window. On it an ``a21boi_0`` in strip A drives
its one load in strip B, 446 um to the south across row 2, and the route
goes round the macros through a gap, which takes 6.05 ns. This is the
same spread of one unit over both sides of a row that fills the gaps: the
window's multiplexers take the read data of all four banks, captured at
their pins, and were placed beside three rows. A second, incremental
placement round the capture registers reached -2.56 ns but overflowed the
die more (r70) and was not taken. Timing repair after the clock trees
buffers such nets, and the tree stage ends at +0.38 ns.

The route stage's own global route, after the trees and their repair,
starts at -0.00 ns (TNS -0.00 ns) at the slow and fast corners before any
repair of its own (run r73, ``droute/global_route_timing.rpt``), within
5% of the period. Its overflow by layer and by region (``make
route_overflow``) is:

======= ========== ========= ======= ==================
Layer   Capacity   Demand    Usage   Overflow (tracks)
======= ========== ========= ======= ==================
met1    286,162    185,717   64.9%   19,915
met2    328,487    242,401   73.8%   9,881
met3    355,453    220,869   62.1%   5,529
met4    217,491    74,145    34.1%   2,488
======= ========== ========= ======= ==================

=============================== ========== =======
Region                          Overflow   Share
=============================== ========== =======
strip A, horizontal             13,052     35.7%
south band, horizontal          5,665      15.5%
gap 2, vertical                 4,673      12.8%
gap 1, vertical                 4,269      11.7%
strip B, horizontal             3,072      8.4%
north strip, horizontal         2,945      8.1%
over the macros, vertical       1,277      3.5%
the rest                        1,620      4.4%
=============================== ========== =======

The global route leaves 13% of the die above what detailed routing can fill,
up to 380% at the south end of gap 2 beside row 2 (1,918, 1,063 um), with
2,488 gcell edges short of free tracks.

The gaps hold a quarter of the overflow and the strips along the macro rows
about half, where each bank's port logic routes horizontally on met1 and
met3 only. Detailed routing starts at +0.35 ns and closes with no violation.

.. figure:: routed_layout.png

   The routed block of run r73 from its GDS: met1 in blue, met2 in red, met3
   in green and met4 in violet, the SRAMs outlined. ``make layout_picture``
   writes it.

The 70% gap share is the plan's figure for sizing the gaps, and it is
reported here, not signed off. Gap 2 carries 93% of its tracks beside row
2, and gap 1 92% beside row 3 and 76% beside row 2. Half to two thirds of
each gap is the designed buses, and the rest is logic of one unit spread
over both sides of a row. Three widenings and ten trials of other kinds
(Layout runs, r13, r14, r41 and r63) traded the share against the 60%
density limit without meeting it, while the routed block closes with the
present gaps. The tracks that each gap keeps free after detailed routing,
which bound a later metal-only change there, are given in the integration
notes.

Scan chains
-----------

The flops are swapped for their scan twins before placement and stitched
after it. The stitch traces each flop's clock pin back through buffers and
clock gates to its clock port and builds eight chains, each within one
domain:

============ ========== ========= =============================================
Chains       Clock      Flops     Order
============ ========== ========= =============================================
0 to 5       core_clk   2,318     bands of equal count from west to east
6            pt_clk     1,078     whole domain
7            cfg_clk    286       whole domain
============ ========== ========= =============================================

Within a band the chain runs through strips of 20 um from south to north,
west to east in one strip and back in the next, so most links are a few
microns long. A synchronizer's first stage never ends a chain: its output
would leave the block unsynchronized, and the crossing check would fail.
Nor does a FIFO word register, whose paths the constraints bound to 12.5 ns,
which no shift-mode budget at ``scan_out`` can meet.
``scan_in[i]`` enters chain ``i`` through a buffer at the pin, and the
buffer that tied ``scan_out[i]`` low in the RTL moves to its pin and takes
the chain's last flop. ``scan_en`` reaches the flops through a buffer tree:
one root at the pin, 20 branch buffers and 383 leaf buffers, each leaf
driving 40 flops that follow each other in a chain. The chain order is
written to ``build/flow/scan/chains.txt``.

``make scan_check`` writes a bench from that order and runs the final
netlist in shift mode on the kit's functional cell models. It shifts a
random stream into every chain, reads each flop once all chains are full,
and compares every ``scan_out`` bit of a second fill with the bit shifted
in one chain length earlier. The same bench must then fail on a copy of the
netlist in which two flops of chain 0 swapped their scan data.

In the functional mode, which the layout flow reads too, the constraints
give the scan ports 0 ns minimum and 5 ns maximum outside, against
``core_clk`` as in shift mode, except for the ``pt_clk`` chain, whose
ports go against ``pt_clk``. So their long nets and their hold are
repaired, and sign-off finds every port constrained.

Clock trees
-----------

``core_clk``, ``pt_clk`` and ``cfg_clk`` each get their own tree, on
clock buffers of one family, with a skew target of 0.2 ns. The trees aim at
a slew of 0.4 ns on their own nets and 0.16 ns at the registers' clock
pins, since at the 0.5 ns of the constraints some long nets of the gated
trees ended just over the limit once extracted. No tree wire runs further
than 400 um between two cells: in r38 one inverter of the gated
``evaluate`` tree drove two others 40 and 460 um away and left 19 buffer
inputs over 0.5 ns at the slow corner, and at 200 um the tree grew from 19
to 32 levels (Layout runs, r39). Nets above the leaf buffers route on met3
and met4. The SRAM clock pins hang on the ``core_clk`` tree with the
registers and are balanced with them. Once the trees stand, the constraints
are read again, so that the port budgets count from the mean clock arrival,
and setup and hold are repaired at the slow (ss, 100 C, 1.60 V) and fast
(ff, -40 C, 1.95 V) corners, with 0.1 ns of setup margin and 0.05 ns of
hold margin. The flow reads a run-time copy of the SRAM's Liberty view
without its 0.04 ns limit on the address and mask pins.

``cfg_clk`` is ``core_clk`` divided by two outside the block, and every
path between the two is timed as synchronous. Its tree serves 286 registers
and came out about 0.9 ns long at ss, against 4.5 to 5.0 ns for ``core_clk``
(r66), which left the chip 0.14 to 0.22 ns to bring ``cfg_clk`` early. So
once the trees stand, the flow adds clock delay cells
(``clkdlybuf4s50_2``) at the root of the ``cfg_clk`` tree one at a time,
until the middle of its register arrivals meets that of ``core_clk`` at
the slow corner. Four cells do it. The repair in the tree, route and eco
stages then aims at 0.6 ns more setup and hold uncertainty between the two
clocks than the constraints give, so that the chip may move the
``cfg_clk`` edge by 0.5 ns either way (Layout runs, r67 to r69).
``make check_skew`` measures that window at every corner.

Wire estimates follow the kit's slow extraction rules
(``rules.openrcx.sky130A.max.calibre``). With the technology LEF's layer
values the estimates read about half the capacitance that the routed
layout has, and repair left over 8,000 pins above the 0.5 ns slew limit
(Layout runs, r34).

Routing
-------

Global and detailed routing use met1 to met4, in three stages with a
database each.

The ``droute`` stage routes the block. Its first global route is timed
before any repair (``droute/global_route_timing.rpt``), and its layer table
and congestion report are kept for ``make route_overflow``. Setup is then
repaired before and again after the slew and load repair, and hold last.
The slew and load repair buffers nets that meet their limits only narrowly,
and in r67, run first, it took evaluate's margin paths from 0.00 to
-1.20 ns, which the setup repair after it could not win back. The detailed
router stops once its
violation count falls too slowly, so the flow calls it again while the
count keeps falling. Antennas are then checked and repaired. After that,
wires are extracted with the slow rules, and slew, load, setup and hold are
repaired once more, twice over, each time routing the changed nets again.
Hold repair pads only the ends that miss its 0.05 ns margin. Last, the
clock nets above the leaf buffers lose their wires and are routed again,
first, with a layer range of their own (met3 and met4). The global router
already keeps clock nets to those layers, but the detailed router joined
nearby tree cells on met1 and met2 until each net got its own range. Only
the way into a pin then stays below met3. Antenna faults that this leaves
are mended with diodes alone.

The ``eco`` stage mends what the second route of the clock nets changed.
It moves the neighbouring signal wires too, and on r50 setup fell from
+0.1 to -0.95 ns. The clock nets above the leaf buffers keep their layer
range through this stage. Where two cells on one of those nets abut, the
router still joined the output of one to the input of the other by a
short met1 wire (1.5 um between a ``buf_4`` and a ``buf_12`` in r60), so the
right-hand cell of each such pair is moved to leave two free sites, and
the nets whose pins moved are routed again. r61 had seven such pairs.
The repair below sizes tree cells too, and in r65 a larger inverter came to
abut the next cell of its net, so the search runs again after each repair
pass.
Next, every net that the router's check names, and every
net whose wire is over three times its pins' half-perimeter plus 100 um,
loses its wires and is routed again, first, from a new global route. In r50
two nets in gap 1 had gone round the whole gap, with 3,041 um of wire for
pins 160 um apart. A clock net above the leaves counts as detoured already
past twice its half-perimeter plus 50 um, because its detour moves a whole
branch of the tree: in r68 one such net beside bank 2 took 469 um for pins
208 um apart and put skew at ss to 0.795 ns. Then the block is timed on extracted wires at the slow,
typical and fast corners, and repaired where setup fails, where hold is
under 0.1 ns or where a slew is over the 0.5 ns limit less 10%. Signal nets
are buffered or their drivers sized, and a clock net over the limit less
25% gets the next size of its driver. Clock nets keep the wider margin
because sign-off extracted 0.167 pF on a 603 um tree net of r54 where the
flow read 0.125 pF, and read its slew at 0.541 ns against 0.412 ns. The hold margin is larger here because sign-off read the paths
between the ``cfg_clk`` and ``core_clk`` trees 0.053 ns below the flow at
the typical corner (r52). After each repair the block is routed clean
again and timed once more, for at most three passes. In r65 the reroute
after the second pass sent a net 3.4 times round its pins' box and left
three pins at 0.541 ns, which a third pass repairs. The router is called without a time limit in this stage, so that a
run on a faster or slower machine ends with the same wires.

The ``route`` stage checks the route, draws the SRAM pin access (see below),
fills the rows with ``fill`` cells and writes the final DEF and netlist.
Every port that switches has a buffer of its own from the clock tree stage
on.

The SRAMs' LEF has no antenna values, so the rule set-up gives each input
pin the gate area of a small cell input (``ANTENNAGATEAREA 0.06``) in the
run-time copy of the LEF, and the router protects the nets into the macros
too. The router's own antenna check counts a diode's area with the gate
area and passed nets that sign-off failed, with a ratio of 476 where
sign-off read 3,924. So every SRAM input whose driver stands over 25 um
away gets a ``buf_2`` 3 um outside the pin, and the short net between them
is left as it is.

Repair buffers added later can still leave a long net with a diode, so the
``eco`` stage checks every net with a diode the way sign-off does. Each
such net is checked once as it stands, which gives the ratio that its
diodes allow, and once with the diodes taken off, which gives the wire's
own ratio. On the r53 layout this found exactly the two pins that sign-off
failed, at 1.49 and 1.03 times the limit. A signal pin over 90% of its
limit gets a ``buf_4`` halfway between the net's driver and the pin, which
halves the wire on each side. A clock pin gets another diode beside it
instead, because a buffer would move that branch's arrival. The check runs
before the timing repair and again at the end of the stage.

Macro pins beside the reserved tracks
-------------------------------------

At the macro x phase of 1.84 um, 11 signal pins of each macro lie under a
reserved track and 15 more within met4 spacing of one. None of them can be
left on met4 outside the outline. The run-time LEF gives each of these 26
pins a met3 shape inside the outline, 0.5 um deep, under its own met4
shape. The macro's layout has no met3 within 1.3 um of its north and south
edges, so the abstract's met3 slivers there (0.14 um wide, 0.62 um inside)
are dropped from the copy, where they would have kept the met3 shapes out
of reach. The router reaches such a pin on met3, and the flow then puts a
via up to the pin's met4 shape at the end of the router's wire, inside the
outline. The GDS takes the macro from its own layout, never from the
run-time LEF, so the met3 shapes exist in the layout only as the router's
wire and the via.

A reserved-track blockage that meets a macro edge within met4 spacing of a
pin's corner, without covering the pin, stops 0.3 um short of the outline.
Flush with it, the router reports the spacing between the two corners as
soon as the pin is wired. A wire cannot enter the gap that is left. After
routing, the flow counts every met4 wire and via that touches a reserved
track outside the macro outlines and stops if it finds one.
