Silkmoth-HPM release notes
==========================

Silkmoth-HPM is released as one flat block, ``silkmoth_hpm``, in sky130
(sky130_fd_sc_hd) at 80 MHz with eight SRAM macros. Release 1.0 is the
signed-off block. Release 1.1 adds the frame tag to the map words as an ECO
on release 1.0's routed database. Release 1.2 adds spare cell groups to
release 1.1's routed block for later fixes in metal alone.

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
======== ======= ============================== ==============================================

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

Tools
-----

The tool versions are listed in tools/README.rst. The sign-off command is
``signoff`` 1.6d, and the checks that it makes are the project's sign-off.
