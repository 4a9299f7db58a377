Channel blockages (r02)
=======================

On the stub netlist, the first placement (r01) spread cells evenly over all
open area, the gaps between macro columns and the east margin included. The
gaps reached 38 to 41% density, and the nets that cross a macro row had to
share those channels with the cells' own wiring. The east margin, 23 um wide,
carried 78 to 84% of its vertical tracks at the two upper rows, mostly from
pipeline cells that the placer had put in it.

We put soft placement blockages over the gaps and the east margin. Global
placement keeps cells out of them, while the tap cells that were placed
before stay in place.

============== ===== =====
Figure         r01   r02
============== ===== =====
Gap 1 density  40.9% 2.8%
Gap 2 density  38.4% 3.8%
East margin    41.6% 5.9%
East margin,   84%   72%
middle row
============== ===== =====

The stub's overall congestion did not change (32 and 33% of the die over
capacity), because its filler logic is far more tangled than a datapath and
overflowed everywhere. The blockages stayed for the real netlist, where they
are what keeps the channels for routing. A partial blockage with a density
cap would have been closer to the intent, but the placement check then counts
every tap under it as a fault, so we use soft ones.
