Bands and density (r28)
=======================

Placement fills every region that it can reach to its target density (55 to
57%, raised by the placer to what the open area allows), and timing-driven
placement then adds about 8% of cell area in buffers and larger cells. The
west column and the south-east slot therefore end near 60%, and every
micron of routing band or gap takes open area from them. Across the runs on
netlists n2 and n3, the bands set the trade (the gaps, the margins and the
netlist differ slightly between these runs, as the run table shows):

====== ================== ================= ================= =========
Run    Bands A and B (um) Die over capacity Short gcell edges Density
====== ================== ================= ================= =========
r22    0                  11%               4,403             57.7%
r28    10                 11%               386               58.3%
r26    16                 8%                27                58.6%
r20    18                 9%                1,113             59.6%
r24    20                 6%                0                 60.8%
r18    22                 8%                48                60.3%
r17    25                 8%                8                 60.1%
====== ================== ================= ================= =========

The placement seed and each netlist change move the density by about one
point and the short edges by hundreds, so only the ends of the table are
clear: no bands overflow badly, and bands of 20 um or more break the 60%
limit. We also tried a placement that keeps the synthesized netlist (r23),
to judge the density before any repair, but without its buffers the
timing-driven placer worked against slacks of -32 ns and the result was
worse on every count. A lower overflow target in placement (r19) changed
nothing.

We set the bands to 10 um, which leaves 1.7 points of density margin, and
the east margin to 37 um, since at 28 um it carried all its tracks at the
middle row (r27, 81 of 81). Global route then has 11% of the die over
capacity and 386 short gcell edges, mostly along strips A and B and in gap 1.
Whether the detailed router closes this was not tried.
