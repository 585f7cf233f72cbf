.. ===========================================================================
.. rtl_freeze.rst  RTL freeze and the die outline
.. ===========================================================================

==================
RTL Freeze
==================

1. Freeze
=========

The RTL is frozen at commit c40243a. The last change before the freeze gave
the top's result tag and register outputs a reset, because the four-state
reset simulation of the top showed them unknown for 60 core cycles after a
core reset alone. After that change every run of both testbenches, the
mutant draws of both levels (tile 29 of 30 and 18 of 20, top 28 of 30 and
18 of 20) and the four-state reset simulations of both levels passed. The
scan shift of every chain passed on the placed netlists of both levels built
before the change, and was not run again after it. Later RTL changes need a reason from a report,
a review finding or a failing test.

2. Outline
==========

The outline follows from the tile's cell area at the 58% utilization of the
specification and from the floorplan rules of Peccary-RTU Specification,
section Floorplan. The figures below are those of the floorplan at the
freeze.

+----------------------------+-------------------------------+
| Item                       | Value                         |
+============================+===============================+
| Tile cells at synthesis    | 11,028 (1,582.1 um2)          |
+----------------------------+-------------------------------+
| Tile outline               | 42.12 x 71.82 um (3,025 um2)  |
+----------------------------+-------------------------------+
| Die outline                | 405.00 x 203.85 um            |
+----------------------------+-------------------------------+
| Die area                   | 82,559 um2                    |
+----------------------------+-------------------------------+
| Aspect ratio               | 1.99 : 1                      |
+----------------------------+-------------------------------+
| Control strip height       | 50.016 um                     |
+----------------------------+-------------------------------+
| Channels                   | 9.72 um between columns,      |
|                            | 9.972 um between rows         |
+----------------------------+-------------------------------+

3. Open at the freeze
=====================

The clock skew across both levels (169.0 ps against 100 ps) and the flat
setup from the top's reset pipeline into the tiles (−79.3 ps on the placed
design) are open. Both are expected to close in the layout, and a change of
the RTL for either would need a report that shows the layout cannot.

Both closed in the layout, with no change of the RTL: the balanced clock
tree of ``clock_balance.rst`` gives 79.8 ps of skew and +40.3 ps of flat
setup.

4. Changes after the freeze
===========================

The RTL changed twice after the freeze, each time for a case of the second
review (Peccary-RTU Design Review, section 2) and the failing runs that it
called for. Neither change moves the outline.

+---------+-----------------------------------------+--------------------------------------+
| Commit  | Change                                  | Reason                               |
+=========+=========================================+======================================+
| 4d59704 | The top synchronizes ring_rst_n and     | Finding R14. The ring_reset_alone    |
|         | ignores the toggle change of a ring     | run fails without it.                |
|         | reset. The tile's update toggle is      |                                      |
|         | followed through a core reset. A gap    |                                      |
|         | inside a pass sets length_error.        |                                      |
+---------+-----------------------------------------+--------------------------------------+
| a60c00b | opd_ready stays high through a gap      | Finding R15. The pass_gap run failed |
|         | inside a pass, and a triangle pass      | with zeros in the pass after a       |
|         | after a gapped one waits                | gapped triangle pass and with        |
|         | GAP_TRI_TO_TRI idle cycles.             | opd_ready low inside a pass.         |
+---------+-----------------------------------------+--------------------------------------+
