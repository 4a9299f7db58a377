Rule 3 over the SRAMs, and the point FIFO across a core reset (r88 to r91)
===========================================================================

r88 rebuilt releases 1.0 to 1.3 from an empty build folder on a new machine
at commit 7026fbc and read rule 3 again. r89 is release 1.4, the point FIFO
mended across a core reset, in the working tree. r90 is ``make
core_reset_signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
8e632fb, which builds releases 1.0 to 1.4 and signs off release 1.4. r91
ran the sign-off of releases 1.0 to 1.3 again in the working tree.

Rebuild (r88)
-------------

``make safe_layout`` from an empty build folder took 36 minutes at 8
threads and gave the recorded final DEFs of every release:

======== ================================ ==========
Release  Final DEF                        As in
======== ================================ ==========
1.0      0fae8534253d1453c8ad1be440e04064 r73
1.1      132fc8aacd2d4839a6b85ec4cbe32155 r75
1.2      71f227051f72d5b200b171b2651a0661 r81
1.3      be00cecacb19e909cf2fa20ba28ec807 r86, r87
======== ================================ ==========

Release 1.3 was built again after its stage moved its netlist procedures to
``eco/netlist_procs.tcl`` (commit 6b0a953), with the same DEF.

Rule 3
------

The rule check skipped every SRAM instance and judged rule 3 only outside
the SRAM outlines, where the block's own metal keeps off the reserved
tracks. The requirements reserve one met4 track in five across the whole
block. The check now reads the SRAMs' met4 pins and obstructions with every
other shape, and counts the reserved tracks that carry any shape. On every
release the result is the same::

  Rule 1  PASS       0 faults  clock nets above the leaf buffers on met3 and met4 only
  Rule 2  PASS       0 faults  one free site beside every padded cell
  Rule 3  FAIL     444 faults  reserved met4 tracks that carry a block shape

  Reserved tracks across the die               575, x = 0.46 to 2640.86 um
  Tracks that carry a block shape              444
  Tracks that carry an SRAM shape              444
  Shapes on a track, by kind                   4419 (80 via, 123 special, 4216 sram)
  Shapes on a track outside the SRAM outlines  0
    443.44 to 1126.54  148
    1179.44 to 1862.54  148
    1920.04 to 2603.14  148
  Free reserved tracks: 131 of 575

The SRAM view obstructs met4 over nearly its whole 683 um width, so each
macro column takes 148 reserved tracks. The block's own vias and straps on
reserved tracks (80 and 123 shapes) all lie inside SRAM outlines, on tracks
that the SRAMs already take. Even with all eight macros in one column, 148
tracks would carry SRAM shapes, so no macro arrangement meets the rule with
this SRAM, and no layout change was made for it. The miss stands in
signoff/pending as ``reserved_tracks``. ``make check_rules_fails`` still
refuses every bad copy: the planted met4 stub west of the macros gives 445
tracks, and the empty block fails all three rules. The rule steps of every
release now run the refusal test first, so that the failed rule does not
skip it.

========================== ===================== =====================
Rule 3                     Before (r87)          After (r88, r89)
========================== ===================== =====================
Verdict                    PASS, 0 faults        FAIL, 444 tracks
Reading                    outside the SRAMs     every block shape
Free reserved tracks       131 of 575            131 of 575
========================== ===================== =====================

Release 1.4 (r89)
-----------------

The first form of the mend cleared the toggles while the write side's reset
request was seen at the core and not yet answered, and put a spare pair on
each of the clear and the mask. Two trials of the stage stopped on the
netlist: a wrong test of the reset pin's inversions (a chain that meets
another cell returned -1, and -1 modulo 2 is 1 in Tcl), and the ready
register, which drives ``pt_ready`` through a repair buffer
(``rebuffer1239``) and an output buffer (``output19414``), not directly.
The mask now sits between the two buffers. The third trial routed 10 nets
without a router violation, but the four-state run failed::

  reset x check: 203.10 ns: pt_ready is unknown (x)
  reset x check: FAIL, 1 failures, unknown outputs: pt_ready, first: pt_ready is unknown (x)

With every reset at its minimum length the answer was still unknown when
the request arrived, so the clear was never a clean 1 and the toggles kept
their unknown start. The clear is now the request alone. The toggles can
still move under it only in the first edge in which the core sees the
request, and control opens nothing while it is seen. That needs no gate:
the stage moves the reset pin of each toggle's nor2 (``control._0739_``,
``control._0670_``) from the core reset net ``net29734`` to the
synchronized request ``_2370_``, and group 006's inv_2 and nor2_2 make the
mask. The sign-off run of the first form was stopped when the four-state
run failed. The stage's final session::

  eco: pt_ready mask from group 006 (spare_006_inv_2_0, spare_006_nor2_2_0), 140.1 um
  eco: 7 nets to route: _2370_ net19414 net29734 point_fifo._0025_ pt_ready_feed_n pt_ready_masked spare_006_tie
  eco: 0 router violations after routing
  eco: request (_2370_) setup slack at the slow corner 4.530 ns
  eco: request (_2370_) hold slack at the fast corner 0.234 ns
  eco: pt_ready (pt_ready) setup slack at the slow corner 8.858 ns
  eco: pt_ready (pt_ready) hold slack at the fast corner 0.327 ns
  eco: toggle and request crossings within 0.008 ns of each other, against 6.0 ns
  eco: every changed net within 0.45 ns at the slow corner

