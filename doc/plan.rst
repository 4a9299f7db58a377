Silkmoth-HPM implementation plan
================================

Silkmoth-HPM is the hazard-probability mapper of the lander's hazard-detection
processor. It takes one lidar frame as a stream of points, accumulates an
inverse-variance weighted height for each cell of a 64 x 32 grid, converts the
grid to a mean height and a variance per cell, and then slides a 4 x 4 cell
lander footprint over the grid. For each of the 61 x 29 footprint positions it
sends one map word with a rock level and a slope level, which encode the
probability that a rock above the rock threshold or a slope above the slope
limit is present under the footprint.

The block is one flat level, ``silkmoth_hpm``, in sky130 (sky130_fd_sc_hd),
closed at 80 MHz with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The
ports and registers are specified in :doc:`interface`. This plan gives the
function to the bit, the clocking and resets, the units, the memories and the
floorplan, with the sizes and margins that follow from them.

Normal operation
----------------

Software writes the frame settings (grid origin, cell size, reference height,
variance floor, weight shift, rock threshold and slope limit), sets
``CTRL.COMMIT`` and then ``CTRL.ENABLE``. The control unit clears the grid and
opens the point stream. The lidar front end sends one frame, from the point
marked ``pt_first`` to the point marked ``pt_last``, at up to one point per
``pt_clk`` cycle. Every point is weighted and added into its cell. After the
last point has landed, the grid is normalized and evaluated, and 1,769 map words
leave on the map stream, the last one marked ``map_last``. The control unit
then clears the grid again and opens the point stream for the next frame.

The five phases of a frame are:

========== ============================================================= ===============
Phase      Work                                                          Length
========== ============================================================= ===============
Clear      zeros into all 2,048 cells, four banks in parallel;           512 cycles
           settings copied to the shadow registers; cell-size
           reciprocal formed
Accumulate points from ``pt_first`` to ``pt_last``                       frame length
Drain      wait for the last update to land                              about 8 cycles
Normalize  each cell converted in place to mean and variance             2,048 cycles
Evaluate   one footprint per cycle in serpentine order                   1,769 cycles
========== ============================================================= ===============

All cycles are ``core_clk`` cycles (12.5 ns). A frame of 10,000 points at
50 MHz takes 200 us to arrive, against about 55 us for the other four phases,
so the block keeps up with a front end that pauses for a clear between frames.
At the rated clocks the first map word is offered 2,134 to 2,136 cycles after
``pt_last`` is accepted, and ``pt_ready`` rises again 517 to 521 cycles after
the last map word is taken, once the clear has run and the write side has
been opened.

Clocks and modes
----------------

================ ========= ==================================================
Clock            Period    Use
================ ========= ==================================================
``core_clk``     12.5 ns   datapath, SRAMs, control, map stream
``cfg_clk``      25 ns     AXI4-Lite and the settings registers
``pt_clk``       20 ns     write side of the point FIFO
================ ========= ==================================================

``cfg_clk`` is ``core_clk`` divided by two in the chip's clock controller, with
its rising edges aligned to every other ``core_clk`` rising edge at the pins.
Paths between the two are timed as synchronous, so a path from a ``cfg_clk``
register to a ``core_clk`` register has one ``core_clk`` period. Because a
``core_clk`` register cannot know which of its edges is aligned with
``cfg_clk``, every signal from the core to the register file is held for at
least two ``core_clk`` cycles or is sent as a toggle. ``pt_clk`` is
asynchronous to both and is crossed only through the point FIFO's Gray
pointers and two-flop synchronizers. ``pt_clk`` may stop between frames. A
close of the write side and the resets then complete once it runs again.

In the ``shift`` mode (``scan_en`` and ``test_mode`` high) every clock port
runs at 20 MHz. ``test_mode`` forces the clock gates open and keeps the SRAM
chip selects inactive, so that scan cannot write the memories.

Resets
------

Each reset port is active low and feeds a two-flop synchronizer in its own
domain. Every register with a reset is reset synchronously from that
synchronizer, so reset assertion and release are both timed paths. The
datapath registers behind a valid bit have no reset.

================ =========================== ============================================
Reset            Minimum length              Effect of this reset alone
================ =========================== ============================================
``core_rst_n``   4 ``core_clk`` cycles       whole core domain and both sides of the
                                             point FIFO; the grid is cleared again
                                             before the next frame
``cfg_rst_n``    4 ``cfg_clk`` cycles        registers back to their reset values; a
                                             frame in progress runs on to its last map
                                             word on its shadow settings
``pt_rst_n``     4 ``pt_clk`` cycles         both sides of the point FIFO; the control
                                             unit abandons the frame if its ``pt_last``
                                             had not yet reached it
================ =========================== ============================================

The minimum length covers the two synchronizer stages with one cycle of margin
on each side. The FIFO's two sides are reset by a request and acknowledge
handshake (see the clock-domain crossings of :doc:`constraints`), which completes by itself after the reset port
is released, so the port needs no extra length for it. The latency from each
reset port to the ports that it stops is given in :doc:`interface`.

A ``pt_rst_n`` before the frame's ``pt_last`` has reached the control unit
abandons the frame without a map, sets ``STATUS.ABORTED`` and counts in
``ABORT_COUNT``; the control unit drains and clears the grid and opens the
point stream again. A ``pt_rst_n`` after that point resets only the point
path. The frame then runs to its last map word, with ``pt_ready`` held low
until the grid has been cleared for the next frame.

Frame sequence
--------------

The control unit leaves reset in the idle phase. While ``CTRL.ENABLE`` is set
it starts a clear, which copies the committed settings into the shadow
registers that the datapath uses for the whole frame, and forms the
reciprocal of the cell size with a 26-cycle divider. After the clear it
enters accumulate and asks the point FIFO's write side to open.

Write side of the point FIFO
  The write side has three states. ``closed`` holds ``pt_ready`` low.
  ``waiting`` accepts points and drops them until one carries ``pt_first``.
  ``in frame`` writes every point into the FIFO. A point with ``pt_first`` in
  ``waiting`` is written and moves to ``in frame``, or straight back to
  ``closed`` if it also carries ``pt_last``. In ``in frame``, a point with
  ``pt_last`` is written and closes the write side. A point with ``pt_first``
  in ``in frame`` is written as an abort marker and also closes the write side.
  A ``pt_last`` that is dropped in ``waiting`` has no effect.

Abandoned frames
  The frame markers travel with every point through propagate and bin,
  including points outside the grid. When the control unit sees a ``pt_first``
  point inside a frame at the scatter input, the point is not scattered, the
  frame is abandoned, ``STATUS.ABORTED`` is set and ``ABORT_COUNT`` counts.
  The control unit drains and clears, and the write side then waits for the
  next ``pt_first``. The remaining points of the cut frame are dropped.

End of a frame
  A ``pt_last`` point at the scatter input ends accumulate, whether or not the
  point lies inside the grid. Drain waits until the scatter lanes are idle,
  normalize and evaluate follow, and after the last map word the control unit
  starts the next clear, or goes idle if ``CTRL.ENABLE`` is clear.

Settings and commit
  Settings written over AXI take effect only through ``CTRL.COMMIT``, which
  copies all of them together into the committed set. A clear copies the
  committed set into the shadow registers. When a commit arrives while the
  control unit waits in accumulate and no ``pt_first`` has been accepted, the
  control unit asks the write side to close. If the write side was still in
  ``waiting``, it closes and reports it, and the control unit copies the
  settings again, forms the reciprocal again and reopens the write side
  (``STATUS.PHASE`` stays at accumulate). If the write side had already
  accepted a ``pt_first``, it reports that instead, and the commit applies to
  the next frame. Clearing ``CTRL.ENABLE`` while the block waits for a frame
  closes the write side in the same way and returns the control unit to idle.

