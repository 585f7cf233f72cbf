.. ===========================================================================
.. release_1_0.rst  The release run of version 1.0
.. ===========================================================================

======================
Release 1.0 of rtu_top
======================

1. Run
======

Release 1.0 is commit f44da61. The release run was

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--release

in a clean clone of the repository at f44da61 (no file changed against the
commit), from 18:51 to 20:29. It runs ``signoff run signoff/rtu_lane.toml
--release``, then ``signoff run signoff/rtu_top.toml --release``, then the
project's own checks on the final views (``make checks-final``). Its build
folder was made from empty by closure-final at 58ee1b3
(runs/closure_final.rst); the commits between 58ee1b3 and f44da61 changed
the view check, its tests, the documents, the records and the open-item
file, and no input of a layout stage, so make rebuilt nothing and the
release judged the layouts of closure-final.

The sign-off refuses ``--record`` together with ``--release`` ("CI and
releases compare figures with the record; write it in a run of your own"),
so ``runs/signoff.csv`` is the record of closure-final, and the release's
``record`` check held every figure of both levels to it.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS rtu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   === signoff-rtu_lane passed in 725 s
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   === signoff-rtu_top passed in 4914 s
   === checks-final passed in 135 s
   3 passed, 0 failed

``signoff/pending`` was empty, so no item was open. The checks that do not
apply are those the configuration gives nothing to: no frozen block, no
antenna rules in the kit, no rebuilt view, no fault list, and at the tile no
macro and no lower level.

Figures of the release run, equal to those of closure-final:

.. code-block:: text

   rtu_lane: setup_slack_ns=0.021375 hold_slack_ns=0.021517 power_mw=2.8306 cell_area_um2=1802.2
             die_area_um2=3025.1 wire_length_um=50847 timed_endpoints=8408
   rtu_top:  setup_slack_ns=0.007314 hold_slack_ns=0.011158 power_mw=58.084 cell_area_um2=9610.6
             die_area_um2=82559 wire_length_um=9.25e+05 timed_endpoints=32774
             bench_box_latency_cycles=17 box_cycles_per_node_at_16_lanes=2
             triangle_cycles_per_query_at_16_lanes=1.25

IR drop was 0.194% (VDD) and 0.159% (VSS) in the tile and 0.853% and 0.761%
at the top, against 0.5% and 1.5%; the top's figure takes the tiles' power
from their Liberty, so it is an estimate.

3. Own Checks
=============

.. code-block:: text

   SCAN PASS 3 chains, 1157 steps
   SCAN PASS 30 chains, 2186 steps
   reset: PASS rtu_lane: core, ring
   reset: PASS rtu_top: core, ring
   layout figures: PASS, 0 misses
   insertion    504.3   at pass_queue.g_entry[1].stored[65]$_DFF_P_/CLK
   skew          94.5   ... 18.7 ps credited below clock_trunk_3/Y
   clock tree: PASS, 40147 flops, 0 misses
   func   SS     flat          4.2          0.0       35.7          0.0
   func   FF     flat        270.2          0.0        9.4          0.0
   flat timing: PASS, 0 misses

The layout figures are utilization 59.6%, channels 9.72 and 9.972 um, and the
Vt mix: the tile 4.9% SLVT and 89.3% RVT, the top 0.1% SLVT and 98.2% RVT.

``make handoff check-handoff`` in the same clone after the release run wrote
the views into build/handoff and passed:

.. code-block:: text

   check views: PASS rtu_lane, 0 misses
   check views: PASS rtu_top, 0 misses
     signal pins            2221 LEF, 2221 netlist, 2221 SS, 2221 FF
     size                 405.000 x 203.850 um, die 405.000 x 203.850 um
     setup of ring_shift (fall) against ring_clk: SS Liberty 1142.3 ps, flat 1125.1 ps, tolerance 25 ps

4. Also Run on These Layouts
============================

- drc with ``--seed 2`` and ``--seed 3`` on the same GDS: no marker beyond the
  stock rules; the three draws covered 277 of 861 windows
  (runs/closure_final.rst, section 4).
- ``signoff run signoff/rtu_top.toml --record`` at f44da61: SIGNOFF PASS,
  29 passed, writing the same figures as closure-final
  (runs/closure_final.rst, section 5).
- ``.ci/run`` from a fresh clone of f44da61, with an empty HOME: 14 passed,
  0 failed, 1,187 s for ``make ci``.

5. Not Run, and Open
====================

- 584 of the die's 861 drc windows were checked by no draw of this GDS.
- The top's setup slack in the sign-off is +7.3 ps: the Vt recovery keeps
  15 ps at SS by the router's own timing, which reads about 8 ps more than
  the sign-off's extraction. Skew is 94.5 ps against 100 ps.
- The flat timing script times an output's reference register at its early
  arrival, the sign-off at its late arrival (runs/closure_final.rst,
  section 1.3); the flat script's reading is the stricter, and both pass.
- The open items of the datasheet (doc/integration.rst, section 8) stand:
  the edge rails' overhang, no ``shift`` or typical model of the top, and
  the items listed there.
- Four mutants of the top survive in the sign-off's draw (4, 16, 109 and 110,
  argued in runs/mutants.rst); the mutants check passes with them.
