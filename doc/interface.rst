Silkmoth-HPM interface
======================

This page specifies everything that can be seen at the ports of
``silkmoth_hpm``: the ports, the three streams, the registers, the resets and
the outcome wherever two requests meet on one register or resource. The
arithmetic behind the map words is in :doc:`plan`.

Ports
-----

================== ===== ======== =========== ==========================================
Port               Dir   Width    Clock       Description
================== ===== ======== =========== ==========================================
``core_clk``       in    1                    datapath clock, 80 MHz
``core_rst_n``     in    1        async       core reset, active low
``cfg_clk``        in    1                    register clock, ``core_clk`` / 2
``cfg_rst_n``      in    1        async       register reset, active low
``pt_clk``         in    1                    point stream clock, 50 MHz
``pt_rst_n``       in    1        async       point path reset, active low
``pt_valid``       in    1        pt_clk      point valid
``pt_ready``       out   1        pt_clk      point accepted when both are high
``pt_data``        in    128      pt_clk      point word
``pt_first``       in    1        pt_clk      first point of a frame
``pt_last``        in    1        pt_clk      last point of a frame
``map_valid``      out   1        core_clk    map word valid
``map_ready``      in    1        core_clk    map word taken when both are high
``map_data``       out   32       core_clk    map word
``map_last``       out   1        core_clk    last map word of a frame
``axi_awvalid``    in    1        cfg_clk     AXI4-Lite write address channel
``axi_awready``    out   1        cfg_clk
``axi_awaddr``     in    8        cfg_clk
``axi_wvalid``     in    1        cfg_clk     write data channel
``axi_wready``     out   1        cfg_clk
``axi_wdata``      in    32       cfg_clk
``axi_wstrb``      in    4        cfg_clk
``axi_bvalid``     out   1        cfg_clk     write response channel
``axi_bready``     in    1        cfg_clk
``axi_bresp``      out   2        cfg_clk
``axi_arvalid``    in    1        cfg_clk     read address channel
``axi_arready``    out   1        cfg_clk
``axi_araddr``     in    8        cfg_clk
``axi_rvalid``     out   1        cfg_clk     read data channel
``axi_rready``     in    1        cfg_clk
``axi_rdata``      out   32       cfg_clk
``axi_rresp``      out   2        cfg_clk
``scan_en``        in    1                    scan shift enable
``test_mode``      in    1                    test mode: clock gates open, SRAMs idle
``scan_in``        in    8                    scan chain inputs
``scan_out``       out   8                    scan chain outputs (0 until stitched)
================== ===== ======== =========== ==========================================

In functional use ``scan_en`` and ``test_mode`` are held low.

Point stream
------------

The point stream follows the usual valid/ready rules: a point is transferred
in a ``pt_clk`` cycle in which ``pt_valid`` and ``pt_ready`` are both high.
``pt_valid`` may not fall, and ``pt_data``, ``pt_first`` and ``pt_last`` may
not change, while a point waits. ``pt_ready`` may fall without a transfer.

================ ========== ======== =========================================
Field            Bits       Format   Meaning
================ ========== ======== =========================================
x                [15:0]     s16      map-frame x, 1/256 m
y                [31:16]    s16      map-frame y, 1/256 m
z                [47:32]    s16      map-frame z (up), 1/256 m
range            [63:48]    u16      range, 1/64 m
v                [79:64]    s16      vertical line-of-sight component, Q1.15
range variance   [103:80]   u24      2^-24 m2
pointing var.    [127:104]  u24      2^-42 rad2
================ ========== ======== =========================================

``pt_ready`` is high only while the write side of the point FIFO is open and
the FIFO has room. It is low from reset until the grid has been cleared (the
edge from which it is low after ``core_rst_n`` is given in Resets), and from
each accepted ``pt_last`` until the grid has been evaluated and cleared
again. Once open, the block accepts a point in every ``pt_clk`` cycle until
the frame's ``pt_last``. Points before a ``pt_first`` are accepted and
dropped. A ``pt_first`` inside a frame is accepted and abandons the frame
(see :doc:`plan`, Frame sequence), and the points after it are dropped until
the next ``pt_first`` once the grid has been cleared.

Map stream
----------

A map word is transferred in a ``core_clk`` cycle in which ``map_valid`` and
``map_ready`` are both high. Once ``map_valid`` is high, it stays high and
``map_data`` and ``map_last`` hold until the word is taken, through every
reset but ``core_rst_n``. With ``map_ready`` held high, one word leaves in
every cycle of the evaluate phase.

