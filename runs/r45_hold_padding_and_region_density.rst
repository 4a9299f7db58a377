Hold padding, region density and the routing ECO (r45 to r50)
=============================================================

r44 reached the GDS with 22 router shorts and -2.10 ns of setup, and took
about 30 minutes in routing calls that no longer closed. The runs below
found the cause in the hold repair, split the route into stages so that the
last faults can be mended on the routed database, and brought the west
column back under the region density limit that the continuous integration
holds it to.

The route in three stages
-------------------------

The route stage was one script, so a fault in its last steps meant a new
route from the clock trees. It is now three stages, each with its database:

============ ==============================================================
Stage        Steps
============ ==============================================================
``droute``   global route, repair, antennas, detailed route, two rounds of
             repair on extracted wires, the tree nets above the leaves
             routed again under their wide met1/met2 rule
``eco``      timing on extracted wires after that second route, repaired
             only where a path fails, then up to four rounds in which every
             net that the router's check names loses its wires and is routed
             again from a new global route
``route``    the router's check, the SRAM pin access shapes, fill, the
             final DEF and netlist, and timing on extracted wires
============ ==============================================================

r45: r44 again in the new stages
  The same inputs gave the same route up to the first repair on extracted
  wires. That repair found 11 setup ends and put in 1,144 hold buffers for
  a worst hold slack of +0.070 ns against the 0.1 ns margin. Routing the
  changed nets again then stayed between 23 and 43 violations for over five
  minutes, which is where r44 had spent its time. The run was stopped.

r46: hold margin 0.05 ns
  At the global-route repair the hold repair found 11 ends under the margin
  and still put in 842 buffers, raising the worst hold slack from +0.010 to
  +0.077 ns. The router's hold repair by default also pads ends that meet
  the margin. The run was stopped.

r47: hold repair held to the ends that miss the margin
  With the router's option for that (see Tools, in tools/), the same
  repair put in 31 buffers. The margin of 0.05 ns stays: sign-off read hold 0.02 ns
  below the flow's estimate on r38. The run was stopped when the
  continuous integration's floorplan check failed on the present commit.

West column density
-------------------

The floorplan check found the west column at 60.1% against the 60% limit
of the plan, on the netlist of the RTL freeze. The target density 0.55 is
already the least that the placer accepts for this core. Three placements
were judged at global route (``make groute``):

=============================== ======== ======== ======= ====== ==========
Placement                       West     Strips   Over    Short  Setup, GR
                                column   A / B    cap.    edges  (ns)
=============================== ======== ======== ======= ====== ==========
r47, as committed               60.1%    33 / 32% 6%      0      -2.16
r48a, density cap 0.59          56.1%    43 / 43% 9%      4,544  +0.11
r48b, cap 0.59, bands 30 um     57.4%    36 / 37% 8%      189    +0.27
=============================== ======== ======== ======= ====== ==========

The cap on density as cells swell for routing moved cells out of the west
column and into the strips, which carry all horizontal routing across the
macro rows. r48b, with the wider bands that the density limit had barred
before, went on through the route stage (r49). Its global route after the
clock trees left 11% of the die over capacity and 2,304 gcell edges short,
against 1,468 in r44, and setup on global routes read -1.74 ns. The
detailed route still had 1,378 violations after 14 minutes, where r44 had
closed in five, so r49 was stopped and the cap and the wider bands were
dropped.

r50: east margin 29.4 um
  The east margin carried 31% of its tracks beside row 2 in r47. Taking
  one reserved-track step of 4.6 um from it moves the three macro columns
  east and widens the west column by as much, which brought its density to
  59.6% (r50, first placement), with every other region at 59.3% or less.