Throughput
  Inside a frame the block accepts one point in every ``pt_clk`` cycle,
  whatever cells the points hit, because the core reads the FIFO at up to one
  point per ``core_clk`` cycle and the scatter lanes never stall. Evaluate
  sends one footprint per cycle while ``map_ready`` is high. The bench's
  figures are ``point_stall_cycles`` (cycles from a frame's first to its last
  point with ``pt_valid`` high and ``pt_ready`` low, which must be 0) and
  ``cycles_per_footprint`` (``core_clk`` cycles from the first to the last map
  word over 1,769, which must be at most 1.01).

Number formats
--------------

============================== ========== ======== ===============================
Quantity                       Format     LSB      Range
============================== ========== ======== ===============================
x, y, z                        s16        1/256 m  +-128 m
range r                        u16        1/64 m   0 to 1,024 m
line-of-sight vertical v       s16 Q1.15  2^-15    -1 to +1
range variance vr              u24        2^-24 m2 0 to 1 m2
pointing variance vp           u24        2^-42    0 to 2^-18 rad2
elevation variance             u27        2^-24 m2 clamped below by VAR_FLOOR
weight w                       u16        ..       0 to 65,535
height offset dz = z - REF_Z   s17        1/256 m  +-256 m
weighted height w * dz         s32        ..       flagged outside
weight sum                     u31 + flag ..       wraps; flag in bit 31
weighted-height sum            s32        ..       wraps; sets the flag
cell mean                      s16        1/256 m  saturates at +-128 m
cell variance                  u20        2^-24 m2 no-data from 1/16 m2 up
============================== ========== ======== ===============================

In the expressions below, ``>>`` on a signed value is an arithmetic shift, so it
rounds toward minus infinity, every product is exact, and a shift by a
negative count is a shift the other way.

Reciprocal
~~~~~~~~~~

Propagate, normalize and the slope check share one reciprocal, ``recip(d)``
for an integer ``d >= 1`` of up to 31 bits. It returns ``(y, n)`` with
``1/d`` close to ``y * 2**-(16 + n)``:

.. code-block:: text

   n  = position of the leading one of d            (0 .. 30)
   m  = (d << 17) >> n                               (18 bits, 2**17 <= m < 2**18)
   i  = (m >> 11) & 63                               (6 bits below the leading one)
   y0 = RECIP_SEED[i] = round(2**16 / (1 + (2*i + 1) / 128))
   y1 = (y0 * (2**17 - ((m * y0) >> 17))) >> 16
   y2 = (y1 * (2**17 - ((m * y1) >> 17))) >> 16
   y  = min(y2, 2**16)

The seed table has 64 entries of 16 bits. After the two Newton steps ``y`` is
within one unit of ``2**33 / m``, which is about 16
significant bits.

Propagate
~~~~~~~~~

For each point, with the shadow settings ``VAR_FLOOR``, ``WEIGHT_SHIFT`` (S)
and ``REF_Z``:

.. code-block:: text

   vsq  = (v * v) >> 14                              (0 .. 2**16)
   t1   = (vr * vsq) >> 16
   t2a  = (r * r * vp) >> 30
   t2   = (t2a * (2**16 - vsq)) >> 16
   var  = max(t1 + t2, VAR_FLOOR, 1)
   y, n = recip(var)
   w    = min((y << S) >> n, 65535)
   dz   = z - REF_Z
   wz   = w * dz
   povf = wz < -2**31 or wz >= 2**31

So ``w`` is about ``2**(S - 8)`` over the elevation variance in m2. With the
reset values (``VAR_FLOOR`` 1678, about 1 cm2, and S = 10), a point at the
floor weighs about 40,000 and a point of 5 m2 weighs 0. ``WEIGHT_SHIFT``
trades the largest exact point count per cell against the resolution of
imprecise points.

Bin
~~~

During the clear the divider forms ``inv = 2**24 // max(CELL_SIZE, 16)``.
For each point:

.. code-block:: text

   dx = x - ORIGIN_X ;  dy = y - ORIGIN_Y
   in_grid = dx >= 0 and dy >= 0 and ix < 64 and iy < 32
     where ix = (dx * inv) >> 24, iy = (dy * inv) >> 24
   bank    = {iy[0], ix[0]}
   address = {iy[4:1], ix[5:1]}

A point outside the grid is counted in ``DROP_COUNT`` and not scattered, but
its frame markers go on to the control unit.

Scatter
~~~~~~~

Each cell holds a weight word and a height word, both zero after a clear. A
point inside the grid updates its cell:

.. code-block:: text

   W' = (W[30:0] + w) mod 2**31
   H' = (H + wz) mod 2**32
   F' = W[31] or carry out of the 31-bit add
               or signed overflow of the 32-bit add or povf
   weight word = {F', W'} ;  height word = H'

The sums are exact as long as no flag is set. With ``wmax`` the largest weight
of the frame and ``dmax`` the largest ``|dz|``, a cell takes at least
``min(2**31 / wmax, 2**31 / (wmax * dmax))`` points without a flag. At the
reset settings, with points at the floor variance and within 10 m of
``REF_Z``, that is 20 points; with points of 4 cm2 it is 80.

Normalize
~~~~~~~~~

.. code-block:: text

   if F or W == 0:             no-data
   else:
       y, n  = recip(W)
       var   = (y << S) >> n                (variance of the mean, 2**-24 m2)
       mean  = (H * y) >> (16 + n)          (1/256 m)
       if var >= 2**20:        no-data
       else: weight word = var ; height word = sat16(mean), sign-extended

A no-data cell is written as weight word ``0x80000000`` and height word 0.
``sat16`` clamps to -32,768 .. 32,767. A cell whose mean has a standard
deviation of 25 cm or more tells nothing about a rock of the usual threshold,
so it is treated as no-data, which makes its footprints report the top level.

Evaluate
~~~~~~~~

A footprint at position (px, py), with px from 0 to 60 and py from 0 to 28,
covers the cells (px + i, py + j) for i, j from 0 to 3. With ``u = 2i - 3``
and ``v = 2j - 3`` (each -3, -1, 1 or 3), ``h`` the cell means and ``s`` the
cell variances, the plane fit and its variances use these sums over the 16
cells:

.. code-block:: text

   H0 = sum(h) ;   Hu = sum(u * h) ;  Hv = sum(v * h)
   T0 = sum(s) ;   Tu = sum(u * s) ;  Tv = sum(v * s)
   Tuu = sum(u*u * s) ;  Tvv = sum(v*v * s) ;  Tuv = sum(u*v * s)

The least-squares plane is ``(5 H0 + u Hu + v Hv) / 80`` at cell (i, j), so
80 times a cell's residual above the plane, less the rock threshold, is

.. code-block:: text

   D = 80 h - 5 H0 - u Hu - v Hv - 80 ROCK_HEIGHT

and 6,400 times the variance of that residual is exactly

.. code-block:: text

   V = 80 (70 - 2 u*u - 2 v*v) s + 25 T0 + u*u Tuu + v*v Tvv
       + 10 u Tu + 10 v Tv + 2 u v Tuv

