.. ===========================================================================
.. closure_final.rst  The last three misses of signoff-closure and their fixes
.. ===========================================================================

==================================
Closure of the Last Three Misses
==================================

signoff-closure (86bf2c2, runs/signoff_closure.rst) left three items open:
three router markers on M1 at the top (the routing check), one V0.M1.AUX.3
and two V4.S.1-2-3 markers in the extra drc draws, and the own flat timing
at -22.7 ps on the ``res_data`` outputs. This record traces each to its
cause, gives the fix and the development runs that judged it, and then the
whole run of both levels from a clean checkout.

1. Causes
=========

1.1 Router markers and V0.M1.AUX.3
----------------------------------

The three markers of signoff-closure were corner spacing on M1 at cell pins
in the strip. At (113.38, 33.37) um the router had laid an M1 wire of 18 nm
on net19399 from the B2 pin of the AOI221x1 cell ``_48554_`` up to a V1,
beside the neighbouring cell's M1. The V0.M1.AUX.3 marker of the --seed 2
draw at (77.52, 16.88) um sat at the BUFx4f cell ``rebuffer12290``, where net
``_08817_`` had an M1 wire from 16.821 to 16.893 um along the cell's pin, with
a V1 at each end: that wire widened the M1 beside the cell's own V0, which
the rule requires to be exactly as wide as the M1 across it.

