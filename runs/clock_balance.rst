.. ===========================================================================
.. clock_balance.rst  Top clock branches balanced against the tiles
.. ===========================================================================

=========================
Clock Balance of the Top
=========================

1. Cause
========

The first routed top (run first-route, e3f7dc5) missed the skew limit with
169.0 ps across both levels, and flat setup on the placed design was
−79.3 ps from the top's reset pipeline into a tile. A placed trial on the
database of top-rebuild showed two causes, in the flow's timer at SS with
the derates:

- The tile pins of the four channels arrived 339, 352, 377 and 340 ps late.
  Every clock gate of the top hung on its channel node's output, so the
  nodes carried unequal loads, and the two central channels, with most of
  the gates, were 38 ps late.
- The tree builder built each gated net and each free leaf alone, so the
  top's branches ranged from 400 to 517 ps, against about 475 to 530 ps at
  the tiles' registers.

2. Fix
======

Each channel node now drives six buffers of equal load, the clock gates
hanging on a buffer of their own, and a balancing step after the tree
(``flow/clock_balance.tcl``) pads every branch at its root with BUFx2 stages
until the mean late arrival of its registers meets the latest branch. A tile
counts 158 ps behind its pin, the mean late arrival of its registers in a
flat run of both levels at SS. The step works in up to six rounds, measures
what a stage added to each branch, and takes a pad back from a branch that
went past its target. The route stage now also calls the router's own
mending after the repair's reroutes, which had left two M1 markers at
top-rebuild.

3. Runs
=======

Both runs below are routed to GDS with the flow of commit 8ee189b and the
tile of the same RTL. balance-r1 ran on the RTL of 4d59704 and balance-r2 on
that of a60c00b. Slacks are the flow's own at the final stage, and skew,
insertion and flat timing come from the project's scripts on the extracted
SPEF of both levels.

+----------------------------+-----------------+-------------+-------------+
| Figure                     | first-route     | balance-r1  | balance-r2  |
+============================+=================+=============+=============+
| Tile pins, spread          | 38 ps (placed)  | 1 ps        | under 2 ps  |
+----------------------------+-----------------+-------------+-------------+
| Pad buffers                | none            | 144         | 233         |
+----------------------------+-----------------+-------------+-------------+
| Clock skew, flat (100 ps)  | 169.0 ps        | 84.9 ps     | 79.8 ps     |
+----------------------------+-----------------+-------------+-------------+
| Insertion, flat (595 ps)   | 510.1 ps        | 470.3 ps    | 495.0 ps    |
+----------------------------+-----------------+-------------+-------------+
| Flat setup, func, SS       | −79.3 ps        | +5.0 ps     | +40.3 ps    |
|                            | (placed)        |             |             |
+----------------------------+-----------------+-------------+-------------+
| Flat hold, func, FF        | not run         | +13.3 ps    | +8.4 ps     |
+----------------------------+-----------------+-------------+-------------+
| Flow setup, SS             | +48.8 ps        | +1.2 ps     | +55.6 ps    |
+----------------------------+-----------------+-------------+-------------+
| Flow hold, FF              | +0.9 ps         | +13.3 ps    | +9.7 ps     |
+----------------------------+-----------------+-------------+-------------+
| Router violations          | 0               | 0           | 0           |
+----------------------------+-----------------+-------------+-------------+

The scripts' last lines at balance-r2 read::

    skew          79.8   compaction.g_lane[3].word[14]$_DFF_P_/CLK against expansion.captured[406]$_DFF_P_/CLK, 18.7 ps credited below clock_trunk_3/Y
    clock tree: PASS, 40147 flops, 0 misses
    func   SS     flat         40.3          0.0       26.7          0.0
    flat timing: PASS, 0 misses

The worst path of balance-r1 was an operand input (opd_data[761]) whose
capture register's clock came 49 ps before the mean arrival that the input
budget counts from. At balance-r2 the worst path runs inside the expansion
network (55.6 ps) and the worst operand input has 59.9 ps. The
branches still end 22 ps apart after balancing, because padding one gate
changes the load, and so the delay, of the gates beside it on the same net.
The detailed route of balance-r2 first left three M5 markers at
(171.41, 34.74) um, beside the tiles' south-edge pins, which the repair's
reroute and the mending cleared.

4. Not run
==========

No whole sign-off run was made on these two layouts. The whole runs of both
levels from a clean checkout are recorded in ``signoff_main.rst``.