This includes the covariance between the cell and the plane fitted through it.
For 16 equal variances it gives ``(1 - h) s`` with the leverage ``h`` of 23/80
at a corner, 15/80 at an edge and 7/80 inside (0.7125 s at a corner).

The slope is the plane's gradient, ``Hu / 40`` and ``Hv / 40`` in height per
cell. Its margin over the limit, times 40, is ``Dg = g - 40 SLOPE_LIMIT``,
where ``g`` is 40 times the gradient's magnitude, and ``Vg`` is 1,600 times the
variance of that magnitude:

.. code-block:: text

   if Hu == 0 and Hv == 0:
       g  = 0 ;  Vg = max(Tuu, Tvv)
   else:
       L  = 11 - position of the leading one of max(|Hu|, |Hv|)
       a  = |Hu| << L ;  b = |Hv| << L            (shift right for L < 0)
       G  = a*a + b*b                             (2**22 <= G < 2**25)
       g  = isqrt(G) >> L                         (shift left for L < 0)
       aa = (a*a) >> 8 ;  bb = (b*b) >> 8 ;  ab = (a*b) >> 8
       sg = +1 if Hu and Hv have the same sign, else -1 (+1 if either is 0)
       Q  = aa Tuu + bb Tvv + 2 sg ab Tuv         (Q >= 0)
       yg, ng = recip(G >> 8)
       Vg = ((Q >> 12) * yg) >> (4 + ng)

``isqrt`` is the integer square root, rounded down. On level ground the
magnitude's variance is taken as the larger of the two gradient variances, so
a precisely measured level site gets a low slope level rather than a
comparison of zero with zero. The normalization of the gradient keeps 12
significant bits of its direction however small it is.

Level binning
~~~~~~~~~~~~~

A probability level compares a margin ``D`` (1/256 m, scaled) with its
variance ``V`` (2^-24 m2, scaled alike). Both the 16 cells (``D``, ``V``) and
the slope (``Dg``, ``Vg``) use the same function:

.. code-block:: text

   e  = smallest even number >= 0 with (V >> e) < 2**16
   Vn = V >> e
   Dn = min((16 |D|) >> (e / 2), 1023)
   P  = Dn * Dn
   for each boundary j = 1 .. N-1 with multiple K[j] and sign Z[j]:
       Z[j] > 0:  pass[j] = D >= 0 and 32 P >= K[j] Vn
       Z[j] = 0:  pass[j] = D >= 0
       Z[j] < 0:  pass[j] = D >= 0 or 32 P <= K[j] Vn
   level = number of boundaries passed

``16 |D|`` squared is ``256 D^2``, which puts the squared margin into the
variance's unit. A boundary stands for the probability ``j / N`` that the
true margin is positive, with N = ``PROB_LEVELS``: ``z = Phi^-1(j / N)``,
``K[j] = round(32 z^2)`` and ``Z[j]`` the sign of ``z``. Level 0 means an
exceedance probability below ``1/N`` and level N-1 one above ``(N-1)/N``.

================ ============================================================
Level code       Meaning
================ ============================================================
rock level       highest level of the 16 cells of the footprint
slope level      level of the footprint's gradient magnitude
no-data          a cell of the footprint is empty or flagged; both levels are
                 then N-1
================ ============================================================

The multiples for the chosen ``PROB_LEVELS`` are written into the RTL package
by ``model/levels.py``, which also gives them to the reference model.

Evaluation order
~~~~~~~~~~~~~~~~

Footprints leave in serpentine order: py from 0 to 28, px from 0 to 60 on even
rows and from 60 to 0 on odd rows. A step sideways brings in one column of
four cells and a step down one row of four cells, so each step reads exactly
four new cells. The last word, at (60, 28), carries ``map_last``.

Units
-----

============================ ========== =================================================
Unit                         Clock      Job
============================ ========== =================================================
``hpm_point_fifo``           pt, core   8 x 130-bit asynchronous FIFO with Gray pointers,
                                        the write-side states, reset handshake
``hpm_propagate``            core       elevation variance, floor, reciprocal, w and w*dz
``hpm_bin``                  core       cell index, bank and address; out-of-grid count
``hpm_scatter_lane`` (x4)    core       read-modify-write of one bank's two sums with
                                        forwarding from the three updates in flight
``hpm_bank`` (x4)            core       two ``hpm_sram`` wrappers, port multiplexers,
                                        read-data capture registers
``hpm_normalize``            core       per-cell reciprocal, variance, mean, no-data
``hpm_evaluate``             core       serpentine window, plane fit, variances, slope,
                                        level comparators, map word, output buffer
``hpm_control``              core       phases, frame state, write-side handshake, status
``hpm_regs``                 cfg        AXI4-Lite slave, settings, commit, status, counters
``hpm_reciprocal``           core       the shared reciprocal, pipelined
``hpm_clock_gate``           any        wrapper of ``sky130_fd_sc_hd__sdlclkp``
``hpm_sync``                 any        two-flop synchronizer
``hpm_reset_sync``           any        two-flop reset synchronizer
============================ ========== =================================================

The scatter loop
~~~~~~~~~~~~~~~~

A point leaves the scatter input register in cycle 0 with its address on the
read port (port 1) of both macros of its bank. The macro latches the address
at the end of cycle 0, the read data arrive after the falling edge in cycle 1
and are captured at the end of cycle 1. Cycle 2 adds the point to the sums,
cycle 3 drives port 0 with the write, and the macro writes the array at the
falling edge in cycle 4. A point that enters one, two or three cycles after
another point to the same cell would read a stale or colliding value, so each
lane compares its address with the three updates in flight one cycle early,
registers the match, and in cycle 2 takes the newest matching sum in place of
the read data. The loop is then a 32-bit add behind two multiplexer levels.

Size
----

``PROB_LEVELS`` was set after the first synthesis of the whole RTL. The
levels move the count only a little, because the level comparators are a
small part of evaluate, so the setting nearest the planned 36,000 logic
cells is 4.

========== ============= ==============================================
Levels     Logic cells   Evaluate
========== ============= ==============================================
4          69,756        43,097
8          72,737        45,755
16         78,695        51,776
========== ============= ==============================================

These counts leave out buffers and tie cells and come from synthesis with
the constraints' own uncertainty. The flow synthesizes ``core_clk`` with
1.5 ns more margin, which gives 73,638 logic cells at 4 levels (commit
edc5cf3). The planned size is therefore corrected from about 36,000 to
about 74,000 logic cells. The difference is in the arithmetic that this
plan fixes to the bit: the 16 residual margins and their exact variances
(about 13,000 cells), the slope path with its normalization, square root
and reciprocal (about 12,000), the plane sums (about 6,400) and the level
functions (about 8,000), and propagate with its 21 stages of products
(about 12,000). No function was cut and nothing was added to reach a size.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit d0df244, the last change being the reset of
``map_last`` that the four-state reset check of the routed netlist called
for. From then on an RTL change needs a reason from a report, a review or a
failing test, and its run record names it.

The frozen RTL synthesizes to 73,446 cells (72,826 logic cells). The
outline follows from its standard-cell area at a starting utilization of
45%, counting every flop at the area of its scan twin, since the flow swaps
the flops before placement:

