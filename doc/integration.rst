Silkmoth-HPM integration notes
==============================

Silkmoth-HPM reaches the chip as one hard block, ``silkmoth_hpm``, routed on
met1 to met4 with its supply pins on met5. It holds about 103,000 cells and
eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, and it runs three clocks:
``core_clk`` at 80 MHz, ``cfg_clk`` at 40 MHz and ``pt_clk`` at 50 MHz. The
ports are specified in Silkmoth-HPM interface.

Every measured figure below comes from the routed layout of run r73 (commit
eaf35cc, release 1.0) and the views that the targets of `Views`_ built from
it, unless it is marked as a sign-off figure of the same layout. The block
passed the whole sign-off of r73 and every own check.

What the chip provides
----------------------

================= ===========================================================
Item              The chip must
================= ===========================================================
Clocks            bring ``core_clk`` (12.5 ns), ``cfg_clk`` (``core_clk``
                  divided by two, rising edges aligned) and ``pt_clk``
                  (20 ns, asynchronous) to their pins, with the tree
                  latencies of `Clocks`_ allowed for, and each ``cfg_clk``
                  edge within the window of `Clocks`_ of its ``core_clk``
                  edge
Resets            hold ``core_rst_n``, ``cfg_rst_n`` and ``pt_rst_n`` low
                  for at least 4 cycles of their own clocks, alone or
                  together; each is synchronized inside the block, and its
                  effect is given in Silkmoth-HPM interface, Resets
Supply            feed ``VDD`` and ``VSS`` at the west and east ends of the
                  block's met5 straps (`Supply`_), with its own drop within
                  what its budget leaves beside the block's 3%
Routing across    use only the free reserved met4 tracks of
                  `Reserved tracks`_, and no met5 over the block
Keep-out          place its process monitor in the south-east corner of
                  `Keep-out`_, where the block has no cells and no signal
                  routing
Test              hold ``scan_en`` and ``test_mode`` low in functional use
================= ===========================================================

Views
-----

All views are written from the routed database into ``build/flow/handoff``.

================================ ===============================================
File                             Contents
================================ ===============================================
``silkmoth_hpm.gds``             the layout, a copy of the flow's final GDS
``silkmoth_hpm.v``               netlist for timing, without fill and tap cells
``silkmoth_hpm.pg.v``            netlist with supply connections, every cell
``silkmoth_hpm.lef``             abstract: outline, pins and obstructions
``silkmoth_hpm_<corner>.spef``   parasitics of the routed wires, one per corner
``silkmoth_hpm_<corner>.lib``    timing view of the functional mode, one per
                                 corner
``silkmoth_hpm_func.sdc``        constraints of the functional mode, resolved
``silkmoth_hpm_shift.sdc``       constraints of the shift mode, resolved
``rules.py``                     the rule set-up that wrote the layout rules
``rule_check.rpt``               the check of the three layout rules on the
                                 routed block
================================ ===============================================