================ ========== ==================================================
Field            Bits       Meaning
================ ========== ==================================================
px               [5:0]      footprint x index, 0 to 60
py               [12:8]     footprint y index, 0 to 28
rock level       [19:16]    0 to PROB_LEVELS - 1
slope level      [23:20]    0 to PROB_LEVELS - 1
no-data          [24]       a cell of the footprint is empty or flagged
safe             [25]       both levels are 0 and no-data is 0 (release 1.3)
frame tag        [31:28]    ``FRAME_COUNT[3:0]`` while the map is sent
                            (release 1.1)
================ ========== ==================================================

All other bits are 0. A frame gives exactly 1,769 words in the serpentine
order of :doc:`plan`, and the last one, at (60, 28), has ``map_last`` high.

The frame tag is the number of maps completed since the last ``core_rst_n``,
modulo 16, so the first map after a core reset carries 0. ``FRAME_COUNT``
steps only after the last word of a map has been taken, so every word of one
map carries the same tag, and a word that waits on ``map_ready`` keeps it. An
abandoned frame sends no map and leaves the tag as it was. For example, the
17th map after a core reset carries 0 again. Release 1.0 has 0 in bits
[31:28]. The tag is the only change of release 1.1: no port, register,
clock or reset length changes.

The safe bit lets the landing-site selector pick candidate footprints
without decoding the levels. It is 1 exactly when the rock level and the
slope level are both 0 and every cell of the footprint has data. A
footprint with no data carries the top level (``PROB_LEVELS - 1``) in both
fields, so its safe bit is always 0. The bit is loaded with the rest of the
word, so a word that waits on ``map_ready`` keeps it. For example, with the
frame tag 5, the footprint (12, 3) with both levels 0 gives
``0x5200_030C``, and the same footprint with a slope level of 1 gives
``0x5010_030C``. Releases 1.0 to 1.2 have 0 in bit 25. The safe bit is the
only change of release 1.3: no port, register, clock, budget or reset length
changes.

AXI4-Lite
---------

