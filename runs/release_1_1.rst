.. ===========================================================================
.. release_1_1.rst  The release run of version 1.1
.. ===========================================================================

======================
Release 1.1 of rtu_top
======================

Release 1.1 builds the compaction and expansion networks by column and
places each column's part under its column (Peccary-RTU Specification,
sections 6.5 and 6.6), reworks the top's hold repair and holds the margin
of the Vt recovery in the sign-off's terms (``runs/networks_by_column.rst``,
``runs/hold_buffers.rst``). Release 1.0 is commit f44da61.

1. Runs
=======

Release 1.1 is commit 3b7f95a. Its layouts were built in one build folder
by two runs of ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a clean
clone of the repository:

- columns-final, at c456c47, from an empty build folder. Both levels reached
  their final stage. The tile passed; the top's sign-off read 14.3 ps of
  setup, under the 15 ps that each level must hand off, and the project's
  flat timing failed with -3.2 ps of hold at FF on the operand inputs
  (``runs/networks_by_column.rst``, section 2).
- the release build, at 9473411, whose only change to an input of a layout
  stage was ``flow/settings.tcl`` (14 ps of hold kept by the top's repair on
  extracted wires, 18 ps of setup on the sign-off's extraction kept by the
  Vt recovery). Make rebuilt every
  stage of both levels after synthesis; the tile came out as before. This
  run's own record renewed ``runs/signoff.csv`` (committed in 926a9c7):
  SIGNOFF PASS at rtu_lane, SIGNOFF OPEN at rtu_top on the two goals that
  stand in ``signoff/pending``, and every own check passed.

The commits from 9473411 to 3b7f95a changed the records, the specification,
the pictures, the open-item file and the record of figures, and no input of
a layout stage. The release run was

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--release

in the same clone, checked out at 3b7f95a with no file changed against the
commit. Make rebuilt nothing, so the release run judged the layouts of the
release build.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS rtu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   === signoff-rtu_lane passed in 249 s
   SIGNOFF FAIL rtu_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
   === signoff-rtu_top FAILED in 2240 s
   === checks-final passed in 54 s
   failed: signoff-rtu_top
   2 passed, 1 failed

The tile is signed off. At the top every check passed but the goals check,
which failed on the two goals of this release that three attempts missed:

.. code-block:: text

   FAIL  goals        5 of 7 items passed, 0 s
         fail cell_area_um2: 9485.5 (at most 8170) [open: release build of release 1.1 (9473411): ...]
         fail wire_length_um: 1.0728e+06 (at most 7.86e+05) [open: release build of release 1.1 (9473411): ...]
   PASS  record       24 of 24 items passed, 0 s

Both goals stand in ``signoff/pending``, and the recording run of the same
layouts ended in SIGNOFF OPEN on them (28 passed; open: goals). A release
run admits no open item ("the release bars; nothing may be open"), so the
pending rows do not carry into it, and the top's release verdict is SIGNOFF
FAIL on the goals alone. The goals are the project's own entries of
``signoff/rtu_top.toml``, not limits of the specification; they were kept
there with their misses and not taken out to let the release pass, so the
top of release 1.1 is not signed off.

The release's figures at the top equal those of its record:

.. code-block:: text

   rtu_top:  setup_slack_ns=0.01659 hold_slack_ns=0.011803 power_mw=55.383 cell_area_um2=9485.5
             die_area_um2=82559 wire_length_um=1.0728e+06 timed_endpoints=34926 synth_cells=45820
             bench_box_latency_cycles=17 box_cycles_per_node_at_16_lanes=2
             triangle_cycles_per_query_at_16_lanes=1.25

The tile's figures equal release 1.0's (setup +21.4 ps, hold +21.5 ps, 2.831
mW). IR drop was 0.194% (VDD) and 0.159% (VSS) in the tile and 0.853% and
0.761% at the top, against 0.5% and 1.5%; the top's figure takes the tiles'
power from their Liberty, so it is an estimate. The drc check ran on 173 of
the die's 861 windows and found no marker beyond the rules that stock
blocks break too.

3. Goals
========

