.. ===========================================================================
.. integration.rst  Peccary-RTU datasheet for chip integration
.. ===========================================================================

=================================
Peccary-RTU Integration Datasheet
=================================

Peccary-RTU (``rtu_top``) is a hard macro of 405.00 × 203.85 um in ASAP7. It
holds sixteen lane tiles (``rtu_lane``, 42.12 × 71.82 um each) in two rows of
eight above a control strip along the south edge, and it runs ``core_clk`` at
937.5 MHz and ``ring_clk`` at 100 MHz. Signals are routed up to M7, and M8 and
M9 carry only the supply mesh. The ports and protocols are specified in
Peccary-RTU Interface, and the floorplan, clocking and budgets are derived in
Peccary-RTU Specification. Measured figures name the run that gave them, as
listed in Peccary-RTU Runs.


1. Outline and Pins
===================

1.1 Outline
-----------

The outline was frozen with the RTL and is a sign-off goal of the block
(82,560 um² at most). Its parts are listed below.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Die                            405.00 × 203.85 um, origin at the south-west
                               corner
Control strip                  0 to 50.016 um, full width
South tile row                 50.016 to 121.836 um
North tile row                 131.760 to 203.580 um (131.808 to 203.628 um in
                               release 1.1)
Cell rows                      0.27 to 203.58 um, full width
Tile columns                   8, at x = 51.84 c um (c = 0 to 7)
Channels                       9.72 um between columns, 9.924 um between rows
                               (9.972 um in release 1.1)
Routing inside the block       M1 to M7
=============================  ==============================================

1.2 Pins by edge
----------------

Every signal pin lies on the die edge. The table gives the pins of each edge,
their layer and where along the edge they stand, with x and y measured from
the south-west corner.

=====  =====  =====  ==========================================================
Edge   Pins   Layer  Ports and span
=====  =====  =====  ==========================================================
South  2,080  M5     ``opd_data``, ``res_data`` and ``res_mask`` of threads c,
                     c + 8, c + 16 and c + 24 below column c, from 51.84 c +
                     0.5 to 51.84 c + 41.62 um, each data bit beside its
                     result bit
South  36     M5     ``opd_valid``, ``opd_ready``, ``opd_last``,
                     ``opd_replay`` and ``opd_mask`` in the channel of
                     columns 0 and 1, from 42.62 to 51.34 um
South  17     M5     ``res_valid``, ``res_tag`` and ``res_reg`` in the channel
                     of columns 1 and 2, from 94.46 to 103.18 um
West   2      M6     ``core_clk`` and ``core_rst_n``, from 1.0 to 3.0 um
West   19     M6     ``iss_valid``, ``iss_ready``, ``iss_op``, ``iss_tag`` and
                     ``iss_dst``, from 5.0 to 25.008 um
West   6      M6     ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``,
                     ``ring_shift`` and ``ring_update``, from 27.008 to
                     48.016 um
North  48     M7     ``scan_in`` and ``scan_out`` of chains 3c to 3c + 2 above
                     the middle 40% of column c
East   13     M6     ``scan_en`` and chains 24 to 29, from 5.0 to 45.016 um
=====  =====  =====  ==========================================================

The 2,221 signal pins are spread evenly over their spans on the layer's
tracks, clear of the supply straps. The exact shapes are those of the LEF
abstract (section 7), and ``make check-handoff`` holds every pin to the edge
and layer of this table.


2. Supply
=========

2.1 Straps
----------

``VDD`` and ``VSS`` are the only supplies. The rails and straps of the top
are listed below, as the floorplan and power grid scripts of the flow set
them. Offsets give the centre line of the first strap from the die origin,
and in every pair ``VDD`` follows ``VSS`` by one width plus the spacing. The
tiles carry their own M1 and M2 rails and M5 strap pairs (0.216 um wide,
every 5.4 um), which the top reaches through vias from its M6 straps.

======  ==========  ======  ========  ========  ========  ====================
Layer   Direction   Width   Spacing   Pitch     Offset    Use
======  ==========  ======  ========  ========  ========  ====================
M1, M2  horizontal  0.018             0.54      0         rails along the rows
                                                          of the strip and
                                                          channels
