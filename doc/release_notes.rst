Silkmoth-HPM release notes
==========================

Silkmoth-HPM is released as one flat block, ``silkmoth_hpm``, in sky130
(sky130_fd_sc_hd) at 80 MHz with eight SRAM macros. Release 1.0 is the
signed-off block. Release 1.1 adds the frame tag to the map words as an ECO
on release 1.0's routed database.

Releases
--------

======== ===================== ====================== =========================================
Release  Commit                Run                    Sign-off
======== ===================== ====================== =========================================
1.0      eaf35cc               r73, ``make signoff``  SIGNOFF PASS (30 checks) and every own
                                from a clean checkout   check passing; ``signoff run --release``
                                                       on r69's layout, SIGNOFF PASS (31 checks)
1.1      the commit that adds  r74, ``make            see `Release 1.1`_
         r74's record          eco_signoff`` on the
                               release 1.0 build
======== ===================== ====================== =========================================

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

What was run for release 1.1 (r74, in the working tree on r73's build):
the ECO stage, the whole sign-off of the ECO configuration (SIGNOFF PASS,
32 checks, among them frozen, equivalence with the synthesized patched RTL,
the RTL-to-netlist check, bench on both netlists, coverage, mutants and the
five faults of the tag logic), and ``make eco_signoff``'s own checks on the
ECO layout. Its figures are in the README's table for release 1.1 and in
runs/r74_frame_tag_eco.rst.

``signoff run --release`` on the ECO configuration, on r74's layout, gave
SIGNOFF PASS, 33 checks, with the notes listed in the README. Not run for release 1.1:
``make eco_signoff`` from a clean checkout of the release commit. It is
open, and release 1.1 stands as signed off in the working tree until it
passes. The weaknesses of release 1.0 carry over, and the ECO's
router moved the wires of 153 neighbouring nets (runs/r74_frame_tag_eco.rst).

Tools
-----

The tool versions are listed in tools/README.rst. The sign-off command is
``signoff`` 1.6d, and the checks that it makes are the project's sign-off.
