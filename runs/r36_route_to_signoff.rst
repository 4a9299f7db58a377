Route to sign-off (r36 to r38)
==============================

r35 met setup and hold in the functional mode but left router, electrical
and shift-mode faults. Each of the next three runs took one group of them,
all on netlist ``n4`` and the r29 floorplan.

r36: blockage ends beside pins
  The three router faults of r35 were met4 spacing between a pin's corner
  and a reserved-track blockage ending flush with the macro outline, 0.09 um
  away. The floorplan now stops a blockage 0.3 um short of the outline where
  a pin of that edge lies within met4 spacing of the track without being
  under it (120 blockage ends). The route closed with no spacing or short
  fault, and the check for met4 on reserved tracks still found none.

r37: port buffers, chain ends and antenna order
  The stitch keeps FIFO word registers off the chain ends (the pt_clk chain
  now ends on a synchronizer's second stage), the clock tree stage first
  buffers every port (179 inputs, 74 outputs), and the route stage repairs
  antennas before the repair on extracted wires, runs that repair twice and
  mends later antenna faults with diodes alone.

r38: clock tree slew and the cfg_clk scan port
  r37 left ten nets of the gated evaluate tree at 0.565 ns against the
  0.5 ns limit, and a hold miss of 3 ps at ``scan_out[7]`` in shift mode at
  the fast corner. The trees now aim at 0.4 ns on their own nets, while the
  registers' clock pins keep their aim of 0.16 ns (without it they relaxed
  to 0.30 ns). ``scan_out[7]`` and ``scan_in[7]`` get their flow delays
  against ``core_clk``, as in shift mode, rather than ``cfg_clk``, whose
  tree ends 2 ns earlier.

================================== ========== ========== ========== ==========
Figure                             r35        r36        r37        r38
================================== ========== ========== ========== ==========
Router faults (spacing, short)     3          0          0          0
Overlap markers of the pin vias    9          9          10         13
Nets with antenna faults           0          0          0          0
met4 shapes on reserved tracks     0          0          0          0
Setup slack, func, ss (ns)         +0.58      ..         +0.86      +0.97
Worst hold slack, all modes (ns)   +0.066     ..         -0.003     +0.12
Shift output setup, scan_out (ns)  -11.67     ..         met        met
Pins over the slew limit, ss       52         ..         10         19
Worst slew over the limit (ns)     3.07       ..         0.565      0.741
Ports without a buffer             79         ..         0          0
================================== ========== ========== ========== ==========

Sign-off figures are from ``--only slack,electrical``, which was not run on
r36. In r38 the slack group passed at every mode and corner, but the clock
tree aim did not do what we meant: the slew faults moved to the leaf
buffers of the same gated tree (``clkbuf_9_46__f__2417_``, 0.741 ns) and
rose from 10 to 19. Those nets are the inputs of leaf buffers far from
their driver, which the 0.4 ns aim on the tree's nets did not reach. The
whole sign-off run was started on r38, since its slack passes and only the
clock slews fail in the electrical group. Bounding the tree's buffer
distance, or a repair of those nets after routing, is the next thing to try.

r38 has 104,420 standard cells besides taps, fill and 64 diodes, a cell
area of 3,392,586 um2 with the macros (79% of the core), and global routing
after the clock trees left 11% of the die over capacity with 1,832 short
gcell edges, which the detailed router closed.

Whole sign-off of r38
---------------------

``make signoff`` on r38 took about 75 minutes and ended in SIGNOFF FAIL,
with 23 groups passed (among them routing, slack, clocks, equiv, rtl,
structure, placement, macros, grid, power and ir). These failed:

================ ==========================================================
Group            Finding
================ ==========================================================
lvs              the 26 met3 access shapes of the run-time LEF have no met3
                 under them in the macro's layout, so the LEF and the GDS
                 disagree at each macro's edge
drc              69 m3.2 spacing and 18 m3.6 area faults at the macro edges
                 (the met3 stubs and pin vias), 29 npc.2 faults in the logic
antenna          6 nets on met4 into SRAM address pins over the side-area
                 ratio, which the router's own check passed
electrical       the 19 clock-tree slews described above
crossings        the shift-mode reset entry matches nothing, since sign-off
                 does not search the shift mode once the chains exist
constrained      ``scan_in`` and ``scan_out`` have no port delays in the
                 functional mode of the constraints
record           no row for the design in ``runs/signoff.csv``
================ ==========================================================

The met3 access at the macro edges therefore passes the router's checker
but not the layout decks: the stubs need the met3 spacing to the macro's
edge metal and the minimum area, and the LEF copy that names met3 shapes
the macro lacks cannot pass the macro comparison in LVS. That is the first
open point of the routing stage.

Constraints after r38
---------------------

The crossings and constrained misses were in the configuration and the
constraints, not in the layout. We gave the scan ports a functional budget
of 5 ns against their chain's clock, named that budget in the sign-off
configuration, and dropped the shift-mode reset entry (commit f7bb475).
On the same r38 layout these groups were then run alone:

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed

The layout was not rebuilt with the new constraints, and the whole run was
not repeated, so antenna, drc, electrical, lvs and record stay open in
signoff/pending.
