cfg_clk window, supply sources and the route stage's start (r67 to r73)
=======================================================================

The sign-off of r66 passed, but read against the integration notes it left
three things for the chip. The drop analysis fed every met5 strap along its
whole length, where the chip can join them only at their ends. The
``cfg_clk`` tree was 0.9 ns long against 4.5 to 5.0 ns for ``core_clk`` at
ss, so the chip could bring ``cfg_clk`` only 0.14 to 0.22 ns early, and 523
of the 1,249 hold buffers padded the paths between the two clocks. And the
route stage's timing before detailed routing was not recorded by itself.

Supply fed at the strap ends
----------------------------

``scripts/power_sources.py`` reads the floorplan's met5 straps and writes a
source point 0.8 um inside each end of every strap, 120 for each net, into
signoff/silkmoth_hpm.power.toml. On the r66 layout, with the sign-off
command's ``power`` and ``ir`` checks:

=========== ======================== ==========================
Rail        Fed along every strap    Fed at the strap ends
=========== ======================== ==========================
VDD         0.052%                   0.384% (6.92 mV)
VSS         ..                       0.381% (6.86 mV)
=========== ======================== ==========================

The worst points lie in the middle of the die (1,506, 1,112 um and 1,517,
1,186 um), as expected for straps fed from both ends. The grid needed no
change for the 3% limit.

r67: cfg_clk balanced
---------------------

After the trees, the clock tree stage adds ``clkdlybuf4s50_2`` cells at the
root of the ``cfg_clk`` tree one at a time, until the middle of its register
arrivals meets that of ``core_clk`` at the slow corner. Four cells took the
gap from 3.315 ns to -0.190 ns::

    cfg_clk trails core_clk by 3.315 ns at the slow corner
    cfg_clk delay cells: 4, cfg_clk now trails core_clk by -0.190 ns at the slow corner

On placement estimates the same four cells put the ``cfg_clk`` registers at
1.65 to 1.85 ns at the fast corner, against 1.58 to 1.89 ns for ``core_clk``.
With the trees balanced, every path between the two clocks would keep only
its own hold slack, a few tenths of a ns at ff. So the repair in the tree,
route and eco stages adds 0.6 ns to the setup and hold uncertainty between
the two clocks, and the window is measured by ``make check_skew`` against
0.5 ns on each side.

The tree stage inserted 344 hold buffers (565 in r66). The route stage
then went wrong. Its global route of the new tree read -0.00 ns, but the
slew and load repair that follows buffered nets that met their limits only
narrowly, among them the paths of evaluate's margins::

    worst slack max -0.00      (after the global route)
    worst slack max -1.20      (after repair_design)
    The repair is taken back (WNS -1.471, TNS -63.6, area +0.0%): timed in full, it ended worse than it began.

The path from ``evaluate.rock_offset[9]`` to
``evaluate.margins.column_margin_3[3][24]`` gained a ``clkbuf_1``, a
``buf_6`` and a ``buf_4`` on one net (0.96 ns) and three more buffers
further on. The setup repair could not win it back, and detailed routing
started at -1.06 ns (TNS -19.6). The eco stage still ended at +0.038 ns of
setup and 0.100 ns of hold.

r68: setup repaired before the slew and load repair
---------------------------------------------------

The route stage now times its first global route before any repair
(``droute/global_route_timing.rpt``), repairs setup, then slew and load,
then setup again, then hold. On scratch copies of the r67 tree: setup
repair first reached +0.69 ns, the slew and load repair took it to
-0.06 ns, and the second setup repair to +0.36 ns; with the old order the
second call left -1.20 ns. In r68 the stage started at -0.00 ns and went
into detailed routing at +0.35 ns. r68 ran the route and eco stages at 4
threads, by a make target that rebuilt them in a work tree, so it is not
repeatable at the flow's 8 threads and was judged only.

Its skew within ``core_clk`` failed at ss:

