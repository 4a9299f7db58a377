Design review
=============

The plan was reviewed before the design work from the requirements and the
plan alone, by working concrete cases through it. A second reading of the plan
added six cases (S1 to S6). After the first full pass, the R9 outcome and two
further cases (R12, R13) came from reading its sign-off run. R11's state is
that of the rule check as it now reads rule 3, over every block shape. Each row gives
the failing case, its severity, what changed in the plan, the test or run
that covers it, and its state on the run of record (r73). Bench runs are
named by their ``+test`` argument.

=== ============================================ ======== ============================================== ========================================== ========
ID  Failing case                                 Severity Fix                                            Covered by                                 State
=== ============================================ ======== ============================================== ========================================== ========
R1  Evaluate and normalize need 112% of the      high     Every region starts at 60% density or less;    Floorplan check (region densities) and the closed
    south-east slot                                       normalize and evaluate's window, plane fit and first placement's density map (runs/)
                                                          variance sums sit in the strips next to the
                                                          east column
R2  Evaluate is underestimated (17,000 to        medium   Evaluate estimated at 20,000 to 24,000 cells;  First synthesis's count per unit in runs/, closed
    21,000 cells against 14,000)                          PROB_LEVELS chosen after the first synthesis   with the chosen setting
R3  Fixed-point sums wrap with a point at the    medium   Variance floor, per-frame weight shift,        Bench ``overflow`` (cell driven past       closed
    floor far from the reference height                   reference height, sticky overflow flag that    overflow, points at the floor and at large
                                                          normalize turns into no-data                   heights)
R4  The slope magnitude's variance depends on    medium   Compare m^2 (b^2 + c^2) against                Bench ``hazards`` and tests/test_model.py  closed
    the slope's direction                                 k (b^2 Vb + c^2 Vc + 2bc Cbc)                  (equal slopes in both directions over
                                                                                                         unequal variances)
R5  SRAM pins are not all on the edges the plan  medium   Capture registers at each port's own edge,     Placed timing at ss on the SRAM address    closed
    gave them                                             pin drivers in the gaps, read address timed    and read-data paths (runs/); the
                                                          across the macro in cycle 0                    floorplan check holds each capture
                                                                                                         register within 100 um of its pin
R6  A point-path reset or a broken frame merges  high     The write side closes at pt_last and opens     Bench ``reset_alone``, ``markers``         closed
    two frames; pt_ready rose during the clear            only in accumulate on a cleared grid; an
                                                          abandoned frame returns to clear
R7  Asynchronous reset assertion breaks paths    high     Synchronous resets through each domain's       Bench ``reset_min``; sign-off timing of    closed
    timed as synchronous                                  synchronizer, cross-domain resets as           the reset paths
                                                          synchronized requests, FIFO reset handshake
R8  An out-of-grid pt_last never ends its frame  high     Frame markers travel with every point          Bench ``out_of_grid``                      closed
R9  The gaps cannot carry the buses that cross   high     Gaps sized from a 70% track budget; only the   Global route of the first placement and    reported
    a macro row                                           bits that evaluate and normalize need leave    its congestion map (runs/); ``make
                                                          the capture registers. Outcome: the 70% share  groute`` gives the share (floorplan
                                                          is a planning figure that is reported, after   document, Results); ``make spare_tracks``
                                                          three widenings and ten trials left 92 to 93%  the tracks each gap keeps after detailed
                                                          while the routed block closed                  routing (integration notes)
R10 The limits double the planned cell count     high     No change: the limit is a ceiling; the         First synthesis's count in runs/;          closed
    and leave out the skew target                         count is reported, and skew with the SRAM      ``make check_skew``
                                                          pins is measured by an own script
