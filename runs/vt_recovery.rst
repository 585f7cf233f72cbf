.. ===========================================================================
.. vt_recovery.rst  Vt recovery of both levels after routing
.. ===========================================================================

=============
Vt Recovery
=============

1. Runs
=======

The recovery stage (``flow/vt_recovery.tcl``, between the antenna stage and
the final stage) ran on the routed databases of run signoff-closure, built
with ``make THREADS=8`` at commit 86bf2c2. The tile ran first and its views
were written from the recovered database, and the top was then built and
recovered against them. The figures below are the stage's own, on extracted
wires in one session with SS and FF loaded, from ``5_4_vt.log`` of each
level. The floors are those of the specification, section 10.2.

The first build of the stage (run grid-r1, commit 0444d08) stopped at the
top. Its routed setup slack was 5.8 ps, under the 15 ps margin, and the stage
then ended with an error instead of passing the level on. The worst path runs
from ``opd_data[963]`` below column 6 to its operand register, which the
placer had put under column 2, 200 um away. That path is the top's own and
does not pass a tile. From a37e777 a level below a margin keeps its own slack
as the floor (run grid-r2 recovered the top at 5.8 ps), and from 0dc2812 the
repair on extracted wires leaves the top about 25 ps of setup
(``runs/top_grid.rst``), which the stage then spends down to the 15 ps
margin. The figures of the top differ between the runs, because each change
of the tile's views moved the top's timing-driven placement.

2. Cells
========

The cells of each level by threshold, before and after recovery, are given
below. Taps and fill are left out. The top's count holds its own cells and
not the tiles.

========  ==========  ================  ================  ================
Level     When        SLVT              LVT               RVT
========  ==========  ================  ================  ================
rtu_lane  before      1,239 (9.3%)      2,230 (16.8%)     9,825 (73.9%)
rtu_lane  after       659 (5.0%)        739 (5.6%)        11,896 (89.5%)
rtu_top   before      1,291 (1.7%)      8,684 (11.2%)     67,482 (87.1%)
rtu_top   after       326 (0.4%)        2,072 (2.7%)      75,059 (96.9%)
========  ==========  ================  ================  ================

The passes kept the swaps below.

========  ==============  ==========  ==========
Level     Pass            Tried       Kept
========  ==============  ==========  ==========
rtu_lane  LVT to RVT      1,855       1,653
rtu_lane  SLVT to RVT     1,147       418
rtu_lane  SLVT to LVT     729         162
rtu_top   LVT to RVT      7,434       6,766
rtu_top   SLVT to RVT     1,264       811
rtu_top   SLVT to LVT     453         154
========  ==============  ==========  ==========

Cells on a clock net keep their masters, so the remaining SLVT and LVT
cells are mostly clock buffers, clock gates, registers and the cells of the
paths that set the worst slack.

3. Timing and Leakage
=====================

The slack figures before and after recovery are given below in ps, setup at
SS and hold at FF, with the total negative slack of each.

========  =====  ======  ===========  ==========  ==========  ==========
Level     Mode   When    Setup WNS    Setup TNS   Hold WNS    Hold TNS
========  =====  ======  ===========  ==========  ==========  ==========
rtu_lane  func   before  40.4         0           23.0        0
rtu_lane  func   after   15.0         0           23.0        0
rtu_lane  shift  before  756.5        0           23.0        0
rtu_lane  shift  after   756.5        0           23.0        0
rtu_top   func   before  24.7         0           11.4        0
rtu_top   func   after   15.1         0           11.1        0
rtu_top   shift  before  333.8        0           11.4        0
rtu_top   shift  after   333.8        0           11.1        0
========  =====  ======  ===========  ==========  ==========  ==========

The stage's leakage at SS, from the flow's power report of the same session,
fell from 89.7 to 72.3 uW in the tile (−19.3%) and from 363.9 to 201.8 uW
for the top's own cells (−44.5%). No slew, capacitance or fanout limit was
broken before or after. The tile took 88 s and 4,188 timing updates, the top
109 s and 5,164.

