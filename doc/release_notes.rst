Silkmoth-HPM release notes
==========================

Silkmoth-HPM is released as one flat block, ``silkmoth_hpm``, in sky130
(sky130_fd_sc_hd) at 80 MHz with eight SRAM macros. Release 1.1 adds the
frame tag to the map words as an ECO on release 1.0's routed database.
Release 1.2 adds spare cell groups to release 1.1's routed block for later
fixes in metal alone, release 1.3 adds the safe bit to the map words with
four of those spares, and release 1.4 mends the point FIFO across a core
reset with two more, both in metal and vias only.

No release is signed off. Our rule check reads rule 3 over every block
shape, the SRAMs' own met4 included, and on every release 444 of the 575
reserved met4 tracks carry SRAM shapes. The SRAM view obstructs met4 over
nearly its whole area, so no macro arrangement meets the rule. Releases 1.0
to 1.3 were released while the check read rule 3 outside the SRAM outlines
only, and their sign-off rows below give that reading.

Releases
--------

======== ======= ============================== ==============================================
Release  Commit  Run                            Sign-off
======== ======= ============================== ==============================================
1.0      eaf35cc r73, ``make signoff`` from a   SIGNOFF PASS (30 checks) and every own check
                 clean checkout                 passing. At commit 3844fba, r76 gave the same.
1.1      3844fba r75, ``make eco_signoff`` from SIGNOFF PASS (32 checks) and every own check
                 a clean checkout               passing. ``signoff run --release`` at the same
                                                commit: SIGNOFF PASS (33 checks), nothing open.
1.2      793a706 r81, ``make spare_signoff``    SIGNOFF PASS (33 checks) under the release
                 with ``--release`` from a      bars, lock included and nothing open, and
                 clean checkout                 every own check passing.
1.3      3685965 r87, ``make signoff`` with     SIGNOFF PASS (33 checks) under the release
                 ``--release`` from a clean     bars, nothing open, and every own check
                 checkout                       passing; releases 1.0 to 1.2 again in the
                                                same run.
1.4      8e632fb r90, ``make                    SIGNOFF PASS (33 checks) under the release
                 core_reset_signoff`` with      bars, lock and record included, and 15 of
                 ``--release`` from a clean     16 own-check steps passing; the rule check
                 checkout                       fails rule 3 (444 tracks), as on every
                                                release. Not signed off.
======== ======= ============================== ==============================================

In run r91 the sign-off command judged releases 1.0 to 1.3 again with
``--release`` in the working tree at commit 2a58669, on their recorded
layouts: SIGNOFF PASS with 31, 33, 33 and 33 checks. Their configurations
had changed only in the toggle crossing's reason, which now states the
fault that release 1.4 mends. The rule check as it now reads fails rule 3
on each of them (run r88).

Release 1.0
-----------

Release 1.0 is the layout of run r73. ``make signoff`` from a clean checkout
rebuilds it from synthesis to GDS, runs the sign-off command on
``signoff/silkmoth_hpm.toml`` and every own check, and ``make handoff``
writes its views into ``build/flow/handoff``: the GDS, the netlist without
and with supplies, the LEF abstract, Liberty and SPEF for ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, the func and shift SDC, the rule set-up
script and the rule check report. The map words of release 1.0 have 0 in
bits [31:28]. What each view holds and what the chip must provide is given
in Silkmoth-HPM integration notes.

Release 1.1 leaves release 1.0's sources, constraints, flow scripts and
sign-off configuration as they were. At release 1.1's commit, ``make
signoff`` (r76, in the clone of r75 with the layout already built) gave
SIGNOFF PASS with 31 checks (the lock check included) and all 14 own-check
steps passing, with r73's figures.

What was run for release 1.0 is listed in the README (Status and Targets),
and its open weaknesses under "Open items and known weaknesses". Metal
density rules were not run, 2,915 of 46,316 compare points of the
RTL-to-netlist check rest on random cycles, and the SRAM figures rest on the
macro's typical-only view.

Release 1.1
-----------

Release 1.1 carries the frame tag in bits [31:28] of every map word (the
map stream in Silkmoth-HPM interface). It is release 1.0's routed block with
32 repeaters added and the data pins of the four existing tag flops moved
from the tie net to the counter bits. The change, the route that the
repeaters follow and how the ECO is made are given in the plan's section on
release 1.1.

``make eco_signoff`` builds release 1.0's routed database if it is missing,
applies ``eco/frame_tag.patch`` to a copy of the sources, synthesizes the
patched RTL, runs the ECO stage, runs the sign-off command on
``signoff/silkmoth_hpm_eco.toml`` and every own check on the ECO layout, and
writes release 1.1's views into ``build/eco/handoff`` (the same kinds as
release 1.0's).