==================================================== ====================
Quantity                                             Value
==================================================== ====================
Standard-cell area, flops at their scan twins        862,338 um2
Open area at 45%, 862,338 / 0.45                     1,916,307 um2
Macros, 8 x 683.10 x 416.54 um                       2,276,308 um2
Keep-out share of the core, 1/8 x 1/5                1/40
Core area, (1,916,307 + 2,276,308) / (1 - 1/40)      4,300,118 um2
Core width at 1.6:1, rounded up to the 4.6 um step   2,626.60 um
Core height, 4,300,118 / 2,626.60 rounded up to      1,637.44 um
602 rows of 2.72 um
Core ratio                                           1.604:1
Die, core plus 9.20 um west and east, 10.88 um       2,645.00 x 1,659.20 um
south and north
==================================================== ====================

Memories
--------

The cell (ix, iy) lives in bank ``{iy[0], ix[0]}`` at address
``{iy[4:1], ix[5:1]}``. Each bank has a weight macro and a height macro at the
same address.

=========== ========================== ======================================
Phase       Port 0 (read-write)        Port 1 (read)
=========== ========================== ======================================
Clear       write zeros                idle
Accumulate  write updated sums         read old sums
Normalize   write variance and mean    read sums
Evaluate    read                       read
=========== ========================== ======================================

Read data is valid from the falling edge plus the access time to the next
rising edge, so each port's data is captured at that rising edge by registers
next to the port's pins. In ``test_mode`` the chip selects are held inactive.
The macros have a typical Liberty only, so sign-off derates them by 10%.

The bench uses our own model of the macro
(``tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv``). It has the kit model's pins and
edges, leaves the read data unknown from 1 ns after the next rising edge, and
returns unknown data when port 1 reads the word that port 0 writes in the
same cycle.

Clock structure
---------------

The ``core_clk`` tree serves 13,908 registers and the 16 SRAM clock pins
from a pin on the north edge, centre. Its nets above the leaf buffers run on
met3 and met4. The SRAM clock pins are balanced with the capture registers,
because the half-cycle read path loses whatever the SRAM clock arrives late,
and skew within ``core_clk`` is held to 0.7 ns at every corner, SRAM pins
included.

Read data holds for a short time after the rising edge that ends its valid
window. The kit's model drives the outputs unknown 1 ns after that edge, and
we take 1 ns as the macro's minimum data hold. Static timing launches read
data from the falling edge, so its hold check does not see this window. At
both corners, the capture register's clock arrival minus the SRAM's clock
arrival, plus the register's hold time and 50 ps, must stay below 1 ns. The
tree is balanced to that limit, and our own skew script checks it on the
routed block.

``cfg_clk`` is ``core_clk`` divided by two outside the block, and paths
between the two are timed as synchronous, with one ``core_clk`` period. Its
tree serves 286 registers and is balanced against the ``core_clk`` tree by
clock delay cells at its root, so that the chip may bring the ``cfg_clk``
edge at least 0.5 ns early or late against ``core_clk`` at every corner. Our
own skew script measures that window on the routed block.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``hpm_clock_gate``.
They stop the clocks of the point FIFO's storage entries and of the units
that are idle for whole phases. Scan chains stay within one clock domain,
eight in all (six on ``core_clk``, one on ``pt_clk``, one on ``cfg_clk``),
and none ends on a synchronizer's first stage.

Verification
------------

The reference model (``model/hpm_model.py``) follows this plan line by line.
Its own tests (``tests/test_model.py``) check it against floating-point
derivations: the residual variance against the full hat matrix of the plane
fit, the slope variance against its formula, the level multiples against the
normal distribution and the reciprocal against exact division. The
self-checking testbench (``tb/silkmoth_hpm_tb.sv``) compares every map word
of every completed frame with the model's, and checks the three interfaces,
the status and the counters against :doc:`interface`. Its runs are:

================ ==============================================================
Run              Checks
================ ==============================================================
workload         full-rate frames with repeated and neighbouring hits; the two
                 throughput figures; the activity for power
reset_alone      each reset alone in mid-traffic, with a transfer in the first
                 cycle after it; a point-path reset mid-frame and in evaluate
reset_min        every reset at its minimum length, alone and together, from a
                 random start and at each offset of a transfer between clocks
axi              register accesses that meet, strobes, errors, back-pressure,
                 commit and ENABLE cases, a second write while a response
                 waits, a read of every address, settings that act only at
                 COMMIT
backpressure     random map back-pressure and point gaps
out_of_grid      points and a last point outside the grid, DROP_COUNT, and
                 points beyond every edge of a full grid
markers          stray points, a pt_first inside a frame, a missing pt_last
overflow         sums driven past overflow, the variance floor, large heights
hazards          rocks near level boundaries at corners, edges and inside,
                 equal slopes over unequal variances, level ground
test_mode        test_mode high while idle, in the clear, with points and with
                 map words flowing: every gated clock runs with its clock, no
                 SRAM port is selected, and frames after the resets are exact
terrain          planes and raised cells over the whole range of slopes,
                 variances and margins near each level boundary and the
                 margin clamp; slopes at the rounding steps of the square
                 root and of Vg, level ground and Hv at 2^19
================ ==============================================================

Five checks of our own judge the routed block and its views, each with a
make target that must also see it refuse a bad input:

====================== ======================================================
Target                 Checks
====================== ======================================================
``check_skew``         skew within ``core_clk``, SRAM clock pins included, at
                       ss, tt and ff against 0.7 ns, the SRAM read-hold
                       rule of `Clock structure`_ at ss and ff, and the
                       ``cfg_clk`` alignment window against 0.5 ns on each
                       side at ss, tt and ff
``scan_check``         a pattern shifted through every scan chain of the
                       final netlist, each flop read in the stitch's order
``reset_x_check``      a four-state simulation of the final netlist from an
                       unknown start, in which no control output (the valid
                       and ready signals, ``map_last`` and the response codes
                       while their valid is high) is unknown after the resets
``check_rules``        the three layout rules on the routed block, with the
                       report that goes to chip integration
``check_abstract``     the hand-off abstract against the routed layout and
                       the hand-off GDS: outline, pins, shapes and supplies
====================== ======================================================

Verification record
~~~~~~~~~~~~~~~~~~~

The table maps each verification requirement of this plan and of
:doc:`interface` to the runs that cover it, and says how. Rows V6 to V14 are
the cases of :doc:`interface` where requests meet. A part marked "Not
checked" is a miss, with its reason.

=== ========================== ================ ==============================================
ID  Requirement                Runs             How
=== ========================== ================ ==============================================
V1  Each reset alone in        reset_alone      core_rst_n with points flowing and with a map
    mid-traffic                                 word waiting, pt_rst_n inside a frame and
                                                while its map is sent, cfg_rst_n with both AXI
                                                responses waiting and with a map word waiting.
                                                The monitors hold each reset's latencies to
                                                those of the interface document; the words sent
                                                before it, the frame it leaves running and the
                                                next frame must match the model, with ABORTED,
                                                ABORT_COUNT and the registers as specified
