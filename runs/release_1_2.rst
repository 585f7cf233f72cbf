.. ===========================================================================
.. release_1_2.rst  The release run of version 1.2
.. ===========================================================================

======================
Release 1.2 of rtu_top
======================

Release 1.2 carries the compaction and expansion networks by column of
release 1.1 (3b7f95a) with two changes to the top's flow. The top's cell
rows stop one row inside its south and north die edges (285e00f,
``runs/die_edges.rst``), and the top's hold repair counts the input ports
from the mean clock arrival over the registers of both levels (fde8731,
``runs/port_reference.rst``). The RTL and the constraints are those of
release 1.1, and the tile's final DEF is the same file. The goals of cell area and wire that release 1.1
missed were taken out of ``signoff/rtu_top.toml`` (d6dcf37), and
``signoff/pending`` is empty.

1. Runs
=======

Release 1.2 is commit 868d7f7. Its layouts were built by ``make THREADS=8
signoff SIGNOFF_FLAGS=--record`` in a clean clone at fde8731 with an empty
build folder, in 56 minutes. Both levels ran from synthesis to GDS, the
whole sign-off of the tile and of the top ran on them, and the own checks
followed. This recording run renewed ``runs/signoff.csv`` (868d7f7):

.. code-block:: text

   SIGNOFF PASS rtu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   === signoff-rtu_lane passed in 349 s
   SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   === signoff-rtu_top passed in 2953 s
   === checks-final passed in 70 s
   3 passed, 0 failed

The commit after fde8731 changed only ``runs/signoff.csv``, which no layout
stage reads. The release run was

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--release

in the same clone, checked out at 868d7f7 with no file changed against the
commit. Make rebuilt nothing, so the release run judged the layouts of the
recording run. The final DEFs and the top's GDS kept the times of the
recording run.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS rtu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   === signoff-rtu_lane passed in 281 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   === signoff-rtu_top passed in 2898 s
   === checks-final passed in 76 s
   3 passed, 0 failed

Both levels are signed off, with ``signoff/pending`` empty. The release's
figures at the top equal those of its record:

.. code-block:: text

   rtu_top:  setup_slack_ns=0.018149 hold_slack_ns=0.012147 power_mw=55.399 cell_area_um2=9568.2
             die_area_um2=82559 wire_length_um=1.0617e+06 timed_endpoints=34928 synth_cells=45820
             bench_box_latency_cycles=17 box_cycles_per_node_at_16_lanes=2
             triangle_cycles_per_query_at_16_lanes=1.25

The tile's figures equal release 1.1's (setup +21.4 ps, hold +21.5 ps, 2.831
mW). IR drop was 0.194% (VDD) and 0.159% (VSS) in the tile and 0.872% and
0.736% at the top, against 0.5% and 1.5%. The top's figure takes the tiles'
power from their Liberty, so it is an estimate. The drc check ran on 173 of
the die's 861 windows and found no marker beyond the rules that stock blocks
break too. The goals check held the power goal and the specification's
figures that ``signoff/rtu_top.limits.toml`` states as goals.

3. Goals
========

The goals of the job that built the networks by column are given below.
Only the power goal stands in ``signoff/rtu_top.toml``. The cell area and
wire goals were withdrawn at the end of that job, unmet, because the column
structure needs 371.6 mm of wire across the column boundaries and adds about
as much register and network area as it saves in buffers
(``runs/networks_by_column.rst``, section 5). They are not limits of the
specification, and no target of the specification changed.

======================  ========  ============  ============  ============  ==========
Goal                    Limit     Release 1.0   Release 1.1   Release 1.2   Result
======================  ========  ============  ============  ============  ==========
``power_mw``            56.16     58.08         55.38         55.40         met
``cell_area_um2``       8,170     9,610.6       9,485.5       9,568.2       withdrawn,
                                                                            missed
``wire_length_um``      786,000   925,000       1,072,758     1,061,707     withdrawn,
                                                                            missed
======================  ========  ============  ============  ============  ==========

The top's cell area grew by 82.7 um2 against release 1.1, 70.2 um2 of it in
hold buffers, because the repair now counts the input ports from an edge
12.7 ps earlier at FF while the other ends keep the 14 ps of release 1.1.

4. Flat Hold
============

The flat timing of both levels at FF read the hold figures below. The
figures before are those of release 1.1's release build and of die-edges,
whose flow counted the input ports from the top's own registers.

===============================  =============  =============  =============
Flat hold at FF                  Release 1.1    die-edges      Release 1.2
===============================  =============  =============  =============
All paths                        +5.8 ps        +0.1 ps        +12.3 ps
Issue and operand inputs         +5.8 ps        +0.1 ps        +16.6 ps
Worst path                       opd_data[291]  opd_data[257]  ring_in
All paths by the tiles' views    +13.7 ps       +13.0 ps       +13.9 ps
===============================  =============  =============  =============

The worst flat hold paths of release 1.2 at FF were ``ring_in`` (+12.3 ps),
then registers of the compaction's column 7 (+13.9 and +14.0 ps) and
``compaction.rank[45]`` (+14.1 ps). The worst input paths after ``ring_in``
were ``opd_data[161]`` (+16.6 ps), ``opd_data[470]`` (+17.8 ps) and
``opd_data[160]`` (+17.9 ps). ``ring_in`` keeps the top's own reference,
since the flow moves only the ``core_clk`` inputs. Its flat hold stood 7.4
ps below its hold by the views (+19.7 ps).

