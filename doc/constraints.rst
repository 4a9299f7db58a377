Timing constraints
==================

Silkmoth-HPM has three clock domains. The datapath, the SRAMs and the map
stream run on ``core_clk``, the register file on ``cfg_clk``, and the write
side of the point FIFO on ``pt_clk``. One SDC file,
``constraints/silkmoth_hpm.sdc``, constrains the block in both of its modes.
Sign-off names the mode in the variable ``SIGNOFF_MODE`` (``func`` or
``shift``). Synthesis and layout read the same file without it and get the
functional clocks, with ``scan_en`` and ``test_mode`` left free so that the
shift paths through the scan multiplexers are repaired too.

Clocks
------

========== ========== ========== ================================================
Clock      func (ns)  shift (ns) Relation
========== ========== ========== ================================================
core_clk   12.5       50         reference
cfg_clk    25.0       50         ``core_clk`` / 2, rising edges aligned
pt_clk     20.0       50         asynchronous to both
========== ========== ========== ================================================

``cfg_clk`` is divided from ``core_clk`` outside the block, so both enter as
ports with their own trees. We declare them as two clocks on their ports
with aligned rising edges and let the timer relate them. A path between them
then gets one ``core_clk`` period in either direction, as the plan asks.
``pt_clk`` is not grouped with the others. Every path between it and the
core is a listed crossing with its own bound (see `Exceptions`_), so a
crossing that the design adds by mistake shows up as a failing setup path
rather than disappearing.

In shift mode every clock port runs at 20 MHz from the tester, with the
same waveform, and the three clocks are timed as one synchronous system.

Uncertainty and derates
-----------------------

Setup uncertainty is 0.4 ns and hold uncertainty 0.05 ns on every clock,
the values that the sign-off limits require. They leave margin for clock
jitter and for the difference between the layout's own timing and
sign-off's. Skew between the trees is not in them, because sign-off times
propagated clocks.

Cells and nets get a 5% derate, early and late. The SRAM has only a
typical Liberty view, which every corner uses, so its cell delays get 10%
instead, early and late.

Stage budget
------------

At the slow corner (ss, 100 C, 1.60 V) a ``core_clk`` register-to-register
path has this much time for its gates and wires:

=============================== ==========
Item                            ns
=============================== ==========
period                          12.50
setup uncertainty               -0.40
clock to Q (dfxtp_1, 3 loads)   -0.67
setup (dfxtp_1)                 -0.31
late derate, 5% of the rest     -0.56
gates and wires                 10.56
=============================== ==========

The RTL aims at about 7 ns of logic per stage, which leaves room for long
wires across the macro rows and for repair buffers.

The SRAM read path has less time. The macro drives its read data after the
falling edge, with an access time of at most 0.53 ns in its typical view
(0.58 ns with the derate), so the data leave the macro by 6.83 ns and the
capture registers next to the port need them by 11.79 ns. That leaves
about 5 ns for the wire from the macro pin to its capture register.

Ports
-----

Port budgets follow the sign-off limits. Each input and output delay counts
from the mean arrival of its clock at the block's registers, which the
sign-off helper gives as a reference pin once the clock tree is built. Before
the tree it gives the plain clock. The minimum delays are 0, so every
clocked port keeps a hold check.

================================= ========= ========= ========== ============= =======
Ports                             Clock     Outside   Inside     Driver        Load
                                            (ns)      (ns)                     (fF)
================================= ========= ========= ========== ============= =======
``pt_valid``, ``pt_data``,        pt_clk    8.0       12.0       buf_2         ..
``pt_first``, ``pt_last``
``pt_ready``                      pt_clk    8.0       12.0       ..            10
``map_ready``                     core_clk  5.5       7.0        buf_2         ..
``map_valid``, ``map_data``,      core_clk  5.5       7.0        ..            10
``map_last``
``axi_*`` inputs                  cfg_clk   13.0      12.0       buf_4         ..
``axi_*`` outputs                 cfg_clk   13.0      12.0       ..            20
``*_rst_n``                       none      ..        ..         buf_2         ..
``scan_en``, ``test_mode``        none      ..        ..         buf_2         ..
``scan_in``, ``scan_out``         chain's   5.0       ..         buf_2         10
clock ports                       ..        ..        ..         clkbuf_4      ..
================================= ========= ========= ========== ============= =======

In shift mode every data input and output, scan ports included, has
20 ns outside, the AXI ports against ``cfg_clk``, the point ports against
``pt_clk`` and the rest against ``core_clk``. Every input is then driven by
``buf_2`` and every output has 10 fF. The reset ports keep their
functional exceptions. In both modes each scan port counts from its
chain's clock (``pt_clk`` for chain 6, ``core_clk`` for the others). Timed
from ``core_clk`` in shift, the last flop of chain 6 missed hold at
``scan_out[6]`` by 0.054 ns at tt_025C_1v80 (r54), because the ``pt_clk``
tree is shorter than ``core_clk``'s.

