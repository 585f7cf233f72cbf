.. ===========================================================================
.. signoff_main.rst  Whole sign-off of both levels from a clean checkout
.. ===========================================================================

===========================
Sign-off of Both Levels
===========================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
ab61516 with four threads. It built both levels from their RTL to GDS,
wrote the tile's views one corner a session, ran the whole sign-off of
rtu_lane and then of rtu_top, each with ``--record``, and then the project's
own checks on the final views and SPEF of both levels. The layouts are those
of run balance-r2, which the same flow built from the same RTL with the same
stage figures. The first pass of the build ran at commit 038ed08, whose
RTL, constraints and flow are those of ab61516. The later commits changed the
top's testbench, the documents and the pending list, so make rebuilt
nothing and ran the sign-off steps again.

The whole run took 2 h 4 min: 907 s for the tile, 6,599 s for the top,
whose drc and mutant checks took most of it, and 156 s for the own checks.
The top's run ended in SIGNOFF FAIL, with routing and drc failed and every
other check passed. Both misses stand in ``signoff/pending``.

2. Tile
=======

The tile's run ended in SIGNOFF PASS in 907 s. Its lines, with the times
left out, are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        5 of 5 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          5 of 5 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rtu_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup slack is +51.6 ps and hold slack +22.6 ps. The static drop is
0.194% on VDD and 0.159% on VSS against 0.5%.

3. Top
======

The top's lines, with the times left out, are given below. ``levels``
passed on the tile's report of the same run.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   FAIL  routing      4 of 6 items passed
           fail rules/Lef58EolKeepOut/M4: 198 ... _07253_ and inst:g_lane[8].tile at 42.036 153.312 um ...
           fail rules/Lef58EolKeepOut/M5: 62 ... _07533_ and inst:g_lane[0].tile at 32.544 121.734 um ...
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 381 of 'Max. vertical width of M6 : 640nm' at (98.64, 46.20) in rtu_top ...
           fail rule/V6.S.1-2-3: 40978 of 'Min. spacing between V6 : 45nm' at (98.64, 46.40) in rtu_top ...
           note: the deck ran on 173 of the die's 861 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL rtu_top (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +77.0 ps (inside the expansion network) and hold slack
+9.4 ps. The static drop is 0.497% on VDD and 0.552% on VSS against 1.5%,
with the tiles' power taken from their Liberty. Power on the workload run at
TT is 58.17 mW. Coverage is 100% of lines and 99.7% of branches, and the
goals of 2 cycles per box node, 1.25 per triangle and 17 cycles of box
latency are met. The run wrote the top's rows of ``runs/signoff.csv``.

4. Misses
=========

Both misses come from the layout and not from the design.

- routing: every marker lies where a top wire ends on a tile pin. The
  tile's abstract, written with 1.5 um of detailed edge, lists a copy of
  the pin's own metal as an obstruction, so the check sees the top wire end
  beside another net. In the merged GDS both are one net. From commit
  12c1141 a step after the abstract gives those shapes back to their pins.
  The top rebuilt with it (run abstract-r3) showed none of the 260 markers
  in ``--only routing``, but its router left three markers of its own, so
  that layout was given no whole run.
- drc: the top's grid joins the M5 straps to the M8 mesh by via stacks, and
  pdngen makes each M6 pad as tall as the 1.6 um M8 strap and places the V6
  cuts of the array 34 nm apart. The deck's drc had not been reached in any
  earlier whole run of the top. The fix, M6 and M7 straps under the mesh and
  a wider cut pitch, needs a new top grid and has not been built.

5. Own checks
=============

``make checks-final`` ran on the final views and SPEF of both levels and
passed every check, in 156 s. Its summary lines were:

.. code-block:: text

   SCAN PASS 3 chains, 1157 steps                      (rtu_lane)
   SCAN PASS 30 chains, 2186 steps                     (rtu_top, through both tiles of each column)
   reset: PASS rtu_lane: core, ring
   reset: PASS rtu_top: core, ring
   layout figures: PASS, 0 misses                      (utilization 59.6%, channels 9.72 and 9.972 um,
                                                        SLVT 9.3% and 3.3%, RVT 73.9% and 87.3%)
   skew          79.8   ... 18.7 ps credited below clock_trunk_3/Y
   clock tree: PASS, 40147 flops, 0 misses             (insertion 495.0 ps)
   func   SS     flat         40.3          0.0       26.7          0.0
   func   FF     flat        275.2          0.0        8.4          0.0
   flat timing: PASS, 0 misses

The longest chain holds 2,058 flops (1,029 in each tile of its column) and
the top's own core chains 1,447 each, against 2,500 a chain.