=========== ========= =========
Corner      r66       r68
=========== ========= =========
ss_100C     0.522     0.795
tt_025C     0.260     0.407
ff_n40C     0.161     0.229
=========== ========= =========

The latest sinks, ``bank[2].memory.height_memory.memory/clk0`` and the
port 0 registers of bank 2, hang on two leaves of
``clknet_16_7__f_core_clk``. The tree cells were the same as in r66, but
that net took 469 um of met3 and met4 for pins 208 um apart (229 um in r66),
round the south-west corner of bank 2 in the crowded south band. Its load
went from 0.062 to 0.132 pF, the eco stage gave the driver the next size for
slew, and the sinks behind it came 0.23 ns later.

r69: clock detours routed again
-------------------------------

The eco stage already routes again a net whose wire is over three times its
pins' box plus 100 um. A clock net above the leaves now counts as detoured
past twice its box plus 50 um, since its detour moves a whole branch. On
r66 no clock net passes that bound and on r68 only ``clknet_16_7__f_core_clk``
did. r69 ran the eco stage again on r68's route stage:

====================================== ========== ========== ==========
Figure                                 r66        r68        r69
====================================== ========== ========== ==========
Skew at ss / tt / ff (ns)              0.522 /    0.795 /    0.649 /
                                       0.260 /    0.407 /    0.326 /
                                       0.161      0.229      0.179
Window early / late at ss (ns)         0.913 /    2.346 /    2.344 /
                                       4.460      2.385      2.385
Window early / late at tt (ns)         0.312 /    1.243 /    1.242 /
                                       2.353      1.155      1.155
Window early / late at ff (ns)         0.228 /    0.811 /    0.810 /
                                       1.486      0.646      0.646
Hold buffers between the clocks        523 of     395 of     395 of
                                       1,249      1,112      1,115
Eco stage end, setup / hold (ns)       ..         +0.364 /   +0.364 /
                                                  0.100      0.100
SRAM read hold margin, ss / ff (ns)    0.905 /    0.964 /    0.964 /
                                       0.932      0.934      0.934
====================================== ========== ========== ==========

The window's bounds are hold slacks at every corner, from ``cfg_clk`` to
``core_clk`` on the early side and back on the late side. The hold buffers
between the two clocks fell by a quarter, not further, because the 0.6 ns of
window margin is itself paid in hold buffers at ff.

r70: placement settled round the capture registers (trial)
----------------------------------------------------------

The judging global route of the placement (``make groute``, ideal clocks,
no repair) reads -3.68 ns (TNS -30.8) on r65's placement. Its two worst
paths run from ``evaluate.walk.pending_bank[2][5]`` in strip B through
evaluate's window multiplexers in strip A and back across row 2 to window
registers in the south band, with nets of 385 to 710 um on ``a21boi_0``,
``o21ai_0`` and ``buf_1`` cells. The next 30 end in
``evaluate.margins.column_margin_3``, deep adder logic that straddles the
south-west corner of bank 2. The window's inputs are the read data of all
four banks, captured at their pins since r65, so its multiplexers were
placed beside four different rows.

The trial locked the 410 capture registers after they were moved and ran the
global placement again, incrementally, so that the logic could settle round
their new places. It reached -2.56 ns (TNS -5.7) at the judging global
route, but the die overflowed 10% with 438 gcell edges short of tracks (0
before), and gap 2 rose to 101% beside row 2 and gap 1 to 95% beside row 3.
It was not taken. The tree stage's repair buffers these paths in every run
(+0.38 ns at its end), and the route stage's own global route starts at
-0.00 ns, within 5% of the period, so the judging figure is reported as it
stands.

Overflow at the route stage's global route
------------------------------------------

On the r67 tree, the router's layer table (``global_route -verbose``) and
``make route_overflow`` over its congestion report gave:

======= ========= ======== ======== ========================
Layer   Capacity  Demand   Usage    Overflow (tracks)
======= ========= ======== ======== ========================
met1    286,162   184,948  64.6%    19,865 (horizontal)
met2    328,487   243,364  74.1%    9,701 (vertical)
met3    355,453   222,092  62.5%    5,494 (horizontal)
met4    217,491   74,738   34.4%    2,567 (vertical)
======= ========= ======== ======== ========================

=============================== ========== =======
Region                          Overflow   Share
=============================== ========== =======
strip A, horizontal             13,068     35.8%
south band, horizontal          5,673      15.6%
gap 2, vertical                 4,657      12.8%
gap 1, vertical                 4,291      11.8%
strip B, horizontal             3,072      8.4%
north strip, horizontal         2,846      7.8%
over the macros, vertical       1,245      3.4%
the rest                        1,620      4.4%
=============================== ========== =======

The gaps carry a quarter of the overflow (24.5%). Half of it lies along
the strips between and above the macro rows, where each bank's port logic
routes horizontally on met1 and met3 only.

The release bars on r69
-----------------------

``signoff run signoff/silkmoth_hpm.toml --release`` on the routed layout of
r69, with signoff/pending empty, took 31 minutes::

    PASS  mutants      2 of 2 items passed, 356 s
    PASS  gatesim      22 of 22 items passed, 468 s
    PASS  slack        36 of 36 items passed, 333 s
    PASS  ir           2 of 2 items passed, 640 s
    PASS  lvs          10 of 10 items passed, 1092 s
    PASS  drc          3 of 3 items passed, 1851 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.49633 hold_slack_ns=0.059971 ...
    SIGNOFF PASS silkmoth_hpm: 31 passed; not applicable: frozen, levels, faults

Nothing failed at the release bars. Their notes name what the checks left
out, and the README lists them: the kit's metal density rules were not run
(``drc``: density was not checked), 2,915 of 46,316 compare points of the
RTL against the final netlist rest on 20,000 random cycles rather than a
proof (``rtl``), both equivalence checks compare with ``scan_en`` low only,
and mutants 96, 98 and 107 survive.

r71: make signoff from a clean checkout
---------------------------------------

``make signoff`` of commit 4e574d6 rebuilt the block and gave the same
route, eco and final figures as r69. The sign-off command passed with 30
checks (setup +0.496 ns, hold +0.060 ns), and so did every own check but
one. The layout rule check found one fault of rule 1::

    Rule 1  FAIL       1 faults  clock nets above the leaf buffers on met3 and met4 only
    clknet_16_53__f_core_clk  met1/met2  (1910.45, 722.16) to (1915.37, 722.53)  5.06  leaves the cell of ANTENNA_11/DIODE by 3.45 um

``ANTENNA_11`` is a repair diode on a ``core_clk`` tree net, placed in gap 2
beside row 2, where the crossing buses fill the met2 tracks. The router
reached its pin by a met1 wire to the next free track. r69 had the same
fault; its own checks were not run.

r72: diodes on clock nets moved beside their drivers
----------------------------------------------------

A first try on a copy of r71's build widened the room that the eco stage
keeps between cells of one clock net from 10 to 16 sites, since the diode
stood ten sites from a leaf buffer of its net. The leaf buffer moved, but
the diode did not, and the router drew the same met1 wire: the cause was
the diode's place in the gap, not its neighbour. That change was dropped.

The eco stage now looks, on every clock net above the leaves that has a
diode, for a wire below the clock layers outside every pin's cell widened
by one track and touching the diode's, and moves such a diode beside the
net's driver, then routes the net again::

    eco: 1 diodes on clock nets above the leaves reached by a wire below the clock layers
    eco: 0 diodes on clock nets above the leaves reached by a wire below the clock layers
    eco: 0 nets over the antenna limit, 0 gate pins over it without the diode's credit

