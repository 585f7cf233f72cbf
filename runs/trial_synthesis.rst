.. ===========================================================================
.. trial_synthesis.rst  First cell counts and the lane count
.. ===========================================================================

=====================================
Trial Synthesis and the Lane Count
=====================================

1. Run
======

Both levels were synthesized at commit 6f5acdb with ``make synth`` on the SS
libraries of the three flavours, with registers kept by name and polarity
and every flop given a scan twin. The tile was synthesized alone and the top
with the tile as a black box. The counts below come from the synthesis log
of each level.

+----------+--------+-----------+------------------+-----------------------------+
| Level    | Cells  | Registers | Cell area (um2)  | Synthesis timing estimate   |
+==========+========+===========+==================+=============================+
| rtu_lane | 11,466 | 2,068     | 1,462.6          | misses 1066.6 ps by 137 ps  |
+----------+--------+-----------+------------------+-----------------------------+
| rtu_top  | 38,598 | 6,831     | 4,641.8          | meets 1066.6 ps by 1 ps     |
+----------+--------+-----------+------------------+-----------------------------+

The lane count was then judged on flat syntheses of rtu_top with its tiles,
one at each allowed LANES, at commit afbc417 with the synthesis tool's default
effort (a run outside the flow, whose netlists were not used further).

2. Lane count
=============

The flat counts at each allowed lane count are given below. The plan asked
for the count that comes nearest 436,000 cells, after the tile has been made
as small as its function allows.

+-------+---------------------------+-----------+
| LANES | Cells, flat, in all       | Registers |
+=======+===========================+===========+
| 12    | 164,698                   | 31,008    |
+-------+---------------------------+-----------+
| 14    | 189,484                   | 35,372    |
+-------+---------------------------+-----------+
| 16    | 217,217                   | 39,739    |
+-------+---------------------------+-----------+

LANES stays 16. It is the count nearest 436,000 cells, and it is the only
count at which a 32-thread wave takes two passes, so the throughput goals
hold for full waves as well as for lane-filling ones.

3. Size against the plan
========================

The tile has 44% of the planned 26,000 cells. It holds one dot-product unit,
one adder-comparator, a plain comparator for the four hit tests, the
sorting network and eight staging words that a box and a triangle share
(with a copy of the triangle's t limit), which is what the static schedules
need and no more. Nothing was added to bring the count up to the estimate,
so the block is about half the planned size. The top has 38,598 cells
against the planned 20,000, mostly the two 32-way AND-OR networks of
compaction (about 17,400 cells) and expansion (about 16,000 cells). Both
levels lie under the locked ceilings of 52,000 and 40,000 cells.

Placement then adds buffers. At placed-main (commit afbc417) the tile holds
11,533 placed cells and the top 66,715 of its own, so the block holds about
251,000 placed cells with its sixteen tiles (taps excluded).

4. Not run
==========

The 12- and 14-lane counts come from synthesis alone. Neither count was
placed, and the flat counts were not carried into the flow, which hardens the
tile and synthesizes the top with the tile as a black box.
