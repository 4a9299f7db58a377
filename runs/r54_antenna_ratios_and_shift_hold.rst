Antenna ratios, shift hold and the release sign-off (r54 to r58)
=================================================================

r53 went to sign-off with two nets over the antenna rule, and three open
items needed a new layout: the FIFO-word hold cut, which also covered the
scan links between the words, the library names in the hand-off SDC's
driving cells, and the antenna faults. r54 to r56 were built with ``make gds``
at 8 threads on the frozen netlist n5, and r57 and r58 are ``make signoff``
from a clean checkout.

r54: the FIFO-word cut and the diode's credit
  The set_max_delay and hold cut from the FIFO words now end at
  ``core_clk``, so the scan links inside ``pt_clk`` are timed like any
  other path.

  Both r53 faults had a repair diode. Read one net at a time, the router's
  antenna check divides the wire's area by the gate area plus the diode's
  diffusion (0.4347 um2), while sign-off's check keeps the gate area alone
  and lets the diode raise only the allowed ratio. On the SRAM address
  pin of r53 that is a factor of 8.2:

  ::

    router     met4 partial side ratio    595.90   required 3308.48
    sign-off   met4 partial side ratio   4913.20   required 3308.48 (VIOLATED)

  So the eco stage now checks each net with a diode twice, once as it
  stands for the allowed ratio and once with its diodes taken off for the
  wire's ratio. On the r53 eco database this check named exactly the two
  pins that sign-off failed (1.49 and 1.03 of the limit) out of 578 nets
  with diodes. A signal pin over 90% of its limit gets a ``buf_4`` halfway
  between the driver and the pin. In r54 four nets were split (0.96 to
  1.07 of the limit) before the timing repair, and none was over at the
  end of the stage.

  Sign-off's antenna, slack, electrical and routing checks on r54
  (``--only``) read:

  ::

    OPEN  antenna      fail nets: 1 nets break an antenna rule:
          clknet_leaf_86_core_clk on met4 at bank[2].memory.height_memory.memory/clk0
          (ratio 3150.67, at most 3130.28)
    FAIL  electrical   fail slew/func/ss_100C_1v60: 2 pins over; worst
          clkbuf_10_11_0_core_clk/A 0.5412 ns (at most 0.5)
    FAIL  slack        fail output_hold/shift/tt_025C_1v80: -0.053796 ns,
          point_fifo.write_gray[0]$_DFF_P_/Q to scan_out[6]
    PASS  routing

  The antenna fault is a clock net, which the new check had left out. The
  slew fault is one 603 um tree net from ``clkbuf_9_10_0_core_clk`` (sized
  up from ``buf_4`` to ``buf_6`` in the first repair pass). On the same
  wires the flow extracted 0.125 pF and read 0.412 ns, and sign-off
  extracted 0.167 pF and read 0.541 ns. The shift hold fault came from the
  constraints. In shift mode every scan port counted from ``core_clk``,
  while chain 6 ends on a ``pt_clk`` flop, whose tree is shorter. The
  functional mode already counts each chain's ports from the chain's clock.

r55: a free site beside every tree cell
  A fifth attempt at rule 1 gave every cell on a clock net above the leaf
  buffers (1,511 cells) a free site on both sides, from the tree on, since
  about half of the pieces below met3 join two pins of neighbouring cells
  or leave a crowded cell by a track or two. It ran at 6 threads beside
  r56, in a separate work tree. The detailed router's first call closed,
  but the reroutes after the timing repairs and the second route of the
  tree nets kept 17 to 47 spacing faults through their restarts. The run
  was left going to the GDS. Rule 1 then counted 47 pieces on 43 nets,
  against 51 on 50 in r56, but the eco stage ended with 3 router
  violations, 40 slew violations and 10 nets over the router's own
  antenna check, and setup had fallen to -0.964 ns after the second route
  of the tree nets (r56: +0.119 ns). The padding was not taken over.