M5      vertical    0.216   0.216     10.368    5.324     strap pairs in the
                                                          strip and channels,
                                                          one pair in each
                                                          column channel
M6      horizontal  0.544   2.056     10.8      3.0       under every M8
                                                          strap, vias down to
                                                          the tile and strip
                                                          M5 straps
M7      vertical    0.544   0.544     21.6      15.0      joins M6 to M8
M8      horizontal  1.6     1.0       10.8      3.0       mesh, supply pins
M9      vertical    1.6     1.0       21.6      5.0       mesh, supply pins
======  ==========  ======  ========  ========  ========  ====================

All widths, spacings, pitches and offsets are in um. The V6 and V7 arrays
use a cut pitch of 0.078 um and the V8 arrays 0.114 um. The M5 pitch and
offset follow from the tile width, so they move with the outline.

2.2 Landing of the chip's grid
------------------------------

The LEF abstract gives every M8 and M9 strap as a supply pin, and no layer
above M7 is obstructed. The chip's grid must land on the M9 straps, and it
must feed each of them at least every 21.6 um along its length, where the
strap crosses an M8 strap of its own net. These are the feed points that the
top's IR drop sign-off assumed.

=====  ======================  ======================  ====================
Net    x, M9 strap centre      y, M8 strap centre      Points
=====  ======================  ======================  ====================
VSS    5.0 + 21.6 i            13.8 + 21.6 j           19 × 9 = 171
VDD    7.6 + 21.6 i            16.4 + 21.6 j           19 × 9 = 171
=====  ======================  ======================  ====================

Here i runs from 0 to 18 and j from 0 to 8. With these points the worst
static drop of the top was 0.872% against 1.5% in release 1.4, as in release
1.2 (0.853% in release 1.1), on the grid with its M6 and M7 straps. That figure takes the
tiles' power from their Liberty views, so it is an estimate. A chip grid
that feeds fewer points must be checked again by the chip's own analysis.
The tile's share of the drop, 0.194% against 0.5%, was measured with the
tile fed at the top's vias (release 1.4).


3. Clocks
=========

3.1 core_clk
------------

``core_clk`` enters at the south-west corner on M6. A trunk runs along the
strip to the centre of the array, and a balanced H-tree feeds the four clock
channels. Each channel node drives the clock pins of four tiles and the
top's own registers and clock gates, with every branch padded until the
mean late arrival of its registers meets the latest branch. The measured
figures are listed below. They are flat figures across both levels at SS,
with the 5% derates, on extracted wires.

===================================  =======  ==============
Figure                               Limit    release build
                                              of release 1.4
===================================  =======  ==============
Insertion, pin to the latest flop    595 ps   521.3 ps
Skew across all tiles and the top    100 ps   87.9 ps
===================================  =======  ==============

The balancing counts a tile's registers at 158 ps behind its clock pin,
their mean late arrival in a flat run of both levels at SS.

3.2 Balance point
-----------------

Every port budget counts from the mean clock arrival at the block's
registers, not from the ``core_clk`` pin. The block's registers are those of
both levels, 40,703 in all, of which the tiles hold 32,912. The shader clock
spine must therefore treat the ``core_clk`` pin as a sink whose own
insertion is that mean arrival, so that the spine's edge at the block's
registers meets the edge of the neighbouring logic. The timing models carry
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``core_clk``
(262.5 ps and 324.9 ps at FF for a sharp rising edge in release 1.4), which
a clock tree builder may read as the macro's pin delay. They are not the
mean, so the spine's balance point must be set from the figures below.
``make handoff`` prints the mean over both levels and the mean over the
top's own registers at each corner in its log. On the layouts of release 1.4
they were as follows.

======  ======================  ======================
Corner  Both levels, late and   Top's own registers,
        early                   late and early
======  ======================  ======================
SS      468.4 ps, 402.0 ps      477.5 ps, 411.2 ps
TT      361.7 ps, 311.4 ps      376.5 ps, 325.2 ps
FF      300.0 ps, 258.8 ps      317.9 ps, 275.2 ps
======  ======================  ======================

