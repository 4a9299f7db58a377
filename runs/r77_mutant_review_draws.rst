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
``mutants/mutants.csv`` of these runs. The review draws were not run on
coverage, gates or any other check. Not done in r77: a better test for each
survivor.