The sign-off power figure of each level comes from the recovered database
only, in the sign-off run of signoff-closure (``runs/signoff_closure.rst``).
No sign-off run was made on the databases before recovery, so the sign-off's
own leakage before recovery is not known.

4. Not Checked
==============

The stage's failure on a margin was seen once, on the tile with a setup
margin of 45 ps above its routed 40.4 ps: it swapped nothing, ended with an
error and wrote no database. The stage does not swap registers, whose clock
pin loads set the tree's balance, so their leakage is left as synthesis and
repair gave it.

5. Release 1.0
==============

The released database is the recovered one of closure-final (58ee1b3), which
the release run of release 1.0 (f44da61) judged (``runs/release_1_0.rst``). The stage's lines
of that build, with the margins of 15 ps setup at SS and 5 ps hold at FF:

.. code-block:: text

   rtu_lane
     cells before   13294 cells  SLVT   1239   9.3 %  LVT   2230  16.8 %  RVT   9825  73.9 %
     cells after    13294 cells  SLVT    653   4.9 %  LVT    770   5.8 %  RVT  11871  89.3 %
     func before   setup WNS   43.6 TNS    0.0 at slow, hold WNS   22.5 TNS    0.0 at fast
     func after    setup WNS   15.0 TNS    0.0 at slow, hold WNS   22.5 TNS    0.0 at fast
     shift before  setup WNS  756.4 TNS    0.0 at slow, hold WNS   22.5 TNS    0.0 at fast
     shift after   setup WNS  756.4 TNS    0.0 at slow, hold WNS   22.5 TNS    0.0 at fast
     leakage       89.679 uW before, 72.494 uW after at slow (-19.2 %)
   rtu_top
     cells before   77785 cells  SLVT    906   1.2 %  LVT   5151   6.6 %  RVT  71728  92.2 %
     cells after    77785 cells  SLVT     70   0.1 %  LVT   1300   1.7 %  RVT  76415  98.2 %
     func before   setup WNS   66.8 TNS    0.0 at slow, hold WNS   12.7 TNS    0.0 at fast
     func after    setup WNS   15.0 TNS    0.0 at slow, hold WNS   12.7 TNS    0.0 at fast
     shift before  setup WNS  382.1 TNS    0.0 at slow, hold WNS   12.7 TNS    0.0 at fast
     shift after   setup WNS  382.1 TNS    0.0 at slow, hold WNS   12.7 TNS    0.0 at fast
     leakage       311.590 uW before, 191.060 uW after at slow (-38.7 %)

No slew, capacitance or fanout limit was broken after either stage. The
release's sign-off read setup +21.4 ps and hold +21.5 ps in the tile and
+7.3 ps and +11.2 ps at the top. Its power check, on the workload test in
``func`` at the TT corner, read 2.831 mW for the tile with 0.0098 mW of
leakage, and 58.08 mW for the top with 0.0170 mW of leakage in the top's own
cells (the sixteen tiles count as 45.29 mW of macro power). The sign-off's
leakage before recovery was not measured in this build either.

6. Release 1.1
==============

From 3553eb6 the stage times each batch on two extractions of the routed
layout, the flow's and one with the kit's via resistances as the sign-off's
extraction sets them, at SS and FF (Peccary-RTU Specification, section
10.2). From 9473411 a batch is kept only when setup holds 15 ps on the
flow's extraction and 18 ps on the sign-off's, and hold 5 ps on both. The
lines below are those of the release build of release 1.1, made with ``make
THREADS=8 signoff`` at 9473411 in the build folder of columns-final; the
tile, whose inputs did not change, came out as in release 1.0.