The tree is balanced at SS, where the two means lie within 9.2 ps. At FF the
tiles' registers stand earlier behind their pins, and the mean over both
levels lies 16.4 ps before the top's own. The block's own sign-off times the
tiles by their views and counts its budgets from the top's own registers, so
the flow repairs the hold of the input ports from the mean over both levels,
which the flat timing of both levels uses too (``runs/port_reference.rst``).
The spine must take the insertion from the models of the release that it
balances.

3.3 ring_clk
------------

``ring_clk`` is asynchronous to ``core_clk`` and is distributed by a plain
tree, and its ports have budgets of 4.5 ns (section 4). The clock tree check
reports its tree without a limit. On the release build of release 1.4 it
reached 194 flops, 18 in the top and 11 in each tile, between 225.5 ps and
274.3 ps at SS with the 5% derates.


4. Port Budgets
===============

The budgets below are the external delays of the block's constraints,
measured from the mean clock arrival at the block's registers. They hold at
SS (0.63 V, 100 C) with 5% on-chip derates, 32 ps setup uncertainty and 8 ps
hold uncertainty, with every hold budget at 0 ps. The chip must deliver an
input within its budget after the clock edge and must capture an output
with no more than its budget of wire and logic.

+-----------------------------------------+-------+----------+----------+----------+-----------+
| Ports                                   | Clock | func in  | func out | shift in | shift out |
+=========================================+=======+==========+==========+==========+===========+
| ``iss_valid``, ``iss_op``, ``iss_tag``, | core  | 585 ps   | 585 ps   | 3,333 ps | 3,333 ps  |
| ``iss_dst`` in, ``iss_ready`` out       |       |          |          |          |           |
+-----------------------------------------+-------+----------+----------+----------+-----------+
| ``opd_valid``, ``opd_data``,            | core  | 480 ps   | 480 ps   | 3,333 ps | 3,333 ps  |
| ``opd_mask``, ``opd_last`` in,          |       |          |          |          |           |
| ``opd_ready``, ``opd_replay`` out       |       |          |          |          |           |
+-----------------------------------------+-------+----------+----------+----------+-----------+
| ``res_valid``, ``res_mask``,            | core  |          | 427 ps   |          | 3,333 ps  |
| ``res_data``, ``res_tag``, ``res_reg``  |       |          |          |          |           |
+-----------------------------------------+-------+----------+----------+----------+-----------+
| ``scan_in``, ``scan_out`` of chains 3c, | core  | 355 ps   | 355 ps   | 3,333 ps | 3,333 ps  |
| 3c + 1 and 24 to 28                     |       |          |          |          |           |
+-----------------------------------------+-------+----------+----------+----------+-----------+
| ``ring_rst_n``, ``ring_in``,            | ring  | 4,500 ps | 4,500 ps | 4,500 ps | 4,500 ps  |
| ``ring_shift``, ``ring_update`` in,     |       |          |          |          |           |
| ``ring_out`` out                        |       |          |          |          |           |
+-----------------------------------------+-------+----------+----------+----------+-----------+
| ``scan_in``, ``scan_out`` of chains     | ring  | 3,333 ps | 3,333 ps | 3,333 ps | 3,333 ps  |
| 3c + 2 and 29                           |       |          |          |          |           |
+-----------------------------------------+-------+----------+----------+----------+-----------+

``core_clk`` runs at 1066.6 ps in ``func`` and at 10 ns in ``shift``, and
``ring_clk`` at 10 ns in both. ``scan_en`` is held at 0 in ``func`` and at 1
in ``shift``, so it has no budget of its own. ``core_rst_n`` is asynchronous
and has a bound of 1,000 ps from the pin to the first stage of its
synchronizer, with no hold check. The constraints drive every input with
``BUFx4_ASAP7_75t_R`` and each clock with ``BUFx8_ASAP7_75t_R`` and load every
output with 5 fF. The timing models of section 7 leave the drivers out, so
the chip times its own.

