Spare cell groups on release 1.1 (r80 to r84)
=============================================

Release 1.2 adds groups of unused cells to release 1.1's routed block so
that a later fix can be made in metal alone (plan, Release 1.2). r80 is the
stage's development in the working tree on the build of release 1.1 that
``make eco_layout`` gave at commit 3d11fd0 with the shared placement code,
whose final DEF and netlist are byte for byte r75's. r81 to r84 are the
release runs.

Placement against the held wiring
---------------------------------

Every other wire of release 1.1 is held as it is, so a spare needs a way
into its pins past release 1.1's met1 and met2. The first trials placed the
groups on free sites alone, and the routing session stopped because 1,026
spare pins had no way in (DRT-0073). Requiring no met1 over a cell left no
place for an sdfxtp_2 within 160 um of some anchors, since in the strips
release 1.1's met1 covers all but 2,622 um of the 44,356 um of free row in
the south strip (64,035 of 275,795 um over the block). The stage now checks
each input pin for a met1 landing clear of the held met1 that reaches met2
or runs along its track, and the cell's own met1 for clearance.

With that check, xor2_2 fitted at none of the 36,808 places where its
outline fits, since it draws its B input and an inner net on two row
tracks of met1 that the held wiring crosses everywhere. xor2_1 (same
function and pins, on li1) fitted at 32,442 of 55,584 places and takes its
place in the groups. sdfxtp_2 fitted at 7,914 of 21,647 places, few of them
in the strips.

The routing session then left a few pins without a way in and a few
violations on spare nets. Marking the failed places alone did not converge
in six tries, because groups with no window near their anchor spread their
cells over up to 200 um and their tie nets crossed the crowded gap 2. The
stage now places a group only within 30 um of one window and leaves out the
cells that do not fit, and the box of a group that failed is shut for the
next try. r80's last build routed in its fifth try with 16 boxes shut and 0
router violations.

================================== ============= ============= =============
Trial (r80)                        Groups        Cells         Routed
================================== ============= ============= =============
free sites only                    146           1,882         1,026 pins
                                                               without access
no met1 over the cell              ..            ..            no place for
                                                               sdfxtp_2
pin check, xor2_2                  ..            ..            no place for
                                                               xor2_2
pin check, loose groups, places    152           1,934         41 violations
shut                                                           after 6 tries
windows of 30 um at most, boxes    157           1,937         0 violations,
shut                                                           try 5
================================== ============= ============= =============

Frame tag crossing
------------------

r80's first full sign-off of release 1.2 (in the working tree) passed 31
checks and failed electrical: the slew at ``frame_tag_repeater_3_5/A`` at
ss was 0.5002 ns against the SDC's 0.5 ns. The net itself was unchanged,
and our own extraction with the slow rules gave 0.5034 ns on release 1.1
and 0.5042 ns on release 1.2 there, so release 1.1's crossing already sits
at the limit and spare group 055, placed beside the repeater, added the
last picosecond. The stage now keeps every spare 10 um away from the
crossing's wiring. That run's record check failed only because the
configuration had no record yet, and a ``--record`` run of the figures'
checks then wrote it.

Release 1.2 as built
--------------------

r81 is ``make spare_signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of commit 793a706 beside the locked limits, into an empty build folder, 67
minutes at 8 threads. It rebuilt release 1.0 and release 1.1 (the same
final DEFs as r73 and r75), routed release 1.2 in its fifth try with 15
boxes shut, and gave SIGNOFF PASS with 33 checks under the release bars,
lock included and nothing open, and all 12 own-check steps passing, each
refusing its bad input.

================================== ====================== ======================
Figure                             r80 (first build)      r81 (release)
================================== ====================== ======================
Groups                             157                    154: 89 in bins, 7 for
                                                          control, regs and map
                                                          buffer, 13 small at
                                                          address pins, 45 for
                                                          reach
Cells added                        1,937                  1,888
Cells left out                     108 (97 sdfxtp_2)      115 (103 sdfxtp_2)
Full groups without a flop         ..                     49 of 137
Nets routed again                  282                    270 (154 tie, 116
                                                          leaf)
Cells moved, resized               0, 0                   0, 0
Worst reach, aim 150 um            141.1 um               141.1 um (gap 1, row 2)
Worst distance to a spare flop     592.1 um               592.1 um (strip between
                                                          rows 1 and 2)
Group box, longer side             mean 29.5, at most     mean 30.0, at most
                                   66.2 um                65.3 um
Spare flop clocks                  ..                     165 core_clk (140
                                                          gated, 25 free), 6
                                                          pt_clk; stubs at most
                                                          85.3 um
Setup, hold (sign-off)             +0.498, +0.060 ns      +0.498, +0.060 ns
Electrical                         1 pin over (0.5002 ns) pass
Skew within core_clk (ss, tt, ff)  0.649, 0.325, 0.191 ns 0.648, 0.325, 0.191 ns
cfg_clk window (ff)                ..                     0.810 early, 0.647 late
SRAM read hold margin (ss, ff)     ..                     0.965, 0.934 ns
Power on the workload (tt)         145.2 mW               145.2 mW
Spare tracks in the gaps           243                    243
================================== ====================== ======================

The stage's build in the working tree after r80, at 6 threads with the
keep-away, gave a final DEF byte for byte that of r81.

Before the spares (r75, release 1.1): skew 0.649, 0.325 and 0.180 ns,
setup +0.504 ns, hold +0.060 ns, power 144.9 mW. The plan's count was about
110 groups and 1,500 cells. The bins, units and address pins give 109
groups, and the 45 groups that the reach adds come from the grid's corners:
on a 175 um grid a bin's corner lies 175 um from its centre, so the grid
alone cannot meet the aim of 150 um. The goal on cells added (1,937) was
set from r80's count before the keep-away was added.

Not covered: the spare cells are exercised by no test, since their outputs
are open; their tie and clock are judged by the reach check, equivalence,
LVS and timing. Metal density was not run. A fix in the strips that needs a
flop must reach a group up to 592 um away.

Review draws on release 1.2
---------------------------

``signoff run signoff/silkmoth_hpm_spare.toml --only design,bench,mutants
--seed N`` on r81's build, with the bench of run r79:

====== =============== ===============
Seed   All modules     Control
====== =============== ===============
2      29 of 30        20 of 20
3      26 of 30        19 of 20
4      28 of 30        18 of 20
5      30 of 30        17 of 20
====== =============== ===============

These equal release 1.1's figures in run r79, as expected, since release 1.2
has release 1.1's sources. r81's own draw caught 30 of 30 and 17 of 20.

Releases 1.0 and 1.1 at the release commit
------------------------------------------

r83 is release 1.0's ``make signoff`` in r81's clone at commit 793a706,
after r81, so its layout was already built: SIGNOFF PASS with 31 checks
(lock and record included, gate simulation 24 of 24 with the r79 tests)
and all 14 own-check steps passing, in 36 minutes, with r73's figures
(setup +0.496 ns, hold +0.060 ns).

r84 is release 1.1's ``make eco_signoff`` in the same clone after r83:
SIGNOFF PASS with 33 checks (lock and record included, gate simulation 24
of 24 with the r79 tests) and all 10 own-check steps passing, in 34
minutes, with r75's figures (setup +0.504 ns, hold +0.060 ns, 144.9 mW).
This is release 1.1's first whole sign-off with the bench's r77 and r79
tests.