Each view has a make target of its own, and ``make handoff`` builds them all,
checks that none is missing or empty and lists them. A block that breaks a
layout rule still hands over all its views, with the failed rule check report
as ``rule_check.rpt``, so the chip team gets the verdict with them. Only a
rule check that did not finish and wrote no report stops ``handoff``. The
report passes rules 1 and 2 and fails rule 3 on every release, with 444 of
the 575 reserved tracks taken by the SRAMs' own met4 shapes (see `Reserved
tracks`_).

======================= =======================================================
Target                  Writes
======================= =======================================================
``handoff_gds``         the GDS
``handoff_netlist``     both netlists
``handoff_lef``         the abstract
``handoff_spef``        the three SPEF files
``handoff_sdc``         both mode SDC files
``handoff_liberty``     the three timing views
``handoff_rules``       the rule set-up and the rule check report
``handoff``             all of the above, then a listing
======================= =======================================================

The views of another layout come from the same targets with ``FLOW_BUILD``
set to its folder, and ``HANDOFF_DIR`` moves the output. The time of the
whole ``handoff`` was not measured on r73.

The netlist for timing has 103,399 instances, the eight SRAMs and 67 antenna
diodes among them. The power-aware netlist adds 157,625 fill and 25,225 tap
cells. Every SPEF file holds 111,078 nets. They come from the router's
extraction with the kit's rules, and on r73 they read more capacitance than
the sign-off extraction of the same layout:

============== ======================== ============ ===========================
Corner         Extraction rules         Total (pF)   Against sign-off
============== ======================== ============ ===========================
ss_100C_1v60   max                      1,104.7      +6.2%
tt_025C_1v80   nom                      991.7        +4.1%
ff_n40C_1v95   min                      871.2        +3.6%
============== ======================== ============ ===========================

The nine nets that sign-off leaves out are the unread inputs
``axi_wdata[31:24]`` and ``axi_wstrb[3]``.

Corners and modes
-----------------

================ ================================== =====================
Corner           Standard cells                     Wires
================ ================================== =====================
ss_100C_1v60     ``sky130_fd_sc_hd__ss_100C_1v60``  slow rules (max)
tt_025C_1v80     ``sky130_fd_sc_hd__tt_025C_1v80``  typical rules (nom)
ff_n40C_1v95     ``sky130_fd_sc_hd__ff_n40C_1v95``  fast rules (min)
================ ================================== =====================

The SRAM has a typical view only, which every corner reads (see `SRAM
timing`_).

In the functional mode ``func`` the chip holds ``scan_en`` and ``test_mode``
low. In the shift mode ``shift`` it holds both high and runs all three clocks
at 50 ns from the tester. The timing views describe the functional mode. The
shift mode is handed over as its SDC file only, which names the same
reference registers as the functional one.

Outline and pins
----------------

The die is 2,645.00 by 1,659.20 um with its origin at the lower left corner,
and the core spans (9.20, 10.88) to (2,635.80, 1,648.32). The abstract is a
rectangle of the die's size (``CLASS BLOCK``). The SRAMs fill the north-east
of the block, and the south-east corner is a keep-out (see `Keep-out`_).

Signal pins lie on met2 on the north and south edges (0.14 by 0.485 um) and on
met3 on the west and east edges (0.80 by 0.30 um). No pin lies on met4.

=========================================== ====== ====== ===== =====================
Ports                                       Edge   Layer  Pins  Span (um)
=========================================== ====== ====== ===== =====================
``pt_*``, with ``pt_clk`` and ``pt_rst_n``  west   met3   134   y = 718.27 to 1,297.93
``map_*``                                   east   met3   35    y = 605.39 to 679.13
``axi_*``, ``cfg_clk``, ``cfg_rst_n``,      north  met2   101   x = 20.40 to 441.90
``core_rst_n``
``core_clk``                                north  met2   1     x = 1,317.60 to 1,317.74
``scan_*``, ``test_mode``                   south  met2   18    x = 20.40 to 1,048.18
=========================================== ====== ====== ===== =====================

``core_clk`` enters 4.8 um west of the middle of the north edge, where the
block roots its largest clock tree.

The abstract shows the reserved met4 tracks as gaps in its met4 obstruction.
The abstract as the layout tool writes it blocks every layer in use across
the whole die, which would hide them. So the flow cuts a channel 0.90 um wide
out of the obstruction along every reserved track that no SRAM and no shape
of the block comes near over the whole height. That is 131 tracks on r73,
the same 131 that the rule check lists as free (see `Reserved tracks`_). A
channel is wide enough for one minimum met4 wire at minimum spacing from both
sides. Tracks that cross an SRAM stay
blocked in full, because a wire on them could only end at the SRAM.

Supply
------

The supply pins are the block's met5 straps, 1.6 um wide, running east to
west from x = 9.20 to 2,635.80 um. There are 60 ``VDD`` and 60 ``VSS`` straps,
alternating every 13.6 um, so each net has a strap every 27.2 um. The lowest
``VSS`` strap lies at y = 23.68 to 25.28 um and the lowest ``VDD`` strap at
y = 37.28 to 38.88 um. The SRAM supplies (``vccd1``, ``vssd1``) are joined
to these nets inside the block.

Met5 is the top metal, so the chip can join the straps only at their ends.
The abstract leaves a lane open from each end of every strap to the west and
east edges of the die, where the chip's met5 can meet it. Elsewhere met5
is blocked over the whole block.

The specification allows a static drop of 3% on each rail within the block.
The block's sign-off analysis feeds each net at the west and east ends of
every met5 strap, 0.8 um inside the end on the strap's centre line, where
the chip's met5 joins it (120 points a net, written from the floorplan by
``make power_sources``). The drop along the straps is therefore the block's,
and the chip's share begins at the strap ends.

=========== ========================= ==================================================
Rail        Drop with end feeding     Worst point
=========== ========================= ==================================================
VDD         0.383% (6.90 mV)          ``bank[1].lane._0586_`` at (1,498.91, 1,107.04)
VSS         0.380% (6.83 mV)          ``bank[2].lane.second_weight[2]$_DFF_P_`` at
                                      (1,491.55, 1,109.76)
=========== ========================= ==================================================

These figures are for the workload's power at the typical corner with 6 mW
for each SRAM (run r73), and rest on the SRAM's typical view, so they are
estimates. Drops add from the chip's supply down to a cell, so the chip's
grid up to the strap ends must fit within what its total budget leaves
beside the block's 3%. For example, a chip that allows 5% in all leaves 2%
to its own grid at this block. The current enters at the strap ends, so the
met5 to chip joint and the via stack next to it carry each strap's whole
current: the sign-off command does not judge current density, and the chip
should check it at the joint.

Clocks
------

Each clock has a port and a separate tree. The timing views give the
latency of each tree from its port to the block's registers, which the chip's
tree must allow for, so that the block's registers and the chip's are
balanced. The port budgets of `Port budgets`_ assume that balance. The
latencies below are those of the views for a rising edge with no input
transition at the port.

=========== ================= ================= =================
Clock       ss_100C_1v60 (ns) tt_025C_1v80 (ns) ff_n40C_1v95 (ns)
=========== ================= ================= =================
core_clk    4.470 to 5.119    2.470 to 2.795    1.625 to 1.804
cfg_clk     4.596 to 4.618    2.574 to 2.587    1.729 to 1.742
pt_clk      1.353 to 1.398    0.737 to 0.768    0.494 to 0.519
=========== ================= ================= =================

``cfg_clk`` must be ``core_clk`` divided by two, with each of its rising edges
aligned at the block's pins to a rising edge of ``core_clk``. The block times
every path between the two clocks as synchronous, with one ``core_clk``
period. Its ``cfg_clk`` tree starts with four clock delay cells, so that the
two trees reach their registers at about the same time at every corner, as
the latencies above show. The chip's clock controller and tree must deliver
the two edges aligned, within the window below. Its bounds are the worst
slacks of the paths between the two clocks, from register to register or
clock gate, with the constraints' uncertainty and derates:

================ ====================== ======================
Corner           ``cfg_clk`` early (ns) ``cfg_clk`` late (ns)
================ ====================== ======================
ss_100C_1v60     2.344                  2.385
tt_025C_1v80     1.242                  1.155
ff_n40C_1v95     0.810                  0.646
================ ====================== ======================

An early ``cfg_clk`` edge is bounded by hold from ``cfg_clk`` to ``core_clk``
registers, and a late one by hold in the other direction. Setup leaves more
room at every corner. So across corners the ``cfg_clk`` edge must reach its
pin no more than 0.810 ns before and 0.646 ns after the ``core_clk`` edge.
The flow repairs these paths for 0.6 ns of extra uncertainty, and ``make
check_skew`` holds each side to at least 0.5 ns in one timing session per
corner, on the routed block with that corner's SPEF (run r73). The timing
views cannot check this, because these paths lie inside the block.

``pt_clk`` is asynchronous to both and is crossed inside the block only.

Timing views
------------

Each timing view was written in a separate session with only that corner's
libraries and wires loaded, from the functional constraints without
their driving cells. The setup and hold arcs of the inputs already include
the block's derates (5% on cells and wires, 10% on the SRAM). The
clock-to-output arcs and the clock tree latencies are nominal, and the
chip's timer applies its cell derate to them. The table compares the slow
view with the timing of the routed block on ``map_ready`` and ``map_valid``,
with no transition at ``core_clk`` and 10 fF on ``map_valid``. The routed
block was timed on r73 from the timing netlist, the slow SPEF and the
constraints the views were written from, with ``map_ready`` counted from the
``core_clk`` edge at its pin:

================================= ============ =================================
Arc                               View (ns)    Routed block (ns)
================================= ============ =================================
``map_ready`` setup, falling      0.210        0.610 (0.210 without uncertainty)
``map_ready`` hold, rising        3.927        3.977 (3.927 without uncertainty)
``map_valid`` late, falling       6.118        6.423 (6.118 without derate)
``map_valid`` early, rising       6.225        5.917 (6.228 without derate)
================================= ============ =================================

The setup and hold arcs of the views leave out the clock uncertainty of the
constraints (0.40 ns for setup and 0.05 ns for hold), which the routed block
counts. Timed without it, the routed block gives the figures of the view to
within 0.001 ns.

The ``minimum_period`` of ``core_clk`` in the slow view is 12.14 ns, so the
block meets 12.5 ns with 0.36 ns to spare on these wires. The worst hold
slack in the r73 timing reports is +0.045 ns at ff_n40C_1v95, on the input
path from ``pt_data[125]`` to ``point_fifo.entry[2].word[125]``. The setup
margin is below the sign-off figure of the same layout (+0.496 ns at
ss_100C_1v60), whose extraction reads less capacitance. Sign-off finds that
figure on the path from ``evaluate.slope.tvv_held[3][21]`` to
``evaluate.slope.piece_v_4[2][24]``, which has +0.387 ns in the r73 timing
reports. The path that sets the slow view's margin, from
``evaluate.column[0].row[1].level.root_1[1]`` to
``evaluate.column[0].row[1].level.square_2[17]``, has +0.574 ns in
sign-off. The hold slack is below the worst of sign-off, which is +0.060 ns
at ff_n40C_1v95 on a register path within ``core_clk``
(``bank[2].lane.wr_height[30]`` to the scan data input of
``normalize.side[7][29]``). The reports come from the sessions that write
the views, which read the constraints without their driving cells. Timed on
the same wires with the driving cells of the functional SDC, the path from
``pt_data[125]`` to ``point_fifo.entry[2].word[125]`` keeps +0.086 ns, and
sign-off gives it +0.079 ns. Pins with no arc in the views are the test
inputs, which the functional mode holds constant, and the unread and
constant ports named in the sign-off configuration.

Port budgets
------------

The constraints give each clocked port a budget outside the block, as a
maximum input or output delay, and a minimum delay of 0, so every port keeps
its hold check. Each budget counts from the mean arrival of the port's clock
at the block's registers. The resolved SDC files name the register whose
arrival is nearest that mean at all three corners:
``propagate.out_w[12]`` for ``core_clk``,
``regs.origin_x[9]`` for ``cfg_clk`` and
``point_fifo.entry[0].word[81]`` for ``pt_clk``.

=============================== ========= ============ =========== =========
Ports                           Clock     Outside (ns) Driver      Load (fF)
=============================== ========= ============ =========== =========
``pt_*`` inputs                 pt_clk    8.0          buf_2
``pt_ready``                    pt_clk    8.0                      10
``map_ready``                   core_clk  5.5          buf_2
``map_valid``, ``map_data``,    core_clk  5.5                      10
``map_last``
``axi_*`` inputs                cfg_clk   13.0         buf_4
``axi_*`` outputs               cfg_clk   13.0                     20
``scan_in``, ``scan_out``       chain's   5.0          buf_2       10
``*_rst_n``                     none      ..           buf_2
``scan_en``, ``test_mode``      none      ..           buf_2
=============================== ========= ============ =========== =========

The scan ports count from ``pt_clk`` for chain 6 and from ``core_clk`` for
the others, in both modes. In the shift mode every data port has 20 ns
outside, and ``scan_en`` and ``test_mode`` count from ``core_clk``. The reset
ports carry no budget but a bound of 12.5 ns from the pin to the first stage
of their synchronizers. The reasons are given in Timing constraints, Ports.
The driving cells in the resolved SDC files name no library, so a timer
finds them in whichever corner it has loaded.

Keep-out
--------

The block leaves its south-east corner to the chip. It places no cells and
no rows there, from (2,307.36, 10.88) to (2,635.80, 340.00) um, and its
routing blockages keep met1 to met4 free from (2,308.36, 0.00) to
(2,645.00, 339.00) um, out to the die's south and east edges. Only the
block's met5 straps cross it (12 of each net). The abstract has no
obstruction on met1 to met4 inside that routing area, so the chip may route
through it on those layers. The chip must not touch the met5 straps there
with its met5 wires, since they are the block's supply pins. The outline
stays a rectangle, so a placer treats the keep-out as part of the block and puts
no chip cells there.

Reserved tracks
---------------

The block does not meet the rule that one met4 track in five across it is
reserved for chip routing and carries no block shape. The SRAM view
obstructs met4 over nearly its whole area and has met4 pins, and each of the
three macro columns is 683 um wide, so 148 reserved tracks over each column
carry SRAM shapes: 444 of the 575 in all. The block's own wiring keeps off
every reserved track outside the SRAM outlines. The chip therefore gets 131
tracks across the block, about one met4 track in 22, not one in five, and
the rule check reports rule 3 as failed. signoff/pending lists the miss.

The chip may route across the block on the reserved met4 tracks
(x = 0.46 + 4.60 k um) that the rule check finds free over the whole block
height. On every release they lie in four groups, wherever no SRAM stands:

======================= ======
x (um)                  Tracks
======================= ======
0.46 to 442.06          97
1,127.46 to 1,178.06    12
1,863.46 to 1,918.66    13
2,604.06 to 2,640.86    9
======================= ======

The abstract leaves a channel open along each of them (see `Outline and
pins`_). Seven of these tracks, x = 2,604.06 to 2,631.66 um, cross the
keep-out, which the block keeps clear with routing blockages rather than
metal. A chip that keeps its own wires out of the keep-out must leave those
seven out. The blockages reach on to the die's east edge, so the two tracks
east of the core (x = 2,636.26 and 2,640.86 um) pass over the blocked
corner as well.

Spare tracks in the gaps
------------------------

Gaps 1 and 2 between the macro columns carry the buses that cross a macro
row, so a later metal-only change there has only the tracks that they keep
free. ``make spare_tracks`` counts, at the middle of each macro row, the
vertical met2 and met4 tracks of each gap that no wire, strap or blockage
(the reserved tracks among them) takes on the routed block (run r73).
Rows are numbered from the north.

===== ===== ====================== ====== ======== ===== ======
Row   Gap   x (um)                 Layer  Blocked  Used  Spare
===== ===== ====================== ====== ======== ===== ======
1     1     1,126.54 to 1,179.44   met2   0        40    75
1     1     1,126.54 to 1,179.44   met4   20       14    23
1     2     1,862.54 to 1,920.04   met2   0        80    45
1     2     1,862.54 to 1,920.04   met4   21       30    11
2     1     1,126.54 to 1,179.44   met2   0        81    34
2     1     1,126.54 to 1,179.44   met4   20       24    13
2     2     1,862.54 to 1,920.04   met2   0        111   14
2     2     1,862.54 to 1,920.04   met4   21       37    4
3     1     1,126.54 to 1,179.44   met2   0        98    17
3     1     1,126.54 to 1,179.44   met4   20       30    7
===== ===== ====================== ====== ======== ===== ======

The fewest are the 4 spare met4 tracks beside row 2 in gap 2, out of 243
spare tracks in all.

Spare cells (releases 1.2 to 1.4)
---------------------------------

Release 1.2 carries groups of unused cells for fixes in metal and vias
alone. The hand-off views of release 1.2 include ``silkmoth_hpm_spares.csv``,
which lists every spare with its cell, its place (lower left, um), its group
and, for a flop, the clock leaf net that its clock pin is on, the clock
behind it, whether a clock gate lies on that path (``gated`` or ``free``) and
the length of its clock stub. Names follow ``spare_<group>_<cell>_<index>``.
Every input of a group, the flops' D, SCD and SCE included, is tied low by
the group's conb_1 through the net ``spare_<group>_tie``, and every output
is open.

A metal-only fix uses a group as follows:

* Take each input that the fix needs off the tie net, by cutting the tie's
  wire to that pin, and route the new net to it. The other inputs stay on
  the tie.
* A flop that the fix uses keeps its clock. Pick one whose clock and gate
  (the spare list's ``clock`` and ``gated`` columns) match the logic that it
  joins. Link it into the nearest chain of its clock: cut the link between
  two neighbouring flops of that chain, join the earlier flop's Q to the
  spare's SCD and the spare's Q to the later flop's SCD. Join its SCE to the
  nearest ``scan_en`` leaf net. The scan flush must then be run with the new
  chain order.
* Route the changed nets with every other wire held, as the release 1.2
  stage does (``eco/route_held.tcl`` in a session from the DEF, then
  ``eco/merge_routes.py``), so that no SRAM pin net is routed again.

The base layers stay as they are: no cell is added, moved or resized.
Held met1 left no way into an sdfxtp_2's pins near some anchors in the
strips, so some groups have no flops; the nearest flops of another group
are then farther off, as the reach report of the release 1.2 run shows.

Release 1.3 uses four spares of group 087 for the safe bit. Its spare
list gains two columns: ``output_reachable`` names the outputs of each spare
that a route can reach past release 1.2's met1 and met2 (``none`` where it
cannot), and ``in_use_on_net`` gives the net that a spare in use now drives.
Its ``silkmoth_hpm_changes.txt`` lists every pin whose net changed, the nets
added and the nets routed again. Release 1.3's views are written into
``build/safe/handoff`` and keep release 1.2's outline, pins and abstract.
The masks that change from release 1.2 are mcon, via, via2, met1, met2 and
met3.

Release 1.4 uses group 006's inv_2 and nor2_2 for the ``pt_ready`` mask,
so six spares are in use. Its spare list marks both releases' spares, and
its change list gives release 1.4's pins and nets against release 1.3.
Release 1.4's views are written into ``build/core_reset/handoff`` and keep
release 1.3's outline, pins and abstract. The masks that change from
release 1.3 are mcon, via, via2, met1, met2 and met3. At the port,
``pt_ready`` now leaves through a nor2_2 of the hold and the inverted
registered ready ahead of its output buffer, and its output path at ss has
8.86 ns of slack against the 8 ns budget (run r89).

SRAM timing
-----------

The SRAM has a typical view only (``TT_1p8V_25C``), and every corner reads it
with a 10% derate, early and late (Silkmoth-HPM implementation plan,
Memories). What rests on that view is an estimate at the slow and fast
corners:

* The SRAM paths inside the block. Their closest margins in the sign-off
  timing of r73 are a setup slack of +1.040 ns into an SRAM data input
  and +4.544 ns on a read at ss_100C_1v60, and a hold slack of +0.264 ns
  into an SRAM data input at ff_n40C_1v95. The ``minimum_period`` of
  ``core_clk`` in the slow view comes from a register path, not from an SRAM.
* The load of the SRAM clock pins on the ``core_clk`` tree. On r73 the
  earliest and the latest ``core_clk`` arrival at every corner are at
  registers, so no ``core_clk`` latency of the views ends at an SRAM. It is
  close at ss_100C_1v60 and tt_025C_1v80, where the latest arrival is at
  ``bank[2].memory.port0_height[4]`` and the skew check finds the SRAM clock
  pin ``bank[2].memory.height_memory.memory/clk0`` only 0.012 ns and
  0.006 ns earlier. The delays of the whole tree carry the SRAM pins' load.
* The SRAM's read-data hold against its capture registers, which the views do
  not carry and which the skew check of the routed block covers
  (Silkmoth-HPM implementation plan, Clock structure).

No port arc of the views passes through an SRAM, so the budgets at the pins
do not rest on that view. Each timing view carries a comment at its top
saying that a figure of the view that ends at an SRAM (the ``core_clk``
``minimum_period``, ``min_clock_tree_path`` or ``max_clock_tree_path``) is an
estimate. On r73 none of the latencies ends at an SRAM, and the slow view's
``minimum_period`` comes from a register path.

Reading the views
-----------------

The views of run r73 (commit eaf35cc) were read back as the chip team would
read them, each view in a session of its own. ``make check_abstract``
compares the abstract with the routed DEF and the GDS, and
``make check_abstract_fails`` sees it refuse bad copies; both run in
``make signoff`` after ``handoff``. The other readings were made with
scratch scripts.

=================== ============================================= ==============================================
View                Read                                          Found
=================== ============================================= ==============================================
``.lef``            ``check_abstract`` against the final DEF and  PASS: size, 291 pins with their directions and
                    the GDS                                       uses, 409 rectangles, 409 GDS pin shapes and
                                                                  291 labels, 0 mismatches
``_<corner>.lib``   alone in a timing session with the kit's      loads with one warning at each corner, that
                    cells of its corner, on an instance of the    its 10 constant outputs have no timing group;
                    block                                         arcs below
``_func.sdc``,      on ``silkmoth_hpm.v`` with the kit's cells    0 warnings from the SDC in all six sessions,
``_shift.sdc``      and the SRAM view of ``build/flow/rules``,    so no unmatched object; clocks 12.5, 25 and
                    one session per corner and mode               20 ns (func), 50 ns (shift)
``rule_check.rpt``  its summary and track list                    rules 1 and 2 PASS with 0 faults; rule 3 FAIL
                                                                  with 444 tracks that carry SRAM shapes (the
                                                                  check as it now reads, run r88); 131 of 575
                                                                  reserved tracks free
=================== ============================================= ==============================================

In both modes ``check_setup`` lists the three reset ports as inputs without
an input delay, and 12 endpoints with no clocked check. These are the nine
unread inputs of `Views`_ and the D pins of the first stages of the three
reset synchronizers. The ``set_max_delay`` of 12.5 ns from the reset ports
covers those three pins (at ss_100C_1v60 without parasitics +11.83 ns from
``pt_rst_n`` and +11.90 ns from the other two).

The arcs are read with no transition at the pins and 10 fF set on
``map_valid``, to which the timer adds the view's pin capacitance of 3.8 fF
(slow view). The latencies and minimum periods are the values that the views
state. The slow figures equal those of `Timing views`_ and `Clocks`_:

========================== ============== ============== ==============
Arc (ns)                   ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
========================== ============== ============== ==============
``map_valid`` late, fall   6.118          3.314          2.177
``map_valid`` early, rise  6.225          3.366          2.208
``map_ready`` setup, fall  0.210          -0.031         -0.170
``map_ready`` hold, rise   3.927          2.182          1.435
``core_clk`` latency       4.470 to 5.119 2.470 to 2.795 1.625 to 1.804
``cfg_clk`` latency        4.596 to 4.618 2.574 to 2.587 1.729 to 1.742
``pt_clk`` latency         1.353 to 1.398 0.737 to 0.768 0.494 to 0.519
``core_clk`` min. period   12.14          6.34           4.23
``cfg_clk`` min. period    8.71           4.61           3.01
``pt_clk`` min. period     6.49           3.46           2.29
========================== ============== ============== ==============

The abstract holds what `Outline and pins`_, `Supply`_, `Keep-out`_ and
`Reserved tracks`_ describe:

================ ==============================================================
Part             Found in the LEF
================ ==============================================================
Pins by side     the five groups of `Outline and pins`_ with the same counts,
                 layers and spans; no pin on met4
Keep-out         no obstruction on met1 to met4 in (2,308.36, 0.00) to
                 (2,645.00, 339.00); nwell, pwell and li1 are blocked over the
                 whole die, keep-out included, and met5 there except the lanes
Reserved tracks  131 channels 0.90 um wide over the whole height, centred on
                 x = 0.46 + 4.60 k, the same tracks as the rule check's free
                 list (97, 12, 13 and 9 in its four groups)
Supply lanes     60 ``VDD`` and 60 ``VSS`` straps; both lanes of every strap
                 open to the west and east edges, and these 240 lanes are all
                 the met5 left open (3,532.8 um2). The straps themselves lie
                 under the met5 obstruction, so they are reached at their ends
Signal pins      all 289 lie under their layer's obstruction, reached from the
                 die edge
================ ==============================================================

Not read: the SPEF files and the power-aware netlist, and the GDS beyond its
outline, pin shapes and labels.

Release 1.1
-----------

Release 1.1 changes only what the map port sends: bits [31:28] of every map
word carry the frame tag of Silkmoth-HPM interface. Its LEF has release
1.0's outline and pins line for line (``make eco_same_abstract``), so the
chip's floorplan and pin routing stay as they are. The views of release
1.1 are written by ``make eco_signoff`` into ``build/eco/handoff``, with the
same files as release 1.0's. Its 32 repeaters sit in the west column and in
the strip between macro rows 1 and 2, outside the gaps and the keep-out.
The figures above are release 1.0's (r73). The ECO moved the worst setup
slack from +0.496 to +0.504 ns and left the hold slack and power as they
were (r74, and r75 from a clean checkout).