r75 is that target from a clean checkout of commit 3844fba into an empty
build folder, 47 minutes at 8 threads. It gave SIGNOFF PASS with 32 checks
(among them frozen against release 1.0's layout, equivalence with the
synthesized patched RTL, the RTL-to-netlist check, the bench on both
netlists, coverage, mutants, the five faults of the tag logic, the goals and
the record) and all ten own-check steps passing, each refusing its bad
input. ``signoff run signoff/silkmoth_hpm_eco.toml --release`` then gave
SIGNOFF PASS with 33 checks, the lock check included, and nothing open. The
layout of r75 is byte for byte that of r74, the first ECO run, made in the
working tree. Its figures are in the README's table for release 1.1 and in
the run records (Layout runs, r74 and r75).

Not run or not covered for release 1.1: metal density, 2,914 of 46,316
RTL-to-netlist compare points rest on random cycles, and equivalence
compares with ``scan_en`` low only (the scan flush covers the chains). The
router moved the wires of 153 neighbouring nets besides the ECO's own 37.
The weaknesses of release 1.0 carry over. After the release, other draws
of the mutant check (r77) caught 23 to 27 of 30 mutants over all modules,
and two of four draws on release 1.1 missed the 85% bar, so the bench of
both releases is weaker than its default draw shows (README, Open items).
The bench has since gained checks that catch eight of those survivors.
Both releases were signed off with the bench as it stood at 3844fba. With
the new checks, release 1.0's ``make signoff`` passed again (r78), and
release 1.1's whole sign-off passed at release 1.2's commit (r84).

Release 1.2
-----------

Release 1.2 is release 1.1's routed block with 154 spare groups, 1,888
cells, for fixes in metal and vias alone. The function, ports, registers
and budgets are release 1.1's, and no cell of release 1.1 moves or changes
size. The groups, where they stand and how the ECO is made are given in the
plan's section on release 1.2, and how a fix uses a group in the
integration notes.

``make spare_signoff`` builds release 1.0 and release 1.1 if they are
missing, runs the spare stage, the sign-off command on
``signoff/silkmoth_hpm_spare.toml`` and every own check on the new layout,
and writes release 1.2's views into ``build/spare/handoff``: the same kinds
as release 1.0's, and the spare list ``silkmoth_hpm_spares.csv`` (instance,
cell, place, group, and for each flop its clock leaf net, clock, whether it
is gated, and its clock stub).

r81 is that target with ``SIGNOFF_FLAGS=--release`` from a clean checkout
of commit 793a706 beside the locked limits, into an empty build folder, 67
minutes at 8 threads. It rebuilt release 1.0 and release 1.1 with the same
final DEFs as r73 and r75, and gave SIGNOFF PASS with 33 checks judged
under the release bars (among them lock, frozen against release 1.1's
layout, equivalence with release 1.1's synthesized patched RTL, the bench
on both netlists, coverage, mutants, the five faults of the tag logic, the
goals and the record) with nothing open, and all 12 own-check steps
passing, each refusing its bad input. Its figures are in the README's table
for release 1.2 and in the run record (Layout runs, r80 to r84).

Not run or not covered for release 1.2: metal density, the RTL-to-netlist
compare points that rest on random cycles, and equivalence with ``scan_en``
high (the scan flush covers the chains). The spare cells are not exercised
by any test, since their outputs are open. Open: the groups take xor2_1 for
xor2_2, and 49 full groups have no flops, because release 1.1's held met1 leaves
no way into those cells' pins there (worst distance to a spare flop 592 um). Both stand in signoff/pending as
the project's own rows.
The weaknesses of releases 1.0 and 1.1 carry over.

At release 1.2's commit, in r81's clone, release 1.0's ``make signoff``
(r83) gave SIGNOFF PASS with 31 checks and all 14 own-check steps passing,
and release 1.1's ``make eco_signoff`` (r84) SIGNOFF PASS with 33 checks
and all 10 steps passing, with the same figures as r73 and r75. r84 is
release 1.1's first whole sign-off with the bench's later tests (runs r77
and r79).

Release 1.3
-----------

Release 1.3 sets bit 25 of every map word, safe, when both levels are 0 and
every cell of the footprint has data (interface, Map stream). It is release
1.2's layout with spare group 087's two nor2_2, nand2_2 and inv_2 wired from
the data nets of map bits 16, 17, 20 and 21 to the data pin of bit 25's
flop, which held a tie since release 1.0. No cell is added, removed, moved
or resized, no flop is used, and the scan chains and clock trees are
release 1.2's. The design is given in the plan's section on release 1.3.

