Layout runs
===========

Each run takes the layout flow from the floorplan to global route. Slacks are
the worst setup slack and the total negative slack in ns at ss_100C_1v60 with
ideal clocks, after placement (P) and after global route (G). Hold is the
worst hold slack after placement. Overflow gives the share of the die that global routing fills
beyond its capacity, then the gcell edges short of free tracks. Area is the
cell area after placement, with the share that placement added. Density is
the highest region density that the floorplan check found. Stage is the last
step reached, global route (groute) or detailed route (droute), and DRC is
the router's count of violations left after detailed routing.

========== ==============================================
Netlist    Source
========== ==============================================
stub       own stand-in: the ports, eight SRAMs and pipelined filler logic,
           37,221 cells, 8,432 flops, 407,767 um2 with scan flops
n0         RTL of 22:45, synthesized for layout only: 75,554 cells,
           895,145 um2
n1         synthesis of 23:16: 73,394 cells, 862,009 um2
n2         synthesis after the next RTL change: 862,315 um2
n3         synthesis of 23:39: 74,233 cells, 862,691 um2
n4         synthesis of 00:27: 74,333 cells
n5         synthesis of the frozen RTL (commit d0df244): 73,446 cells,
           862,338 um2
========== ==============================================

Cell areas count every flop at its scan twin.

