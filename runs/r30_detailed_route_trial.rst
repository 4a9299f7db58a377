Detailed route trial (r30 to r32)
=================================

The floorplan's open question was whether gap 1, above 90% of its tracks, and
the strips would close in detailed routing. We routed the global route of r29
in detail, without a clock tree (the core clock routes as one signal net)
and without timing, in 30 seconds on 8 threads. The result answers the
question about the gaps and raises another one. After three rounds the
router stopped with 539 violations:

======= ============= =====
Layer   Metal spacing Short
======= ============= =====
met1    14            43
met2    48            94
met3    85            91
met4    105           51
======= ============= =====

Of the 539 violations, 321 lie within 3 um of a macro's port edge, and 102
name an obstruction as one of their shapes. Most of the others are net-to-net
shorts on met1 and met2 close to the macros' corners. Gap 1 holds 16 of the
violations and gap 2 holds 38, so the gaps' high budgets are not what stops
the route.

To find the cause we routed the same placement twice more:

========================================== ========== ===========================
Run                                        Violations met4 shapes on reserved
                                                      tracks outside the macros
========================================== ========== ===========================
r30, blockages up to the macro outlines    539        none
r31, no reserved-track blockages           0          not counted
r32, blockages stop 1 um short of macros   0          242
========================================== ========== ===========================

So the floorplan routes, and the reserved tracks are what keeps it from
closing. Where a blockage meets a macro's edge, it lies within met4 spacing
of 26 of the 107 signal pins (11 of them directly under it), and the router
can neither reach those pins on met4 nor keep its other wires clear of the
blockage's end. With the last micron open, every violation goes, but the
router then drops short met4 stubs and jogs onto the reserved tracks in that
micron, 242 shapes in all, which the rule forbids.

The present floorplan keeps the blockages up to the outlines, as the rule
asks. The choice between a micron of exception at the port edges and access
to those pins on met3 from inside the pin is open for the routing stage. The
trial scripts are not part of the flow; r31 and r32 also routed globally
without the constraints.
