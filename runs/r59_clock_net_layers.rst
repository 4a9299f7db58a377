Clock net layers (r59 to r62)
=============================

r58 signed off with every check of the sign-off command passing, but rule 1
of the layout rules failed with 51 pieces of met1 and met2 (230 um) on 50
clock nets above the leaf buffers. Five attempts had not removed them (r39
to r44 and r55). The global router already kept clock nets to met3 and met4,
and a rule of six times the width and four times the spacing on met1 and
met2 made those layers dear for the tree nets, but the detailed router was
still free to use them. Of the 51 pieces, 12 joined two pins of
neighbouring cells, 33 left the cell of their pin by more than one track
and 6 joined no pin at all.

r59: a layer range for each tree net
  The router can also keep a single net to a layer range, except for the
  way into a pin. We tried it on a copy of the r58 ``droute`` database:
  the 516 nets above the leaf buffers lost their wires and were routed
  again, first, with the range met3 to met4, once with the wide rule kept
  and once without it. Both routes closed with no router violation, in
  about six minutes at 4 threads.

  ====================================== ========= ============ ============
  Rule 1 on the droute database          r58       range + rule range alone
  ====================================== ========= ============ ============
  Routing pieces off met3/met4           51        0            1
  met1 on the nets above the leaves (um) 102.8     29.7         21.2
  met2 on the nets above the leaves (um) 1,622.8   1,158.7      603.5
  Longest piece below met3 (um)          9.80      2.00         1.51
  ====================================== ========= ============ ============

  The one piece of the range alone was a met1 wire of 1.51 um between two
  abutting cells of one net (see r60). The wide rule still widened the
  wires near the pins and left twice the met2 on those nets, so the flow's
  second route of the tree nets now uses the range alone in place of the
  rule (``flow/detail_route.tcl``), and the abutting cells are dealt with
  in the ``eco`` stage. That stage sets the same range on those nets, so
  that its rounds keep to it when they route a tree net again.

r60: the range in the flow
  ``make gds`` at 8 threads from the ``droute`` stage left the same piece
  as the trial:

  ::

    clknet_4_0_0_core_clk  met1  (991.85, 1103.02) to (993.51, 1103.24)  1.51  joins 2 pins

  The driver ``clkbuf_4_0_0_core_clk`` (``buf_4``) and one of its loads,
  ``clkbuf_5_1_0_core_clk`` (``buf_12``), abut in one row, and the router
  joined the output and the input on met1 as if that were the way into
  the pins. Seven pairs of cells on one tree net abutted in r60. On a copy
  of the r60 ``eco`` database, two free sites on the left of the right-hand
  cell of each pair, with the nets whose pins moved routed again, removed
  the last piece (largest move 10.1 um, 55 um in all). The ``eco`` stage now
  does this before its timing repair.

r61: make gds with both changes
  The ``eco`` stage found the same seven pairs. Its repair ended at
  +0.120 ns of setup and +0.100 ns of hold on the flow's extraction, as in
  r58. The rule check passed all three rules, and refused every bad copy
  (the copy with a planted clock wire fails rule 1 with 1 fault, against 0
  on the block).

  ====================================== ============ ============
  Rule 1 on the routed block             r58          r61
  ====================================== ============ ============
  Routing pieces off met3/met4           51 on 50     0
  met1 on the nets above the leaves (um) 102.8        20.6
  met2 on the nets above the leaves (um) 1,622.8      586.9
  met3 and met4 on those nets (um)       122,301.5    122,892.1
  Pin access pieces                      1,968        2,027
  Longest piece below met3 (um)          9.80         1.15
  ====================================== ============ ============

  Sign-off's slack, electrical, antenna and routing checks (``--only``)
  passed on r61, with +0.208 ns of setup and +0.051 ns of hold (r58:
  +0.250 and +0.031 ns).

r61 also went through a whole sign-off from the working tree with
``--record``, which wrote the figures of runs/signoff.csv:

::

  PASS  slack        36 of 36 items passed, 609 s
  PASS  drc          3 of 3 items passed, 3165 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS silkmoth_hpm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

r62: make signoff from a clean checkout
  ``make signoff TOOL_THREADS=8`` ran in a fresh clone of commit 129ffaa,
  beside the locked limits and without ``--record``. It took 87 minutes in
  all, and its final DEF is identical to r61's. The whole sign-off:

  ::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3045 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=146.13 period_ns=12.5 setup_slack_ns=0.20804 hold_slack_ns=0.050871
    SIGNOFF PASS silkmoth_hpm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: 10 steps passed

  The worst setup path is still ``evaluate.sums.h0[10]`` to
  ``evaluate.margins.column_margin_3[3][23]`` at ss_100C_1v60. The worst
  hold path is ``regs.committed_slope_limit[12]`` to
  ``control.slope_limit[12]`` at tt_025C_1v80, between the ``cfg_clk`` and
  ``core_clk`` trees, as in r58 on bit 15.

  ====================================== ===================== =====================
  Check                                  r58                   r62
  ====================================== ===================== =====================
  sign-off                               SIGNOFF PASS, 30      SIGNOFF PASS, 30
  worst setup slack (ns)                 +0.250                +0.208
  worst hold slack (ns)                  +0.031                +0.051
  clock slew at register pins, tt (ps)   141.5                 135.5
  power, typical corner (mW)             146.3                 146.1
  skew at ss, tt, ff (ns)                0.619, 0.330, 0.210   0.605, 0.334, 0.210
  worst SRAM read hold margin (ns)       0.741                 0.864
  rules 1, 2 and 3                       51, 0, 0              0, 0, 0
  scan flush, reset run, floorplan       pass                  pass
  bad inputs of the own checks           all refused           all refused
  ====================================== ===================== =====================

Not run
  No whole sign-off ran on r59 or r60. r59 was a trial on a copy and was
  not built to the GDS.
