.. ===========================================================================
.. release_1_4.rst  The release run of version 1.4
.. ===========================================================================

======================
Release 1.4 of rtu_top
======================

Release 1.4 mends three ring crossings of release 1.3 in the RTL of both
levels (``runs/ring_crossings.rst``). The tile is release 1.3's layout,
built from release 1.3's tile RTL, with an ECO of four gates on its flag
synchronizer, and it is signed off against a synthesis of its RTL as it is
now with a ``[frozen]`` table on its start. The top is a new run of the
mended RTL, with one buffer added by an ECO stage on its routed database.
Both levels are signed off by their own configurations,
``signoff/rtu_lane.toml`` and ``signoff/rtu_top.toml``, and
``signoff/pending`` is empty.

1. Runs
=======

Release 1.4 is commit 6fb3246. Its layouts were built by ``make THREADS=8
signoff SIGNOFF_FLAGS=--record`` in a clean clone at 943346b with an empty
build folder, in 65 minutes. The tile ran from release 1.3's synthesis
through its ECO stage to GDS, the top from synthesis through its ECO stage
to GDS, and the whole sign-off of both levels and the own checks on the
final views followed. This recording run gave the rows of both levels in
``runs/signoff.csv`` (6fb3246):

.. code-block:: text

   SIGNOFF PASS rtu_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   === signoff-rtu_lane passed in 490 s
   SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   === signoff-rtu_top passed in 3336 s
   === checks-final passed in 75 s
   3 passed, 0 failed

The final DEFs of both levels equal, byte for byte, those of the runs in the
working tree that ``runs/ring_crossings.rst`` describes. The commits after
943346b changed the own checks' make file, the Makefile's equivalence
target and ``runs/signoff.csv``, which no stage reads. The release run was

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--release

in the same clone, at 6fb3246 with no file changed against the commit.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS rtu_lane: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   === signoff-rtu_lane passed in 300 s
   PASS  drc          3 of 3 items passed, 2277 s
   PASS  mutants      2 of 2 items passed, 2618 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   === signoff-rtu_top passed in 2632 s
   === checks-final passed in 80 s
   3 passed, 0 failed

Make rebuilt nothing, so the release run judged the layouts of the recording
run, in 50 minutes. Both levels are signed off, with ``signoff/pending``
empty. The tile's ``[frozen]`` check passed again on its five items. The
release's figures of the top equal those of its record:

.. code-block:: text

   rtu_top:  setup_slack_ns=0.018229 hold_slack_ns=0.012193 power_mw=55.599 cell_area_um2=9619.3
             die_area_um2=82559 wire_length_um=1.0718e+06 timed_endpoints=35038 synth_cells=45837
             bench_box_latency_cycles=17 box_cycles_per_node_at_16_lanes=2
             triangle_cycles_per_query_at_16_lanes=1.25

3. Figures
==========

The figures of both levels are listed below beside release 1.3's, from the
sign-off runs of the two release builds and from the own checks on their
final views.

=================================  ===================  ===================
Figure                             Release 1.3          Release 1.4
=================================  ===================  ===================
Setup at SS, sign-off, tile        +21.4 ps             +21.4 ps
Hold at FF, sign-off, tile         +21.5 ps             +21.4 ps
Setup at SS, sign-off, top         +18.1 ps             +18.2 ps
Hold at FF, sign-off, top          +12.1 ps             +12.2 ps
Flat setup at SS                   +4.2 ps              +4.2 ps
Flat hold at FF                    +12.3 ps             +14.0 ps
Clock insertion, skew              500.1 ps, 91.4 ps    521.3 ps, 87.9 ps
IR drop at the top, VDD and VSS    0.872%, 0.736%       0.872%, 0.737%
Power of the block                 55.399 mW            55.599 mW
Cells of the top, routed           77,578               76,481
Cell area of the top               9,568.6 um2          9,619.3 um2
Wire of the top                    1,061,728 um         1,071,780 um
Top Vt mix, SLVT and RVT           4.9%, 92.2%          5.3%, 91.3%
Synthesized cells, tile            11,065               11,212
Synthesized cells, top             45,817               45,837
Timed endpoints of the top         34,924               35,038
=================================  ===================  ===================

The tile's synthesized cells are those of the synthesis that its sign-off
proves the final netlist against, which is of the RTL as it is now. Its
layout starts from release 1.3's synthesis of 11,065 cells. The tile's
``[frozen]`` check passed on all five items against its start, the
recovered routed database before the ECO, and its goal of no moved cell
held. The top's sign-off passed its goals (box latency 17 cycles, 2.0 cycles
per box node, 1.25 cycles per triangle query, 55.599 mW of at most
56.16 mW). Its rtl check proved 25,334 of 25,336 compare points and held the
other two (``sequencer.more``, ``sequencer.opd_replay``) over 20,000 random
cycles. The drc check ran on 173 of the top's 861 windows and 36 of the
tile's 40, and found no marker beyond the rules that stock blocks break
too. The top's mutant draw caught 28 of 30 (18 of 20 in control logic).
Its survivors are the tiles' four of earlier releases (``runs/mutants.rst``),
and it set aside 100 and 102 by its own rule without a proof. Five mutants
fell in the changed files, one each in ``rtu_lane_ring.sv``,
``rtu_lane_config.sv`` and the scan gate of ``rtu_top.sv`` and two in
``rtu_top_ring.sv``, and the bench caught all five. None fell in the new
registers themselves. The tile's survivors are its three of earlier
releases.

4. Own Checks and Hand-off
==========================

``make checks-final`` passed on the final views of both levels. The scan
shift passed on every chain of both levels and held the four handshake
outputs at 0 in all 8,755 samples of the shift, each following its register
in the captures at 0 and at 1. The four-state reset of both levels, the
layout figures, the clock tree (insertion 521.3 ps, skew 87.9 ps), the flat
timing and the edge overhang passed. ``make handoff check-handoff`` wrote
the views into ``build/handoff`` and passed:

.. code-block:: text

   check views: PASS rtu_lane, 0 misses
   check views: PASS rtu_top, 0 misses
   edge overhang: GDS rtu_top 0 of 50 layers past the outline
   edge overhang: LEF rtu_top 0 of 15 layers past the outline
   disable spread slow: window 397.9 ps against 1066.6 ps
   disable spread fast: window 208.9 ps against 1066.6 ps

These ran on a copy of the recording run's build folder at 943346b, where
``scripts/disable_spread.tcl`` was run from the working tree before its
commit (a65cae9).

5. Equivalence with Release 1.0 and of the Survivors
====================================================

``make equiv-release`` in the clone of the release build, after the release
run, proved the three units of the networks by column equal to release
1.0's (``rtu_operand_pins``, ``rtu_compaction``, ``rtu_result_path``) in
139 s. The ring crossing files changed since release 1.0 are listed by the
script and not compared (``tools/equiv_release.py`` from 5cf43ef). ``make
mutant-equiv`` proved the tile's survivor 8 (synthesis 12 s, proof 7 s) and
the top's 16, now 17 (19 s, 33 s), equal to the RTL again.

6. Extra DRC Draw
=================

One more draw on the release build's GDS, ``signoff run
signoff/rtu_top.toml --only drc --seed 31``, passed in 1,347 s with no marker
beyond the rules that stock blocks break too. With the release run's draw it
covered 233 of the top's 861 windows (``runs/drc_windows_release_1_4.txt``,
written by ``scripts/drc_windows.py``). The other 628 windows were not
checked on release 1.4's GDS, and the windows were not matched to the new
registers or to the buffer of the top's ECO.