5. Own Checks
=============

The own checks of the recording run on the release layouts:

.. code-block:: text

   SCAN PASS 3 chains, 1157 steps
   SCAN PASS 30 chains, 2186 steps
   reset: PASS rtu_lane: core, ring
   reset: PASS rtu_top: core, ring
   layout figures: PASS, 0 misses
   insertion    500.1   at expansion.g_column[1].column/thread_data[34]$_DFF_P_/CLK
   skew          91.4   ... 18.9 ps credited below clock_trunk_3/Y
   clock tree: PASS, 40675 flops, 0 misses
   func   SS     flat          4.2          0.0       17.7          0.0         47.6
   func   FF     flat        248.9          0.0       12.3          0.0         12.3
   flat timing: PASS, 0 misses
   edge overhang: GDS rtu_top 0 of 50 layers past the outline
   edge overhang: LEF rtu_top 0 of 15 layers past the outline
   edge overhang: PASS, every shape within the outline

The layout figures are utilization 59.6%, channels 9.72 and 9.924 um, and
the Vt mix: the tile 4.9% SLVT and 89.3% RVT, the top 4.9% SLVT and 92.2%
RVT. ``ring_clk`` reached its 193 flops between 222.4 and 283.2 ps at SS
(release 1.1: 282.1 to 340.7 ps).

``make handoff check-handoff`` in the same clone wrote the views into
build/handoff and passed:

.. code-block:: text

   handoff func SS core_clk registers of both levels 40675, mean late 441.2 ps, mean early 377.7 ps
   handoff func FF core_clk registers 7763, mean late 297.7 ps, mean early 256.8 ps, earliest 238.0 ps, latest 327.5 ps
   handoff func FF core_clk registers of both levels 40675, mean late 283.3 ps, mean early 243.9 ps
   handoff func FF slack of setup 247.9 ps, of hold 13.9 ps
   check views: PASS rtu_lane, 0 misses
   check views: PASS rtu_top, 0 misses
     setup of ring_shift (fall) against ring_clk: SS Liberty 1073.8 ps, flat 1057.6 ps, tolerance 25 ps

``make top-cells`` on the release build counted 77,572 cells, 9,568.198
um2, 1,061,707.138 um of wire and 998,724 vias, each equal to the
sign-off's (``runs/top_cells.rst``, section 4).

6. Also Run
===========

- drc with ``--seed`` 11 to 18 on the release GDS of the top (``signoff run
  signoff/rtu_top.toml --only drc --seed N``, each with its own ``--out``).
  Seeds 11 to 14 ran two at a time beside the release runs, at 2,645 to
  3,084 s each, and seeds 15 to 18 four at a time after the release, at
  3,168 to 3,194 s. Each passed, with no marker beyond the rules that stock
  blocks break too. With the release run's own draw the nine covered 445 of
  the die's 861 windows, 41 of them in the south edge row and 14 in the north
  one. The seeds added 69, 43, 37, 31, 25, 30, 18 and 19 windows that no
  earlier draw had checked. The windows of each draw are listed in
  ``runs/drc_windows_release_1_2.txt`` (written by
  ``scripts/drc_windows.py``). 416 windows were checked by no draw of this
  GDS.
- A clean clone of 3b7f95a (release 1.1), built with ``make THREADS=4
  gds-rtu_top views`` in a folder of its own in 18 minutes, gave final DEFs
  of both levels and a GDS of the top equal to those of release 1.1's
  release build, byte for byte.
- A clean clone of f44da61 (release 1.0), built the same way in 6 minutes,
  passed the sign-off's slack and electrical checks (``--only
  slack,electrical``) at both levels with release 1.0's figures: setup
  +21.375 ps and hold +21.517 ps in the tile, +7.314 ps and +11.158 ps at
  the top. The whole sign-off was not run on either rebuild.
- ``.ci/run`` from a fresh clone of a3c138a, whose flow and scripts are
  those of the release, with an empty HOME: 16 passed, 0 failed, in 17
  minutes beside the release run and drc draws.

7. Not Run, and Open
====================

- The top's synthesized count, 45,820 cells, stands above the
  specification's ceiling of 40,000 (R27 of the design review, open).
- The worst setup paths of the top run the length of the strip in the
  compaction, from column 7's select registers to column 0's words and
  back, at +18.1 ps in the sign-off, so the top hands off 3.1 ps above its
  15 ps.
- The flat timing reads the top's setup at +4.2 ps, 10.8 ps below the
  tiles' views, on a path inside the tiles (``dot.result`` to
  ``select.exit_value``), as in release 1.1. The sign-off's 15 ps hand-off
  is read with the views.
- The ring ports keep the top's own hold reference, whose gap to the mean
  over both levels was 7.4 ps at FF on ``ring_in``.
- The congested edges of the top's global route rose to 484 from die-edges'
  323 and release 1.1's 436. Detailed routing finished with no marker.
