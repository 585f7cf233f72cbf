.. ===========================================================================
.. placed_closure.rst  Placed timing closure of both levels
.. ===========================================================================

==========================
Placed Timing Closure
==========================

1. Summary
==========

The target of this step was a placed WNS within 5% of the period (−53 ps or
better) at both levels, at SS with scan flops, clock gates, 5% derates and
32 ps of setup uncertainty, with the box latency still within 19 cycles.
Both levels now meet the period at placement with no failing endpoint.

+----------+---------------------------------+---------------------------------+
| Level    | closure-r0, 6f5acdb             | placed-main, afbc417            |
+==========+=================================+=================================+
| rtu_lane | −67.63 ps, TNS −1,628.82 ps,    | +79.19 ps, TNS 0, 11,028 cells, |
|          | 107 failing, 11,466 cells       | 1,659 um2 placed                |
+----------+---------------------------------+---------------------------------+
| rtu_top  | −251.98 ps, TNS −12,600.39 ps,  | +33.47 ps, TNS 0, 38,548 cells, |
|          | 190 failing, 38,598 cells       | 56,909 um2 placed               |
+----------+---------------------------------+---------------------------------+

The baseline closure-r0 was placed again at 6f5acdb because the top RTL had
changed since the first placement (commit 750edfa).

2. Causes and fixes
===================

Four changes closed the gap, each run from placement on:

1. closure-r1 (90bd442). The placement stage repaired slew, capacitance and
   fanout but never setup. A timing repair after the timing-driven
   placement, keeping 20 ps in hand for the clock tree and routing, took the
   tile to +60.39 ps and the top to −23.11 ps.
2. closure-r2 (5b342f1). At the top the pass queue head fed the thread-index
   decode and then the 16-way AND-OR of the expansion network. The queue now
   registers the decoded route bits of the selected entry, with no added
   cycle (422 more registers). The top reached −6.06 ps.
3. closure-r3 (467d5dc). Synthesis at high effort took the tile's estimate
   from −137 ps to within 3 ps of the clock with 363 fewer cells, and the
   placed top to +91.64 ps. Two other settings made the tile's estimate
   worse and were dropped: barring the xp33 and xp25 cells (−574 ps, since
   several complex gates exist only in those sizes) and leaving out the
   rewrites that keep the equivalence proof short (−240 ps).
4. closure-r4 (c0d30a8). Stage 3 of the dot product still built its sum and
   differences as a carry chain. One Kogge-Stone network now gives the sum
   and both differences. The tile went from +68.45 to +79.19 ps with 75
   fewer cells, and the threshold swaps in the repair fell from 1,067 to
   603.

The box latency stayed at 17 cycles (workload run of the top testbench).

3. What the repair does
=======================

The repair's work per run is given below, as cells resized and, of those,
threshold-voltage swaps.

+------------+---------------+------------------+
| Run        | Cells resized | Threshold swaps  |
+============+===============+==================+
| r1, tile   | 4,981         | 3,638            |
+------------+---------------+------------------+
| r3, tile   | 1,585         | 1,067            |
+------------+---------------+------------------+
| r4, tile   | 837           | 603              |
+------------+---------------+------------------+
| r1, top    | 48,037        | 11,534           |
+------------+---------------+------------------+
| r2, top    | 20,132        | 3,157            |
+------------+---------------+------------------+
| r3, top    | 42,493        | 8,378            |
+------------+---------------+------------------+
| main, top  | 40,083        | 8,035            |
+------------+---------------+------------------+

Before its repair the tile placed at +33.73 ps (r3) and +58.59 ps (r4). The
top still misses by about 190 to 210 ps before repair, in the compaction
network (map registers, select decode, 32-way AND-OR and the wire to the
tiles), which the repair closes by sizing. Its worst path after repair runs
from pass_queue.read_at to head_route at +33.5 ps and is mostly wire.

4. Checks
=========

The arithmetic unit test (600,000 dot products), the lane and top unit
tests, every run of both sign-off testbenches and the tile's equivalence
proof on the placed netlist passed after the last change. The floorplan
check and the early sign-off passed at both levels.

5. Not run
==========

Hold, the clock tree, routing and the top's equivalence proof were not run
in this step. The top's slack moved between builds (+91.6 ps at r3, +33.5 ps
at placed-main with the smaller tile view), so it has about 30 ps of margin
to carry into the clock tree.