=== ======= ======================================== ====== ======= ====== ======= ====== ==== ========== ===== =============== =======
Run Netlist Change                                   Stage  P slack P TNS  G slack G TNS  Hold Overflow   DRC   Area (um2)      Density
=== ======= ======================================== ====== ======= ====== ======= ====== ==== ========== ===== =============== =======
r01 stub    first floorplan, no channel blockages    groute 3.81    0      3.07    0      0.58 32% 46,045 ..    450,211 +2.2%   ..
r02 stub    soft blockages over gaps, east margin    groute 3.54    0      2.78    0      0.58 33% 49,090 ..    451,015 +2.4%   ..
r03 n0      same floorplan on the real netlist       groute -1.32   -6.04  -2.41   -51.4  0.26 13% 16,373 ..    1,023,701 +8.4% 55.8%
r04 n0      gaps 46/60, strips 80/80, north 40       groute -0.32   -0.56  -2.97   -18.1  0.25 8% 0       ..    1,025,336 +8.6% 57.9%
r05 n0      datapath units fenced out of strips      groute -7.95   -294   -25.2   -1261  0.25 30% 50,611 ..    ..              ..
r06 n0      strips 100/100, north 50, east 30        groute 0.16    0      -1.94   -9.50  0.26 11% 6,039  ..    1,021,082 +8.1% ..
r07 n0      routing bands 20/40/40 um                groute -0.20   -0.34  -0.72   -8.07  0.26 8% 4       ..    1,023,432 +8.4% 63.1%
r08 n0      bands 10/25/25, gaps 46/50, east 19      groute -0.61   -3.64  -0.77   -9.40  0.25 10% 953    ..    1,021,589 +8.2% 59.4%
r09 n0      bands 35, gaps 46/56, east 30            groute -0.12   -0.19  -1.74   -9.93  0.26 5% 0       ..    1,019,304 +7.9% 61.2%
r10 n0      strips 90, bands 30, gaps 42/56, east 40 groute -0.19   -0.67  -0.52   -2.82  0.26 8% 838     ..    1,020,100 +8.0% 59.6%
r11 n0      routability-driven placement             groute -0.18   -0.51  -0.34   -1.72  0.26 9% 2,060   ..    1,020,100 +8.0% 58.7%
r12 n0      all macro rows R0                        groute -0.21   -0.70  -0.87   -4.28  0.26 7% 2       ..    1,020,800 +8.1% 60.0%
r13 n0      gaps 53/62, bands 22                     groute 0.12    0      -0.30   -0.44  0.26 8% 12      ..    1,021,542 +8.2% 59.6%
r14 n0      gaps 70/62, bands 16                     groute 0.13    0      -1.22   -11.2  0.25 9% 8       ..    1,024,565 +8.5% 59.8%
r15 n0      gaps 75/73, east 25, bands 15            groute 0.22    0      -1.82   -47.6  0.26 12% 128    ..    1,023,163 +8.3% 60.0%
r16 n1      r12's settings on the synthesis netlist  groute 1.03    0      0.52    0      0.26 8% 92      ..    983,120 +7.8%   60.2%
r17 n2      gaps 50/56, east 28, bands 25            groute 1.07    0      -1.04   -11.4  0.26 8% 8       ..    986,431 +8.3%   60.1%
r18 n2      east 34, bands 22                        groute 1.21    0      -0.66   -1.91  0.26 8% 48      ..    984,796 +8.2%   60.3%
r19 n2      placement overflow target 0.05           groute 1.25    0      -0.37   -1.37  0.25 8% 53      ..    984,796 +8.2%   60.3%
r20 n2      bands 18                                 groute 0.99    0      0.08    0      0.26 9% 1,113   ..    982,007 +7.8%   59.6%
r21 n2      north strip 40, bands 22                 groute 0.49    0      -1.65   -8.28  0.26 6% 0       ..    981,466 +7.8%   60.8%
r22 n2      no routing bands                         groute -0.41   -0.86  -3.03   -65.2  0.26 11% 4,403  ..    985,429 +8.2%   57.7%
r23 n2      placement keeps the synthesized netlist  groute -32.0   -18560 -42.0   -24810 0.25 13% 580    ..    918,096 +0.0%   59.4%
r24 n2      bands 20                                 groute 0.49    0      -1.54   -6.02  0.26 6% 0       ..    981,466 +7.8%   60.8%
r25 n2      east margin 28                           groute 0.73    0      -1.34   -11.0  0.26 7% 2       ..    983,697 +8.0%   60.2%
r26 n3      bands 16                                 groute 0.45    0      -2.23   -2.23  0.26 8% 27      ..    984,712 +7.9%   58.6%
r27 n3      core clock pin at the north middle       groute 0.72    0      -1.70   -4.59  0.26 6% 0       ..    988,700 +8.4%   61.0%
r28 n3      bands 10, east 34                        groute 1.33    0      -1.10   -2.36  0.26 11% 386    ..    983,586 +7.8%   58.3%
r29 n3      row 1 channels open east, bands 16       groute 1.03    0      0.38    0      0.26 9% 62      ..    983,327 +7.8%   57.7%
r30 n3      detailed route of r29                    droute 1.03    0      ..      ..     0.26 9% 62      539   983,327 +7.8%   57.7%
r31 n3      r30 without reserved-track blockages     droute 1.03    0      ..      ..     0.26 8% 12      0     983,327 +7.8%   57.7%
r32 n3      r30, blockages 1 um short of macros      droute 1.03    0      ..      ..     0.26 9% 48      0     983,327 +7.8%   57.7%
r33 n4      scan, clock trees, met3 on all edge pins droute 0.87    0      ..      ..     0.25 12% 2,578  1,471 ..              59.2%
r34 n4      met3 only on pins beside reserved tracks droute 0.87    0      ..      ..     0.25 9% 8       5     ..              59.2%
r35 n4      estimates by extraction rules, repair    droute 0.87    0      ..      ..     0.25 11% 2,404  3     ..              59.2%
r36 n4      blockages 0.3 um off pins at macro edges droute 0.87    0      ..      ..     0.25 11% 2,404  0     ..              59.2%
r37 n4      port buffers, chain ends, antenna order  droute 0.87    0      ..      ..     0.25 ..         0     ..              59.2%
r38 n4      clock tree slew aim, scan_out[7] on core droute 0.87    0      ..      ..     0.25 11% 1,832  0     ..              59.2%
r39 n4      tree wires of at most 200 um             droute ..      ..     ..      ..     ..   ..         ..    ..              ..
r40 n4      400 um, SRAM pin drivers, drawn access   droute ..      ..     ..      ..     ..   9 to 10%   0     ..              ..
r41 n5      gap 1 at 72 um                           droute ..      ..     ..      ..     ..   13%        ..    ..              ..
r42 n4      wide met1/met2 rule from the tree on     droute ..      ..     ..      ..     ..   14% 5,493  ..    ..              ..
r43 n5      the rule after the main route            droute ..      ..     ..      ..     ..   14%        ..    ..              ..
r44 n5      north strip 39.5                         droute ..      ..     ..      ..     ..   13 to 14%  22    ..              ..
r45 n5      r44 in the droute, eco, route stages     droute ..      ..     ..      ..     ..   13%        ..    ..              ..
r46 n5      hold margin 0.05 ns                      droute ..      ..     ..      ..     ..   13%        ..    ..              ..
r47 n5      hold repair at missing ends only         groute ..      ..     -2.16   -8.41  0.26 6% 0       ..    ..              60.1%
r48 n5      strips 96.9 um                           groute ..      ..     -0.92   -4.71  0.26 11% 14     ..    ..              ..
r48 n5      density cap 0.59                         groute 1.34    0      0.11    0      0.25 9% 4,544   ..    ..              56.8%
r48 n5      cap 0.59, bands 30 um                    groute 0.83    0      0.27    0      0.26 8% 189     ..    ..              58.2%
r49 n5      the same through the route stage         droute ..      ..     ..      ..     ..   11% 2,304  ..    ..              58.2%
r50 n5      east margin 29.4 um                      droute 0.61    0      ..      ..     ..   15% 3,083  0     ..              59.6%
r51 n5      eco: detours, slew, clock drivers        droute 0.61    0      ..      ..     ..   15% 3,083  ..    ..              59.6%
r52 n5      eco routing calls without time limit     droute 0.61    0      ..      ..     ..   15% 3,083  0     ..              59.6%
r53 n5      eco at three corners, hold margin 0.1    droute 0.61    0      -2.32   ..     0.27 15% 3,083  0     ..              59.6%
r54 n5      FIFO-word cut to core_clk, diode check   droute ..      ..     ..      ..     ..   ..         0     ..              ..
r55 n5      a free site beside every tree cell       droute ..      ..     ..      ..     ..   ..         22    ..              ..
r56 n5      clock diodes and drivers, shift budgets  droute 0.61    0      -2.32   -27.7  0.26 ..         0     ..              59.6%
r57 n5      make signoff from a clean checkout       droute 0.61    0      ..      ..     0.26 ..         0     ..              59.6%
r58 n5      make signoff after the skew fix          droute 0.61    0      ..      ..     0.26 ..         0     ..              59.6%
r59 n5      tree nets on their own layer range       droute ..      ..     ..      ..     ..   ..         0     ..              ..
r60 n5      the range in the droute and eco stages   droute 0.61    0      ..      ..     0.26 ..         0     ..              59.6%
r61 n5      abutting tree cells moved apart          droute 0.61    0      ..      ..     0.26 ..         0     ..              59.6%
r62 n5      make signoff from a clean checkout       droute 0.61    0      ..      ..     0.26 ..         0     ..              59.6%
r63 n5      channel trials at global route (e1-e9)   groute ..      ..     ..      ..     ..   6 to 26%   ..    ..              58.8-67.6%
r64 n5      make signoff of 1505248, a new machine   droute 0.61    0      ..      ..     0.26 ..         0     ..              59.6%
r65 n5      capture registers at their SRAM pins     droute 0.61    0      -3.68   -30.8  0.26 12%        0     ..              59.4%
r66 n5      make signoff from a clean checkout       droute 0.61    0      ..      ..     0.26 ..         0     ..              59.4%
r67 n5      cfg_clk tree balanced, window margin     droute 0.61    0      -0.00   -0.00  0.26 13% 2,486  0     ..              59.4%
r68 n5      setup repair before slew repair          droute 0.61    0      -0.00   -0.00  0.26 13% 2,486  0     ..              59.4%
r69 n5      clock nets held to twice their box       droute 0.61    0      ..      ..     0.26 ..         0     ..              59.4%
r70 n5      incremental placement round the capture  groute 0.82    0      -2.56   -5.68  0.25 10% 438    ..    ..              ..
            registers (trial)