R11 The reserved met4 tracks cannot be kept      medium   None found. The SRAM view obstructs met4 over  ``make check_rules`` (rule 3 over every    open
    free inside the macros                                nearly its whole area, and each macro spans    block shape, the SRAMs' included) and
                                                          148 reserved tracks, so no arrangement keeps   ``make check_rules_fails``. Listed in
                                                          the rule. It is a listed miss: 444 of 575      signoff/pending as ``reserved_tracks``
                                                          tracks carry SRAM shapes and 131 are free.
                                                          Pins under reserved tracks leave on met3, and
                                                          the column offset minimizes them
R12 The IR analysis feeds the met5 straps where  medium   Sign-off's drop analysis takes its sources at  Sign-off's ``ir`` figure with the sources  closed
    the chip cannot, along their whole length             the west and east ends of every met5 strap     of signoff/silkmoth_hpm.power.toml,
                                                          (``make power_sources``), and the 3% applies   held to the floorplan by the ``rebuilt``
                                                          to that analysis                               check
R13 The cfg_clk and core_clk trees differ by     medium   Clock delay cells at the cfg_clk root balance  ``make check_skew``: the window at ss, tt  closed
    about 4 ns, so the chip may bring cfg_clk             the two trees at the slow corner, and repair   and ff against 0.5 ns on each side, and
    only 0.14 to 0.22 ns early and hold buffers           between them aims at 0.6 ns more uncertainty   the count of hold buffers between the two
    pad the paths between them                                                                           clocks
S1  The residual variance leaves out the         high     The residual variance includes the             tests/test_model.py (integer variance      closed
    covariance between a cell and its plane               covariance: (1 - h) s for equal variances      equals the full hat-matrix derivation);
                                                                                                         bench ``hazards`` (corner rocks near 2
                                                                                                         sigma)
S2  Level ground compares zero with zero         high     With Hu = Hv = 0 the margin is the limit and   tests/test_model.py; bench ``hazards``     closed
                                                          the variance max(Vb, Vc); the gradient is      (level ground, Vb = Vc = t^2)
                                                          normalized before squaring
S3  A pt_first inside an open frame gives a      high     It closes the write side as an abort marker;   Bench ``markers``                          closed
    partial map or a hang                                 after the clear the write side drops points
                                                          until the next pt_first; a dropped pt_last
                                                          does not close it
S4  A pt_rst_n during evaluate cuts off a map    high     The point-path reset abandons a frame only     Bench ``reset_alone``                      closed
    already being sent                                    before its pt_last reached the control unit
S5  Settings written between frames miss the     medium   COMMIT copies all settings together; a commit  Bench ``axi``                              closed
    next frame, or are split                              before the frame's first point re-copies them
S6  Timing sign-off does not check that SRAM     high     Check at both corners that capture-clock       ``make check_skew``: SRAM read hold at ss  closed
    read data lasts until it is captured                  arrival minus SRAM-clock arrival plus hold     and ff
                                                          and 50 ps stays below the macro's data hold
=== ============================================ ======== ============================================== ========================================== ========

The figures of these checks on the run of record are in the README's
targets table.

Release 1.1
-----------

The frame tag change of release 1.1 was read against the plan's section on
it and against release 1.0 as built. The tag's behaviour held in the cases
worked through, and three cases concern how the change is built. The state
is that of release 1.1's run of record, r75 (Layout runs).

=== ============================================ ======== ============================================== ========================================== ========
ID  Failing case                                 Severity Fix                                            Covered by                                 State
=== ============================================ ======== ============================================== ========================================== ========
E1  Four new tag flops beside the existing       high     No flop is added. The existing map_data[31:28] Equivalence of the ECO netlist with the    closed
    map_data[31:28] flops leave dead flops on             flops (sedfxtp, data tied low, seen in the     synthesized patched RTL, make
    the tree and in a chain, and equivalence              final netlist of r73) get the counter bits on  eco_scan_check, the frozen clock tree and
    compares the old flops with the patched RTL           their data pins; their data enable does the    cells_added (32 repeaters, no flop)
                                                          load, so no gate is needed either
E2  A new flop on the nearest core_clk leaf is   high     Removed by E1                                  Equivalence (clocks, registers)            closed
    ungated while the map buffer's clock is
    gated, so it loads while the RTL holds
E3  Repeaters beside the loads leave 3 mm of     high     A route chosen by free tracks                  The ECO sign-off's slack and electrical    closed
    wire (about 0.6 pF) on the counter flop,              (eco/crossing_tracks.py), a repeater beside    checks, and the four crossing paths'
    past what a scan flop may drive and past              each counter flop and then one every 400 um,   slack in the ECO stage's reports
    the 0.5 ns slew limit                                 eight a bit
=== ============================================ ======== ============================================== ========================================== ========

The tag's own cases, each with the bench run that covers it, are listed in
the plan's section on release 1.1. Filler is not removed by the ECO, since
it starts from the routed database before the last stage fills the rows,
and the last stage's steps then run as in release 1.0.

Release 1.2
-----------

The plan's section on release 1.2 was read against the requirements, the
whole plan and the design as built (the frame tag ECO script, the floorplan
check, the SRAM and cell views). The tie nets' load (26 pins, about 0.1 pF)
held. These cases concern how the change is built. The state is that of
release 1.2's run of record (Layout runs, r81).

=== ============================================ ======== ============================================== ========================================== ========
ID  Failing case                                 Severity Fix                                            Covered by                                 State
=== ============================================ ======== ============================================== ========================================== ========
F1  Routing on release 1.1's final database      high     The tie nets and the leaf nets that gain a     Sign-off's routing, frozen and DRC         closed
    routes the SRAM pin nets again, since the             flop are routed in a session from the DEF      checks; nets_rerouted (270 against a
    router takes the drawn pin access shapes              with every other net held as special wiring,   bound of 300); eco/merge_routes.py keeps
    for faults (450 nets on release 1.0, one              and their wiring is merged into the placed     every other line of the placed DEF
    left open at its pin)                                 DEF
F2  Spare flops with the clock pin tied low fail high     Each spare flop's clock pin joins the nearest  Sign-off's constrained, clocks and slack   closed
    the timing set-up checks (about 200 clock             leaf net of its bin's clock; spare flops are   checks; make spare_skew at ss, tt and ff
    pins that no clock reaches)                           under the clock tree's except
F3  A fix that uses a plain spare flop leaves    high     The spare flops are sdfxtp_2 with D, SCD and   make spare_rules (rule 2 on the scan       closed
    one flop outside every chain                          SCE tied low and one site of padding on each   spares' padding); the scan flush of a
                                                          side; a fix links one into a chain by metal    later fix
F4  The address drivers in the soft-blocked      high     A small group beside each cluster of address   make spare_reach: gap 1 worst 111 to       closed
    gaps are out of reach (151 to 186 um), and            pins in the gaps and the east margin (13),     141 um, gap 2 worst 110 to 122 um, east
    the shared placement code takes soft                  with soft blockages free for spares            margin 96 to 104 um
    blockages as taken
F5  The count is about 110 groups, not 60        high     The goals follow the count that the stage      Goal cells_added (the stage's count) and   closed
                                                          prints; groups are added where the reach       the reach report (154 groups in r81)
                                                          passes the aim
F6  xor2_2 draws two met1 tracks across the      medium   The groups take xor2_1 (same function and      The stage's placement; sign-off's DRC      open
    cell, and release 1.1's held met1 crosses             pins, drawn on li1)                            and LVS; listed in the README
    them at every one of 36,808 places where it
    fits
F7  In the strips, held met1 leaves no way into  medium   The flops of such a group are left out and     make spare_reach (nearest spare flop by    open
    an sdfxtp_2's pins near many anchors                  listed (103 flops; 49 full groups have         region, worst 592 um)
                                                          none); the other cells keep the reach
=== ============================================ ======== ============================================== ========================================== ========

Cases worked through on release 1.2, each with the run that covers it:

========================================================== ============================================
Case                                                       Run
========================================================== ============================================
Sign-off's timing set-up checks with the spare flops       Sign-off of release 1.2 (constrained,
clocked (F2)                                               clocks, exceptions, slack)
The three rules on the scan spares' padding (F3)           make spare_rules
The reach in gap 1 and beside each weight macro's address  make spare_reach (gap 1 rows 1 to 3, the
pins (F4)                                                  small groups beside each macro edge)
Hold at the fast corner on the leaf nets that gained a     The stage's leaf_hold_fast report and
spare flop                                                 sign-off's slack at ff_n40C_1v95
Test mode and scan shift with spare flops on gated leaves  Sign-off's gate simulation (test_mode run
                                                           on the final netlist), make spare_scan_check
The four-state run with the spare flops starting unknown   make spare_reset_x
========================================================== ============================================

Release 1.3
-----------

The plan's section on release 1.3 was read against the requirements, the
whole plan and the design as built (the map buffer, the frame tag patch,
the spare stage, the configurations and run records of releases 1.1 and
1.2). The safe bit's behaviour held: the map_data flops share one data
enable, so a NOR of the level flops' data nets loads on the same edge as
the levels and holds while ``map_ready`` is low, and a no-data footprint
carries level 3 in both fields, so its safe bit is 0. These cases concern
how the change is built. The state is that of release 1.3's run of record
(Layout runs, r87).

=== ============================================ ======== ============================================== ========================================== ========
ID  Failing case                                 Severity Fix                                            Covered by                                 State
=== ============================================ ======== ============================================== ========================================== ========
G1  The crossing's slew needs about 28 spliced   high     Every crossing pin's slew at ss is listed from The crossing list and the split test       open
    buffers, not a few: each 400 um segment on            the sign-off runs of releases 1.2 and 1.3;     (make safe_crossing_slews); sign-off's
    buf_4 sits near 0.5 ns at ss, and the                 the crossing is spliced only if every segment  electrical check on release 1.3
    groups beside the strip hold few buf_4                above 0.45 ns has a free spare buf_4 that
                                                          can split it; new wires keep 10 um from the
                                                          crossing outside the map buffer
G2  No spare output was ever checked for a way   high     eco/spare_outputs.tcl reads release 1.2 and    The output column of the spare list;       closed
    out; a group chosen by distance alone has             writes the output column for every spare;      sign-off's routing check and
    about a 0.3 chance that all four outputs              the group is chosen from it                    nets_rerouted on release 1.3
    can be reached
G3  The branches on the level data nets have no  medium   The drivers' slew is read on extracted wires   The stage's level_budget and               closed
    slew budget: each driver was sized for one            before the change and on estimated wires       changed_slews reports; sign-off's
    flop pin, and no cell may be resized                  after it, and again on extracted wires after   electrical and slack checks
                                                          routing, against an aim of 0.45 ns
G4  Patching the shared source copy breaks the   medium   Release 1.3 has its own copy, design file and  make signoff (every release against its    closed
    earlier releases' sign-off, and an                    synthesis; the tag faults are written again    own sources); the faults check of
    inherited fault whose text the new patch              against it, with seven faults of the safe bit  release 1.3 (12 faults)
    rewrites changes nothing
=== ============================================ ======== ============================================== ========================================== ========

Minor findings: the upper level bits' flops hold ties, so four gates of one
group make the bit (confirmed by the stage from the netlist); the GDS
comparison lists the masks that change and does not repeat sign-off's
base-layer check, with li1 and below as base and mcon a via; the west
column's vertical leg of the crossing may run on met4, which matters only
if it is spliced.

Cases worked through on release 1.3, each with the run that covers it:

========================================================== ============================================
Case                                                       Run
========================================================== ============================================
Setup of the safe path at ss and hold at ff                The stage's safe_setup_slow and
                                                           safe_hold_fast reports; sign-off's slack
The safe bit with map_ready low for several cycles         Bench runs backpressure and reset_alone
                                                           (held words of both kinds), on the RTL and
                                                           both netlists
The safe bit across core_rst_n, with a safe and an unsafe  Bench run reset_alone (two cut maps)
word waiting
Scan shift and test mode with the changed data pin         make safe_scan_check; the test_mode run of
                                                           sign-off's gate simulation
Every other input of the used group still tied             The stage's own check and make safe_reach
                                                           (every spare input not in use on its tie)
The four-state run                                         make safe_reset_x
========================================================== ============================================

Release 1.4
-----------

The plan's section on release 1.4 was read against the requirements, the
whole plan, the interface and the design as built (the patch, the FIFO and
control RTL, the constraints and the stage script), with short simulations
of the cases below. An earlier form of the clear, on an unanswered request
only, left the toggles unknown in the four-state run, and an earlier stage
assumed the ready register drove the port, where the layout has a repair
buffer and an output buffer between them. Both were changed before the
stage ran. The state is that of release 1.4's runs (Layout runs, r89).

=== ============================================ ======== ============================================== ========================================== ========
ID  Failing case                                 Severity Fix                                            Covered by                                 State
=== ============================================ ======== ============================================== ========================================== ========
H1  An open leaves control one core_clk edge     medium   The stage measures both crossings on the       The stage's crossing figures               open
    ahead of the reset request. The SDC bounds            layout at ss and fails above a 6.0 ns spread,  (core_reset_final.log); the SDC's bound
    each crossing at 12.5 ns, so with the                 leaving 1.5 ns for the clock trees. The SDC    is unchanged
    request 10 to 12 ns slower the write side             keeps 12.5 ns, since all releases share it;
    sees them two pt_clk edges apart, and a               tightening it waits for a revision that
    waiting pt_first is taken at the fourth edge          changes base layers
    after the core side entered reset and lost
H2  From an unknown start with every reset at    low      None in release 1.4: the limit dates from      The four-state run as it stands; listed in open
    its minimum length together, the FIFO's               release 1.0. The four-state run checks the     the README
    reset handshake stays unknown in four-state           outputs after reset without opening the
    simulation, so an enabled frame gives                 write side, and two-state runs from random
    unknown outputs. Silicon and two-state runs           starts (sign-off's gate simulation) cover the
    resolve from any start                                handshake
=== ============================================ ======== ============================================== ========================================== ========

Cases worked through on release 1.4, each with the run that covers it:

========================================================== ============================================
Case                                                       Run
========================================================== ============================================
A waiting pt_first across core_rst_n at 505 to 525 cycles  Bench run core_reset_offer (after
after the last map word                                    reset_alone), on the RTL and both netlists
The toggle change 300 ps and 1 ps ahead of the request,    make core_reset_fifo_bench, and its refusal
and an open in the edge in which the reset falls           of release 1.3's FIFO and control
pt_ready left unmasked                                     Fault ready_not_masked_by_hold
A pt_rst_n alone with a toggle at 1, and an open in        Bench runs reset_alone and reset_min; the
flight at a pt_rst_n                                       review's simulations with crossings up to
                                                           20 ns
A close in flight at either reset                          The review's short simulations only, not
                                                           kept as a bench run
The toggles from an unknown start                          make core_reset_reset_x
Setup and hold of the rewired toggle gates and of          The stage's request and pt_ready reports;
pt_ready's output path                                     sign-off's slack
========================================================== ============================================