The time left inside the block in ``func`` after the setup uncertainty is
554.6 ps for the operand port, 449.6 ps for the issue port, 607.6 ps for the
result port and 679.6 ps for the core scan ports. The worst setup slack of
the block was +18.2 ps and the worst hold slack +12.2 ps in its sign-off
run, and +4.2 ps and +14.0 ps in the flat timing of both levels (release
build of release 1.4; release 1.2: +18.1, +12.1, +4.2 and +12.3 ps). The
worst flat hold was that of an operand input, ``opd_data`` bit 162.
The registers of the data ports stand at their pins (specification, section
7.1), so the ``res_data`` outputs and ``opd_data`` inputs are no longer the
worst paths.


5. Reset at Power-Up
====================

Both resets are active low. The order below brings the block to a known state
with all lanes enabled, every sticky flag at 0 and the ring at 0.

1. Start ``core_clk`` and ``ring_clk``.
2. Apply ``ring_rst_n`` low for at least one rising edge of ``ring_clk``.
   It is synchronous to ``ring_clk``.
3. Hold ``core_rst_n`` low for at least 8 ``core_clk`` cycles with the clock
   running. ``ring_rst_n`` must have been applied before ``core_rst_n`` is
   released, because the core captures the ring's held disable bits when it
   leaves reset.
4. Release ``core_rst_n``. It passes a two-flop synchronizer, so its release
   may come at any time relative to ``core_clk``.
5. Wait for ``iss_ready`` and ``opd_ready``, which rise within 16 cycles of
   the release.

The cycles after each release are listed below, counted from the release at
the pin.

===============================================  ===========================
Event                                            Cycles after the release
===============================================  ===========================
Top's control leaves reset                       3 ``core_clk``
Tiles leave reset                                4 ``core_clk``
``iss_ready`` and ``opd_ready`` high             16 ``core_clk`` at most
Ring takes its first command                     first ``ring_clk`` edge
                                                 with ``ring_rst_n`` high
===============================================  ===========================

A ring reset alone leaves the core state and the queries in flight alone, and
the core applies the ring's disable bits only after the next ring update.
Resets of one domain are specified in Peccary-RTU Interface, section 10.


6. Scan
=======

The block has 30 scan chains, each on one clock, with no lockup latch. In
``shift`` mode ``scan_en`` is 1, both clocks run at 100 MHz and every clock
gate is open. The chains, their ports and their lengths are listed below.

+-----------------+--------------+-----------------------------+-------------+-------------------+
| Chains          | Clock        | Path                        | Flops       | Pins              |
+=================+==============+=============================+=============+===================+
| 3c (c = 0 to 7) | ``core_clk`` | south, then north tile of   | 2,056       | north edge above  |
|                 |              | column c                    |             | column c, M7      |
+-----------------+--------------+-----------------------------+-------------+-------------------+
| 3c + 1          | ``core_clk`` | south, then north tile of   | 2,058       | north edge above  |
|                 |              | column c                    |             | column c, M7      |
+-----------------+--------------+-----------------------------+-------------+-------------------+
| 3c + 2          | ``ring_clk`` | south, then north tile of   | 22          | north edge above  |
|                 |              | column c                    |             | column c, M7      |
+-----------------+--------------+-----------------------------+-------------+-------------------+
| 24 to 28        | ``core_clk`` | the top's own flops         | 1,558 or    | east edge, M6     |
|                 |              |                             | 1,559       |                   |
+-----------------+--------------+-----------------------------+-------------+-------------------+
| 29              | ``ring_clk`` | the top's own flops         | 18          | east edge, M6     |
+-----------------+--------------+-----------------------------+-------------+-------------------+

The chains were counted by the project's scan shift check on the final
netlists of the release build of release 1.4, which passed on every chain.
The longest chain holds 2,058 flops, so a full load takes 2,058 cycles,
20.6 us at 100 MHz. Chain n enters at ``scan_in[n]`` and leaves at
``scan_out[n]``.

The write strobe and the ready outputs are held at 0 while ``scan_en`` is 1,
so the register-file banks and the warp scheduler see no scan data on them.
The outputs in each phase of a scan test are listed below.

===============================================  ==========================  ==========================
Outputs                                          Shift (``scan_en`` 1)       Capture (``scan_en`` 0)
===============================================  ==========================  ==========================
``res_valid``, ``iss_ready``, ``opd_ready``,     0                           their registers
``opd_replay``
``res_data``, ``res_mask``, ``res_tag``,         their registers, which      their registers
``res_reg``, ``ring_out``                        shift with scan data
``scan_out``                                     ends of the chains          ends of the chains
===============================================  ==========================  ==========================

