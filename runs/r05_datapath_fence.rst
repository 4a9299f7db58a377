Datapath fence (r05)
====================

In r04 the placer spread normalize (3,494 cells in the north strip) and
evaluate (1,943 in strip B) along the strips, and those strips carried most
of the horizontal overflow. We tried a region that held the seven datapath
units (point FIFO, propagate, bin, normalize, evaluate, control and the
register file, 70,868 cells) to the west column, the south band and the
south-east slot, and left the strips to the banks.

The first try stopped in placement, with the area outside the region filled
to 137%. The scan swap makes each flop anew and the new flop lost its region,
so 15,519 flops counted against the rest of the die. With the region carried
over, placement ran, but the fenced units then filled their region to 61%
and every path into a bank crossed the strips:

=============================== ======= =========
Figure                          r04     r05
=============================== ======= =========
Die over capacity               8%      30%
Short gcell edges               0       50,611
Worst setup slack, placement    -0.32   -7.95
Worst setup slack, global route -2.97   -25.18
=============================== ======= =========

We dropped the fence, and the scan swap went back to the simpler form. The
strips were later kept clear by routing bands instead (r07).