V2  An access in the first     reset_alone,     the next frame's points wait at pt_valid
    cycle after each reset     reset_min        through core_rst_n and pt_rst_n, and the
    ends                                        source offers one from the first pt_clk cycle
                                                allowed after pt_rst_n; map_ready stays high
                                                through the first core_rst_n; a register read
                                                is offered in the first cfg_clk cycle after
                                                cfg_rst_n (ROCK_HEIGHT in reset_alone, and
                                                after each minimum cfg_rst_n alone in
                                                reset_min's config sweep)
V3  The resets at their        reset_min (both  all three at 4 cycles of their clocks at
    minimum length, alone and  sweeps)          power-up; the point sweep takes pt_rst_n and
    together                                    core_rst_n alone, the config sweep cfg_rst_n
                                                alone and all three together. A frame after
                                                each must match the model; a frame cut by
                                                pt_rst_n near its pt_last may be abandoned or
                                                mapped, as ABORT_COUNT says, and a mapped one
                                                is checked too
V4  From a random start state  reset_min (both  both runs start every register of the RTL and
                               sweeps), the     every SRAM model word at random
                               sign-off gate    (+verilator+rand+reset+2, seeds 1 and 2)
                               simulation       before the minimum resets. Sign-off runs every
                                                bench run on the synthesized and the final
                                                netlist from three random starts and from all
                                                ones; see also V18
V5  In each cycle of a         reset_min (both  the reset moves one cycle of its clock at a
    transfer between clocks    sweeps), axi     time: pt_rst_n 0 to 11 pt_clk cycles after
                                                pt_last, core_rst_n 0 to 7 core_clk cycles
                                                after the tenth point was taken and after a
                                                commit, cfg_rst_n 0 to 5 cfg_clk cycles after
                                                a commit and after a commit that sets ENABLE,
                                                all three 0 to 7 after the tenth point. The
                                                pt_rst_n sweep must both abandon and map
                                                frames, and axi's two sweeps (V13, V9) must
                                                see both outcomes. Not checked: that the
                                                core_rst_n and cfg_rst_n sweeps span their
                                                crossing, which has no outcome at the ports to
                                                tell
V6  Meet: read and write of    axi              ORIGIN_X written beside a read of it: the read
    one register in one cycle                   returns the old value and the write lands; a
                                                STATUS read beside a w1c of ABORTED shows it
                                                set, and it then reads clear
V7  Meet: write of a setting,  axi              AX3's settings are written and committed while
    or a commit, while a frame                  AX2 runs, with COMMIT_PENDING high; AX2 must
    runs                                        match its own settings and AX3, after the
                                                clear, the new ones
V8  Meet: commit while waiting axi, reset_min   AX1's settings, written while idle, are
    for a frame, before any                     committed with the write side open: pt_ready
    pt_first                                    must fall before COMMIT_PENDING does, and AX1
                                                must match them; reset_min puts core_rst_n and
                                                cfg_rst_n at each offset after such a commit
V9  Meet: commit in the cycle  axi              commits 0 to 10 cfg_clk cycles ahead of six
    in which a pt_first is                      frames' points; each map must match the old or
    accepted                                    the new settings, both must occur, and after
                                                an old one the same frame again must take the
                                                new settings
V10 Meet: two commits before a axi              two sets written and committed while AX4 runs;
    clear                                       AX5 must match the second
V11 Meet: ENABLE cleared while axi              AX6 must finish and match; with AX7's points
    a frame runs                                waiting, PHASE must read idle and pt_ready
                                                stay low
V12 Meet: ENABLE cleared while axi, reset_min   pt_ready high while waiting, low within 3
    waiting for a frame                         pt_clk cycles of PHASE reading idle, and held
                                                low for 200 pt_clk cycles; reset_min's config
                                                sweep clears ENABLE while waiting ahead of six
                                                of its cfg_rst_n
V13 Meet: w1c of ABORTED in    axi              a w1c beside a read of STATUS at 32 cfg_clk
    the cycle an abort sets it                  offsets after an abort marker: ABORTED must
                                                stay set where the read showed it clear, and
                                                clear where it showed it set; the sweep must
                                                meet both
V14 Meet: two points on one    workload         hits on one cell 1 to 4 points apart, sent in
    cell in consecutive cycles                  consecutive pt_clk cycles, with every map word
                                                checked against the model
V15 Throughput workload, and   workload, every  full-rate frames with map_ready high; every
    activity for power         run              run fails on pt_ready low inside a frame, and
                                                on a map that takes more than 1,769 cycles
                                                from its first word to its last with
                                                map_ready high all the while. The figures
                                                point_stall_cycles and cycles_per_footprint
                                                are sign-off goals (at most 0 and 1.01), and
                                                sign-off's power takes this run's activity on
                                                the final netlist
V16 Test mode                  test_mode        test_mode high (scan_en low) for 48 or 64
                                                core_clk cycles, idle with every enable low,
                                                in the grid clear, with points flowing and
                                                with map words flowing. Each clock-gate
                                                model's gated clock must rise with every rise
                                                of its source clock, each gate must be seen
                                                with its enable low, and no SRAM port may be
                                                selected at any clock edge; frames after the
                                                resets must match the model. Not checked:
                                                which RTL gate each sdlclkp cell of a netlist
                                                stands for (the cells are counted, at least
                                                12, and a clock gate of another cell would go
                                                unseen), and test mode with scan_en high (make
                                                scan_check shifts in it but does not watch the
                                                SRAM selects)
V17 Scan shift through every   make scan_check  in shift mode, a random stream through each of
    chain                      (final netlist)  the eight chains for twice the longest chain
                                                plus 8 shifts, scan_out compared at every
                                                shift and each flop read in the stitch's
                                                order; the target must also refuse a copy with
                                                two links of chain 0 swapped
V18 Four-state reset run       make             the kit's cell models in four states from
                               reset_x_check    unknown registers, the resets at their minimum
                               (final netlist)  length; the control outputs must be known at
                                                every falling clock edge for 400 core_clk
                                                cycles and through an AXI write, read-back and
                                                STATUS read; make reset_x_check_fails must
                                                refuse a copy with axi_bvalid's register cut
                                                from its reset
V19 Settings act only at       axi              AXP's settings committed, then every setting
    COMMIT                                      written with AXQ's values and no commit: the
                                                next frame must give AXP's map; AXQ's
                                                settings committed while that frame runs: it
                                                still gives AXP's map, and the frame after it
                                                AXQ's. The generator asserts that each
                                                setting alone changes at least 20 words
V20 One write at a time,       axi              a second write offered while the first
    every address                               response waits on bready low: awready and
                                                wready stay low and bvalid holds for 12
                                                cycles, then both land with OKAY; address and
                                                data lines swept with no valid write nothing;
                                                a read of each of the 256 byte addresses gives
                                                OKAY with no reserved bit on a mapped word and
                                                SLVERR and 0 elsewhere
V21 Slopes, variances and      terrain          TR0 to TR3 hold 128 blocks of 4 x 4 cells,
    margins over their range                    each a plane with one raised cell, under
                                                slope limits from 0x02 to 0x1400, with cell
                                                variances from about 1 to 2^19, every
                                                direction and sign, slope and rock margins
                                                near each level boundary, and flat cells just
                                                past the -2^18 margin clamp (TR4), every
                                                word compared with the model
V22 Rounding steps of the      terrain          TR5 (slope limit 100): for each radicand bit
    slope                                       k from 0 to 19, a gradient whose G plus or
                                                minus 2^k crosses a square, with the margin
                                                at -1 or 0 or the slope variance between the
                                                margin's level and the next; slope variances
                                                on the last value at either side of a level
                                                boundary with G over 22 of the 64 seed
                                                indices, and with (Q >> 12) yg within 2^11
                                                of its rounding step. TR6: level ground with
                                                Tuu and Tvv on either side of a boundary, in
                                                both orientations. TR7: Hv at 2^19 with Hu
                                                negative and Tuv far from 0. The generator
                                                asserts that each block sits on its boundary
V23 Points outside a full      out_of_grid      OG7 has a point in every cell and 48 points
    grid                                        beyond the east, north and west edges, with
                                                indices of every bank's parity; each would
                                                move a mean if it were scattered
=== ========================== ================ ==============================================

Release 1.1: frame tag
----------------------

Release 1.1 puts the frame tag of :doc:`interface` into bits [31:28] of every
map word. The consumer of the map stream uses it to match words to maps and
to notice a map that it missed. Nothing else changes, and the change is made
as an ECO on the routed block of release 1.0, the way a late change to a
taped-in block is made.

Design of the change
~~~~~~~~~~~~~~~~~~~~

``FRAME_COUNT`` sits in the control unit in the west column and steps two
cycles after the last word of a map is taken, so its low four bits are steady
while a map is sent. The map buffer's output register already has flops for
bits [31:28] in release 1.0, because synthesis keeps constant registers.
They are scan enable flops (sedfxtp) on evaluate's gated clock, loaded with
the other bits under the same data enable, each with its port buffer, and
their data pins are tied low. The change gives those four data pins the
counter bits. The flop's own data enable already does the load, so no gate
and no flop is added, and the registers keep their names, clock, scan order
and port buffers. The map port's output timing stays that of the other bits.
In the RTL the map buffer gets a ``frame_tag`` input.

The counter bits cross the die once, from the west column to the east end of
the strip between macro rows 1 and 2, where the map flops sit. The route is
chosen before any cell is placed. ``eco/crossing_tracks.py`` reads the
released layout, builds one route along each channel between macro rows,
and counts the free met3 tracks across each channel, and the free met2 and
met4 tracks beside each upright leg, at cut lines every 100 um. Of the
routes within a tenth of the shortest, the one with the most free tracks at
its tightest cut is taken, and it must keep at least four tracks for each
bit:

============================== ========== =======================
Route                          Length     Fewest free tracks
============================== ========== =======================
south band                     4,097 um   62
strip between rows 1 and 2     2,999 um   35 (chosen)
strip between rows 0 and 1     2,944 um   22
north band                     3,591 um   17
============================== ========== =======================

Unbuffered, 3 mm of wire would load a counter flop with about 0.6 pF, six
times what a scan flop may drive at ss, and its slew would pass the 0.5 ns
limit. So each bit gets a buf_4 repeater beside its counter flop and then one
every 400 um along the route, eight a bit and 32 in all, and no wire is
longer than 400 um.

How the ECO is made
~~~~~~~~~~~~~~~~~~~

Release 1.0's RTL, bench, constraints and flow stay as they are, so that
``make signoff`` still rebuilds and signs off release 1.0. The RTL, model,
case generator and bench changes are one patch, ``eco/frame_tag.patch``,
which make applies to a copy of the sources under the build folder.

The ECO stage (``eco/frame_tag.tcl``) starts from release 1.0's routed
database as its routing ECO stage leaves it, which make builds first if it
is missing. The last stage of release 1.0 then draws the macro pin access
shapes as wiring and fills the rows, and the router takes those shapes for
faults, so the ECO makes its change before that stage's steps and then runs
them as release 1.0 does. It finds the counter flops and the tag flops by
name and stops unless each tag flop's data pin is tied low by a tie cell.
Each repeater goes to the nearest free site run within 40 um of its point
on the route, with one more free site on each side, so that every padded
and kit-padded neighbour keeps its padding. No cell of release 1.0 is
moved, and no detailed placement or repair of the whole block runs. The
counter outputs, the 32 new nets and the tie net that loses the four tag
flops are routed again, and the router moves the wires of neighbouring
nets only where it needs their tracks. The pin access shapes are drawn, the
reserved tracks are checked, the rows are filled, and the stage writes the
database, DEF, netlist and GDS and lists every cell that it added with its
reason in ``build/eco/changes.rpt``.

The ECO has its own sign-off configuration,
``signoff/silkmoth_hpm_eco.toml``. It includes the same locked limits,
starts ``[frozen]`` from release 1.0's final DEF and holds the ports, the
clock tree, the placement of every cell, the pins, their order and the
outline. Its own goals bound the cells added (40), moved (0) and resized (0)
and the nets routed again (250). The last bound sits above the ECO's own 37
nets and the neighbours that the router moves, and below the 485 to 597
nets of a route that takes release 1.0's SRAM pin nets up again. Equivalence compares the ECO netlist with the
synthesized patched RTL, and the bench, coverage and mutants run on the
patched RTL. Five faults of the new logic (the tag stuck at 0, bit 3
inverted, bits [4:1] of the count, the count plus one, bits 1 and 0
swapped) are planted in the patched copy and each must fail the bench.
``make eco_signoff`` runs that configuration and every own check on the
ECO layout: the scan flush, the four-state reset run, skew with SRAM read
hold and the ``cfg_clk`` window, the three layout rules, the final
floorplan check, the abstract check, the comparison of release 1.1's LEF
with release 1.0's (outline and every pin, line for line, with a refused
copy that has one pin moved) and the spare tracks.

