Channel widths (r04)
====================

The first placement of the real netlist (r03, 75,554 cells) kept the stub's
widths: gaps of 34.5 um, a 29 um north strip and strips of 60 and 53 um.
Global routing left 13% of the die over capacity and 16,373 gcell edges
short of tracks, with the worst cell at 282%. The congestion map showed wires
forced across the macros next to the gaps, and the strips overflowed along
their whole length.

We counted the nets that must cross each macro row, each given to the channel
nearest to it::

    row y=1219.56 crossing 227: 9-517:11 1200-1234:82 1917-1952:97 2635-2658:37
    row y=743.46 crossing 384: 9-517:41 1200-1234:119 1917-1952:186 2635-2658:38
    row y=274.26 crossing 114: 9-517:26 1200-1234:56 1917-2658:32

At the middle row, gap 2 needs 186 nets through 34.5 um. We widened the gaps
to 46 and 60 um, the north strip to 40 um and both row strips to 80 um. The
height came from the band south of the macros, which was 263 um tall.

================================ ======= =======
Figure                           r03     r04
================================ ======= =======
Die over capacity                13%     8%
Short gcell edges                16,373  0
Worst gcell                      282%    138%
Worst setup slack, global route  -2.41   -2.97
Highest region density           55.8%   57.9%
================================ ======= =======

Before, about 11,000 units of overflow lay on wires forced across the
macros; in r04 there were 228. The setup slack after global route got
worse on one path of bank 1's scatter lane, where a weak cell drives a long
wire to the write-data register beside the port. That is a repair matter and
was left to later stages. The gap budgets of these runs counted li1 in place
of met4 and are not comparable with later ones.
