.. ===========================================================================
.. release_1_3.rst  The release run of version 1.3
.. ===========================================================================

======================
Release 1.3 of rtu_top
======================

Release 1.3 is release 1.2 with one functional ECO on its routed top. The
outputs ``res_valid``, ``iss_ready``, ``opd_ready`` and ``opd_replay`` are
held at 0 while ``scan_en`` is 1, and nothing else changes
(``runs/eco_scan_hold.rst``). Release 1.2's RTL, constraints and flow
scripts are unchanged. The RTL change and the testbench's new run are
patches in ``eco/`` on copies, and the ECO stage edits release 1.2's routed
database. The tile is release 1.2's. The ECO is signed off by its own
configuration, ``signoff/rtu_top_eco.toml`` (``rtu_top-eco``), with the
top's limits and a ``[frozen]`` table against release 1.2's routed top, and
``signoff/pending`` is empty.

1. Runs
=======

Release 1.3 is commit 6768830. Its layouts were built by ``make THREADS=8
signoff SIGNOFF_FLAGS=--record`` in a clean clone at 3f2d226 with an empty
build folder, in 65 minutes. Both levels of release 1.2 ran from synthesis
to GDS, the patched copy of the RTL was synthesized, the ECO stage ran on the
routed top, and the whole sign-off of the tile and of the ECO and the own
checks on the ECO's views followed. This recording run gave the rows of
``rtu_top-eco`` in ``runs/signoff.csv`` (6768830):

.. code-block:: text

   SIGNOFF PASS rtu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   === signoff-rtu_lane passed in 364 s
   SIGNOFF PASS rtu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   === signoff-rtu_top_eco passed in 3417 s
   === checks-final passed in 103 s
   3 passed, 0 failed

The final DEFs of both levels of release 1.2 that this clone rebuilt are
equal, byte for byte, to those of release 1.2's release build, and so is the
tile's GDS. The commit after 3f2d226 changed only ``runs/signoff.csv``,
which no stage reads. The release run was

.. code-block:: text

   make THREADS=8 signoff SIGNOFF_FLAGS=--release

in the same clone, at 6768830 with no file changed against the commit.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS rtu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   === signoff-rtu_lane passed in 343 s
   PASS  frozen       15 of 15 items passed, 456 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rtu_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   === signoff-rtu_top_eco passed in 3099 s
   === checks-final passed in 80 s
   3 passed, 0 failed

Make rebuilt nothing, so the release run judged the layouts of the recording
run. The tile and the top's ECO are signed off, with ``signoff/pending``
empty. The release's figures of the ECO equal those of its record:

.. code-block:: text

   rtu_top-eco:  setup_slack_ns=0.018149 hold_slack_ns=0.012147 power_mw=55.399 cell_area_um2=9568.6
                 die_area_um2=82559 wire_length_um=1.0617e+06 timed_endpoints=34924 synth_cells=45817
                 bench_box_latency_cycles=17 box_cycles_per_node_at_16_lanes=2
                 triangle_cycles_per_query_at_16_lanes=1.25

The release run ran beside other sign-off runs on the same machine, so its
check times are longer than the recording run's.

3. Figures
==========

The ECO's figures are listed below beside release 1.2's, from the sign-off
runs of the two release builds and from the own checks on their final
views.

=================================  ===================  ===================
Figure                             Release 1.2          Release 1.3
=================================  ===================  ===================
Setup at SS, sign-off              +18.1 ps             +18.1 ps
Hold at FF, sign-off               +12.1 ps             +12.1 ps
Flat setup at SS                   +4.2 ps              +4.2 ps
Flat hold at FF                    +12.3 ps             +12.3 ps
Clock insertion, skew              500.1 ps, 91.4 ps    500.1 ps, 91.4 ps
IR drop at the top, VDD and VSS    0.872%, 0.736%       0.872%, 0.736%
Power of the block                 55.399 mW            55.399 mW
Cells of the top, routed           77,572               77,578
Cell area of the top               9,568.2 um2          9,568.6 um2
Wire of the top                    1,061,707 um         1,061,728 um
Top Vt mix, SLVT and RVT           4.9%, 92.2%          4.9%, 92.2%
Synthesized cells of the top       45,820               45,817
Timed endpoints                    34,928               34,924
=================================  ===================  ===================

The sign-off timed four endpoints fewer. The four held outputs are
constant in ``shift`` under the mode's case analysis of ``scan_en``, but the
endpoints were not compared one by one. The ECO's ``[frozen]``
check passed on all 15 items with 6 cells added, none removed, resized or
moved, and 14 nets rerouted, and its goals held (``cells_moved`` 0,
``cells_added`` 6 of at most 16, 55.399 mW of at most 56.16 mW). The drc
check ran on 173 of the die's 861 windows and found no marker beyond the
rules that stock blocks break too.

4. Own Checks and Hand-off
==========================

``make checks-final`` on the ECO's views passed every check. The scan shift
held the four outputs at 0 in all 8,755 samples of the shift, and each
followed its register in the captures, at 0 and at 1. The flat timing table
equals release 1.2's line for line, and the layout figures, the clock tree
and the four-state reset (on the patched RTL) passed. ``make handoff-eco``
wrote the GDS, LEF, netlist, SPEF, constraints and the timing models of
``func`` at SS, TT and FF and of ``shift`` at SS and FF from the ECO's
database into ``build/handoff_eco``, and its check passed::

   check views: PASS rtu_lane, 0 misses
   check views: PASS rtu_top, 0 misses

No shape of the ECO's GDS or abstract reaches past the die outline::

   edge overhang: GDS rtu_top 0 of 50 layers past the outline
   edge overhang: LEF rtu_top 0 of 15 layers past the outline

5. Extra DRC Draws
==================

The sign-off's drc draw of 173 windows held the window of
``eco_iss_ready_hold`` but not those of the other five new cells. Two more
draws on the same GDS, ``signoff run signoff/rtu_top_eco.toml --only drc
--seed 21`` and ``--seed 22``, each passed with no marker beyond the rules
that stock blocks break too. The windows that held the new cells are listed
below, found from the cut shapes of each window's GDS.

=================================================  ============  =======  =======
Cells                                              Release run   Seed 21  Seed 22
=================================================  ============  =======  =======
``eco_iss_ready_hold``                             18, 52        16, 48   51
``eco_res_valid_hold``                             none          63       66
``eco_opd_ready_hold``, ``eco_opd_ready_driver``   none          none     126
``eco_opd_replay_scan_en_inv``,                    none          none     126
``eco_opd_replay_hold``
=================================================  ============  =======  =======

So the kit's deck has run over every new cell at least once. The three
draws held 281 of the die's 861 windows (``runs/drc_windows_release_1_3.txt``,
written by ``scripts/drc_windows.py``). The 14
rerouted nets reach beyond those windows, and the draws were not checked
net by net.

6. Not Run
==========

``make lockstep-eco`` and ``make test-scan-held-release`` read release 1.0
from the git history or release 1.2's final netlist, so they ran outside CI
(``runs/eco_scan_hold.rst``, section 6).
