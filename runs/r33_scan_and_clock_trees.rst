Scan chains and clock trees (r33)
=================================

This was the first run past global route: the scan chains were stitched on
the placement, the three clock trees built, and setup and hold repaired at
the slow and fast corners. The netlist is n4, synthesized from the RTL and
constraints of 00:27, on the r29 floorplan.

The stitch finds each flop's clock by tracing its clock pin back through
buffers and clock gates to a port. That gave 13,908 flops on ``core_clk``,
1,078 on ``pt_clk`` and 286 on ``cfg_clk``. The core flops are split by x
into six bands of 2,318, and each chain runs through its band in strips of
20 um, west to east and back. The strips of chain 7 ended on the first
stage of the ``cfg_clk`` reset synchronizer, which the script swapped with
the flop before it, so that no chain ends on a synchronizer's first stage.
``scan_en`` drives one ``buf_16`` at the pin, 20 ``buf_8`` and 383
``buf_4``, each leaf serving 40 flops that follow each other in a chain.

================================= ============ ============ ============
Tree                              core_clk     pt_clk       cfg_clk
================================= ============ ============ ============
Sinks                             13,924       1,078        286
Buffers                           599          71           17
Latency at the slow corner (ps)   2,858-2,950  1,193-1,213  925-930
Largest slew at a register (ps)   193          137          129
================================= ============ ============ ============

The 16 SRAM clock pins are on the ``core_clk`` tree with the registers. On
``bank[0].memory.height_memory`` the ``clk1`` pin saw the clock 0.25 ns after
the capture registers of its read port at the slow corner, which costs that
much of the 4.5 ns setup slack of the read path and leaves the hold rule of
the implementation plan (capture minus SRAM arrival, plus hold and 50 ps,
below 1 ns) far from its limit. The tree builder did not hang the clock
gates early enough for the timer: ``core_clk`` reaches the gates 2.3 ns
before its last register, which reports count as skew, and the
``cfg_clk`` tree ends 2 ns earlier than ``core_clk``, so the paths between
the two lean on hold repair. Hold repair added 555 buffers in all.

================================= =========== ===========
Figure (estimated wires)          Placement   Clock tree
================================= =========== ===========
Setup slack, slow corner (ns)     +0.87       +1.88
Hold slack, slow corner (ns)      ..          +0.37
Hold slack, fast corner (ns)      ..          +0.10
Total negative slack              0           0
================================= =========== ===========

The figures at the clock tree came from estimated wires with the layer
values of the technology LEF, which the routed layout later showed to be
far too low (see r35). Timing repair ran with ``-skip_pin_swap``: the first
trial without it rebuilt 1,833 cones of logic for no failing path, which
only makes the equivalence checks longer.

The scan check (``make scan_check``) filled and flushed all eight chains of
the routed netlist of r34 in 4,644 shifts and read every flop against the
stitch's order without a mismatch. On a copy in which two flops of chain 0
swapped their scan data, it reported 2,301 mismatches and failed.
