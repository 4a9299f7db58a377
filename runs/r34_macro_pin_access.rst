Macro pin access on met3 (r34)
==============================

The detailed route trial (r30 to r32) left open how the 26 pins of each
macro that lie under a reserved met4 track, or within met4 spacing of one,
are reached. We took the implementation plan's reading: such a pin is left
on met3 through a via inside the macro outline, and the blockages stay up to
the outline.

The router can only reach what the LEF offers, so the rule set-up gives a
pin a met3 shape, 0.5 um deep, inside the outline under its met4 shape, in
the run-time copy of the macro LEF. The abstract also has met3 slivers 0.14
um wide and 0.62 um inside the north and south edges, which would keep any
such shape out of reach. The macro's GDS has no met3 at all within 1.3 um of
those edges (the nearest is its supply ring from 1.36 um inward), so the
slivers are dropped from the copy. After routing, the flow puts an
``M3M4_PR`` via at the end of the router's met3 wire, centred on the pin's
met4 shape, wherever the router reached the pin on met3 alone.

We first gave every met4 pin on the north and south edges (107 of each
macro) the met3 shape (r33's route). Global routing then pulled the macro
connections onto met3 along the strips, and the route ran into congestion.
With the shapes on the 26 pins near a reserved track alone (r34), found at
the floorplan's macro phase of 1.84 um:

==================================== ================ ================
Figure                               all edge pins    pins near tracks
==================================== ================ ================
Global route after clock trees       12%, 2,578 short 9%, 8 short
                                     gcell edges      gcell edges
Violations, first detailed route     1,471            5
Violations, second call              510              5
Pins given a via after routing       596              175
==================================== ================ ================

In r33 the router also ran met3 inside the macros along their edges, in the
band that the dropped slivers had freed, and crossed two macros on met3
where it could find no other way (87 shorts inside the outlines). From r35
on, the flow counts the met4 wires and vias on a reserved track outside the
outlines after routing, and stops if there is one. The count was 0 in r35,
and 1 on a copy with a met4 wire planted on the track at x = 0.46 um.

The 5 violations that r34 left were met4 spacing between a pin's corner and
the corner of a reserved-track blockage, 0.09 um apart on the outline, at
pins 0.09 um beside a track. The floorplan now stops such a blockage 0.3 um
short of the outline (r36). The added vias show up in the router's
own check as 9 to 10 wire overlaps and as loops (the via joins two shapes
of one pin), which are no spacing or short faults.

r34 also showed the estimates to be far off: sign-off's extraction gave
8,334 pins over the 0.5 ns slew limit, setup slack of -2.29 ns at the slow
corner and 986 nets with antenna faults after the first detailed route.
Those are the subject of r35.
