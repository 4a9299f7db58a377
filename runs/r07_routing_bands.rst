Routing bands (r07)
===================

Widening the strips to 100 um (r06) made things worse, not better: the
placer filled the added height with more logic, and strip A's horizontal
overflow rose from 8,140 to 13,952. The strips route horizontally on met1 and
met3 only, so what they lack is free horizontal tracks, not area.

We kept a band along the middle of each row strip free of cells with a soft
blockage, 40 um in strips A and B and 20 um at the top of the north strip.
The cells next to the macro pins stay, and the band carries the wires along
the strip.

================================ ======= =======
Figure                           r06     r07
================================ ======= =======
Die over capacity                11%     8%
Short gcell edges                6,039   4
Worst gcell                      253%    138%
Worst setup slack, global route  -1.94   -0.72
West column density              ..      62.8%
South-east slot density          ..      63.1%
================================ ======= =======

The bands cost open area. With 20 to 40 um bands, the west column and the
south-east slot went over the 60% limit, which set the bands' width from then
on (r28).
