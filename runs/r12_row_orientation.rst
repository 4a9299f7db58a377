Row orientation (r12)
=====================

With the rows turned R0, MX and R0, the lower ports (port 0, 72 met4 pins)
of rows 1 and 2 both faced strip A, 432 pins of six macros, while strip B
had the upper ports of rows 2 and 3, 175 pins. Strip A carried most of the
horizontal overflow (9,955 against 7,465 in strip B in r10).

With all rows R0, each middle strip gets the lower port of the row above and
the upper port of the row below, 321 and 286 pins.

================================ ======= ======= ============ ============
Figure                           r10     r12     R0 MX R0,    R0 R0 R0,
                                                 second seed  second seed
================================ ======= ======= ============ ============
Die over capacity                8%      7%      7%           7%
Short gcell edges                838     2       2            4
Tracks over 115%                 5,628   1,405   2,444        1,240
Strip A overflow (sum)           9,955   9,033   ..           ..
Strip B overflow (sum)           7,465   8,961   ..           ..
================================ ======= ======= ============ ============

The second placement seed showed that the short-edge count is noisy: the old
orientation also reached 2 there. The tracks over 115% fell by half with both
seeds, and the two strips' overflow became even, so we kept R0 for all rows.
The row orientations are a setting, and the floorplan check holds the macros
to it.