r71 n5      make signoff from a clean checkout       droute 0.61    0      -0.00   -0.00  0.26 13% 2,488  0     ..              59.4%
r72 n5      clock-net diodes moved beside drivers    droute 0.61    0      ..      ..     0.26 ..         0     ..              59.4%
r73 n5      make signoff from a clean checkout       droute 0.61    0      -0.00   -0.00  0.26 13% 2,488  0     ..              59.4%
r74 n5      frame tag ECO on r73 (release 1.1)       eco    ..      ..     ..      ..     ..   ..         0     ..              ..
r75 n5      make eco_signoff from a clean checkout   eco    ..      ..     ..      ..     ..   ..         0     ..              ..
r76 n5      make signoff (release 1.0) in r75's      droute 0.61    0      -0.00   -0.00  0.26 13% 2,488  0     ..              59.4%
            clone
r78 n5      make signoff (release 1.0), new bench    droute 0.61    0      -0.00   -0.00  0.26 13% 2,488  0     ..              59.4%
r80 n5      spare groups on r75 (trials, working)    eco    ..      ..     ..      ..     ..   ..         0     ..              ..
r81 n5      make spare_signoff from a clean checkout eco    ..      ..     ..      ..     ..   ..         0     ..              ..
r83 n5      make signoff (release 1.0) in r81's      droute 0.61    0      -0.00   -0.00  0.26 13% 2,488  0     ..              59.4%
r84 n5      make eco_signoff (release 1.1) in r81's  eco    ..      ..     ..      ..     ..   ..         0     ..              ..
r85 n5      safe bit on r81's release 1.2 (trials)   eco    ..      ..     ..      ..     ..   ..         0     ..              ..
r86 n5      make safe_signoff (release 1.3, working) eco    ..      ..     ..      ..     ..   ..         0     ..              ..
r87 n5      make signoff, all four releases, from a  eco    ..      ..     ..      ..     ..   ..         0     ..              ..
            clean checkout
