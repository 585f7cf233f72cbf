.. ===========================================================================
.. top_grid.rst  M6 and M7 straps of the top's grid, and the routed top
.. ===========================================================================

=====================
Top Grid and Routing
=====================

1. Cause
========

The top's whole run of signoff-main (ab61516) failed drc on 173 of 861
windows, with every marker in the power grid:

.. code-block:: text

   fail rule/M6.W.2: 381 of 'Max. vertical width of M6 : 640nm' at (98.64, 46.20) in rtu_top ...
   fail rule/V6.S.1-2-3: 40978 of 'Min. spacing between V6 : 45nm' at (98.64, 46.40) in rtu_top ...

The grid joined the M5 straps of the tiles and the strip to the 1.6 um M8
mesh by bare via stacks. The grid builder drew each stack's M6 pad as tall as
the M8 strap, where the rules allow M6 at most 0.64 um, and placed the V6
cuts 34 nm apart from the technology LEF's spacing table, where the deck
asks for 45 nm.

The same run's routing check showed 260 end-of-line markers at tile pins,
which came from the tile's abstract and were removed by commit 12c1141. The
top rebuilt with that abstract (abstract-r3) left three router markers of its
own. The flow at 8e14409 rebuilt that top in ``build/`` with the same figures
and the same three markers:

.. code-block:: text

   violation type: Lef58EolKeepOut   srcs: net:VSS net:net34920
       bbox = (140.2160, 37.2480) - (140.2450, 37.2480) on Layer M4
   violation type: Lef58SpacingEndOfLine   srcs: net:VSS net:net34920

The VSS shape is the M4 pad of a via stack from the strip's M2 rail up to
the VSS strap of the M5 pair at x = 140.0 to 140.216 um. Such stacks stand
at every rail of the net, 0.54 um apart along each strap, so M4 wires that
cross a pair pass between pads. The repair on extracted wires rerouted
net34920 after a hold buffer went in beside the pair, and the new wire ended
29 nm east of a pad, inside its end-of-line keep-out. The router's mending
pass could not move it, because the neighbouring M4 tracks were held by the
next pads and wires.

2. Fix
======

The grid now has M6 and M7 straps between M5 and M8, as the specification
derives in section 9.1 (``flow/pdn_top.tcl``, ``flow/floorplan.py``):

- M6: 0.544 um, centred under each M8 strap, a VDD and VSS pair every
  10.8 um. V5 vias join it to every M5 strap it crosses, in the tiles and
  the strip, so the tiles keep their feed points.
- M7: 0.544 um, a pair every 21.6 um, joined to M6 below and M8 above.
- V6 and V7 at a cut pitch of 78 nm, 46 nm between cuts.
- Pins on M6 (west and east edges) and M7 (north edge) keep clear of the
  new straps (``flow/pins.py``).

No change was made for the three router markers alone. The same flow with
the new grid routed the top with no router marker in grid-r1, grid-r2 and
closure-r1, because the top's wiring near the strip's pairs changed with the
grid. signoff-closure, whose placement moved with the tile's new views, left
three other markers, on M1 in the strip (``runs/signoff_closure.rst``). A
scripted reroute of their nets was tried and not kept, so no ECO stage
exists yet.

3. Checks before the Whole Run
==============================

Before routing, the floorplan's GDS with the new grid was cut into five
windows (including the strip, both tile rows, a channel and the die's west
and east edges) and run through the flow's KLayout deck with only its rules
from M5 up. Neither M6.W.2 nor V6.S.1-2-3 appeared. The old grid's floorplan,
cut the same way, showed 90 and 179 of them in one 50 × 80 um window. The
other rules that fired lay on the cut edges of the windows or were rules that
stock blocks break too. This check is a development probe and is not part of
the repository.

