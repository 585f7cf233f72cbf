.. ===========================================================================
.. signoff_closure.rst  Whole sign-off of both levels, closure runs
.. ===========================================================================

================================
Sign-off of Both Levels, Closure
================================

1. Runs
=======

Both runs below were made with ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` in one clone of the repository, with its build
folder empty at the clone's first commit (8e14409). The clone took each later
commit with ``git pull``, which touches only the files that a commit changes,
so make rebuilt exactly the stages whose inputs changed. The whole run of
each level, the tile first, was followed by the project's own checks on the
final views and SPEF (``make checks-final``).

==================  ========  ===========  =================================
Run                 Commit    Built at     Verdict
==================  ========  ===========  =================================
closure-r1          84411bd   0dc2812      rtu_lane SIGNOFF PASS, rtu_top
                                           SIGNOFF FAIL (drc), own checks
                                           pass
signoff-closure     86bf2c2   86bf2c2      rtu_lane SIGNOFF PASS, rtu_top
                                           SIGNOFF FAIL (routing), flat
                                           timing misses
==================  ========  ===========  =================================

2. closure-r1
=============

The tile passed in 570 s, with setup +21.0 ps and hold +22.6 ps. The top ran
3,857 s and passed 28 checks, with setup +17.3 ps, hold +11.6 ps, IR drop
0.853% against 1.5%, routing with no marker and the goals met. Its one miss
was drc:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3808 s
           fail rule/V4.S.1-2-3: 4 of 'Min. spacing between V4 : 33nm' at (155.56, 85.93) in rtu_top,
                (249.44, 85.93) in rtu_top, (145.76, 85.93) in rtu_top and 1 more; stock blocks have none
           note: the deck ran on 173 of the die's 861 windows; --seed draws others
           note: 111498 markers lie in 16 rules that stock blocks break too, and are not judged

The grid's rules of signoff-main, M6.W.2 and V6.S.1-2-3, no longer appear.
The four V4 markers stand at the clock pins of the tiles in columns 2 to 5,
at the tiles' mid-height (y = 85.93 um) on the sides that face the clock
channels. The tile's clock pin is an M4 shape 84 nm long on its edge, and the
tile's own clock wire left it through a V4 cut inside the pin
(x = 42.048 to 42.072 um in the tile). The abstract carries no cut layers, so
the top's router placed its own V4 on the same pin, 0 to 24 nm from the
tile's.

The own checks on the same layouts passed: scan shift of all 3 and 30
chains, four-state reset of both domains alone at both levels, utilization
59.6%, channels 9.72 and 9.972 um, clock insertion 527.1 ps and skew 80.1 ps
(104.0 ps without the common-path credit of 19.2 ps below the trunk), and
flat timing +8.0 ps setup at SS and +11.6 ps hold at FF.

3. Attempts on the V4 Markers
=============================

Three fixes were built, each on the top alone, since the tile's layout was
left as it was in the first two.

- abstract-r4 (640fac9): the abstract closed V4 over every M4 pin shape of
  the tile, so that the top would reach the pins on M4. The router left 121
  cut shorts, at the west pins of columns 0 and 7 (on the die's edge, where
  a pin can only be reached from above) and at most east pins, where it
  reported the pins hemmed in and still dropped a V4.
- abstract-r5 (4032f0d): V4 closed over the east pins only. The router left
  45 cut shorts at those pins, reaching only three of them on M4. Both
  commits were reverted.
- signoff-closure (86bf2c2): the tile keeps its own V4 cuts 0.2 um clear of
  every M4 pin (a cut obstruction in its floorplan), so it leaves each pin on
  M4, and the abstract closes V4 over the part of a pin's own wire that lies
  more than 0.25 um inside the edge. The top's cut on a pin then stands at
  least 68 nm from the tile's. The tile's clock now leaves its pin on M4 and
  rises by V4 1.2 um inside. Its timing, cells and Vt mix came out as
  before. The top routed every tile pin, and the router left three corner
  spacing markers on M1 in the strip, at cell pins of nets net19399,
  net20245 and net27992 (x = 113.4, 170.5 and 182.2 um), away from any tile.

A scripted reroute of those three nets (their wires destroyed, incremental
global route, detailed route) was tried on a copy of the routed top at
six threads, which had the same three markers. It left the three nets open
and two new corner spacing markers on M3 and M4, so it was not added to the
flow.

4. signoff-closure
==================

The run took 1 h 28 min: 665 s for the tile and 4,484 s for the top, each
with its rebuild from the stage that the commit changed, and 113 s for the
own checks. The tile ended in SIGNOFF PASS with 27 checks passed,
setup +21.0 ps, hold +22.6 ps, IR drop 0.194% and 2.83 mW on the workload at
TT. The top's lines, with the times left out, are given below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    8 of 8 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   FAIL  routing      4 of 5 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rtu_top (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

The failed routing item reads:

.. code-block:: text

   fail rules/Corner_Spacing/M1: 3 in .../signoff/rtu_top/routing/violations.txt: net19399 at 113.391 33.377 um,
        net20245 at 170.523 31.422 um, net27992 at 182.186 25.277 um

Setup slack is +3.3 ps and hold slack +10.6 ps, timed with the tiles'
Liberty views. The static drop is 0.853% against 1.5%, with the tiles' power
from their Liberty. Power on the workload run at TT is 57.60 mW, of which
0.020 mW is leakage of the top's own cells. drc found no marker beyond the
rules that stock blocks break, on 173 of the die's 861 windows, and counted
113,231 markers in those rules. The goals of 2 cycles per box node, 1.25 per
triangle, 17 cycles of box latency and the die area are met.

The own checks on the final views and SPEF gave the lines below. Flat timing
failed in ``func`` at SS, on the top's ``res_data`` outputs, whose expansion
registers drive their pins through eight buffers (584 ps). The top alone by
the same script and the tile's views read −24.0 ps, where the sign-off's
slack check read +3.3 ps on the same layout. Both misses stand in
``signoff/pending``.

.. code-block:: text

   SCAN PASS 3 chains, 1157 steps                      (rtu_lane)
   SCAN PASS 30 chains, 2186 steps                     (rtu_top)
   reset: PASS rtu_lane: core, ring
   reset: PASS rtu_top: core, ring
   layout figures: PASS, 0 misses                      (utilization 59.6%, channels 9.72 and 9.972 um,
                                                        SLVT 5.0% and 0.4%, RVT 89.5% and 96.9%)
   skew          89.4   ... 18.9 ps credited below clock_trunk_3/Y
   clock tree: PASS, 40147 flops, 0 misses             (insertion 501.2 ps)
   func   SS     flat        -22.7        -54.5       27.9          0.0
   func   SS     views       -24.0        -59.4       27.9          0.0
   func   FF     flat        269.3          0.0        5.1          0.0
   MISS flat_timing: setup func SS -22.7 ps (TNS -54.5 ps), -24.0 ps by the tile's views
   flat timing: FAIL, 1 misses

5. drc on More Windows
======================

drc ran again on the same GDS with ``--seed 2`` and ``--seed 3``, each with
its own ``--out``. The windows of each draw are listed in
``runs/drc_windows.txt`` (written by ``scripts/drc_windows.py``). The three
draws covered 275 of the die's 861 windows: 173 in the whole run, 65 more in
the second draw and 37 more in the third. Both new draws failed:

.. code-block:: text

   seed 2: fail rule/V0.M1.AUX.3: 1 at (77.52, 16.88) in rtu_top; stock blocks have none
           fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (213.71, 203.46) in rtu_top
   seed 3: fail rule/V0.M1.AUX.3: 1 at (77.52, 16.88) in rtu_top
           fail rule/V4.S.1-2-3: 1 at (372.44, 203.51) in rtu_top

The V0 marker lies at a cell pin in the strip. The two V4 markers lie at the
north edge of the north-row tiles, where the tiles' scan pins stand on M5,
so the cut keep-out of the M4 side pins does not cover them. Neither has
been traced to its cause, and the die is not clean: the row
``rtu_top:drc`` stands in ``signoff/pending`` with these figures.