r88 n5      rebuild of releases 1.0 to 1.3 on a new  eco    ..      ..     ..      ..     ..   ..         0     ..              ..
            machine, rule 3 over the SRAMs
r89 n5      point FIFO across a core reset (release  eco    ..      ..     ..      ..     ..   ..         0     ..              ..
            1.4, working)
r90 n5      make core_reset_signoff with --release   eco    ..      ..     ..      ..     ..   ..         0     ..              ..
            from a clean checkout
r91 n5      sign-off of releases 1.0 to 1.3 again,   eco    ..      ..     ..      ..     ..   ..         0     ..              ..
            --release (working)
=== ======= ======================================== ====== ======= ====== ======= ====== ==== ========== ===== =============== =======

Gaps, strips and margins are the requested widths in um. The floorplan
rounds the gaps to the reserved-track step and the rows to the 6.9 um grid.
From r13 on, the gap budgets count met2 and met4 tracks, where before they
counted li1 in place of met4. A ``..`` marks a figure that was not taken,
or, for r39 to r46, one that their records do not keep. The r48 rows are
three placements judged at global route. r50
is the present floorplan, and ``make groute`` repeats it. The r63 row
spans ten trials on scratch copies of the placement, judged at global
route and not built further (its record gives each one). r64 rebuilt
the block from an empty build folder on another machine and gave the
same final figures as r62. r66 is ``make signoff`` from a clean checkout
of commit c351dde, with the same final DEF as r65, and was the run of
record until r73. r53 and r61 went to a whole sign-off from the working tree. r57
was the first ``make signoff`` from a clean checkout, and r62 was the run
of record until r66. r55 ran in a separate work tree and was not taken
over. Its DRC figure is the router's count in the eco stage. r59 was a
trial on a copy of r58's ``droute`` database and was not built further.
From r67 on, the G columns of a droute run give the route stage's own
global route after the clock trees, at ss and ff before that stage's
repair, and Overflow its share of the die and short gcell edges. r68 ran
its route and eco stages at 4 threads and was judged only; r69 ran the eco
stage again on it at 8 threads. r70 was a trial on a copy of r65's
placement, judged at the placement's global route (ideal clocks), and was
not built further. r71 is ``make signoff`` from a clean checkout of commit
4e574d6, whose rule check failed once; r72 ran the eco stage again on a
copy of it. r73 is ``make signoff`` from a clean checkout of commit
eaf35cc and is the run of record. The sign-off of r69 with ``--release``
is in the r67 record.