The map stream has the tightest budget. Its 7 ns inside cover the output
buffer's registers and the ``map_ready`` logic of evaluate's output
buffer, so ``map_ready`` must reach only a few gates before a register.

Design rules
------------

Every net is held to a transition of 0.5 ns. That is the SRAM view's own
limit on its data and control pins. The same view gives the address and
write-mask pins a limit of 0.04 ns, which no cell of the library meets at the
slow corner and which would stop the repair of the layout. We give those
pins the 0.5 ns of the SDC instead, and sign-off lists them as macro pins
with that reason. The layout flow reads a run-time copy of the SRAM view
without the 0.04 ns limit.

Test mode
---------

In sign-off the functional mode holds ``scan_en`` and ``test_mode`` at 0 and
the shift mode holds both at 1, by case analysis. With ``test_mode`` high the
clock gates are open and the SRAM chip selects are inactive. The layout
flow leaves both inputs free, so both modes' paths are repaired, and the
constraints give them no port delay because they are static in use. Left
with no bound at all, the clock gates' test pins would be unconstrained
endpoints in the flow, so the flow alone bounds both inputs by the shift
budget of 20 ns and leaves out their hold check.

Exceptions
----------

Besides the crossings below, the flow's bound on ``scan_en`` and
``test_mode`` is the only exception, and sign-off never reads it.

Every other exception is a crossing into an asynchronous domain. Each
is a ``set_max_delay -ignore_clock_latency`` with a matching
``set_false_path -hold``, never a false path or a clock group, so that
every crossing keeps a bound on its wire. The bound is one ``core_clk``
period, 12.5 ns, for all of them.

=============================== ====================================== ===========
From or to                      Paths                                  Bound (ns)
=============================== ====================================== ===========
from ``core_rst_n``,            raw reset port to the first flop of    12.5
``cfg_rst_n``, ``pt_rst_n``     its synchronizer
to ``*first_stage*/D``          Gray pointers, open and close toggles  12.5
                                and their answer, FIFO reset
                                handshake
from ``*entry*word*`` to        FIFO words into the read side          12.5
``core_clk``
=============================== ====================================== ===========

Reset ports
  Each reset port feeds only the first flop of its two-flop synchronizer,
  and every register resets synchronously from the synchronizer's output.
  The port is asynchronous to every clock, so a hold check against an
  outside reset has no meaning. The bound keeps the wire from the pin
  short, and the synchronizer gives the reset's release and assertion a
  timed path into the domain.

Synchronizer first stages
  Every signal that crosses between ``pt_clk`` and ``core_clk`` enters the
  first stage of an ``hpm_sync`` or ``hpm_reset_sync`` register. These are
  the FIFO's Gray-coded write and read pointers, the open and close toggles
  from control with the close answer and its idle flag, and the levels of
  the FIFO reset handshake. A pointer changes one bit per write or pop,
  at most once in 12.5 ns. The bound keeps the skew between its bits below
  that, so two changes never arrive out of order and the synchronizer
  reads either the old or the new value. A toggle or handshake level is
  held until the other side has answered, or for at least the 12 cycles
  that control keeps between an open and the close after it. Two of them
  can change in the same edge only at a reset: the core registers its
  answer to the write side's reset request in the edge in which control
  clears the toggles, or later. The bound keeps the two arrivals within one
  ``pt_clk`` cycle of each other, and the write side stays held for two
  ``pt_clk`` cycles after it sees the answer, so the cleared toggles reach
  it while it is held. A core reset leaves the toggles as they are. Hold
  between asynchronous clocks has no meaning.

FIFO words
  The eight 130-bit entries are written on ``pt_clk`` through their clock
  gates and read on ``core_clk`` through a multiplexer under the read
  pointer. An entry is written in the same ``pt_clk`` cycle as the write
  pointer moves, and the read side sees the new pointer only after two
  ``core_clk`` edges. The entry then stays until it is popped. So a word
  has two ``core_clk`` periods from its write to its first use, and the
  bound of one period leaves the rest for the difference between the two
  clock trees. Hold cannot fail, since the entry is never rewritten while it
  is read. Both exceptions end at ``core_clk`` registers. The scan links
  from one word to the next stay inside ``pt_clk`` and keep their ordinary
  setup and hold checks in both modes.

The patterns match every first stage of the synchronizers and the 1,040
word registers, and nothing else. The paths from the read pointer through
the word multiplexer stay ordinary ``core_clk`` paths.

Sign-off also lists these crossings by scheme. The reset ports are a reset
crossing in the functional mode, with a separate entry for shift, where the
tester holds them inactive and the synchronizer flops are part of the scan
chains. The pointers, toggles and handshake levels are synchronizer
crossings, and the FIFO words are qualified by the synchronized write
pointer.