Verification of the tag
~~~~~~~~~~~~~~~~~~~~~~~

The model takes the tag as an argument and gives each map's tag from a list
of core resets, maps and abandons. A monitor in every bench run checks each
word taken against the count of maps whose last word was taken since
``core_rst_n``, modulo 16, checks that every word of one map has the tag of
its first word, and that bits [27:25] are 0. The cases are covered as
follows:

================================================ ======================================
Case                                             Run
================================================ ======================================
core_rst_n in mid-map                            reset_alone (a map with tag 1 is cut
                                                 while a word waits, the next carries 0)
core_rst_n in the cycle after the last word is   reset_min, point sweep (the next map
taken                                            carries 0)
map_ready held low across the last word          backpressure (150 cycles), reset_alone
An abandoned frame between two maps              markers, reset_alone, reset_min, axi
At least 17 maps in one run, the wrap to 0       reset_min, point sweep (fails if no
                                                 wrap is seen)
Test mode                                        test_mode
Scan shift through the tag flops                 ``make eco_scan_check`` on the ECO
                                                 netlist
================================================ ======================================

A tag loaded only with a map's first word cannot be told apart at the ports,
since the count never changes within a map, so no test is asked to catch it.

Release 1.2: spare cells
------------------------

Release 1.1 has no spare cells, so any later fix needs new base layers.
Release 1.2 is release 1.1's routed block with groups of unused cells spread
over the standard-cell area, so that a later functional fix can be made in
metal and vias alone. Nothing else changes: no port, register, function or
budget, and no cell of release 1.1 moves or changes size.

Groups
~~~~~~

A full group holds two inv_2, two nand2_2, two nor2_2, one xor2_1, one
a21oi_2, one o21ai_2, one mux2_2, one buf_4 and two sdfxtp_2, with a conb_1
whose low output ties every input of the group, the flops' D, SCD and SCE
included. The outputs stay open. The mix makes one register bit with a load
enable, or two plain bits, a small compare or count, or a repeater. A small
group (buf_4, two inv_2, one nand2_2 and the tie) stands beside each cluster
of SRAM address pins in the gaps and the east margin. Every spare is named
``spare_<group>_<cell>_<index>``, for example ``spare_017_sdfxtp_2_1``, so
that scripts and the sign-off's ``except`` list find them by pattern.

The group takes xor2_1 where the first draft had xor2_2. The xor2_2 layout
draws its B input and an inner net on met1 across two of the row's met1
tracks, and release 1.1's routed met1 crosses those tracks at every one of
the 36,808 places where the cell would fit, so no xor2_2 can stand under the
held wiring. xor2_1 has the same function and pins and is drawn on li1.

