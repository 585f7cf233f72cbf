.. ===========================================================================
.. signoff_rtu_lane.rst  Whole sign-off run of the lane tile
.. ===========================================================================

=============================
Sign-off of rtu_lane
=============================

1. Run
======

The whole sign-off of rtu_lane ran on the routed tile of first-route
(layout from commit 325a14a, RTL unchanged since c0d30a8) with the
configuration of commit 6cb5d3e and ``--record``, which wrote the tile's
rows of runs/signoff.csv. It took about 18 minutes on four cores. Its last
line was::

   SIGNOFF PASS rtu_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

2. Checks
=========

Every check that applies passed. The lines of the report, with their times
left out, are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        11 of 11 items passed
   PASS  crossings    5 of 5 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared

The figures of the run were a setup slack of +52.7 ps and a hold slack of
+21.3 ps over both modes and corners, 2.79 mW on the workload, 50,313 um of
signal wire, a die of 3,025 um2 and 11,028 synthesized cells.

3. Earlier run
==============

The first whole run on the same layout failed only mutants, because a
pending row still covered the mutant bar after the better tests had
cleared it, and record, because runs/signoff.csv had no row for the tile.
The row was removed at 795a2c7 and this run wrote the record.
