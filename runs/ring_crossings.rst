.. ===========================================================================
.. ring_crossings.rst  Ring crossing mends of release 1.4
.. ===========================================================================

===========================
Ring Crossing Mends, Runs
===========================

Release 1.3 broke three rules of Peccary-RTU Interface in its ring
crossings. Release 1.4 mends them in the RTL of both levels. The tile keeps
release 1.3's layout with an ECO of four gates, and the top is a new run
with a one-buffer ECO. This record gives the causes, the tests and the
layouts that were tried.

1. Defects and Mends
====================

+------------------------------+-------------------------------------------+-------------------------------------------+
| Defect of release 1.3        | Cause                                     | Mend                                      |
+==============================+===========================================+===========================================+
| An update followed by a ring | The top opened its quiet window from the  | The top's segment holds ``update_held``,  |
| reset in the next ring cycle | synchronized ``ring_rst_n`` pin, which    | written at the toggle's own edge (1 by an |
| was lost at the top, while   | falls up to one ring cycle before the     | update, 0 by a ring reset). The top acts  |
| the tiles acted on its clear | reset's edge, so the window hid the       | on a toggle change only when it reads 1.  |
| bits                         | update's own toggle change                | The pin synchronizer and window are gone  |
+------------------------------+-------------------------------------------+-------------------------------------------+
| A capture one or two ring    | The tile's flag synchronizer was reset by | Its reset is tied high, as at the top     |
| cycles after a ring reset    | ``ring_rst_n`` and needed two ring edges  |                                           |
| read every lane flag as 0    | to fill again                             |                                           |
+------------------------------+-------------------------------------------+-------------------------------------------+
| The lane disable word was    | ``rtu_lane_config`` loaded                | The capture after a core reset reads the  |
| sampled with no synchronizer | ``~ring_disable`` on every edge through   | word through ``disable_sync`` (two flops  |
| at a core reset exit         | the reset and in the cycle after it       | a bit, running through the reset) and     |
|                              |                                           | takes it from two equal successive        |
|                              |                                           | samples. An update that comes first takes |
|                              |                                           | the word as before                        |
+------------------------------+-------------------------------------------+-------------------------------------------+

A neighbour of the first mend was kept: synchronizing a ring-domain copy of
``ring_rst_n`` would have opened the window at the reset's edge, but would
have hidden an update made in the first ring cycle after the reset, whose
toggle changes at the same edge as that copy. ``update_held`` is read like
``clear_held``, two core cycles after it settles, so neither neighbour
depends on when the pin moves within the ring budget.

The third mend's crossing is listed in ``signoff/rtu_top.toml`` as a
synchroniser from ``g_lane[*].tile.ring_disable`` to
``lane_config.disable_sync.first`` and as qualified elsewhere. The agreement
rule needs the sixteen bits of one ring edge to reach the first stage within
one core period. The ring-to-core bound of 1,000 ps counts from the ring
flops' clock pins, so the ring tree's skew adds to it, and ``make
disable-spread`` measures the window on the final top (section 5).

2. Tests
========

The locked bench stays as it is. Its new tests are patches applied to a
copy in ``build/bench``. ``tests/bench/ring_crossings.patch`` adds the parts
``ring_update_reset`` and ``ring_reset_capture``, which run as the bench run
``+test=ring_crossings``, the twelfth run of ``designs/rtu_top.json``.
``tests/bench/core_reset_word.patch`` adds ``core_reset_word``, which forces
a late copy of each held disable bit into the top's capture, 0 to 1,000 ps
after the tile's output, with bits 3 and 4 at 100 and 900 ps in both orders
and the update 300 to 700 ps ahead of the core edge 2, 3, 4 or 5 edges
after the release of ``core_rst_n``. The sign-off's bench may not reach into
the design, so that part runs on the RTL alone (``make
test-core-reset-word``). ``make test-bench-release`` runs each of the three
parts with release 1.3's ``rtu_top_ring.sv``, ``rtu_lane_ring.sv`` and
``rtu_lane_config.sv`` in place of the current ones, and sees each fail. Both
run in CI as ``test-bench-rtl``.

The results, seed 1, were as follows.

======================  ===================================  =================================================
Part                    Release 1.4 RTL                      Release 1.3's ring files
======================  ===================================  =================================================
``ring_update_reset``   pass, 14,600 cycles                  fail: ``tag 36 pass 0 beat 0: reg 255 mask
                                                             00000007, expected reg 255 mask 00003fff``
``ring_reset_capture``  pass, 3,362 cycles                   fail: ``capture 1 ring cycles after a ring reset:
                                                             lane 0 invalid reads 0, expected 1``
``core_reset_word``     pass, 11,318 cycles                  fail: ``opd_replay 0 in pass 1 of 32 of tag 29``
                                                             (16 lanes ran a query for one lane)
======================  ===================================  =================================================

``ring_update_reset`` covers the update with the reset's pin falling 0, 50
and 100 ps after the update's edge, clear bits at 0 and 1 and the toggle at
0 and 1, and checks the results against the model for either legal outcome
and the flags against that outcome. On release 1.3 the two cases at 0 ps
fail and those at 50 and 100 ps pass, because an RTL run has no wire delay.
It also covers a ring reset alone, with the toggle at 0 and at 1, and an
update in the first ring cycle after a reset. The sign-off's bench, with the
twelve runs, passed in Verilator (``make design-rtu_top``), and all three
parts and the eleven older runs passed in Poppy. ``make lockstep`` ran the
locked bench's ten runs beside release 1.0 with no mismatch in 159,396
cycles, and the four-state reset check passed at both levels
(``make reset-sim``).

