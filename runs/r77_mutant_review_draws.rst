Review draws of the mutant check (r77)
======================================

The sign-off's mutant check draws 30 mutants over all modules and 20 in
control logic and asks the bench to catch 85% and 70% of them. The default
draw passes on both configurations (30 of 30 and 17 of 20). We ran the check
again with other draws (``signoff run CONFIG --only mutants --seed N``) on
the build of r75 at commit 7e406d8, to see whether that result holds beyond
one draw. It does not.

============================== ===== =============== =============== ========
Configuration                  Seed  All modules     Control         Verdict
============================== ===== =============== =============== ========
release 1.1 (frame tag copy)   ..    30 of 30        17 of 20        pass
release 1.1 (frame tag copy)   2     26 of 30        19 of 20        pass
release 1.1 (frame tag copy)   3     25 of 30        16 of 20        fail
release 1.1 (frame tag copy)   4     23 of 30        18 of 20        fail
release 1.1 (frame tag copy)   5     27 of 30        16 of 20        pass
release 1.0                    ..    30 of 30        17 of 20        pass
release 1.0                    2     26 of 30        19 of 20        pass
release 1.0                    3     25 of 30        16 of 20        fail
============================== ===== =============== =============== ========

The rows without a seed are the default draw of r75 and r76. Over the five draws of release
1.1 the bench catches 131 of 150 mutants over all modules (87%) and 86 of
100 in control (86%). Seeds 2 and 3 of release 1.0 give the same survivors
as on the patched copy, since the draw follows each expression's own text.

The survivors fall into four groups:

- Evaluate's arithmetic: bits of the slope unit's reciprocal (mantissa,
  offset table, correction), square root (pending and remainder words), the
  slope sums (``hv``, ``u_major``, ``same_sign``, the weighted products and
  the variance shift) and the clamp constants of the level compare
  (``margin`` clamp, ``ROOT_LIMIT``). The bench's terrain does not reach the
  values where these bits change a map word.
- Settings and registers: ``copy_now`` for VAR_FLOOR and CELL_SIZE, COMMIT
  stuck for the committed VAR_FLOOR, the write decode of SLOPE_LIMIT, the
  read decode near CONFIG and a second AXI write accepted while the first
  response waits. The bench writes these registers with values or in orders
  that do not show the difference.
- Resets alone: the core reset of ``bin.valid`` and of the footprint walk,
  like survivor 98 of the default draw.
- Others: the point FIFO's hold term, the map buffer's credit bit 4,
  normalize's write address bit 4, the bin divider's step, out-of-grid
  points into bank 1, the frame counter's bit 11 (2,048 frames) and the
  evaluate clock gate's test pin held high.

Each survivor, with its file, line and change, is listed in the check's
``mutants/mutants.csv`` of these runs.

Better tests
------------

The bench then got new checks, written from Silkmoth-HPM interface and the
plan's arithmetic (plan, Verification, V19 to V21). The axi run now offers a
second write while the first response waits on bready low, sweeps the
address and data lines with no valid, reads every address, and runs one
point stream under two sets of settings that differ in every field (AXP and
AXQ) to show that a setting acts only at COMMIT. A new run, terrain, sends
five frames of planes with raised cells whose slope and rock margins sit
near each level boundary over slope limits from 0x02 to 0x1400 and cell
variances from about 1 to 2^19, and flat cells just past the margin clamp.
The bench's RTL runs take 7 to 10 s in all, against 40 s.

=========================== ========== ================ ================
Configuration and seed      Before     After, all       After, control
=========================== ========== ================ ================
release 1.0, default        30, 17     30 of 30         17 of 20
release 1.0, seed 2         26, 19     27 of 30         20 of 20
release 1.0, seed 3         25, 16     25 of 30 (fail)  19 of 20
release 1.0, seed 4         23, 18     23 of 30 (fail)  18 of 20
release 1.0, seed 5         27, 16     29 of 30         17 of 20
release 1.1, seed 2         26, 19     27 of 30         20 of 20
release 1.1, seed 3         25, 16     25 of 30 (fail)  19 of 20
release 1.1, seed 4         23, 18     23 of 30 (fail)  18 of 20
release 1.1, seed 5         27, 16     29 of 30         17 of 20
=========================== ========== ================ ================

"Before" gives all and control caught of 30 and 20. Seed 5's before figure
comes from release 1.1's draw, and seed 4's was run on both with the same
result. The new checks caught eight of the survivors listed above: the
second write (regs line 105), the write decode of SLOPE_LIMIT, COMMIT for
VAR_FLOOR and ``copy_now`` for VAR_FLOOR, the read decode near CONFIG, the
margin clamp bit, and two bits of the slope sums. Seeds 3 and 4 still miss
the 85% bar.

Still surviving, with what we found for each:

- Not seen at the ports with four levels: the ``ROOT_LIMIT`` constant bit
  (511 becomes 383, and the largest level multiple, 15, lies below both),
  bit 4 of the margin clamp constant (the root saturates either way) and bit
  2 of the bin divider's step (four more leading-zero steps give the same
  inverse). These are our reading of the RTL, not a proof.
- Not reached in a short run: bit 11 of the frame counter (2,048 frames) and
  the evaluate clock gate's test pin held high (the gate is only forced open).
- Not reached yet, and needing tests: the slope unit's ``u_major[1]``,
  ``hv[19]``, a bit of the weighted products, the reciprocal's mantissa,
  offset table and correction bits, the square root's remainder and pending
  words, ``copy_now`` for CELL_SIZE (it shows only if a commit lands in the
  divide of about 25 cycles), the point FIFO's hold term, the map buffer's
  credit bit 4, evaluate's start condition, the core resets of
  ``bin.valid`` and of the footprint walk, and out-of-grid points into
  bank 1. A frame with ``Tuu`` much larger than ``Tvv`` and the slope limit
  between them is the next test for ``u_major``.

With the new checks, the sign-off's gate simulation (``--only gatesim``:
every bench run on the synthesized and the final netlist of r75's build)
passed 24 of 24 for release 1.0 and for release 1.1. CI passed at the
bench's commit. r78 then ran release 1.0's ``make signoff`` at commit
7413585 on r75's layout, with the new checks: SIGNOFF PASS with 31 checks
(bench 17 of 17, gate simulation 24 of 24, mutants 30 of 30 and 17 of 20,
record 17 of 17) and all 14 own-check steps passing, in 32 minutes. Not run
with the new checks: the whole sign-off of release 1.1.