The spare flops are scan flops, so that a fix which uses one keeps the
block's full scan: it links the flop into the nearest chain of its clock and
joins SCE to the nearest ``scan_en`` leaf net, both in metal. Each spare
flop's clock pin is joined, when it is placed, to the nearest leaf net of the
clock whose registers fill its bin, because a register pin that no clock
reaches fails the sign-off's timing set-up checks. Leaf nets that clock an
SRAM are never used, since those pins are balanced with their capture
registers. The flops take one site of padding on each side, as the padding
rule asks.

Where the groups stand
~~~~~~~~~~~~~~~~~~~~~~

A grid of 175 um bins is laid over the core. Each bin that holds logic
cells outside the gaps gets a group at the free sites nearest its centre of
logic, and the control unit, the register file and the map buffer get one
more group in each bin where they have 60 cells or more, because fixes to
the interfaces and the frame control are the likeliest. Each macro edge that
faces a gap or the east margin gets a small group beside its address pins,
where the soft blockages are free for spares. The reach of a logic cell is
the Manhattan distance from its centre to the nearest spare cell, the wire a
fix needs, and it is aimed at 150 um at most. On a square grid the corner of
a bin lies 175 um from the bin's centre, so the grid alone cannot meet the
aim. Where a cell still lies past the aim, the stage adds a group at the
mean of the far cells within the aim of the farthest one, and repeats until
none is left.

A group is placed in the window nearest its anchor, within 80 um, in which
all of its cells fit within 10 um of the window's centre, or failing that 15,
20 or 30 um, largest cells first. A cell needs free sites for its width and
one site on each side, two for a padded cell, and a way into each of its
input pins past the held metal: a met1 landing over the pin clear of other
met1 that either goes up to met2 where met2 is clear or runs along its met1
track. A cell with met1 of its own (the flops) also needs that met1 clear of
the held wiring. In the strips, release 1.1's met1 leaves few such places for
an sdfxtp_2, and where a group finds none within 30 um of its anchor, its
flops are left out and listed. No spare stands within 10 um of the frame tag
crossing's wiring: its repeaters drive 400 um each, the slew at the next
repeater sits at the SDC's 0.5 ns limit at ss, and a group beside one wire
in the first build added enough load to pass it (0.5002 ns).

How the ECO is made
~~~~~~~~~~~~~~~~~~~

The stage (``eco/spare_cells.tcl``) reads release 1.1's final database,
which make builds first if it is missing. It shares the frame tag ECO's
placement code (``eco/place_cells.tcl``): filler is taken from each spare's
sites and the sites on either side, no cell of release 1.1 moves, and the
rows are filled again. Release 1.1's routed database holds the drawn SRAM
pin access shapes, which the router takes for faults, so the tie nets and
the clock leaf nets that gained a flop are routed in a session of their own
from the placed DEF (``eco/route_held.tcl``), with every other net turned
into special wiring with its shapes as they are. That wiring is fixed metal
to the router and is never routed again. The routed nets' wiring is then
merged into the placed DEF (``eco/merge_routes.py``), and every other line
stays as release 1.1 wrote it. A leaf net keeps its wiring and gains a stub
to its new flop. Where the router finds no way into a spare's pin, or leaves
a violation on a spare's net, the group's box is marked and the groups are
placed again, up to six times (``eco/shut_in.py``).

Release 1.2 has its own sign-off configuration,
``signoff/silkmoth_hpm_spare.toml``, with the same locked limits. Its
``[frozen]`` table starts from release 1.1's final DEF and keeps the ports,
the logic, the clock tree, the placement, the pins, their order and the
outline, with ``spare_*`` under ``except``. Its goals bound the cells added
by the count that the stage prints, the cells moved and resized at 0, and
the nets routed again just above the new and touched nets, so that a route
that takes the SRAM pin nets up again fails. Equivalence is with release
1.1's synthesized patched RTL, and the bench is release 1.1's, with
coverage, mutants and faults. ``make spare_signoff`` builds release 1.0,
release 1.1 and release 1.2, runs that configuration and every own check on
the new layout (scan flush, four-state reset, skew with SRAM read hold and
the ``cfg_clk`` window, the three rules, the final floorplan check, the
abstract check, the comparison of the LEF with release 1.1's, the spare
tracks and the reach), and writes the views with the spare list.
``scripts/spare_reach.py`` reports the reach by floorplan region with the
count of each spare kind, checks the layout against the spare list and
checks every spare input's tie, and must refuse a layout with a group
removed and one with a spare input left open.

Release 1.3: the safe bit
-------------------------

Release 1.3 is the first revision made in metal and vias alone, on release
1.2's layout and its spare cells. Bit 25 of each map word, safe, is 1 when
every cell of the footprint has data and both levels are 0 (see
:doc:`interface`, Map stream). A footprint with no data already carries the
top level in both fields, so safe is the NOR of the two level fields as the
map buffer loads them. No port, register, clock, budget or reset length
changes, and bits [27:26] stay 0.

The gates
~~~~~~~~~

Bit 25's flop (``evaluate.buffer.map_data[25]``) has been in the map
buffer's output register since release 1.0, loaded under the same enable as
the other bits, with its data pin on a tie. With ``PROB_LEVELS`` at 4 the
levels are 0 to 3, so the flops of bits 18, 19, 22 and 23 hold ties as
well, and the data nets of bits 16, 17, 20 and 21 decide the bit. Those
nets carry the next state of each level flop, so a NOR of them loads on the
same edge as the levels and holds while ``map_ready`` is low. One spare
group gives the four gates:

================== ========================== =========================
Spare              Inputs                     Output
================== ========================== =========================
nor2_2             data nets of bits 16, 17   ``safe_rock_zero``
nor2_2             data nets of bits 20, 21   ``safe_slope_zero``
nand2_2            the two nets above         ``safe_unsafe``
inv_2              ``safe_unsafe``            ``safe_bit``, to bit 25's D
================== ========================== =========================

No flop is used, so the scan chains and the clock trees stay as they are.
The stage (``eco/safe_bit.tcl``) first confirms the ties on bits 18, 19,
22, 23 and 25 from the netlist and stops if one is missing.

Choosing the group
~~~~~~~~~~~~~~~~~~

Release 1.2 checked a way into every spare input, but not out of the
outputs. ``eco/spare_outputs.tcl`` reads release 1.2's database, changes
nothing, and writes the spare list with a column that names each spare's
outputs that can be reached past the held met1 and met2 (the test of the
inputs in ``eco/place_cells.tcl``, with the spare tie nets' own wires left
out, since a fix routes the tie of the group it uses again). A group serves
when two nor2, one nand2 and one inv have reachable outputs, and the groups
are ranked by the wire that the change adds.

Each level data net drives one flop pin, and its driver (an a22o_1, an
o2bb2a_1 and a nor2_1) was sized for that. No cell may be resized, so the
stage reads each driver's slew at ss on extracted wires before the change,
and again with the group's inputs on wires estimated from placement, and
refuses a group that takes a driver past 0.45 ns (the SDC's 0.5 ns less a
margin). After routing, the final session measures every changed net again
on extracted wires. A group that cannot be routed or passes the aim is left
out and the next one tried, up to three times. If no group serves, the
change needs a base layer, and the stage stops and says so.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

