Frame tag ECO on release 1.0 (r74, release 1.1)
===============================================

Release 1.1 puts ``FRAME_COUNT[3:0]`` into bits [31:28] of every map word.
It was made as an ECO on r73's routed database, with the RTL, model, case
generator and bench change as ``eco/frame_tag.patch`` applied to a copy of
the sources, and signed off with ``signoff/silkmoth_hpm_eco.toml``. r74 is
``make eco_signoff SIGNOFF_FLAGS=--record`` in the working tree on the r73
build (not from a clean checkout).

The tag flops exist already
---------------------------

r73's final netlist has the four flops, with their data pins on a tie cell
and the same data enable as the other bits::

    sky130_fd_sc_hd__sedfxtp_1 \evaluate.buffer.map_data[28]$_DFFE_PP_  (.CLK(clknet_leaf_439__2417_),
        .D(net19727), .DE(net19105), .SCD(net19396), .SCE(net24490), .Q(net19400));
    sky130_fd_sc_hd__conb_1 \evaluate.buffer.map_data[29]$_DFFE_PP__19727  (.LO(net19727));

Synthesis of the patched RTL gives the same flops with ``.D(_0004_)``, the
output net of ``control.frame_count[0]``, and no gate in between. So the ECO
adds no flop and no gate: it moves four data pins and adds the repeaters.

Route and repeaters
-------------------

``eco/crossing_tracks.py`` on r73's final DEF (counter flops at about 325,
1,310 um, tag flops at 2,620, 662 um)::

    Route south band (y 0.0 to 170.8, runs at 85.4): length 4097 um, fewest free tracks 62
    Route strip above row at 171 um (y 587.3 to 681.4, runs at 634.3): length 2999 um, fewest free tracks 35 chosen
    Route strip above row at 681 um (y 1097.9 to 1192.0, runs at 1144.9): length 2944 um, fewest free tracks 22
    Route north band (y 1608.5 to 1659.2, runs at 1633.8): length 3591 um, fewest free tracks 17

The strip between rows 1 and 2 ends where the tag flops sit, and its
tightest cut (1,593 um) keeps 35 free met3 tracks for four wires. The ECO
stage placed a buf_4 beside each counter flop and one every 400 um along
that route, 32 in all, each in the nearest free site run within 40 um::

    eco: route 'strip above row at 171 um', 2998 um with 35 free tracks at its tightest cut, 8 repeaters a bit
    eco: 32 repeaters placed, 0 filler cells removed, 37 nets to route
    eco: 0 router violations after routing

Every added cell, with its place and reason, is in ``build/eco/changes.rpt``
of the run: ``frame_tag_repeater_<bit>_<stage>``, buf_4, stages 0 to 7 of
bits 0 to 3. No cell was removed or resized.

Two trials before r74
---------------------

The first trial started from r73's final database. The router took the macro
pin access shapes, which release 1.0's last stage draws as wiring, for
faults (292 at its first iteration) and routed 450 SRAM pin nets again;
sign-off's extraction then failed on one of them::

    [ERROR STA-1670] .../parasitics/ss_100C_1v60.spef line 514457, syntax error

(``bank[0].memory._006_`` with an empty connection list). The frozen check
counted 597 nets routed again. Holding every other net with dont_touch
during the route (second trial) left 485 changed nets, so the router does
not keep that hold. The fix: the ECO starts from the database of the
routing ECO stage, before the last stage draws the pin access shapes and
fills the rows, and then runs that stage's steps (pin access, reserved track
check, fill) as release 1.0 does. The SRAM pin nets then stay as they were.

Results
-------

``signoff run signoff/silkmoth_hpm_eco.toml`` (whole, 32 minutes)::

    PASS  frozen       6 of 6 items passed, 514 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 33 s
    SIGNOFF PASS silkmoth_hpm-frame_tag: 32 passed; not applicable: levels, record

=============================== ================== ================
Figure                          r73 (release 1.0)  r74 (release 1.1)
=============================== ================== ================
Setup slack, ss                 +0.496 ns          +0.504 ns
Hold slack, ff                  +0.060 ns          +0.060 ns
Power                           144.9 mW           144.9 mW
Cells added, moved, resized     ..                 32, 0, 0
Nets routed again               ..                 190
Crossing setup slack, ss        ..                 +5.46 ns
Crossing hold slack, ff         ..                 +1.52 ns
Map port setup slack, ss        ..                 +4.52 ns
Mutants caught                  30/30, 17/20       30/30, 17/20
Faults of the tag logic         ..                 5 of 5 caught
=============================== ================== ================

The crossing and map port slacks are those of the ECO stage's own timing
on extracted wires with the typical extraction rules
(``build/eco/crossing_setup_slow.rpt``, ``crossing_hold_fast.rpt``,
``map_port_setup_slow.rpt``), not sign-off's. Of the 190 nets routed again,
37 are the ECO's (four counter outputs, the tie net and 32 new nets) and 153
are neighbours whose wires the router moved to make way. The goal on nets
routed again was set at 650 after the first trial and stays there; r74 reads
190. The sign-off's mutant draw put no mutant on the tag logic, so the five
faults of the configuration cover it.

Own checks on the ECO layout (``make eco_signoff``, every step also refused
its bad input)::

    scan flush: 8 chains, 15272 flops, 4644 shifts, no mismatch
    reset x check: PASS, 3296 samples of 12 outputs known from 193.8 ns to 5581.2 ns, ORIGIN_X written and read back
    Skew 0.649 ns (limit 0.700 ns) ... Window 2.341 ns early, 2.387 ns late ... Result ss_100C_1v60: PASS
    Skew 0.180 ns (limit 0.700 ns) ... Window 0.809 ns early, 0.647 ns late ... Result ff_n40C_1v95: PASS
    Rule 1  PASS       0 faults  clock nets above the leaf buffers on met3 and met4 only
    Rule 2  PASS       0 faults  one free site beside every padded cell
    Rule 3  PASS       0 faults  reserved met4 tracks free of block shapes outside the SRAMs
    check_floorplan: all passed
    check_abstract: PASS
    release 1.1's LEF has release 1.0's outline and pins
    Spare tracks in the gaps: 243
    eco_signoff: 10 steps passed

``signoff run signoff/silkmoth_hpm_eco.toml --release`` on the same layout
gave SIGNOFF PASS, 33 checks. Not run for r74: ``make eco_signoff`` from a clean
checkout.