The masks that change are mcon, via, via2, met1, met2 and met3
(``make safe_masks``): every other layer, li1 and below, met4, met5, via3
and via4 included, is release 1.2's, as sign-off's frozen check also holds.
Ten nets are routed again: the four new nets, the four level data nets that
gained a spare input and the two ties that lost pins. ``make safe_signoff``
writes the views into ``build/safe/handoff``, release 1.2's kinds with the
spare list marking the spares in use and the change list
(``silkmoth_hpm_changes.txt``).

r87 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 3685965 beside the locked limits, into an empty build folder. It
rebuilt and signed off all four releases, each against its own sources and
configuration, with every own check. Release 1.3 gave SIGNOFF PASS with 33 checks
(among them lock, frozen against release 1.2's final DEF with the base
layers and met4, met5, via3 and via4 unchanged, equivalence with release
1.3's synthesis, the bench on both netlists, coverage, mutants, twelve
faults of the tag and safe logic, the goals with 10 nets routed again and
the record) and all 16 own-check steps passing. Releases 1.0, 1.1 and 1.2
gave SIGNOFF PASS with 31, 33 and 33 checks and 14, 10 and 12 steps, with
the same final DEFs as r73, r75 and r81. The figures are in the README's
table for release 1.3 and in the run record (Layout runs, r85 to r87).

Not run or not covered for release 1.3: metal density, the RTL-to-netlist
compare points that rest on random cycles, and equivalence with ``scan_en``
high (the scan flush covers the chains). Open: the frame tag crossing keeps
its margin (worst pin ``frame_tag_repeater_3_5/A``, 0.4990 ns at ss, 21 of 64 pins above 0.45 ns), since
free spare buf_4 cells could split only 9 of the 11 segments above 0.45 ns.
It is left to the next revision that changes base layers. The weaknesses of
releases 1.0 to 1.2 carry over.

Release 1.4
-----------

Release 1.4 mends the point FIFO across a core reset (plan, Release 1.4).
Control keeps the write side's toggles through a core reset and clears them
only while the core sees the write side's own reset request, and
``pt_ready`` is low in every cycle in which the write side is held, so no
port takes a point while the logic behind it is in reset. It is release
1.3's layout with the reset pins of the toggles' two nor2 gates moved to the
synchronized request and spare group 006's inv_2 and nor2_2 masking
``pt_ready`` between its repair buffer and its output buffer. No cell is
added, removed, moved or resized, and seven nets are routed again on met1 to
met3. The interface is unchanged at its ports, and its Resets section now
gives the edges from which ``pt_ready`` is low at a core reset.

The masks that change are mcon, via, via2, met1, met2 and met3 (``make
core_reset_masks``). ``make core_reset_signoff`` writes the views into
``build/core_reset/handoff``, release 1.3's kinds, with the spare list
marking the six spares in use and the change list.

r90 is ``make core_reset_signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit 8e632fb beside the locked limits, into an empty build
folder (78 minutes). It rebuilt releases 1.0 to 1.3 with their recorded
final DEFs and release 1.4 with the DEF of r89, the working-tree run. The
sign-off gave SIGNOFF PASS with 33 checks, among them lock, frozen against
release 1.3's final DEF with the base layers and met4, met5, via3 and via4
unchanged, equivalence with release 1.4's synthesis, the bench on the RTL
and both netlists with the run ``core_reset_offer``, coverage, mutants (30
of 30, 17 of 20), thirteen faults, the goals with 7 nets routed again and
the record. The own checks passed in 15 of 16 steps: the point FIFO bench
and its refusal of release 1.3, the scan flush, the four-state run, skew
and read hold, the final floorplan, the abstract and release 1.3's LEF, the
spare tracks, the reach, and the masks. The rule check refused every bad
copy and failed rule 3 on the block. The figures are in the README's table
for release 1.4 and in the run record (Layout runs, r88 to r91).

Not run or not covered for release 1.4: metal density, the RTL-to-netlist
compare points that rest on random cycles, equivalence with ``scan_en``
high, and four-state simulation of an enabled frame (design review, H2). A
close in flight at a reset was worked through only in the design review's
own simulations. Open: rule 3 (above), the SDC's 12.5 ns crossing bound
against the 7.5 ns that the mend needs, which the stage measures on the
layout (design review, H1), and the weaknesses of releases 1.0 to 1.3.

Tools
-----

The tool versions are listed in tools/README.rst. The sign-off command is
``signoff`` 1.6d, and the checks that it makes are the project's sign-off.