The goals of the release, held against release 1.0 in
``signoff/rtu_top.toml``, are given below with the release's figures.

======================  ========  ============  ============  =========
Goal                    Limit     Release 1.0   Release 1.1   Result
======================  ========  ============  ============  =========
``cell_area_um2``       8,170     9,610.6       9,485.5       missed
``power_mw``            56.16     58.08         55.38         met
``wire_length_um``      786,000   925,000       1,072,758     missed
======================  ========  ============  ============  =========

Three attempts missed the area and wire goals: the column regions
(columns-1), the rework of the hold repair and of the copy's clock gate
(columns-2) and a denser placement (columns-3). The column structure adds
registers and network logic (6,528 um2 against 5,494) that the buffers it
saves (2,637 um2 against 3,723) do not make up for, and its reduction and
broadcast run 512 nets each along the whole strip, so 1,280 to 1,780 routed
wires cross the strip at every column channel. Both goals stand in
``signoff/pending`` with these figures, and the top's verdict is SIGNOFF
OPEN on them alone. The top's own power fell from 12.80 to 10.09 mW.

4. Own Checks
=============

The own checks of the release run on the same layouts:

.. code-block:: text

   SCAN PASS 3 chains, 1157 steps
   SCAN PASS 30 chains, 2186 steps
   reset: PASS rtu_lane: core, ring
   reset: PASS rtu_top: core, ring
   layout figures: PASS, 0 misses
   insertion    495.6   at operand_pins.beat_data[569]$_DFF_P_/CLK
   skew          90.3   ... 18.6 ps credited below clock_trunk_3/Y
   clock tree: PASS, 40675 flops, 0 misses
   func   SS     flat          4.2          0.0       16.6          0.0
   func   FF     flat        263.2          0.0        5.8          0.0
   flat timing: PASS, 0 misses

The layout figures are utilization 59.6%, channels 9.72 and 9.972 um, and
the Vt mix: the tile 4.9% SLVT and 89.3% RVT, the top 5.1% SLVT and 91.8%
RVT.

``make handoff check-handoff`` in the same clone after the release build
wrote the views into build/handoff and passed:

.. code-block:: text

   handoff SS core_clk registers 7763, mean late 445.0 ps, mean early 381.4 ps, earliest 353.6 ps, latest 470.7 ps
   handoff FF core_clk registers 7763, mean late 297.7 ps, mean early 256.4 ps, earliest 236.1 ps, latest 328.5 ps
   check views: PASS rtu_lane, 0 misses
   check views: PASS rtu_top, 0 misses
     setup of ring_shift (fall) against ring_clk: SS Liberty 1056.5 ps, flat 1037.4 ps, tolerance 25 ps

The project's scripts on the release build:

- ``make top-cells``: 77,797 cells, 9,485.471 um2, 1,072,757.705 um of wire
  and 1,024,512 vias, each equal to the sign-off's (``runs/top_cells.rst``,
  section 3).
- ``make strip-tracks``: 1,280 to 1,780 routed wires across the strip at the
  column channels, 45.5% to 63.7% of the usable horizontal tracks there
  (``runs/networks_by_column.rst``, section 5).
- ``make equiv-release`` at c4f723c, whose RTL is the release's: the top's
  text equal to release 1.0's but for the operand pins' lane count and the
  queue wiring, and the operand pins, the compaction and the result path
  each proved equivalent to f44da61's (``runs/networks_by_column.rst``,
  section 1).
- ``make mutant-equiv`` on c456c47: mutants 8 and 16 proved equivalent
  (``runs/mutants.rst``, section 4).
- ``.ci/run`` from a fresh clone of c456c47 and of a898a4a, each with an
  empty HOME: 16 passed, 0 failed.

5. Also Run on These Layouts
============================

- drc with ``--seed`` 2 to 10 on the release GDS of the top (``signoff run
  signoff/rtu_top.toml --only drc --seed N``, each with its own ``--out``,
  beside the other runs): each passed, with no marker beyond the rules that
  stock blocks break too. With the release run's own draw the ten covered
  459 of the die's 861 windows; the seeds added 63, 40, 31, 31, 33, 28, 19,
  24 and 17 windows that no earlier draw had checked. Seeds 6 to 10 ran after
  the release, at 2,060 to 2,730 s each. The windows of each draw are listed
  in ``runs/drc_windows_release_1_1.txt`` (written by
  ``scripts/drc_windows.py``). 402 windows were checked by no draw.