The rule check then passed all three rules with 0 faults, and skew,
window and read hold were unchanged from r69 (on r71's SPEF).

r73: make signoff from a clean checkout (release 1.0)
-----------------------------------------------------

``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` of commit eaf35cc
took 42 minutes. The layout was the same as r71's up to the eco stage,
where ``ANTENNA_11`` moved beside ``clkbuf_16_53__f_core_clk``. Sign-off
report, ``build/signoff/full``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 16 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  coverage     3 of 3 items passed, 23 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  antenna      1 of 1 items passed, 148 s
    PASS  placement    4 of 4 items passed, 154 s
    PASS  crossings    7 of 7 items passed, 189 s
    PASS  macros       7 of 7 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 208 s
    PASS  parasitics   3 of 3 items passed, 264 s
    PASS  electrical   19 of 19 items passed, 277 s
    PASS  slack        36 of 36 items passed, 296 s
    PASS  mutants      2 of 2 items passed, 298 s
    PASS  corners      12 of 12 items passed, 298 s
    PASS  gatesim      22 of 22 items passed, 434 s
    PASS  exceptions   3 of 3 items passed, 512 s
    PASS  clocks       22 of 22 items passed, 513 s
    PASS  constrained  19 of 19 items passed, 513 s
    PASS  sdc          22 of 22 items passed, 516 s
    PASS  power        5 of 5 items passed, 517 s
    PASS  routing      6 of 6 items passed, 574 s
    PASS  ir           2 of 2 items passed, 619 s
    PASS  rtl          7 of 7 items passed, 889 s
    PASS  lvs          10 of 10 items passed, 1036 s
    PASS  drc          3 of 3 items passed, 1779 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=4.3886e+06 ... power_mw=144.86 ... setup_slack_ns=0.496327 hold_slack_ns=0.059971 ...
    SIGNOFF PASS silkmoth_hpm: 30 passed; not applicable: frozen, levels, faults, record

Own checks of the same run::

    scan flush: 8 chains, 15272 flops, 4644 shifts, no mismatch
    reset x check: PASS, 3296 samples of 12 outputs known from 193.8 ns to 5581.2 ns, ORIGIN_X written and read back
    reset x check refused the netlist with axi_bvalid cut off from its reset
    Skew 0.649 ns (limit 0.700 ns), earliest propagate.reciprocal.mantissa_4[1]$_DFF_P_/CLK (register), latest bank[2].memory.port0_height[4]$_DFF_P_/CLK (register)
    Worst read hold margin 0.964 ns at bank[3].memory.height_memory.memory port 1 (bank[3].memory.port1_height[0]$_DFF_P_/D)
    Window 2.344 ns early, 2.385 ns late
    Skew 0.326 ns (limit 0.700 ns), earliest propagate.side[2][4]$_DFF_P_/CLK (register), latest bank[2].memory.port0_height[4]$_DFF_P_/CLK (register)
    Window 1.242 ns early, 1.155 ns late
    Skew 0.179 ns (limit 0.700 ns), earliest bank[2].memory.port1_weight[20]$_DFF_P_/CLK (register), latest evaluate.margins.column_margin_3[3][22]$_DFF_P_/CLK (register)
    Worst read hold margin 0.934 ns at bank[3].memory.weight_memory.memory port 1 (bank[3].memory.port1_weight[3]$_DFF_P_/D)
    Window 0.810 ns early, 0.646 ns late
    the skew check refused all three bad SPEFs
    Rule 1  PASS       0 faults  clock nets above the leaf buffers on met3 and met4 only
    Rule 2  PASS       0 faults  one free site beside every padded cell
    Rule 3  PASS       0 faults  reserved met4 tracks free of block shapes outside the SRAMs
    rule check refused every bad copy
    Spare tracks in the gaps: 243
    Overflow 36573 tracks on 12992 gcells, of which the gaps 8944 (24.5%)
    Result: PASS
    check_abstract: PASS
    the abstract check refused every bad copy
    signoff: 14 steps passed

The drop with end feeding is 0.383% on VDD and 0.380% on VSS, and the record
of runs/signoff.csv was written from this run. Between r71 and r73 the
figures moved only in the fourth or fifth digit (setup 0.496328 to 0.496327
ns, wire length +45 um).