r56: clock pins, clock drivers and shift budgets
  Three changes followed from r54:

  - The diode check takes clock nets too. A clock pin over 90% of its
    limit gets another diode beside it rather than a buffer, which would
    move that branch's arrival. In r56 the SRAM clock pin read 1.01, 0.95
    and 0.91 of its limit with one, two and three diodes, and got a
    fourth.
  - A clock driver is sized up at 25% under the slew limit, in place of
    the data nets' 10%. ``clkbuf_9_10_0_core_clk`` and
    ``clkbuf_9_0_0_core_clk`` went from ``buf_4`` to ``buf_8`` over the
    two passes.
  - In the shift mode each scan port counts from its chain's clock with
    20 ns outside, as in the functional mode with 5 ns. ``scan_en`` and
    ``test_mode`` still count from ``core_clk``. On the r54 layout
    sign-off's slack, sdc, exceptions and clocks checks then passed, with
    hold at +0.031 ns.

  ====================================== ============ ============
  Sign-off check (``--only``)            r54          r56
  ====================================== ============ ============
  antenna                                1 net        0
  electrical                             17 of 19     19 of 19
  slack                                  34 of 36     36 of 36
  routing                                pass         pass
  placement                              ..           pass
  worst setup slack (ns)                 +0.251       +0.250
  worst hold slack (ns)                  -0.054       +0.031
  rule 1 pieces (``make check_rules``)   51           51
  ====================================== ============ ============

  The r56 placement gave the same global route as r53 (``make groute``):
  gap 1 at 94% beside row 3, gap 2 at 95% beside row 2, setup -2.32 ns
  on global routes and 8% of the die over capacity with no gcell edge
  short.

r57: make signoff from a clean checkout
  ``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh
  clone of commit 9127dba with an empty build folder. It rebuilt the block
  from synthesis to GDS in 13 minutes, with a final DEF identical to
  r56's, and the whole sign-off took 54 minutes, most of it DRC. Its
  report (excerpt):

  ::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  antenna      1 of 1 items passed, 257 s
    PASS  electrical   19 of 19 items passed, 487 s
    PASS  slack        36 of 36 items passed, 499 s
    PASS  gatesim      20 of 20 items passed, 682 s
    PASS  rtl          7 of 7 items passed, 1543 s
          note: not a full proof: 2908 of 46316 compare points rest on 20000 random cycles
    PASS  lvs          10 of 10 items passed, 1893 s
    PASS  drc          3 of 3 items passed, 3244 s
    figures: ... power_mw=146.34 period_ns=12.5 setup_slack_ns=0.2502 hold_slack_ns=0.031036
    SIGNOFF PASS silkmoth_hpm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

  The lock check found no copy of the locked limits beside that checkout,
  and ``signoff run --only lock`` on the same commit in the working tree
  passed (2 of 2 items). The worst setup path is
  ``evaluate.sums.h0[10]`` to ``evaluate.margins.column_margin_3[3][23]``
  at ss_100C_1v60, and the worst hold path is
  ``regs.committed_slope_limit[15]`` to ``control.slope_limit[15]`` at
  tt_025C_1v80, between the ``cfg_clk`` and ``core_clk`` trees.

  Our own checks in the same run:

  ====================================== ==================================
  Check                                  r57
  ====================================== ==================================
  scan flush, 8 chains, 15,272 flops     pass, swapped copy refused
  four-state reset run                   pass, cut reset refused
  skew and SRAM read hold                stopped: hand-off SPEF not built
  rules 1, 2 and 3                       rule 1: 51 pieces, rules 2, 3: 0
  rule check on bad copies               every bad copy refused
  final floorplan check                  pass
  hand-off views                         built
  ====================================== ==================================

  The skew check read the hand-off SPEF files, which ``make signoff``
  builds last, and no make rule said so. It now waits for them. Run on the
  r57 layout afterwards, it read 0.619, 0.330 and 0.210 ns of skew at ss,
  tt and ff, against 0.7 ns, and a worst read hold margin of 0.741 ns, and
  it refused both bad SPEF files.

r58: make signoff after the skew fix
  ``make signoff TOOL_THREADS=8`` ran again in a fresh clone of commit
  4c43fc1, this time beside the locked limits and without ``--record``, so
  that the lock and record checks ran too. The final DEF was again
  identical to r56's. The whole sign-off:

  ::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 668 s
    PASS  drc          3 of 3 items passed, 3467 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS silkmoth_hpm: 30 passed; not applicable: frozen, rebuilt, levels, faults

  Every own check passed and refused its bad input, except rule 1 with
  51 pieces. Skew read 0.619, 0.330 and 0.210 ns at ss, tt and ff.

Not run
  No whole sign-off ran on r54, r55 or r56.