3. Layouts
==========

The first run took the new RTL through the flow at both levels. The tile
synthesized to 11,212 cells against release 1.3's 11,065. Release 1.3's
synthesis had missed its estimate by 17 ps on the path from ``ring_rst_n``
into the flag synchronizer and relaxed the whole clock for it, and the new
RTL has no such path. The tile grew by one row pair to 42.12 x 72.36 um,
its inputs needed about 30 ps more setup at SS (``in_data[0]`` 131.9 ps
against 99.6 ps) and its SS insertion fell from 153.2 to 136.6 ps. The top's
floorplan first failed to align ``scan_out[2]`` with the M5 track grid,
because the tile's abstract had given the pin a merged edge shape across
its track. With the pin kept to its track (``flow/abstract_pins.py``), the
top missed setup by 217 ps at global route, with 1,464 tracks of overflow,
and the repair was taken back because it cost hold.

The same top RTL with release 1.3's tile views closed at global route
(-0.3 ps) and after routing (+15.0 ps setup, +11.8 ps hold). The tile is
therefore release 1.3's with an ECO, and the top a new run. The runs are
listed below, with the flow's own figures (WNS and hold at SS and FF, ps).

=================  ================================  ================  =========  =========  ==========
Run                Tile                              Stage             WNS        Hold       Overflow
=================  ================================  ================  =========  =========  ==========
ring-new-tile      new RTL, new run                  global route      -217.1     +7.2       1,464
ring-release-tile  release 1.3's views               global route      -0.3       +3.5       349
                                                     GDS               +15.0      +11.8      −
ring-cts-buffer    release 1.3's with the ECO,       global route      -160.2     -2.9       317
                   output buffers in the tree stage
release build      release 1.3's with the ECO        global route      +23.7      -1.0       493
                                                     GDS               +15.0      +8.6       −
=================  ================================  ================  =========  =========  ==========

The runs before the release build ran from the working tree before its
commits (0864cf5, d4208eb). Ring-cts-buffer added the output buffers of the
next section in the clock tree stage of the flow, for every level. The
repair on global routes reached +43.6 ps and was taken back because it cost
hold, so the buffer went into an ECO stage on the routed top instead.

4. ECO Stages
=============

``flow/eco_flag_sync.tcl`` runs on the tile's recovered routed database,
``5_4_vt``, built from release 1.3's tile RTL. Its synthesized netlist and
placed DEF were equal, byte for byte, to those of a build of commit 6768830
in another folder on the same machine. Each stage of the flag synchronizer took
NOR2(ring reset, QN of the stage before), and each NOR2 becomes an inverter
of the same drive on its own site:

.. code-block:: text

   eco ring reset net: _04576_
   eco ring.flag_sync.first\[0\]$_SDFF_PP0_ _19965_ NOR2x1_ASAP7_75t_R at (4.428 17.280) gives way to INVx1_ASAP7_75t_R
   eco ring.flag_sync.second\[0\]$_SDFF_PP0_ _19962_ NOR2xp33_ASAP7_75t_R at (2.970 17.280) gives way to INVxp33_ASAP7_75t_R
   eco cells: 4 gates replaced, 0 start cells moved, 0 other start cells removed
   eco checks: 0 wiring faults, 0 router markers, 0 antenna violations
   eco after setup 15.0 hold 22.5

The tile's worst slacks are those of release 1.3. Its Liberty views differ
from release 1.3's by up to 0.1 ps on the ring arcs, and its abstract by the
one shape that ``abstract_pins.py`` now leaves as an obstruction.

The top's ``opd_ready`` leaves through the NOR2 of its scan gate, which the
sign-off's electrical check fails (port_buffers), while the repair had
buffered the other three handshake outputs. ``flow/eco_port_buffers.tcl``
puts a buffer between each output and the gate that drives it, placed on
the nearest free site with every other cell fixed:

.. code-block:: text

   eco opd_ready  driven by _16740_ NOR2x2_ASAP7_75t_R at (43.038 3.510)
   eco eco_opd_ready_buffer placed at (43.038 3.240) MX
   eco cells: 1 buffers added, 0 start cells moved, 0 removed
   eco checks: 0 wiring faults, 0 router markers, 0 antenna violations
   eco after setup 15.0 hold 8.6

A sign-off run of the slack and electrical checks on these layouts gave
setup +18.2 ps and hold +12.2 ps at the top, and every electrical item
passed. The whole runs are in ``runs/release_1_4.rst``.

5. Not Checked
==============

- The agreement rule of the disable word's synchronizer rests on the spread
  of the sixteen bits' arrival, which no constraint bounds on its own.
  ``make disable-spread`` measures it on the final top instead: each bit's
  arrival behind the ring edge less its flop's clock arrival spread over
  397.9 ps at SS and 208.9 ps at FF on the release build (943346b), against
  the core period of 1,066.6 ps. With a limit of 300 ps the check fails.
- ``core_reset_word`` imitates the wire delays with forced delays in an RTL
  run, relies on two internal names, cannot tell lane 3 alone from lane 4
  alone by the results, and covers reset exits 2 to 5 core edges after the
  release.
- The 50 and 100 ps cases of ``ring_update_reset`` differ from the 0 ps case
  only where a core edge falls inside the delay, because an RTL run has no
  wire delay.
