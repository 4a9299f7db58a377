Channel demand (r63)
====================

The gap budget was still missed at the global route of the present placement
(``make groute``, the placement of r56). Three widenings of gap 1 had not met
it (r13, r14, r41), so this time we looked at which nets fill the channels
and tried to take away the ones that need not be there. Every trial started
from the same scan-swapped floorplan and was judged at global route, with
scratch copies of the placement and global-route scripts at 4 threads. None
of them was taken further than global route, and none is in the flow.

What crosses
------------

Each net that the gap budget counts was traced through buffers and
inverters to the units of its driver and loads.

================= ====== ===================================================
Channel, row      Nets   Largest groups
================= ====== ===================================================
gap 1, row 3      144    evaluate's own nets, 107: its margin registers in
                         the south band to its level comparators in strip B
                         (59), its window (27) and margins (10) split the
                         same way; bank 2's writes and pin drivers, about 30
gap 2, row 2      158    bank 1 and bank 3 writes to port 0 from their
                         multiplexers in strip A, bank 2's lane, which was
                         placed in strip A, one row north of its macros,
                         and the read data that evaluate's window and
                         normalize take from strip B (about 65)
gap 1, row 2      112    bank writes and pin drivers (about 65), evaluate's
                         walk and window split over row 2 (18)
east margin, row  67     bank 3 writes (20), evaluate's window and map
2                        buffer split over row 2 (about 30)
================= ====== ===================================================

So the designed buses, a bank's writes across its own row and the read data
that evaluate and normalize take, fill between half and two thirds of each
gap. The rest is logic of one unit that the placer spread over both sides of
a row, so that the unit's own nets cross it. Counted by nets whose pins lie
on both sides of the row, in place of nets with a vertical guide at the
row's middle, the shares are 73% (gap 1, row 3) and 75% (gap 2, row 2), so
the budget is missed by either count.

Trials
------

e1 fence for evaluate's margins and comparators
  A region south of row 3 (the south band and the south-east slot) for the
  22,000 cells of ``evaluate.margins`` and ``evaluate.column``. The placer
  keeps every other cell out of a region, so the rest of the logic moved
  north and west and the die overflowed.

g1, g2 capacity cuts in the channels
  Global routing capacity cut by 30% and by 50% on met2 and met4 in every
  channel between macros. The shares did not move, because the nets that
  fill a gap have no shorter way round: a detour through the west column is
  up to 1.4 mm longer.

e4 fence for bank 2's read side
  A region over strip B for bank 2's lane, its port 1 capture registers and
  write multiplexers, and bank 1's port 0 capture registers. Gap 1 at row 3
  fell to 46%, but the rest of strip B was closed to other logic, so gap 1
  and gap 2 at row 2 and the east margin filled up and two regions went
  over 60%.

e5 bank 2's lane moved to strip B
  After global placement, bank 2's lane and write multiplexers were moved
  from strip A to strip B at the same x and legalized. Their paths from
  the binning unit then missed setup by up to 6 ns.

e6, e7 density limit over strip B
  A partial blockage over strip B during global placement, at 25% and 15%
  cell density, removed afterwards. At 25% (e6) the die's overflow and the
  global-route slack were the best of all trials, but gap 2 at row 2 still
  carried 86% and the east margin 85%, and the west column went to 60.3%.

e8, e9 row-1 channels closed to logic
  Gap 2 and the east margin beside row 1 are open to logic in the flow. With
  soft blockages over them, normalize's reciprocal no longer straddled
  row 1 in the east margin, but gap 1 and gap 2 at row 2 went to 99%
  (e9). With the strip B limit as well (e8), two regions went over 60%.

======== ======== ======== ======== ======== ======== ======= ======= ======== ======= =======
Trial    gap 1 r1 gap 1 r2 gap 1 r3 gap 2 r1 gap 2 r2 east r1 east r2 Overflow G slack Density
======== ======== ======== ======== ======== ======== ======= ======= ======== ======= =======
groute   35%      73%      94%      67%      95%      65%     71%     8%       -2.32   59.6%
e1       26%      101%     96%      102%     119%     92%     93%     26%      -1.12   67.6%
g1 (30%) 37%      69%      95%      65%      95%      64%     72%     7%       -3.69   59.6%
g2 (50%) 33%      69%      93%      58%      95%      67%     73%     8%       -2.80   59.6%
e4       73%      88%      46%      73%      99%      103%    82%     10%      -1.55   63.5%
e5       38%      97%      98%      75%      102%     57%     98%     10%      -9.79   60.2%
e6 (25%) 49%      72%      81%      67%      86%      80%     85%     6%       -0.09   60.3%
e7 (15%) 62%      81%      73%      90%      93%      91%     92%     9%       -1.82   61.1%
e8       25%      79%      88%      70%      94%      77%     87%     6%       -2.86   62.7%
e9       47%      99%      95%      39%      99%      42%     32%     8%       -0.55   58.8%
======== ======== ======== ======== ======== ======== ======= ======= ======== ======= =======

Shares are crossing nets over free vertical tracks at the middle of each
macro row (r1 north, r3 south). Overflow is the share of the die that global
routing fills beyond its capacity, G slack the worst setup slack in ns after
global route at ss_100C_1v60 with ideal clocks, and density the highest
region density of the floorplan check (limit 60%).

Result
------

No trial met the budget in every channel, and each one that lowered one
channel raised another or pushed a region over the 60% density limit. The
placer has only fences, which close their area to all other cells, and
density limits, which move whatever logic is nearest, so neither can keep
one unit on one side of a row without moving the rest. The budget stays
open in signoff/pending with the figures of ``make groute``, and the flow
is unchanged.
