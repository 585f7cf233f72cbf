.. ===========================================================================
.. first_route.rst  Clock tree, routing and GDS of both levels
.. ===========================================================================

==============================
First Route to GDS
==============================

1. Runs
=======

Both levels were taken from placement through the clock tree, global and
detailed routing, antenna check, fill, extraction and GDS. The tile ran at
commit 325a14a and the top at e3f7dc5, the top with the views of the routed
tile. A second top (top-rebuild) was synthesized again at 6cb5d3e, after the
RTL change of c40243a. The figures below are the flow's own timer at each
stage (SS setup, SS hold and FF hold, in ps).

+-----------+------------+------------------------+------------+-------------------------------+
| Level     | Stage      | Setup / hold SS /      | Area (um2) | Overflow, router violations   |
|           |            | hold FF (ps)           |            |                               |
+===========+============+========================+============+===============================+
| rtu_lane  | place      | +79.2 setup            | 1,659      |                               |
+-----------+------------+------------------------+------------+-------------------------------+
| rtu_lane  | cts        | +47.8 / +48.0 / +25.0  | 1,818      |                               |
+-----------+------------+------------------------+------------+-------------------------------+
| rtu_lane  | grt        | +25.3 / +50.6 / +25.0  | 1,819      | none at the end of the run    |
+-----------+------------+------------------------+------------+-------------------------------+
| rtu_lane  | final      | +41.3 / +49.2 / +22.0  | 1,819      | 0 violations after fill       |
+-----------+------------+------------------------+------------+-------------------------------+
| rtu_top   | place      | +80.8 setup            | 56,807     |                               |
+-----------+------------+------------------------+------------+-------------------------------+
| rtu_top   | cts        | +45.5 / +22.5 / +10.0  | 57,211     |                               |
+-----------+------------+------------------------+------------+-------------------------------+
| rtu_top   | grt        | +58.4 / +25.3 / +11.5  | 57,878     | 502 tracks over the reduced   |
|           |            |                        |            | capacity, free tracks on      |
|           |            |                        |            | every edge                    |
+-----------+------------+------------------------+------------+-------------------------------+
| rtu_top   | final      | +48.8 / +27.0 / +0.9   | 57,937     | 0 violations                  |
+-----------+------------+------------------------+------------+-------------------------------+
| rtu_top   | final,     | +28.6 / +31.4 / +10.7  | 57,901     | 2 violations (M1 corner       |
| rebuild   | 6cb5d3e    |                        |            | spacing at (117.16, 23.65)    |
|           |            |                        |            | and (164.36, 33.04) um)       |
+-----------+------------+------------------------+------------+-------------------------------+

2. Causes and fixes on the way
==============================

- The final reports and the tile's views were first written without
  extracted wires, which made clock-to-output 30 to 75 ps early and input
  hold 12 ps short. The views are now written on extracted wires
  (e3f7dc5). The +125.1 ps of setup that commit 325a14a states for the top
  came from that fault and is wrong.
- Slew repair during global routing put 24,000 buffers over the tiles and
  raised the overflow to 5,257 tracks. It was taken out, and the capacity
  reduction on M6 and M7, which reach no cell pin, went from 0.25 to 0.10.
- A tile LEF that closed every layer left 20 shorts at the ring pins on the
  die edge. The abstract now keeps 1.5 um of the tile's edge open.
- The sign-off's port-buffer rule asked for buffers on four tile inputs and
  on the top outputs that a tile pin drove straight (scan_out[0] and
  scan_out[23]).
- The top's clock gates were first shared by all channel nodes. Copying each
  gate once per node took the latest register from 707 to about 515 ps.

3. Clock tree
=============

The tile's tree inserts 114.6 to 151.3 ps (routed, extracted, SS, with the
derates), and sign-off's clocks check gave a mean of 131 ps, 9.9 ps of skew
and 26 ps of clock slew. At the top the trunk and H-tree reach a tile clock
pin in 243.6 ps, and the registers of both levels lie between 291.8 and
492 ps, within the 595 ps limit. The skew across both levels is 180 to
184 ps against 100 ps. The top's gated trees run from 70 to 165 ps, against
about 115 ps on its free trees, and the tree builder's repair did not narrow
them. The fix is to balance the gated branches against the tiles' window,
which needs a rebuild of the top.

4. Sign-off
===========

The tile's whole sign-off on its routed layout passed every check but two:
mutants, because of a pending row that no longer covered a failure (removed
at 795a2c7), and record, which needs a first row in runs/signoff.csv. DRC,
LVS, IR drop (0.16% against 0.5%), power, clocks, slack, coverage and the
gate-level simulations passed.

The top's whole sign-off on the first routed top passed lock, size, design,
structure, equiv, placement, crossings, lvs, grid, bench, macros,
electrical, parasitics, slack (36 of 36 items), corners, coverage, power and
IR, and failed rtl, because that layout was synthesized before commit
c40243a. The run was stopped during drc, so drc, clocks, gatesim, levels and
record were not reached. On top-rebuild, rtl, slack and electrical passed
(``--only``).

5. Not run
==========

The router violations of top-rebuild were not repaired, and top-rebuild was
not given a whole sign-off run.