The hold is a gate between each output's register and its pin, with no
register of its own, so the outputs follow their registers again as soon as
``scan_en`` falls. In release 1.2 and earlier all four follow their
registers in shift as well.


7. Views
========

``make handoff`` writes the views below into ``build/handoff`` from the
released database of both levels. The top's abstract and timing models are
written from the routed top, one corner a session, with its extracted
parasitics and the constraints of the mode less their driving cells. The
shift-mode models of both levels are written the same way, and the top's
against the tile's shift models. On the release build of release 1.1 the
top's shift and functional models at SS differ in six tables, by at most
0.32 ps.

+------------------------+----------------------------------------+----------------------+
| File                   | Content                                | Corner               |
+========================+========================================+======================+
| ``rtu_top.gds``        | merged GDS of the top, tiles and cells |                      |
+------------------------+----------------------------------------+----------------------+
| ``rtu_top.lef``        | abstract, supply pins on M8 and M9,    |                      |
|                        | obstructions on M1 to M7               |                      |
+------------------------+----------------------------------------+----------------------+
| ``rtu_top_ss.lib``     | timing model of ``func``               | SS, 0.63 V, 100 C    |
+------------------------+----------------------------------------+----------------------+
| ``rtu_top_ff.lib``     | timing model of ``func``               | FF, 0.77 V, 0 C      |
+------------------------+----------------------------------------+----------------------+
| ``rtu_top_tt.lib``     | timing model of ``func``               | TT, 0.70 V, 25 C     |
+------------------------+----------------------------------------+----------------------+
| ``rtu_top_shift_ss``   | timing models of ``shift``             | SS and FF            |
| ``.lib``,              |                                        |                      |
| ``rtu_top_shift_ff``   |                                        |                      |
| ``.lib``               |                                        |                      |
+------------------------+----------------------------------------+----------------------+
| ``rtu_top.v``          | final netlist of the top               |                      |
+------------------------+----------------------------------------+----------------------+
| ``rtu_top.spef``       | extracted parasitics of the top        | extraction rules of  |
|                        |                                        | the kit              |
+------------------------+----------------------------------------+----------------------+
| ``rtu_top.func.sdc``,  | constraints of both modes              |                      |
| ``rtu_top.shift.sdc``  |                                        |                      |
+------------------------+----------------------------------------+----------------------+
| ``rtu_lane.lef``       | tile abstract, supply pins on M5,      |                      |
|                        | obstructions on M1 to M5               |                      |
+------------------------+----------------------------------------+----------------------+
| ``rtu_lane_ss.lib``,   | tile timing models of ``func``         | SS, FF and TT        |
| ``rtu_lane_ff.lib``,   |                                        | (0.70 V, 25 C)       |
| ``rtu_lane_tt.lib``    |                                        |                      |
+------------------------+----------------------------------------+----------------------+
| ``rtu_lane_shift_ss``  | tile timing models of ``shift``        | SS and FF            |
| ``.lib``,              |                                        |                      |
| ``rtu_lane_shift_ff``  |                                        |                      |
| ``.lib``               |                                        |                      |
+------------------------+----------------------------------------+----------------------+
| ``rtu_lane.v``,        | final netlist and extracted            |                      |
| ``rtu_lane.spef``      | parasitics of the tile                 |                      |
+------------------------+----------------------------------------+----------------------+
| ``rtu_lane.func.sdc``, | tile constraints of both modes         |                      |
| ``rtu_lane.shift.sdc`` |                                        |                      |
+------------------------+----------------------------------------+----------------------+
| ``vt_mix.txt``         | cells of each level by threshold       |                      |
|                        | flavour, from the final netlists       |                      |
+------------------------+----------------------------------------+----------------------+

The threshold mix is counted on the final netlists, taps and fill left out
and the tiles counted in their own level. After Vt recovery in the release
build of release 1.4 the tile held 4.9% SLVT and 89.3% RVT cells and the top
5.3% SLVT and 91.3% RVT, against at most 32% SLVT and at least 30% RVT.

