Capture registers at their pins (r65)
=====================================

The plan puts each SRAM read port's capture register next to its pin,
because the read data is valid only from the falling-edge access to the
next rising edge. The layout of r62, rebuilt unchanged in r64, did not:

=========================================== ============
Capture registers of r64 (404 in all)       Count
=========================================== ============
over 100 um from their pin                  314
over 300 um from their pin                  236
farthest                                    2,251 um
=========================================== ============

The placer had put them beside their loads, in normalize, the lanes and
evaluate's window, and its repair had strung buffers along the read data.
The worst read path, ``bank[3].memory.height_memory.memory/dout1[25]`` to
``bank[3].memory.port1_height[25]``, spent 3.25 ns in 13 buffers and their
wires and kept 1.48 ns of setup slack at ss_100C_1v60, on the SRAM's
typical view with its 10% derate. Sign-off passed, but that margin is all
that stands between the read and a slower macro at the slow corner.

Trials
------

c1, c2: registers fixed at their pins before global placement
  With 404 fixed cells at the macro edges the placer found another
  arrangement: normalize moved into the west column and evaluate into the
  north strip, the die overflowed 27% at global route and the west column
  reached 65%.

c3: registers moved after global placement, into the row at the edge
  The placement kept its shape and all 404 registers came within 17 um of
  their pins, with 587 buffers removed. Detailed routing then left six
  shorts beside the west edge of bank 3's macros in strip A, at the mouth
  of gap 2, and the eco stage went on for 20 minutes with 13 to 20 markers
  that it could not clear. The run was stopped there.

c4: the same, into the second and third rows
  The registers alternate between the two rows behind the one at the edge,
  which stays free for the pins' wires and drivers. The route closed with
  no violation. Sign-off then failed twice. Three pins stood at 0.541 ns
  of slew at ss (0.5 allowed), on a net that the reroute after the eco
  stage's second repair pass had sent 285 um round a pin box of 85 um, and
  the rule check found one met1 piece of 2.44 um joining two ``cfg_clk``
  tree inverters two sites apart, which the stage's abutting search did
  not see.

c5: c4 with and2_0 padded on both sides
  Sign-off of c4 passed slew and the rules once the fixes below were in,
  but its DRC found nine npc.2 markers, each at the right edge of an
  ``and2_0`` against a ``buf_1`` or ``o21ai``. The kit padding keeps a free
  site on the left of ``and2_0``, where its nitride poly cut lies, but the
  legalizer of the clock tree stage had mirrored 43,000 cells (orientations
  MY and R180, none in r64), which put that cut on the right. With every
  ``and2_0`` padded on both sides the placement changed enough that the
  detailed router still had 277 violations after 20 minutes, where c4 had
  closed in six. The run was stopped there.

Fixes in the flow
-----------------

* ``flow/place.tcl`` moves the capture registers as in c4.
* The eco stage runs up to three repair passes (``ECO_REPAIR_PASSES``),
  so that a pass whose reroute breaks a slew is followed by one that
  repairs it.
* The search for tree cells beside another cell of their net now takes
  every pair closer than ten sites (``CLOCK_ABUT_SITES``), gives the
  right-hand cell ten free sites, and runs again after each repair pass.
  It found 36 cells before the repair and 2 more after its first pass.
* The eco stage gives each mirrored ``and2_0`` with a cell against its
  right edge a free site there, before the repair and after each repair
  pass, and routes the nets whose pins moved again. The placement up to
  the eco stage stays that of c4.
* The floorplan check holds every capture register within 100 um of its
  pin (``CAPTURE_REACH``), and refuses a copy of the placement with one
  register moved 300 um away.

Results
-------

=========================================== ============ ============
Figure                                      r64          r65
=========================================== ============ ============
Capture registers over 100 um from the pin  314          0
Farthest capture register, routed           2,251 um     28.4 um
Worst read path, setup slack at ss          +1.479 ns    +4.567 ns
Flow's setup and hold after the eco stage   +0.120 ns,   +0.409 ns,
                                            +0.100 ns    +0.101 ns
Sign-off setup (ss) and hold                +0.208 ns,   +0.384 ns,
                                            +0.051 ns    +0.059 ns
Skew within core_clk at ss, tt, ff          0.605,       0.522,
                                            0.334,       0.260,
                                            0.210 ns     0.161 ns
Power on the workload, tt                   146.1 mW     144.9 mW
Cells of the routed block                   102,626      103,773
Sign-off                                    SIGNOFF PASS SIGNOFF PASS
=========================================== ============ ============

From the sign-off reports of c4 and of r65:

::

  c4   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst load_slew39830/A 0.5414 ns (at most 0.5)
  c4   FAIL  drc          3 of 4 items passed
         fail rule/npc.2: 9 of 'npc.2 : min. npc spacing ...' at (195.88, 716.59) ...
  r65  PASS  electrical   19 of 19 items passed
  r65  PASS  drc          3 of 3 items passed
  r65  SIGNOFF PASS silkmoth_hpm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock and the record were not judged in r65, whose working tree did not
stand beside the locked limits and which wrote runs/signoff.csv.

The worst read path of r65 runs from
``bank[2].memory.weight_memory.memory/dout1[9]`` straight into its register.
Every own check passed on r65 and refused its bad input, the rule check
with all three rules at 0 faults and the eco stage's own check finding no
mirrored ``and2_0`` against a neighbour at the end.

The placement's other figures stayed within a few percent (region density
at most 59.4%, utilization 49.9%). At the global route of the placement the
gap budget reads 92% for gap 1 beside row 3, 76% beside row 2, and 93% for
gap 2 beside row 2, against 94%, 73% and 95% before. The east margin came
down to 67 and 68%.