r50: the route of the new placement
  Global routing after the clock trees left 14 to 15% of the die over
  capacity and 3,083 gcell edges short, the worst at 337% at the corner of
  gap 2 and strip A (1,918, 1,200 um), but setup on global routes read
  +0.09 ns. The detailed route closed in one call of 276 s, and both
  repairs on extracted wires closed their routes. Routing the 516 tree
  nets above the leaves again took 624 s and left one violation, and it
  moved setup from +0.1 to -0.95 ns: the eco stage repaired that with 22
  larger cells (+0.079 ns) and 30 hold buffers, and its first round routed
  the two nets of the last violation again and left none.

  The router's final check then found no violation, and setup read
  +0.41 ns and hold +0.05 ns on extracted wires. Sign-off's slack and
  electrical checks on the GDS of r50 (``--only slack,electrical``) read:

  ::

    FAIL  electrical   13 of 19 items passed, 329 s
        fail slew/func/ss_100C_1v60: 10 pins over; worst load_slew43945/A 2.734 ns (at most 0.5), load_slew43937/A 2.031 ns (at most 0.5)
    FAIL  slack        32 of 36 items passed, 330 s
        fail hold/func/ss_100C_1v60: -0.03695 ns (at least 0), evaluate.window.cells[0][3][27]$_DFFE_PP_/Q to bank[2].memory.port1_weight[17]$_DFF_P_/SCD; 1 of 30778 endpoints miss, by 0.03695 ns in all
        fail hold/func/tt_025C_1v80: -0.002506 ns (at least 0), regs.committed_slope_limit[12]$_DFFE_PP_/Q to control.slope_limit[12]$_DFFE_PP_/D; 1 of 30778 endpoints miss, by 0.002506 ns in all
    figures: period_ns=12.5 setup_slack_ns=0.21776 hold_slack_ns=-0.03695

  The two worst slews sit on two nets in gap 1 beside row 3 whose pins lie
  145 and 160 um apart, with 2,575 and 3,041 um of wire: the router had
  taken them down to the south band, across to gap 2 and back. Twelve more
  nets had over three times their pins' half-perimeter plus 100 um of wire.
  The worst hold path at ss is a scan link from the gated ``evaluate`` tree
  (clock at 4.97 ns) to a bank 2 register whose clock comes through
  ``clkbuf_9_10_0_core_clk``, a ``buf_4`` driving 636 um of wire at a slew
  of 0.78 ns (6.12 ns). The flow repairs hold at ss too, but with its own
  extraction it read that clock net faster.

r51 and r52: detours and slow clock drivers
  The eco stage now routes again, first, every net with over three times
  its pins' half-perimeter plus 100 um of wire, and after the repair on
  extracted wires it checks slew against the limit less 10%. Signal nets
  are buffered or sized, and the driver of a clock net over it gets the
  next size. In r51 one round routed the 16 nets again and left no
  violation and no detour, and two clock drivers went from ``buf_4`` to
  ``buf_6``. That round took the whole 30 minutes of the router's time
  limit, though, restarting on one violation, and a run on another
  machine would end elsewhere. r51 was stopped, and from r52 on the eco
  stage calls the router without a time limit: each call ends after its
  own iterations, and the next round takes what it left.

r52: the eco stage without a time limit
  The first round routed the 16 nets again in about 17 minutes and ended
  on its own with no violation and no detour. Two passes of repair then
  sized two clock drivers up (``buf_4`` to ``buf_6``, then one to
  ``buf_8``) and buffered six slow signal nets, and the route closed after
  each. The router's final check found no violation, with +0.14 ns of setup
  and +0.002 ns of hold on extracted wires. A whole sign-off run on r52 was
  stopped after its timing checks, which read:

  ::

    FAIL  electrical   19 of 21 items passed, 660 s
        fail pending/slew/func/ss_100C_1v60: nothing fails under the pending row silkmoth_hpm:electrical:slew/func/ss_100C_1v60: remove the row
    FAIL  slack        32 of 36 items passed, 669 s
        fail hold/func/tt_025C_1v80: -0.049763 ns (at least 0), regs.committed_slope_limit[9]$_DFFE_PP_/Q to control.slope_limit[9]$_DFFE_PP_/D; 4 of 30778 endpoints miss, by 0.09828 ns in all
        fail hold/func/ff_n40C_1v95: -0.004092 ns (at least 0), regs.committed_rock_height[9]$_DFFE_PP_/Q to control.rock_height[9]$_DFFE_PP_/D; 1 of 30778 endpoints miss, by 0.004092 ns in all

  Every slew now met its limit. The hold misses are paths from the
  ``cfg_clk`` registers to the ``core_clk`` registers, which run between
  two trees. The flow repaired hold at ss and ff only, and at tt it read
  +0.003 ns on the path that sign-off read at -0.050 ns. Its antenna check,
  which ran before the stop, found two nets over the ratio (see the open
  items).

