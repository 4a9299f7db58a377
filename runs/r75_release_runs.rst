Release runs from a clean checkout (r75, r76)
=============================================

r74 signed off release 1.1 in the working tree on r73's build. The release
needs the same result from the committed files alone, so we cloned commit
3844fba into an empty folder, pointed ``build/`` at an empty folder and ran
``make eco_signoff`` (r75). The only change since r74 that the run reads is
the ECO goal on nets routed again, now at most 250 (it was 650, which would
have passed both failed trials of r74's record, 597 and 485 nets).

r75: make eco_signoff
---------------------

One target built release 1.0 from synthesis to its routed database, applied
the patch to a copy of the sources, synthesized the patched RTL, ran the ECO
stage, the whole ECO sign-off and every own check on the ECO layout, and
wrote release 1.1's views. It took 47 minutes at 8 threads (layout flow about
8, sign-off 32, own checks and views 7)::

    eco: route 'strip above row at 171 um', 2998 um with 35 free tracks at its tightest cut, 8 repeaters a bit
    eco: 32 repeaters placed, 0 filler cells removed, 37 nets to route
    eco: 0 router violations after routing
    PASS  frozen       6 of 6 items passed, 514 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 27 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS silkmoth_hpm-frame_tag: 32 passed; not applicable: lock, levels
    eco_signoff: 10 steps passed

The lock check found no locked limits to compare with in that folder and was
not applicable. The ``--release`` run below, on the same clone moved to
another folder, passed it.

Release 1.0's final DEF and the ECO's final DEF of r75 are byte for byte
those of r73 and r74, and the ECO stage's reports (changes, crossing tracks,
crossing and map port timing) are the same files. The sign-off's record
check found every figure equal to runs/signoff.csv.

``signoff run signoff/silkmoth_hpm_eco.toml --release`` on the same build,
at the same commit, took 37 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS silkmoth_hpm-frame_tag: 33 passed; not applicable: levels

Its notes are those of r74: metal density not checked, 2,914 of 46,316
RTL-to-netlist compare points on 20,000 random cycles, equivalence with
``scan_en`` low only, survivors 96, 98 and 106 of the mutant draw.

=============================== ================== ================== ==================
Figure                          r73 (release 1.0)  r74 (working tree) r75 (clean)
=============================== ================== ================== ==================
Setup slack, ss                 +0.496 ns          +0.504 ns          +0.504 ns
Hold slack, ff                  +0.060 ns          +0.060 ns          +0.060 ns
Power                           144.9 mW           144.9 mW           144.9 mW
Cells added, moved, resized     ..                 32, 0, 0           32, 0, 0
Nets routed again               ..                 190                190
Crossing setup slack, ss        ..                 +5.46 ns           +5.46 ns
Crossing hold slack, ff         ..                 +1.52 ns           +1.52 ns
Map port setup slack, ss        ..                 +4.52 ns           +4.52 ns
Skew ss / tt / ff (ns)          0.649/0.326/0.179  0.649/0.325/0.180  0.649/0.325/0.180
cfg_clk window at ff (ns)       0.810 / 0.646      0.809 / 0.647      0.809 / 0.647
Spare tracks in the gaps        243                243                243
=============================== ================== ================== ==================

The crossing and map port slacks are the ECO stage's own timing on extracted
wires with the typical rules. The map port figure is the worst path to any
``map_data`` port. The tag bits' output side (flop, port buffer, pin) is
release 1.0's, since the ECO moves only their data pins. r74's record first
gave the crossing hold slack as +1.53 ns, and its report reads +1.52 ns.

r76: release 1.0's make signoff
-------------------------------

Release 1.1 must leave release 1.0's ``make signoff`` as it was. r76 ran it
in r75's clone after r75, at the same commit, so the layout flow was already
built there (the same final DEF as r73), and it ran the whole sign-off of
``signoff/silkmoth_hpm.toml``, every own check and the views. It took 37
minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS silkmoth_hpm: 31 passed; not applicable: frozen, levels, faults
    scan flush: 8 chains, 15272 flops, 4644 shifts, no mismatch
    Skew 0.649 ns (limit 0.700 ns) ... Result ss_100C_1v60: PASS
    Skew 0.179 ns (limit 0.700 ns) ... Window 0.810 ns early, 0.646 ns late ... Result ff_n40C_1v95: PASS
    signoff: 14 steps passed

Its figures are r73's: setup +0.496 ns (ss), hold +0.060 ns (ff), power
144.9 mW, 72,818 logic cells, drop 0.383%, 243 spare tracks. r73 counted 30
checks because it wrote the record (``--record``) and so had none to
compare with.
Not run at this commit: release 1.0's layout flow into an empty build
folder by ``make signoff`` alone (r75 built the same layout from an empty
folder on the way to the ECO).