- The recording run of the release build (9473411): SIGNOFF PASS at the
  tile (27 passed) and SIGNOFF OPEN at the top (28 passed; open: goals),
  writing the figures of ``runs/signoff.csv`` that the release's record
  check then held.

6. Added After the Release
==========================

The checks below were written after the release commit and run on the same
layouts, from a copy of the release build with the later scripts. ``make
handoff check-handoff`` wrote the top's TT model and the shift-mode models
of both levels (``flow/handoff.tcl``), each corner in a session of its own,
and the view check read all five models of each level:

.. code-block:: text

   handoff func TT core_clk registers 7763, mean late 351.6 ps, mean early 302.1 ps, earliest 285.7 ps, latest 380.1 ps
   handoff shift SS slack of setup 355.7 ps, of hold 16.6 ps
   handoff shift FF slack of setup 640.3 ps, of hold 13.7 ps
   check views: PASS rtu_lane, 0 misses
   check views: PASS rtu_top, 0 misses

The clock tree check, which now also reports ``ring_clk``, gave the
``core_clk`` figures of section 4 again and these lines for the ring clock:

.. code-block:: text

   insertion    340.7   at top_ring.clear_held[0]$_SDFFE_PP0P_/CLK
   earliest     282.1   at g_lane[11].tile/ring.flag_sync.second[1]$_SDFF_PP0_/CLK
   ring_clk: 193 flops, spread 58.6 ps

``make edge-overhang`` recorded how far the top's GDS and abstract reach
past the die outline:

.. code-block:: text

   edge overhang: GDS rtu_top 17 of 50 layers past the outline, at most 22 nm (10/0, south)
   edge overhang: LEF rtu_top 14 of 15 layers past the outline, at most 17 nm (M6 OBS, south)

``make lockstep`` ran the top's bench with release 1.0 beside the RTL of
this release, and ``make test-lockstep`` saw it fail on the expansion column
from before a29db61:

.. code-block:: text

   lockstep: PASS: workload, masks, corners, disable, flag_clears, reset_domains, ring_resets, random, slab_infinite, stream_gaps, 159396 cycles equal to f44da61 in four states
   lockstep: the if select fails as it should

A fourth attempt at the goals, columns-4 with the pins of each column
ordered by bit, was judged at global route and missed both
(``runs/networks_by_column.rst``, section 5).

7. Release 1.0
==============

A clone of f44da61 was built in a folder of its own with ``make THREADS=4
gds-rtu_top`` and ``make views``, which rebuilt both levels from synthesis
to GDS. The sign-off's slack and electrical checks (``--only
slack,electrical``) then passed at both levels with release 1.0's figures:
setup +21.375 ps and hold +21.517 ps in the tile, +7.314 ps and +11.158 ps
at the top. Its global route showed the 229 congested edges of
closure-final. The whole sign-off was not run on that rebuild.

8. Not Run, and Open
====================

- The top's two goals of cell area and wire are open, with their figures
  and causes in ``signoff/pending``.
- The top's synthesized count, 45,820 cells, stands above the
  specification's ceiling of 40,000 (R27 of the design review, open).
- The worst setup path of the top still runs from ``opd_valid`` through six
  repair buffers along the strip to the enable of column 7's beat gate; it
  holds 16.6 ps in the sign-off, and the gate enables that ports drive were
  not rebuilt by column.
- The flat timing reads the top's setup at +4.2 ps, 10.8 ps below the tiles'
  views, as in release 1.0; the sign-off's 15 ps hand-off is read with the
  views.
- Over the south row the top's M6 is almost free at every column channel,
  while the strip's horizontal tracks hold the congestion; moving the
  networks' crossing wires there was not tried.
- The open item of the datasheet (``doc/integration.rst``, section 8), the
  overhang past the south and north die edges, stands in these layouts.