On the routed top of grid-r2 (commit a37e777), ``signoff run
signoff/rtu_top.toml --only drc,routing`` with its own ``--out`` passed the
routing check's rule items. Its one failed item asked for the pending row of
routing to be removed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 712 s
           fail pending/*: nothing fails under the pending row rtu_top:routing: remove the row

Its drc part was stopped unfinished, because the next build (0dc2812)
rewrote the top's GDS while it ran. The grid's drc on the die was therefore
first judged in the whole runs of closure-r1 and signoff-closure
(``runs/signoff_closure.rst``).

4. Congestion
=============

The global route's congestion table before and after the change is given
below, from ``5_1_grt.log`` of the top built at 8e14409 (old grid) and of
grid-r1 (new grid). Resource and demand are in the global router's track
units, and the last column counts congested edges.

=====  ==========  =========  ======  ==========  =========  ======  =====  =====
Layer  Resource    Demand     Use     Resource    Demand     Use     Cong.  Cong.
       (old)       (old)      (old)   (new)       (new)      (new)   (old)  (new)
=====  ==========  =========  ======  ==========  =========  ======  =====  =====
M2     1,003,488   281,188    28.0%   1,003,066   295,599    29.5%   156    50
M3     1,316,078   280,420    21.3%   1,316,078   290,727    22.1%   12     1
M4     1,006,731   367,634    36.5%   1,006,731   382,642    38.0%   316    140
M5     966,639     161,993    16.8%   966,561     166,735    17.3%   1      0
M6     1,922,128   344,646    17.9%   1,720,743   331,250    19.3%   162    17
M7     1,949,463   163,059    8.4%    1,866,137   151,299    8.1%    1      0
=====  ==========  =========  ======  ==========  =========  ======  =====  =====

The straps took 10.5% of the M6 resource and 4.3% of M7, against the
specification's estimate of 13% and 7% of the tracks. M6 use rose from 17.9%
to 19.3% and M7 stayed at about 8%. The congested edges fell from 648 to
208, and the tightest area stayed in the strip under columns 3 and 4 (120%
and 117% of what detailed routing can fill). The fall in congested edges
comes from a different placement as much as from the grid, since the
placement is timing driven and the runs differ in their tile views.

5. Setup after Detailed Routing
===============================

Grid-r1 routed the top with no marker, but its worst setup slack fell from
71.8 ps on global routes to 5.8 ps on extracted detailed routes, and the
flat timing of the same layouts read −5.1 ps:

.. code-block:: text

   Startpoint: compaction.lane_tri[9]$_DFF_P_
   Endpoint: scan_out[24] (output port clocked by core_clk)
   ...
   -5.1   slack (VIOLATED)

The worst path of the top alone ran from ``opd_data[963]``, below column 6,
to its operand register, which the placer had put under column 2, through
nine buffers along the die's south edge. The flat path ends on the top's
chain output ``scan_out[24]`` on the east edge, which the chain's last
register drives from under column 3 through sixteen buffers. The repair on
extracted wires aimed only at hold, with no setup margin. From commit
0dc2812 it keeps 25 ps of setup at the top (``routed_setup_margin`` in
``flow/settings.tcl``). The tile keeps none there, because its routed slack
is 40 ps and the Vt recovery spends it down to 15 ps afterwards.

6. Runs
=======

The runs of the new grid are listed below. Slacks marked s are the sign-off's
on the whole run, the others the flow's on extracted wires.

========================  =========  =========  =========  ======  ========
Run, commit               Setup SS   Hold FF    Router     Vt      Grid drc
                          (ps)       (ps)       markers    stage
========================  =========  =========  =========  ======  ========
old grid, 8e14409         +50.1 grt  +11.1 grt  3          −       −
grid-r1, 0444d08          +5.8       +11.6      0          failed  −
grid-r2, a37e777          +5.8       +11.6      0          passed  stopped
closure-r1, 0dc2812       +17.3 s    +11.6 s    0          passed  V4 only
signoff-closure, 86bf2c2  +3.3 s     +10.6 s    3          passed  passed
========================  =========  =========  =========  ======  ========
