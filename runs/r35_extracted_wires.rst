Wire estimates and repair on extracted wires (r35)
==================================================

r34 routed with 5 violations and met every setup and hold check of the
flow, yet sign-off's extraction found 8,334 pins over the 0.5 ns slew limit
at the slow corner and a setup slack of -2.29 ns. The flow had estimated
every wire with the layer values of the technology LEF, which give about
half the capacitance of the kit's extraction rules. The worst path showed
it plainly: an ``inv_2`` that the repair had thought fit took 3.17 ns to
drive a long net into an SRAM data pin.

We changed three things:

* From the clock tree on, wire estimates follow the kit's slow extraction
  rules (``rules.openrcx.sky130A.max.calibre``), so repair sees the loads
  that sign-off will see.
* After the detailed route, the wires are extracted with the same rules and
  slew, load, setup and hold are repaired once more. The changed nets are
  then routed again, incrementally.
* The scan ports got the flow's own port delays (0 ns minimum, 5 ns
  maximum, against their chain's clock), since the constraints time them in
  the shift mode only, and the buffer that drives ``scan_out[i]`` moved to
  its pin.

====================================== ============== ================
Figure                                 r34            r35
====================================== ============== ================
Buffers from repair after the stitch   1,803          7,744
Global route after clock trees         9%, 8 short    11%, 2,404 short
                                       gcell edges    gcell edges
Router violations at the end           5              3
Nets with antenna faults, after        986            790
the first detailed route
Nets with antenna faults at the end    1              0
Cell area (um2)                        3,274,344      3,389,130
Utilization of the core                76%            79%
Setup slack, func, ss (sign-off)       -2.29 ns       +0.58 ns
Hold slack, func, ff (sign-off)        -0.045 ns      +0.13 ns
Pins over the slew limit, ss           8,334          52
Pins over the load limit, ss           61             1
====================================== ============== ================

Sign-off figures are from ``--only slack,electrical``. Utilization counts
macros and taps, as the placement report does.

The extra buffering crowded global routing again, but the detailed router
still closed to three violations, the pin-corner spacing described in r34.

Three faults were left. The pt_clk chain ended on a FIFO word register,
and the constraints hold every path from those registers to 12.5 ns
(``-ignore_clock_latency``). In shift mode that bound meets the 20 ns
output budget of ``scan_out[6]`` and cannot be met (-11.67 ns). The stitch
now keeps FIFO words, like synchronizer first stages, off the chain ends.
Sign-off also named 79 ports that meet logic without a buffer (inputs of
the AXI and point streams among them), so the clock tree stage now buffers
every port first. The remaining 52 slew faults sit on the antenna repair's
buffers and on buffers that the repair after routing added, whose own wires
it could not yet see. The route stage now repairs antennas before the
repair on extracted wires, runs that repair twice, and mends antennas left
after it with diodes alone.