The used inputs are cut off their group's tie net, bit 25's data pin off
its tie, and the new nets are made. The nets routed again are the four new
nets, the four level data nets that gain a pin, and the two ties that lose
pins, since their old wires end on those pins. They are routed in a session
from the DEF with every other wire held as special wiring
(``eco/route_held.tcl``, shared with release 1.2), held to met1 to met3, so
that met4, met5, via3 and via4, where the straps, the clock trunks and most
long buses run, keep their masks. No neighbour is routed again. Nothing is
placed, moved, resized, removed or filled again.

The frame tag crossing's last segments end on flops among the level flops,
so new wires cannot keep 10 um from every crossing wire. The global router
is given no capacity within 10 um of every crossing wire on met1 to met3,
except within 30 um of a pin of a routed net, and the detailed router
follows its guides.

Release 1.3's sources are a copy with release 1.1's patch and then
``eco/safe_bit.patch`` applied (RTL, model, case generator and bench), with
its own design file and synthesis, so that releases 1.1 and 1.2 keep
signing off against their own sources. Its configuration,
``signoff/silkmoth_hpm_safe.toml``, keeps the ports, the base layers (the
same cells in the same places, fill included), the placement, the clock
tree, the pins, their order and the outline of release 1.2's final layout,
and lists met4, met5, via3 and via4 under ``layers``. Its goals hold cells
added, removed, moved and resized at 0 and the nets routed again at 11,
one above the ten that the stage routes. Equivalence is with release 1.3's
synthesis, the bench with coverage and mutants is release 1.3's, and the
faults are release 1.1's five tag faults written again against the copy
and six faults of the safe bit. ``scripts/gds_layers.py`` compares the two
releases' GDS layer by layer and lists the masks that change.

The frame tag crossing
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's crossing sits near the 0.5 ns slew limit at ss. Its segments
are about 400 um of met3 on buf_4, and at ss a buf_4 reaches 0.5 ns at
about 114 fF, so every segment is near the limit. ``make
safe_crossing_slews`` lists the slew of every crossing pin from the sign-off
runs' extraction of releases 1.2 and 1.3, and ``scripts/crossing_spares.py``
asks whether each segment above 0.45 ns could be split by a free spare
buf_4 of its own, with each half no longer than the segment scaled by 0.45
over its slew. Only if every such segment can be split is the crossing
spliced. Otherwise it is left as it is and its margin goes to the next
revision that changes base layers, with repeaters about 300 um apart.

Release 1.4: the point FIFO across a core reset
-----------------------------------------------

Release 1.4 mends the link between the control unit and the point FIFO's
write side at a core reset, in metal and vias alone on release 1.3's
layout. No port, register, clock, budget or reset length changes.

The fault
~~~~~~~~~

Control opens and closes the write side with two toggles, and the write
side acts on a toggle that differs from its own copy. In releases 1.0 to
1.3 the core reset returned both toggles to 0. A toggle resting at 1 then
moved at the same ``core_clk`` edge as the FIFO's reset request, and the
two cross to ``pt_clk`` in separate synchronizers, so the write side could
see the move one ``pt_clk`` edge before its hold. It opened, registered
``pt_ready`` high, and the port showed ``pt_ready`` in the first held cycle,
in which the FIFO writes nothing. The front end's ``pt_first`` was taken and
lost, and the rest of that frame was dropped after the clear. The same
happens in RTL simulation without any skew when control sends an open in
the edge in which its reset falls and the reset returns the toggle one edge
later.

The mend
~~~~~~~~

Two changes, one in each unit:

==================== ===========================================================
Part                 Release 1.4
==================== ===========================================================
open and close       kept through a core reset, and cleared only while the core
toggles              sees the write side's own reset request (``link_restart``)
``pt_ready``         the registered ready, forced low in every cycle in which
                     the write side is held (``pt_hold``)
==================== ===========================================================

The toggles can move under the clear only in the first edge in which the
core sees the request, and the core registers its answer in that same edge
or later. The write side stays held for two ``pt_clk`` cycles after it sees
the answer. Both cross under the 12.5 ns bound of the crossings, so the
cleared toggles reach the write side at most one ``pt_clk`` cycle after the
answer, while it is still held, and its copies follow them without an
event. While the request is seen, control opens nothing and the clear keeps
both toggles at 0. In the four-state run of the final netlist the write
side's reset request resolves while ``pt_rst_n`` is asserted, so the clear
gives the toggles a known value there (the design review's H2 gives the
limit of four-state simulation of the reset handshake).

An open that control sent before a core reset may still open the write
side before the hold arrives, and the hold then closes it again. The mask
keeps ``pt_ready`` low from the hold's first cycle, so no point is taken
that the FIFO does not write. Such an open leaves control one ``core_clk``
edge ahead of the reset request, so the write side sees the two within one
``pt_clk`` cycle only while their crossings differ by less than 20 - 12.5 =
7.5 ns. The SDC bounds each crossing at 12.5 ns, so the stage measures both
on the layout at ss and stops above 6.0 ns, which leaves 1.5 ns for the two
clock trees.

The gates
~~~~~~~~~

In the netlist each toggle's data pin is a nor2 of the core reset (active
high) and the toggle's next value inverted, so moving that nor2's reset pin
to the synchronized request is the whole change of the control unit, and
it needs no gate. ``pt_ready`` leaves through an output buffer, fed from
its register through a repair buffer. The register's output also masks the
transfer through an and3b with the hold, an or4 of the write side's four
reset terms. One spare pair gives the mask between the feed and the output
buffer, so the port's own wire stays:

================== ================================ ==========================
Spare              Inputs                           Output
================== ================================ ==========================
inv_2              the ready feed                   ``pt_ready_feed_n``
nor2_2             ``pt_ready_feed_n``, the hold    ``pt_ready_masked``, to the
                                                    output buffer
================== ================================ ==========================

A nor2 with its second input left on the group's tie serves as the
inverter where a group's inv_2 is taken. The stage (``eco/core_reset.tcl``)
confirms each structure from the netlist first: the toggles' nor2 with one
input an odd number of inversions from the core reset synchronizer, the
request as the second bit of the synchronizer from the write side's
request register, the output buffer fed from the ready register, and the
hold's four terms. It stops if one is missing.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

The spare outputs are listed again on release 1.3's layout with
``eco/spare_outputs.tcl``, and the spares of release 1.3 are left out. The
pair comes from the group that adds the least Manhattan wire from the feed
and the hold to the output buffer. The nets routed again are the two new
nets, the request and hold nets that gain pins, the core reset net and the
ready feed that lose one, and the used group's tie, all on met1 to met3
with every other wire held, as in release 1.3. The final session measures
every changed net's slew on extracted wires against the aim of 0.45 ns and
reports the setup and hold paths through the request and ``pt_ready``.

Release 1.4's sources are a copy with the patches of releases 1.1 and 1.3
and then ``eco/core_reset.patch`` (RTL, case generator and benches)
applied, with its own design file and synthesis. Its configuration,
``signoff/silkmoth_hpm_core_reset.toml``, keeps what release 1.3's keeps,
against release 1.3's final layout, and holds the nets routed again at 8,
one above the stage's seven. The faults are release 1.3's twelve, written
against the copy, and one of the mask (``pt_ready`` left unmasked), which
the bench must catch. The FIFO bench (``make core_reset_fifo_bench``) drives
the FIFO as the control unit drives it, with the toggle changes crossing
300 ps and 1 ps ahead of the reset request, and must refuse release 1.3's
FIFO and control.