The crossing figure came after the design review's H1: an open sent in the
last cycle before a core reset leaves one edge ahead of the request, and
the SDC's 12.5 ns bound would let the two arrive two ``pt_clk`` edges
apart. The stage measured the same final DEF (cdf6c15d) before and after
that check was added.

``make core_reset_signoff_run SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS
with 32 checks (levels not applicable, record written). The bench gained
the run ``core_reset_offer`` (after ``reset_alone``), which fails on release
1.3's RTL::

  BENCH FAIL: 1123456.250 ns: core_rst_n 512 core_clk cycles after the last map word: the waiting
  pt_first of frame CO1 was taken at pt_clk edge 4 after the core side entered reset, and the frame
  was lost (STATUS.PHASE 2, no map word)

The same run caught the fault ``ready_not_masked_by_hold``. The FIFO bench
passed 7 cases on release 1.4 and refused release 1.3's FIFO and control::

  point fifo reset check: PASS, 7 cases
  point fifo reset check: FAIL, 6 checks in cases: open_toggle 300 ps ahead; open_toggle 1 ps ahead;
  open in the edge where the reset falls

Every own check passed on release 1.4 but the rule check's rule 3: the
scan flush (8 chains, 15,272 flops), the four-state run (3,296 samples of 12
outputs known from 193.8 ns), skew and read hold (0.965 ns ss, 0.934 ns ff),
the final floorplan check, the abstract and release 1.3's LEF, 243 spare
tracks, the reach without the spares in use (141.1 um), and the masks
(mcon, via, via2, met1, met2 and met3 change; li1's shapes differ and its
mask does not).

======================================== ============== ==============
Figure                                   Release 1.3    Release 1.4
======================================== ============== ==============
Cells added, removed, moved, resized     0, 0, 0, 0     0, 0, 0, 0
Nets routed again                        10             7
Spares in use                            4 (group 087)  6 (087, 006)
Worst setup slack, ss                    +0.498 ns      +0.498 ns
Worst hold slack, ff                     +0.060 ns      +0.060 ns
Power, workload, tt                      145.2 mW       145.2 mW
Mutants caught, all / control            30/30, 17/20   30/30, 17/20
Faults caught                            12 of 12       13 of 13
Rule 3, tracks with a block shape        0 (old rule)   444
======================================== ============== ==============

Not run in r89: metal density (as before), equivalence with ``scan_en``
high, and the 2,917 RTL compare points that rest on random cycles. The
bench's top-level catch of the fault depends on the clock phases of the
sweep (the resets at 512 and 513 cycles hit it), and the FIFO bench covers
the crossing order without that dependence. The close-toggle cases of the
FIFO bench pass on release 1.3 as well: a lone close at a closed write side
does nothing, so they stay as guards.

Release run (r90)
-----------------

``make core_reset_signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of commit 8e632fb beside the locked limits, into an empty build folder,
took 78 minutes at 8 threads. It built releases 1.0 to 1.3 with the DEFs of
the table above and release 1.4 with r89's (cdf6c15d), and the sign-off
under the release bars gave::

  SIGNOFF PASS silkmoth_hpm-core_reset: 33 passed; not applicable: levels

with the lock and record checks passing against r89's rows (setup +0.498
ns, hold +0.060 ns, power 145.2 mW, nets routed again 7). The own checks
passed in 15 of 16 steps, as in r89::

  core_reset_signoff: failed: core_reset_rules

The rule check refused every bad copy before it failed rule 3 on the block
with 444 tracks.

Earlier releases again (r91)
----------------------------

With release 1.4 signed off, ``signoff run --release -j 4`` judged the
configurations of releases 1.0 to 1.3 again in the working tree at commit
2a58669, on r88's layouts. Their configurations had changed only in the
toggle crossing's reason. Two runs of release 1.1 and 1.2 first failed their
DRC and LVS items because the working tree had no GDS of those releases
(``make safe_layout`` builds only their DEFs)::

  ERROR drc          0 of 1 items passed, 61 s
          error run: files.gds: there is no file build/spare/final/silkmoth_hpm.gds

and release 1.3's first run was stopped by the kernel for memory with three
sign-off runs going at once. After the GDS files were streamed, with at
most two runs at a time, every release passed::

  SIGNOFF PASS silkmoth_hpm: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS silkmoth_hpm-frame_tag: 33 passed; not applicable: levels
  SIGNOFF PASS silkmoth_hpm-spare: 33 passed; not applicable: levels
  SIGNOFF PASS silkmoth_hpm-safe: 33 passed; not applicable: levels

Their own checks other than the rule check were not run again in this
session. Their last run is r87's, and their code is unchanged but for the
order of the rule steps.