Both came from the same setting: every detailed route of the flow (the route
stage, the repair's reroutes and the antenna route) was called with
``-bottom_routing_layer M1``, so the router laid signal wires on M1 among the
cells' pins. The routed tile of signoff-closure held 5,648 such M1 wire
segments. The fix sets the routing floor to M2 at both levels
(``route_floor_layer`` in flow/settings.tcl), with M1 used only to reach a
pin, as the specification's section 9.1 now states.

1.2 V4.S.1-2-3 at the north-row tiles
-------------------------------------

The two V4 markers of the --seed 2 and 3 draws stood at (213.71, 203.46) and
(372.44, 203.51) um. The first is ``g_lane[12]`` (column 4, north row, not
mirrored) at x = 6.35 um in the tile, and the second ``g_lane[15]`` (mirrored)
at x = 32.56 um: the tile's ``scan_out[0]`` and ``scan_out[1]`` pins, M5 stubs
of 0.17 um on the north edge. The tile had come up to each from an M4 wire
at y = 71.664 to 71.688 um through its own V4 inside the pin, and the top
landed its V4 on the same pin. The keep-out that the tile already had at its
M4 side pins (V4 cuts 0.2 um clear) now stands at every M5 signal pin as
well: 90 keep-outs in the tile's floorplan log, against 8 before.

1.3 Flat timing on the result outputs
-------------------------------------

The own flat timing read -22.7 ps on ``res_data[4]``, where the sign-off's
slack check read +3.3 ps at worst on other paths. Both were traced on the
routed top of signoff-closure:

===============================================  ============  ===========
Session                                          Reference     res_data[4]
===============================================  ============  ===========
router's timer, views, own SPEF (flat script)    409.0 ps      -24.0 ps
sign-off's timer, its layout, own SPEF           475.9 ps      +23.9 ps
sign-off's timer, its layout, its SPEF           503.4 ps      +30.5 ps
===============================================  ============  ===========

The mean clock arrival, which the port budgets count from, came out alike:
the router's timer found 442.9 ps over 7,235 registers, and its chosen
reference register (``expansion.thread_data[922]``) arrives at 409.0 ps early
and 476.8 ps late with the 5% derates. For an output's setup check the
router's timer times that reference at its early arrival and credits 18.9 ps
of common path; the sign-off's timer times it at its late arrival with no
credit. That accounts for 48.0 of the 47.9 ps between the first two rows; the rest (6.6 ps) is the
difference between the two extractions. The flat script keeps the router's
timer's reading, which is the stricter one.

The cause of the miss was the placement: the result registers stood a median
67 um and up to 262 um from their pins, with up to eight buffers (584 ps)
between register and pin, while their data inputs kept 582 ps or more of
setup slack in the sign-off. The fix places each register that a data port
reaches directly, or through one buffer or inverter with no other load, at
its pin after the first global placement, legalises it and holds it there
through the timing-driven placement (flow/port_registers.tcl, the
specification's section 7.1): 2,116 registers at the top.

2. Development Runs
===================

Both runs were made in the working tree (build folder of the main clone) at
eight threads, the tile first and then the top on the new tile's views.

+------------------+-----------+-------------------------------------------------+
| Run              | Commits   | Change and result                               |
+==================+===========+=================================================+
| route-floor      | a840caa,  | Routing floor M2 and the V4 keep-out at the     |
|                  | 27323e6   | M5 pins. Tile: 0 router markers, 0 routed M1    |
|                  |           | segments (5,648 before), setup +15.0 ps after   |
|                  |           | Vt recovery, hold +22.5 ps at FF. Top: 0 router |
|                  |           | markers after the repair on extracted wires,    |
|                  |           | placed setup +37.0 ps, final +15.0 ps setup at  |
|                  |           | SS and +12.2 ps hold at FF.                     |
+------------------+-----------+-------------------------------------------------+
| port-registers   | 16b13f0   | Port registers at their pins, top only, from    |
|                  |           | placement. 2,116 registers; ``res_data``        |
|                  |           | registers a median 2.35 um (at most 5.81 um)    |
|                  |           | from their pins, ``opd_data`` 2.34 um (6.54).   |
|                  |           | Placed setup +103.4 ps (+37.0 in route-floor),  |
|                  |           | +42.1 ps after the tree (+10.1), +50.4 ps at    |
|                  |           | global route (+42.4); 0 router markers; final   |
|                  |           | +15.0 ps setup and +12.7 ps hold at FF. Vt      |
|                  |           | recovery: RVT 92.2% to 98.2%, leakage at SS     |
|                  |           | 311.6 to 191.1 uW (route-floor: 478.3 to        |
|                  |           | 242.2 uW). 229 congested global-route edges.    |
+------------------+-----------+-------------------------------------------------+

On the port-registers layouts ``make checks-final`` passed every own check:
flat timing +4.2 ps setup at SS (views +14.7 ps; the worst flat path is
inside the tiles, from ``dot.result[24]`` to ``select.exit_value[30]``) and
+9.4 ps hold at FF; clock insertion 504.3 ps and skew 94.5 ps (113.2 ps with
no common-path credit); RVT 89.3% in the tile and 98.2% at the top. The
sign-off's slack and electrical checks on the top
(``signoff run signoff/rtu_top.toml --only slack,electrical``) passed 36 and
13 items, with setup +7.3 ps and hold +11.2 ps.

No marker was left for an ECO stage to mend, so none was written; the route
stage still continues after a marker, and the sign-off's routing check is
what would fail on one.

3. closure-final
================

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` ran in a clone at commit
58ee1b3, with its build folder emptied first, from 17:08 to 18:45. Both
levels were built from synthesis to GDS in that run.

.. code-block:: text

   SIGNOFF PASS rtu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rtu_top (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  routing      5 of 6 items passed, 2933 s
           fail pending/*: nothing fails under the pending row rtu_top:routing: remove the row
   FAIL  drc          3 of 4 items passed, 4309 s
           fail pending/*: nothing fails under the pending row rtu_top:drc: remove the row
           note: the deck ran on 173 of the die's 861 windows; --seed draws others
           note: 111464 markers lie in 13 rules that stock blocks break too, and are not judged

The top's two failures are the pending rows of signoff-closure, which the
sign-off fails once nothing under them fails: the routing check found no
marker, and drc no marker beyond the stock rules in its 173 windows. The
rows were removed after this run (``signoff/pending`` is empty), and no other
item failed. The figures of the run:

==========================  ===================  ==========================
Figure                      rtu_lane             rtu_top
==========================  ===================  ==========================
Setup slack, worst          +21.4 ps             +7.3 ps
Hold slack, worst           +21.5 ps             +11.2 ps
IR drop, VDD and VSS        0.194%, 0.159%       0.853%, 0.761%
Power                       2.831 mW             58.08 mW
Cell area of the level      1,802.2 um2          9,610.6 um2 (own cells)
Wire length                 50,847 um            925,000 um
Timed endpoints             8,408                32,774
Run time                    843 s                4,770 s
==========================  ===================  ==========================

``make checks-final`` passed in 126 s: scan shift through the 3 chains of
the tile and the 30 of the top, four-state reset of each domain alone at both
levels, the layout figures (channels 9.72 and 9.972 um; RVT 89.3% and SLVT
4.9% in the tile, RVT 98.2% and SLVT 0.1% at the top), the clock tree
(insertion 504.3 ps, skew 94.5 ps with 18.7 ps of common-path credit below
the trunk, 113.2 ps without it, over 40,147 flops), and flat timing
(+4.2 ps setup at SS and +9.4 ps hold at FF flat; +14.7 and +12.7 ps by the
tile's views). These are the figures of the port-registers run, whose
layouts the same commits gave.

``make handoff check-handoff`` on the closure-final layouts built every view
and then failed the tile's view check on one pin: ``scan_en``, which the tile
now reaches on M5 through a wire that the abstract gives the pin, had a shape
off the edge, and the check required every shape of a pin to touch the edge.
The check now takes a pin's edge and layer from its shapes on the edge and
allows its own wire within the abstract's 1.5 um band (81e5f31, with three new
cases in tests/checks/test_check_views.py). Run by hand with the new script
on the same views, it passed both levels: 90 and 2,221 signal pins in every
view, the sizes equal to the dies, and the SS model's setup of ``ring_shift``
at 1,142.3 ps against 1,125.1 ps flat. The mean arrival at the top's 7,235
registers was 456.3 ps late and 392.7 ps early at SS, and 296.6 and 257.0 ps
at FF.

4. drc on More Windows
======================

The deck checks 173 of the die's 861 windows in a run. On the GDS of
closure-final, drc ran again with ``--seed 2`` and ``--seed 3``
(``signoff run signoff/rtu_top.toml --only drc --seed N -j 4``, each with its
own ``--out``), beside the release run, which drew the default windows on the
same GDS; closure-final's own drc folder was emptied by that release run, so
its windows are listed from the release run's draw.

.. code-block:: text

   --seed 2: PASS  drc          3 of 3 items passed, 4891 s
                   note: 109580 markers lie in 13 rules that stock blocks break too, and are not judged
   --seed 3: PASS  drc          3 of 3 items passed, 5013 s
                   note: 108145 markers lie in 13 rules that stock blocks break too, and are not judged

Neither draw found a marker beyond the stock rules. The three draws covered
277 of the 861 windows (173, then 70 and 34 not drawn before), listed in
``runs/drc_windows_closure_final.txt`` (written by
``scripts/drc_windows.py``). The draws favour the strip, where the cells are
densest: of the 277 windows, 159 have their centres in the strip (below
50 um), 79 between 50 and 125 um and 39 above 125 um, over the north row.
The other 584 windows were checked by no draw of this GDS.

5. The Top's Record Run
=======================

With ``signoff/pending`` empty, the top's whole run was made again with the
record, ``signoff run signoff/rtu_top.toml --record -j 6`` (its own
``--out``), in the same clone at f44da61 and on the same layouts, from 19:58
to 21:29, beside the release run:

.. code-block:: text

   SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   N/A   record       22 figures were written to runs/signoff.csv, not compared

It wrote the same 22 figures that closure-final had recorded, so
``runs/signoff.csv`` did not change. With closure-final's SIGNOFF PASS of
rtu_lane, both levels have passed a recording run on these layouts.