.. code-block:: text

   rtu_lane
     cells before   13294 cells  SLVT   1239   9.3 %  LVT   2230  16.8 %  RVT   9825  73.9 %
     cells after    13294 cells  SLVT    653   4.9 %  LVT    770   5.8 %  RVT  11871  89.3 %
     func before   setup WNS   43.6 TNS    0.0 at slow, hold WNS   22.5 TNS    0.0 at fast, sign-off's extraction   54.2   21.5
     func after    setup WNS   15.0 TNS    0.0 at slow, hold WNS   22.5 TNS    0.0 at fast, sign-off's extraction   21.1   21.5
     leakage       89.679 uW before, 72.494 uW after at slow (-19.2 %)
   rtu_top
     cells before   77797 cells  SLVT  11187  14.4 %  LVT   8325  10.7 %  RVT  58285  74.9 %
     cells after    77797 cells  SLVT   3935   5.1 %  LVT   2475   3.2 %  RVT  71387  91.8 %
     func before   setup WNS   38.4 TNS    0.0 at slow, hold WNS   13.8 TNS    0.0 at fast, sign-off's extraction   49.3   11.9
     func after    setup WNS   15.0 TNS    0.0 at slow, hold WNS   13.8 TNS    0.0 at fast, sign-off's extraction   18.1   11.9
     shift before  setup WNS  320.8 TNS    0.0 at slow, hold WNS   13.8 TNS    0.0 at fast, sign-off's extraction  313.7   11.9
     shift after   setup WNS  320.8 TNS    0.0 at slow, hold WNS   13.8 TNS    0.0 at fast, sign-off's extraction  313.7   11.9
     leakage       1297.300 uW before, 674.410 uW after at slow (-48.0 %)

The tile's shift lines equal those of release 1.0. No slew, capacitance or
fanout limit was broken after either stage; the top's stage took 19,734
timing updates in 244 s. The top reaches the stage with more SLVT cells than
release 1.0's (14.4% against 1.2%), and leaves it with 5.1% SLVT and 91.8%
RVT, within the limits of 32% and 30%. Which repairs chose the SLVT cells was
not traced.

7. Release 1.2
==============

The lines below are those of the release build of release 1.2, made with
``make THREADS=8 signoff`` at fde8731 from a clean clone. The stage and its
margins are those of release 1.1. From fde8731 the top's hold figures at
FF count the input ports from the mean arrival over both levels
(``runs/port_reference.rst``), and the repair before the stage kept 14 ps
of hold on extracted wires, as in release 1.1.

.. code-block:: text

   rtu_lane
     cells before   13294 cells  SLVT   1239   9.3 %  LVT   2230  16.8 %  RVT   9825  73.9 %
     cells after    13294 cells  SLVT    653   4.9 %  LVT    770   5.8 %  RVT  11871  89.3 %
     func before   setup WNS   43.6 TNS    0.0 at slow, hold WNS   22.5 TNS    0.0 at fast, sign-off's extraction   54.2   21.5
     func after    setup WNS   15.0 TNS    0.0 at slow, hold WNS   22.5 TNS    0.0 at fast, sign-off's extraction   21.1   21.5
     leakage       89.679 uW before, 72.494 uW after at slow (-19.2 %)
   rtu_top
     cells before   77572 cells  SLVT  11338  14.6 %  LVT   8697  11.2 %  RVT  57537  74.2 %
     cells after    77572 cells  SLVT   3773   4.9 %  LVT   2296   3.0 %  RVT  71503  92.2 %
     func before   setup WNS   43.2 TNS    0.0 at slow, hold WNS   14.1 TNS    0.0 at fast, sign-off's extraction   46.3   12.1
     func after    setup WNS   15.0 TNS    0.0 at slow, hold WNS   13.9 TNS    0.0 at fast, sign-off's extraction   18.2   12.1
     shift before  setup WNS  378.8 TNS    0.0 at slow, hold WNS   14.1 TNS    0.0 at fast, sign-off's extraction  389.2   12.1
     shift after   setup WNS  369.0 TNS    0.0 at slow, hold WNS   13.9 TNS    0.0 at fast, sign-off's extraction  379.7   12.1
     leakage       1398.300 uW before, 689.610 uW after at slow (-50.7 %)

The tile came out as in release 1.1. The top reaches the stage with 14.6%
SLVT cells and leaves it with 4.9% SLVT and 92.2% RVT, within the limits of
32% and 30%, and its leakage at SS fell by half. No slew, capacitance or
fanout limit was broken after either stage. The top's stage took 18,759
timing updates in 276 s.