The register file is an AXI4-Lite slave on ``cfg_clk`` with 8-bit byte
addresses and 32-bit data, without ``prot`` signals. It takes one write and
one read at a time. ``axi_awready`` and ``axi_wready`` rise together in the
cycle after both ``axi_awvalid`` and ``axi_wvalid`` are high and no write
response waits, the write takes effect in that cycle, and ``axi_bvalid``
follows one cycle later and holds until ``axi_bready``. A read is accepted
(``axi_arready`` high for one cycle) in the cycle after ``axi_arvalid`` is
high and no read response waits, and ``axi_rvalid`` follows one cycle later
and holds until ``axi_rready``. Byte strobes apply to every writable register.
Addresses that are not in the map, or not word aligned, give ``SLVERR``
(``2'b10``) and change nothing; all others give ``OKAY``. Reads of write-only
or reserved bits return 0.

Registers
~~~~~~~~~

======= ================= ====== =========== ================================================
Offset  Name              Access Reset       Description
======= ================= ====== =========== ================================================
0x00    CTRL              rw     0x0         [0] ENABLE; [1] COMMIT, write 1 to commit the
                                             settings, reads 0
0x04    STATUS            ro/w1c 0x0         [2:0] PHASE (0 idle, 1 clear, 2 accumulate,
                                             3 drain, 4 normalize, 5 evaluate);
                                             [8] ABORTED, sticky, write 1 to clear;
                                             [9] COMMIT_PENDING
0x08    ORIGIN_X          rw     0x0         [15:0] s16, 1/256 m
0x0C    ORIGIN_Y          rw     0x0         [15:0] s16, 1/256 m
0x10    CELL_SIZE         rw     0x80        [15:0] u16, 1/256 m; values below 16 act as 16
0x14    REF_Z             rw     0x0         [15:0] s16, 1/256 m
0x18    VAR_FLOOR         rw     0x68E       [23:0] u24, 2^-24 m2
0x1C    WEIGHT_SHIFT      rw     0xA         [4:0]
0x20    ROCK_HEIGHT       rw     0x4D        [15:0] u16, 1/256 m
0x24    SLOPE_LIMIT       rw     0x17        [15:0] u16, 1/256 m per cell
0x28    FRAME_COUNT       ro     0x0         [15:0] maps completed, wraps
0x2C    DROP_COUNT        ro     0x0         [15:0] points outside the grid in the last
                                             accumulated frame, saturates. An abandoned
                                             frame leaves it as it was
0x30    ABORT_COUNT       ro     0x0         [15:0] frames abandoned, wraps
0x34    CONFIG            ro     ..          [4:0] PROB_LEVELS
======= ================= ====== =========== ================================================

The settings registers (0x08 to 0x24) are the values that the next commit
takes. The committed set starts at the same reset values, so a block that is
only enabled runs with them. ``STATUS.PHASE``, the counters and ``ABORTED``
come from the core and are at most three ``cfg_clk`` cycles old.
``COMMIT_PENDING`` is high from a commit until the control unit has copied the
committed set into the shadow registers.

Requests that meet
~~~~~~~~~~~~~~~~~~

============================================== ==================================================
Case                                           Outcome
============================================== ==================================================
read and write of one register in one cycle    the read returns the value before the write
write of a setting while a frame runs          no effect on the frame; taken by the next commit
commit while a frame runs                      applies at the next clear
commit during a clear                          the coming frame runs on it
commit while waiting, before any ``pt_first``  the write side closes, the settings are copied
                                               again and the write side reopens
commit while waiting, near a ``pt_first``      a ``pt_first`` accepted up to 14 ``core_clk``
                                               cycles and then 4 ``pt_clk`` cycles after the
                                               commit takes effect may still start the frame
                                               on the old settings, and the commit then
                                               applies to the next one. A later ``pt_first``
                                               runs on the commit
two commits before a clear                     the second one's values are used
ENABLE cleared while a frame runs              the frame finishes; the block then goes idle
ENABLE cleared while waiting for a frame       the write side closes and the block goes idle
w1c of ABORTED in the cycle an abort sets it   ABORTED stays set
two points on one cell in consecutive cycles   both are added, in order
============================================== ==================================================

The control unit sends a commit's close to the write side at the second
``core_clk`` edge after the cycle in which the commit takes effect, or at the
13th edge after it opened the write side if that is later, so 14 cycles is
the longest. The write side takes the close by the fourth ``pt_clk`` edge
after that, and a ``pt_first`` accepted up to that edge starts the frame.

Resets
~~~~~~

================ ================================================================
Reset port       Effect
================ ================================================================
``core_rst_n``   ``map_valid`` falls within 3 ``core_clk`` cycles of the port
                 falling and ``map_last`` within 4. ``pt_ready`` is low from the
                 third ``pt_clk`` edge after the third ``core_clk`` edge after
                 the port falls until the grid has been cleared. Before that it
                 may still be high, or be raised by an open already under way,
                 and points taken then are lost with the reset, as is the frame
                 that they start. The counters restart at 0, and the settings
                 and ``STATUS.ABORTED`` are not touched.
``pt_rst_n``     ``pt_ready`` falls within 3 ``pt_clk`` cycles and stays low
                 until the grid has been cleared. A frame whose ``pt_last`` had
                 not reached the control unit is abandoned, and otherwise its
                 map is completed. The map is always completed when the port
                 falls 21 ``core_clk`` cycles or more after ``pt_last`` is
                 accepted. While no frame has begun, the block counts nothing
                 and sets no ``ABORTED``. If the reset reaches the control unit
                 while the write side is open or being closed, the grid is
                 cleared again before ``pt_ready`` rises. If the write side is
                 closed then (during or just after a clear, or between a
                 commit's close and the reopen), no point has reached the grid
                 since the last clear, and ``pt_ready`` rises once the reset and
                 any clear under way have ended.
``cfg_rst_n``    ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``
                 and ``axi_rvalid`` are low within 3 ``cfg_clk`` cycles, and the
                 registers return to their reset values, but ``STATUS.PHASE``
                 and the counters keep showing the core's values. The core keeps
                 running on its shadow settings and stops after the frame in
                 progress, since ENABLE is now clear.
================ ================================================================

Each reset must be held low for at least 4 cycles of its own clock. A
transfer may be offered in the first cycle after the synchronized reset ends.

Test mode
---------

``test_mode`` is for scan test, and may rise at any time. With ``scan_en``
high as well the scan chains shift (:doc:`plan`, Clocks and modes). With
``test_mode`` high, whatever ``scan_en``:

================== ==========================================================
Part               In test mode
================== ==========================================================
gated clocks       every clock gate is open, whatever its enable: each gated
                   clock runs with its source clock (``core_clk`` or
                   ``pt_clk``) from the first rising edge after a low phase of
                   that clock with ``test_mode`` high
SRAMs              neither port of any of the eight macros is selected
                   (``csb0`` and ``csb1`` high at every clock edge from the
                   rise of ``test_mode``), so no word is read or written
functional ports   not specified: ``pt_ready``, the map stream, the AXI4-Lite
                   responses, the registers and the counters may take any
                   value, and a frame in progress is lost
leaving test mode  the state is not specified until all three resets have
                   acted, each held for at least its minimum length; the
                   block then works as after power-up
================== ==========================================================