``make check-handoff`` holds the views of each level against each other and
fails on any missing file, section or line that it cannot read. Its checks
are listed below.

+-----------------------------------------------------+--------+
| Check                                               | Levels |
+=====================================================+========+
| Pin names and directions agree in the LEF, the SS   | both   |
| and FF models and the netlist's module              |        |
+-----------------------------------------------------+--------+
| LEF size equals the die of the final DEF            | both   |
+-----------------------------------------------------+--------+
| Signal pins on the edges and layers of section 1.2, | both   |
| the tile's as Peccary-RTU Specification, section    |        |
| 6.4 places them; a pin's own wire off the edge      |        |
| within the abstract's 1.5 um band                   |        |
+-----------------------------------------------------+--------+
| Supply pins on M8 and M9 (the tile's on M5), and    | both   |
| ``VDD`` and ``VSS`` in both models                  |        |
+-----------------------------------------------------+--------+
| Obstructions on every metal from M1 to M7 (the      | both   |
| tile's to M5) and on none above                     |        |
+-----------------------------------------------------+--------+
| Setup of the worst input port in the flat timing,   | top    |
| SS model against the flat figure, within 25 ps      |        |
+-----------------------------------------------------+--------+

The flat figure is taken from the setup report of the flat timing of both
levels in ``func`` at SS (``make checks-final``), which must be newer than
the top's final DEF. Only a path of a clock group counts, so the bounds of
the clock crossings are passed by. The model is read at 20 ps on both
transitions, because the report gives no slews, and the tolerance covers the
difference between a tile's view, through which the model times a path into
a tile, and its netlist in the flat timing. The flat report prints no pin on
a tile's edge,
so the tile's models are compared with the flat timing only in that check's
own rows of flat against view-based timing. ``make test-check-views`` renames
one pin of the tile's LEF and sees the check fail on the names alone.


8. Open Items
=============

Release 1.4 (commit 6fb3246) ended its release run in SIGNOFF PASS at
both levels with no open item (``runs/release_1_4.rst``), and the project's
own checks and the hand-off check passed on the same layouts. Its views,
written by ``make handoff`` into ``build/handoff``, are the ones to
integrate. Its tile is release 1.3's layout with four gates changed on their
own sites, so the tile's pins and outline are release 1.3's, and its
abstract differs by one edge shape that is now an obstruction rather than
part of a pin. Its top is a new layout on the same outline, floorplan and
pins. The figures that this datasheet gives for release 1.4 were measured on
its release build, and the others name their release. No shape of its GDS
or abstract reaches past the die outline.

Release 1.3 (commit 6768830) is signed off at the tile and at the top's ECO
(``runs/release_1_3.rst``). It loses a ring update followed by a ring reset
in the next ring cycle at the top, reads the lane flags as 0 in a capture
one or two ring cycles after a ring reset, and samples the lane disable word
without a synchronizer at a core reset exit (``runs/ring_crossings.rst``).

Release 1.2 (commit 868d7f7) is signed off at both levels
(``runs/release_1_2.rst``). Its outputs follow their registers in scan
shift, so it suits a chip only where the banks and the scheduler ignore them
during the core's scan test.

Release 1.1 (commit 3b7f95a) is not signed off at the top, where its
release run failed on two goals of that release alone. Its layouts reach up
to 22 nm past the top's south and north die edges, and its abstract 17 nm,
because its cell rows stood on those edges (``runs/die_edges.rst``). Its
views should not be integrated. Release 1.0 (commit f44da61) is signed off
at both levels (``runs/release_1_0.rst``).

The items below remain open for the chip's integration.

- The block's own sign-off counts the input ports' hold budgets from the
  top's own registers, which stand 16.4 ps after the mean over both levels
  at FF (section 3.2). The chip must balance its spine to the mean over both
  levels. In the flat timing of both levels the worst input, ``opd_data``
  bit 162, held +14.0 ps of hold, and ``ring_in``, which keeps the top's
  own reference, +39.1 ps.
- The IR drop of the top takes the tiles' power from their Liberty views
  (section 2.2), so it is an estimate.