From r33 on, each run goes through the scan stitch, the clock trees and the
route stage (``make route``), on the r29 floorplan with the changes that
the Change column gives (the north strip from r44, the east margin from
r50). Overflow is then that of
the global route after the clock trees, and DRC counts the router's spacing
and short faults at the end, without the overlap markers that the macro pin
vias leave in its own wiring check. Sign-off figures of these runs, from
``--only slack,electrical``, are in their records. ``make gds`` and ``make
signoff`` go on from the route stage.

The runs that decided something have a record of their own in this folder:

* Channel blockages (r02)
* Channel widths (r04)
* Datapath fence (r05)
* Routing bands (r07)
* Row orientation (r12)
* Wider gaps (r14)
* Bands and density (r28)
* Open channels (r29)
* Detailed route trial (r30 to r32)
* Scan chains and clock trees (r33)
* Macro pin access on met3 (r34)
* Wire estimates and repair on extracted wires (r35)
* Route to sign-off (r36 to r38)
* SRAM pins, clock trees and clock layers (r39 to r44)
* Hold padding, region density and the routing ECO (r45 to r53)
* Antenna ratios, shift hold and the release sign-off (r54 to r58)
* Clock net layers (r59 to r62)
* Channel demand (r63)
* Capture registers at their pins (r65)
* cfg_clk window, supply sources and the route stage's start (r67 to r73)
* Frame tag ECO (r74)
* Release runs from a clean checkout (r75, r76)
* Review draws of the mutant check (r77)
* Tests for the survivors of the review draws (r79)
* Spare cell groups on release 1.1 (r80 to r84)
* Safe bit in metal on release 1.2 (r85 to r87)
* Rule 3 over the SRAMs, and the point FIFO across a core reset (r88 to r91)

r74 is the frame tag ECO of release 1.1 on r73's routed database, in the
working tree at commit de3062c with the ECO stage as committed after it.
r75 is ``make eco_signoff`` from a clean checkout of commit 3844fba into an
empty build folder, and is release 1.1's run of record. It rebuilt release
1.0's layout with the same final DEF as r73 and the ECO with the same final
DEF as r74. r76 is release 1.0's ``make signoff`` in the same clone after
r75, so its layout flow was already built. The record of each gives its
figures.
r77 is not a layout run. It drew other mutants for the sign-off's mutant
check on r75's build and has no row in the table. r78 is release 1.0's
``make signoff`` at commit 7413585 with the bench's new checks, on r75's
layout in the working tree, and its record is that of r77. r79 is not a
layout run either: it ran the mutant check's draws again after the bench's
next tests. r80 is the spare stage's development in the working tree on
r75's release 1.1. r81 is ``make spare_signoff`` with ``--release`` from a
clean checkout of commit 793a706 and is release 1.2's run of record. r82 was
not used, since r81's sign-off step already ran under the release bars. r83
and r84 are release 1.0's ``make signoff`` and release 1.1's ``make
eco_signoff`` in the same clone after r81. Their records are in
r80_spare_cells.rst.
r85 is the safe bit stage's development on r81's release 1.2 in a scratch
folder, and r86 ``make safe_signoff`` in the working tree on release 1.2
rebuilt at commit 0159289 (byte for byte r81's DEF), with the same final DEF
as r85. r87 is ``make signoff`` with ``--release`` from a clean checkout,
which builds and signs off releases 1.0 to 1.3, and is release 1.3's run of
record. Their record is r85_safe_bit.rst.
r88 rebuilt releases 1.0 to 1.3 from an empty build folder on a new machine
(byte for byte the recorded DEFs) and read rule 3 over every block shape.
r89 is release 1.4's stage and ``make core_reset_signoff`` in the working
tree, and r90 ``make core_reset_signoff`` with ``--release`` from a clean
checkout, which builds releases 1.0 to 1.4 and signs off release 1.4. r91
ran the sign-off command again with ``--release`` on releases 1.0 to 1.3 in
the working tree, on r88's layouts. Their record is
r88_rule_three_and_core_reset.rst.
