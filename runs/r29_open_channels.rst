Open channels (r29)
===================

In r28 the bands had shrunk to 10 um to keep every region under 60% density,
and global routing overflowed along the strips (11% of the die over capacity,
386 short gcell edges). At the same time, beside row 1, gap 2 carried 30% of
its tracks and the east margin 39%. Their soft blockages there held about
40,000 um2 of open area for routing that nothing used.

We left gap 2 and the east margin open to logic beside row 1 and spent the
area on bands of 16 um. The same netlist (n3) went through both runs.

================================ ======= =======
Figure                           r28     r29
================================ ======= =======
Die over capacity                11%     9%
Short gcell edges                386     62
Worst gcell                      202%    158%
Highest region density           58.3%   57.7%
Gap 2, row 1 (nets of tracks)    30%     55%
East margin, row 1               39%     51%
Gap 1, rows 2 and 3              88, 94% 92, 95%
Worst setup slack, global route  -1.10   +0.38
================================ ======= =======

Every figure improved but gap 1's budget, which stays above 90% at the two
lower rows. The channels that are left open are a setting of the flow
(``OPEN_CHANNELS``), by channel and row.