r53: hold at three corners in the eco stage
  The eco stage now times the slow, typical and fast corners and repairs
  hold to 0.1 ns there, twice the margin of the earlier stages, to cover
  the 0.053 ns that sign-off read below the flow on r52. The first pass put
  in 420 hold buffers and the second 31, and the route closed after each.

  =================================== ============ ============ ============
  Figure                              r44          r52          r53
  =================================== ============ ============ ============
  Router violations at the end        22           0            0
  Setup on extracted wires (flow)     -2.10 ns     +0.14 ns     +0.14 ns
  Hold on extracted wires (flow)      +0.14 ns     +0.002 ns    +0.101 ns
  Nets with a detour at the end       ..           0            0
  Slew violations (flow, max rules)   ..           0            0
  Tree pieces on met1/met2 (rule 1)   75           54           54
  =================================== ============ ============ ============

  The whole sign-off of r53 is given in `Sign-off of r53`_.

Sign-off of r53
---------------

The whole sign-off of r53 (``make signoff_run SIGNOFF_FLAGS=--record``,
layout of commit 511ec57) took about an hour and recorded its figures in
runs/signoff.csv:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        15 of 15 items passed, 25 s
  PASS  size         2 of 2 items passed, 25 s
  PASS  coverage     3 of 3 items passed, 38 s
  PASS  structure    7 of 7 items passed, 123 s
  PASS  grid         7 of 7 items passed, 134 s
  OPEN  antenna      0 of 1 items passed, 335 s
  PASS  placement    4 of 4 items passed, 350 s
  PASS  macros       7 of 7 items passed, 363 s
  PASS  crossings    7 of 7 items passed, 385 s
  PASS  equiv        6 of 6 items passed, 406 s
  PASS  mutants      2 of 2 items passed, 440 s
  PASS  parasitics   3 of 3 items passed, 538 s
  PASS  electrical   19 of 19 items passed, 539 s
  PASS  slack        36 of 36 items passed, 572 s
  PASS  corners      12 of 12 items passed, 589 s
  PASS  gatesim      20 of 20 items passed, 755 s
  PASS  exceptions   3 of 3 items passed, 941 s
  PASS  constrained  19 of 19 items passed, 945 s
  PASS  clocks       22 of 22 items passed, 948 s
  PASS  sdc          22 of 22 items passed, 953 s
  PASS  power        5 of 5 items passed, 958 s
  PASS  routing      6 of 6 items passed, 1063 s
  PASS  ir           2 of 2 items passed, 1161 s
  PASS  rtl          7 of 7 items passed, 1745 s
  PASS  lvs          10 of 10 items passed, 2068 s
  PASS  drc          3 of 3 items passed, 3658 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN silkmoth_hpm (not signed off): 28 passed; open: antenna; not applicable: frozen, rebuilt, levels, faults, record

The antenna faults are those of r52 (see the open items in signoff/pending).
Slack read +0.233 ns of setup at ss_100C_1v60 and +0.028 ns of hold at
tt_025C_1v80, on a path from ``cfg_clk`` to ``core_clk`` again, so the eco
stage's 0.1 ns of hold margin left 0.028 ns on sign-off's wires. DRC ran the
kit's 236 rules with no marker, so the npc.2, m3.2 and m3.6 markers of r38
are gone, and LVS passed with the SRAMs compared against their own layout.

The block's own checks on r53 (``make check_rules scan_check
check_floorplan_final reset_x_check handoff check_skew`` with each refusal
target) all passed but the rule check, whose rule 1 fails with 54 pieces:

==================================== ==========================================
Check                                r53
==================================== ==========================================
Skew within core_clk, SRAM pins      0.677 / 0.351 / 0.204 ns at ss / tt / ff
SRAM read hold, worst margin         0.847 ns (ss), 0.877 ns (ff)
Rule 1, 2, 3                         54 pieces (fail), 0, 0
Scan flush                           8 chains, no mismatch
Four-state reset check               pass
Floorplan on the final layout        pass
==================================== ==========================================

Not run on r53: the hand-off views' run time, and a timing session that
proves the FIFO words' hold cut inside ``pt_clk`` (one session with the cut
taken off read +0.123 ns at ff_n40C_1v95).
