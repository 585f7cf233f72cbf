.. ===========================================================================
.. networks_by_column.rst  Networks built and placed by column, attempts
.. ===========================================================================

=========================
Networks by Column, Runs
=========================

Release 1.0 gathered the compaction and expansion networks under columns 1 to
5, where its top spent 26,372 repair and 10,656 hold buffers. The networks are
now built by column (Peccary-RTU Specification, section 6.5), each column's
part placed under its column, and the hold repair was reworked
(``runs/hold_buffers.rst``). This record gives the proof against release 1.0,
the builds that were made on the way and the goals of the change.

1. Function
===========

The locked testbench passes every run on the RTL of a29db61 with a box
latency of 17 cycles, 2.0000 cycles per box node and 1.2500 per triangle (the
sign-off's bench check). ``make lane-counts`` passes the masks and workload
runs with ``LANES`` at 12 and 14.

No stage was added, so the RTL is proved equal to release 1.0's (f44da61)
with the equivalence checker, unit by unit (``make equiv-release``, run on
a29db61). The units are the operand pins, the compaction and the result path
(the pass descriptor queue and the expansion, joined by the wrappers in
``tests/cases/equiv_release``). The top's own text must equal release 1.0's
but for the lane count of the operand pins and the queue wiring, which the
script checks, and which it was seen to refuse with an inverted ring output.

.. code-block:: text

   equiv_release: rtu_top equals the release but for the operand pins' lane count and the queue wiring
   equiv_release: rtu_operand_pins against f44da61: equivalent
   equiv_release: rtu_compaction against f44da61: equivalent
   equiv_release: rtu_result_path against f44da61: equivalent

Each proof compares free registers after eight cycles of reset, with
``scan_en`` held low, and lets registers that no reset sets (operand and
result words, map orders, queue entries) power up alike in both designs.
Without that the compaction's search ended with no relation between the
registers after 2,454 s, and the whole top's after 2,686 s.

2. Builds
=========

Each build ran the top from synthesis to its final database with the tile of
release 1.0, which is unchanged, at eight threads. Its cells, area and wire
were counted by ``scripts/top_cells.py``, and its power by the sign-off's power
check (``signoff run signoff/rtu_top.toml --only power``), which gives the
top's own cells alone in such a run. The builds are listed below.

===========  =====================================================================
Build        What changed
===========  =====================================================================
columns-0    RTL 25eb7e2 (column copies of orders, ranks and members), the
             column modules kept as hierarchy, no regions
columns-1    RTL 363cba8 (the column copy holds decoded selects), column regions
             (d4168cb)
columns-2    RTL a86edc8 (the copy's clock gate), hold repair with delay cells
             and the Vt recovery on the sign-off's extraction (3553eb6)
columns-     RTL a29db61 (the lane counts of the review, an AND-OR select in
final        the expansion), the flow of columns-2; both levels from an empty
             build folder at c456c47, with the whole sign-off
columns-3    as columns-final, with the top's placement density raised from
             0.50 to 0.70; judged at global route (section 4)
columns-4    as the release build, with the operand and result pins of each
             column ordered by bit; judged at global route (section 5)
release      as columns-final, with 14 ps of hold kept by the top's repair on
build        extracted wires and 18 ps of setup on the sign-off's extraction
             kept by the Vt recovery (9473411), rebuilt in the same folder;
             the layouts of release 1.1
===========  =====================================================================

Their figures are given below against release 1.0. Power is that of the
top's own cells in the sign-off's power check.

==========================  ============  ===========  ===========  ===========
Figure                      Release 1.0   columns-0    columns-1    columns-2
==========================  ============  ===========  ===========  ===========
Cells of the top            77,785        92,797       84,926       77,635
Cell area (um2)             9,610.6       10,471.7     9,990.7      9,540.8
Registers (um2)             2,726.3       3,047.3      2,978.6      2,977.7
Network logic (um2)         2,767.3       3,297.4      3,477.2      3,472.7
Repair buffers (um2)        2,881.2       2,379.5      2,135.4      2,244.0
Hold buffers                10,656        17,066       14,028       6,811
Wire (um)                   925,000       873,203      1,046,836    1,056,155
Power of the top (mW)       12.795        not run      11.711       10.073
Congested edges, global     229           not read     320          367
route
==========================  ============  ===========  ===========  ===========

Without regions (columns-0) the placer gathered each column's modules in
columns 1 to 6 again, because the broadcast of every lane result to all eight
columns pulls the select logic toward the middle, and the 992 copy registers
of the first RTL made the top larger than release 1.0. With regions every
column's part stands under its column. At global route of columns-1 the
reduction then missed setup by 271 ps, seven columns of OR gates behind the
select decode, and the copy holding decoded selects took the decode out of
that path. In columns-1 the copy's 640 registers loaded through a feedback
mux every cycle and took the top's registers to 5.52 mW; with a clock gate in
columns-2 they take 4.85 mW.

The figures of the last two builds are given below. The release build's
cells, area and wire were counted by ``make top-cells`` on its final stage
and equal the sign-off's; of columns-final, whose folder the release build
reused, only the sign-off's figures were kept.

==========================  ============  ===============  ===============
Figure                      Release 1.0   columns-final    release build
==========================  ============  ===============  ===============
Cells of the top            77,785        not kept         77,797
Cell area (um2)             9,610.6       9,468.7          9,485.5
Registers (um2)             2,726.3       not kept         3,011.5
Network logic (um2)         2,767.3       not kept         3,516.5
Repair buffers (um2)        2,881.2       not kept         2,198.2
Hold buffers                10,656        not kept         5,985
Wire (um)                   925,000       1,072,300        1,072,758
Power of the top (mW)       12.795        10.096           10.094
Congested edges, global     229           436              436
route
Setup at SS, sign-off       +7.3 ps       +14.3 ps         +16.6 ps
Hold at FF, sign-off        +11.2 ps      +5.4 ps          +11.8 ps
Flat hold at FF             +9.4 ps       -3.2 ps          +5.8 ps
==========================  ============  ===============  ===============

columns-final missed two marks of this release. Its top handed off 14.3 ps
of setup in the sign-off, under the 15 ps that each level must hand off,
although the Vt recovery had kept 16.0 ps on the sign-off's extraction by
the router's timer: the worst path, ``opd_valid`` to the enable of the beat
gate of column 7 (``operand_pins.g_column[7].beat_gate.gate``), read 1.7 ps
less in the sign-off's timer. And the project's flat timing read -3.2 ps of
hold at FF on 57 operand inputs (``opd_data[608]`` the worst), where the
tiles' views read +6.8 ps: with the tiles' netlists in the design, the port
budgets count from the mean arrival over 40,675 registers instead of the
top's 7,763, which stood 10.0 ps earlier at FF. The release build keeps 18 ps
of setup on the sign-off's extraction and 14 ps of hold in the top's repair
on extracted wires (``flow/settings.tcl``), and read +16.6 ps and +5.8 ps.
Both levels then pass every check but the top's two goals.

The power of the top fell from 12.80 to 10.07 mW in columns-2. Its repair
buffers take 1.24 mW (release 1.0: 4.47) and its hold buffers 0.27 mW (1.01),
while its registers take 4.85 mW (3.81) and its network logic 0.63 mW
(0.33). The sign-off's slack check of columns-2 passed all 36 items.

3. By Column
============

The cells, power and wire of the top by column are given below for release
1.0 and columns-2, with each channel counted with the column to its west.

=======  ======================  =========================  =====================
Column   Cells, 1.0 / columns-2  Power (mW), 1.0 / col.-2   Wire (mm), 1.0 /
                                                            col.-2
=======  ======================  =========================  =====================
0        3,928 / 15,465          0.901 / 1.570              31.1 / 158.5
1        14,137 / 11,768         2.171 / 1.431              122.4 / 173.4
2        14,484 / 9,476          2.711 / 1.480              213.3 / 148.3
3        14,350 / 8,626          2.461 / 1.172              203.1 / 134.7
4        11,469 / 8,490          1.729 / 1.199              156.1 / 134.3
5        12,516 / 8,532          1.653 / 1.140              125.1 / 129.6
6        5,090 / 8,478           0.811 / 1.159              57.0 / 125.8
7        1,811 / 6,800           0.356 / 0.923              16.9 / 51.6
=======  ======================  =========================  =====================

Column 0 holds the control as well as its own part.

The placed top of release 1.0 (the picture drawn at its build,
``doc/img/rtu_top_placed.png``) and of columns-final
(``doc/img/rtu_top_placed_columns.png``, ``make picture``) are shown below,
registers coloured by unit and other cells grey. In release 1.0 the networks
filled the strip under columns 1 to 5 and climbed the channels beside lanes
2 to 5; in columns-final each column's compaction (green) and expansion
(blue) stand in the strip under that column, and the channels hold little
but repair buffers.

.. image:: ../doc/img/rtu_top_placed.png
   :width: 640
   :alt: Placed top of release 1.0

.. image:: ../doc/img/rtu_top_placed_columns.png
   :width: 640
   :alt: Placed top of columns-final

The congested edges of global routing are drawn in red over the cells of the
routed stage for a rebuild of release 1.0 from f44da61 (229 edges,
``doc/img/rtu_top_congestion_1_0.png``) and for columns-final (436 edges,
``doc/img/rtu_top_congestion_columns.png``). Release 1.0's edges stood in the
strip under lanes 2 and 3, where its networks crowded. Those of columns-final
stand in a narrow band at each column boundary, where the 512 wires of each
network and the map copies cross from one column to the next (Peccary-RTU
Specification, section 6.6). Most are horizontal edges (release 1.0: 202 of
229, columns-final: 379 of 436).

.. image:: ../doc/img/rtu_top_congestion_1_0.png
   :width: 640
   :alt: Congested global-route edges of release 1.0

.. image:: ../doc/img/rtu_top_congestion_columns.png
   :width: 640
   :alt: Congested global-route edges of columns-final

4. A Denser Placement
=====================

In columns-2 the top's cells stood at a placement density of 0.50, so the
placer spread each column's part over its strip and up its channel. The
third attempt at the area and wire goals, columns-3, raised the density to
0.70 to hold each part closer together, with the aim of shorter wires and
fewer repair buffers on them. It ran from the same synthesized netlist as
columns-final (c456c47) to global route, where the guide of the flow judges
a change, and was stopped there. Both builds ran at eight threads.

===================================  ===============  ===============
Figure at global route               columns-final    columns-3
===================================  ===============  ===============
Placement density of the top         0.50             0.70
Wire, legalized placement (HPWL)     890,258 um       890,110 um
Wire, global route                   1,312,813 um     1,347,645 um
Cell area of the top, movable        9,398.0 um2      9,212.9 um2
Congested edges                      436              1,150
Tightest area                        119%             122%
Worst setup at SS after repair       +49.8 ps         -193.3 ps
===================================  ===============  ===============

The denser placement gave the same placed wire and 35 mm more global
routes, because the long nets of the networks run along the strip however
tightly the cells of a column stand, and the cells in the strip crowd its
routes: congested edges grew from 436 to 1,150, of which 1,053 lie in the
strip below y = 50 um (columns-final: 431). Setup then missed by 193 ps on
``compaction.g_column[0].column/select[63]`` to
``compaction.g_column[7].column/g_row[1].word[22]``, a reduction that
crosses the whole strip, and the repair at global route was taken back
because it cost hold. The area fell by 185 um2 only, 2% of the 1,228 um2
that the goal asks of columns-final. The run was not routed, and the
density stays 0.50.

5. Pins by Bit
==============

The operand and result pins of a column stood thread by thread, each
thread's 32 bits beside each other (Peccary-RTU Specification, section 6.3),
so bit b of the column's four threads lay up to 31 um apart. Every bit of a
lane's reduction and of the broadcast then had to reach four places spread
over the column, and the routed nets of the broadcast's buffers alone took
421.6 mm in 9,912 nets (one count of the release build's final DEF, made
with a script outside the repository and not kept). The fourth attempt,
columns-4, ordered the pins of each column by bit, with bit b of all four
threads side by side, so that each column's part could line up bit by bit
under a straight crossing. The resulting run, from the same synthesized
netlist at eight threads, was judged at global route and stopped there.

===================================  ===============  ===============
Figure at global route               release build    columns-4
===================================  ===============  ===============
Wire, legalized placement (HPWL)     890,258 um       912,909 um
Wire, global route                   1,312,813 um     1,408,067 um
Congested edges                      436              1,404
Cell area of the top, movable        about 9,398 um2  about 9,288 um2
Worst setup at SS after repair       +49.8 ps         -225.6 ps
===================================  ===============  ===============

The placer did not line the columns up by bit. Placed wire grew by 2.5%,
global routes by 7.3%, and congested edges tripled. Setup missed by 226 ps
on the reduction into ``compaction.g_column[7].column/g_row[1].word[21]``,
the path that columns-3 missed on, and the repair at global route was taken
back because it cost hold. The pins keep their thread order.

6. Goals
========

The goals of the change are held against release 1.0 in
``signoff/rtu_top.toml``. The sign-off's figures of each build are given
below; its power holds the tiles' 45.29 mW.

======================  ========  ===========  ==========  ===========  ===========  ==========  =======
Goal                    Limit     Release 1.0  columns-2   columns-3,   columns-4,   release     Result
                                                           global       global       build
                                                           route        route
======================  ========  ===========  ==========  ===========  ===========  ==========  =======
``cell_area_um2``       8,170     9,610.6      9,540.8     9,212.9      about 9,288  9,485.5     missed
``power_mw``            56.16     58.08        55.36       not run      not run      55.38       met
``wire_length_um``      786,000   925,000      1,056,155   1,347,645    1,408,067    1,072,758   missed
======================  ========  ===========  ==========  ===========  ===========  ==========  =======

Four attempts aimed at the area and wire: the regions that hold each
column's part under its column (columns-1), the rework of the hold repair
and of the copy's clock gate (columns-2, which met the power goal), the
denser placement (columns-3) and the pins ordered by bit (columns-4). None
came near the two goals, and the release build lies 16% over the area goal
and 36% over the wire goal.

The area goal is missed because the column structure adds cells that the
buffers it saves do not make up for. In the release build the repair and
hold buffers take 2,637 um2 against release 1.0's 3,723, but the registers
grow by 528 (the decoded select copies), each column's reduction adds an OR
for every lane bit and the route decode stands in every column, so
registers and network logic take 6,528 um2 against 5,494. The wire goal is
missed because the structure puts long nets along the whole strip: the
reduction and the broadcast are 512 nets each that cross every column
channel, and every column's map copy is fed from the control, so 1,280 to
1,780 routed wires cross the strip at each column channel (``make
strip-tracks`` on the release build). Any design that keeps each network's
part under its column carries at least 512 wires of each network across
each of the seven column boundaries. With each part at the middle of its
column, 51.84 um from the next, that is 371.6 mm of wire before any wire
reaches a pin, a tile or the control, 47% of the wire goal. Both goals stand in
``signoff/pending`` with these figures, so the top's recording run ended in
SIGNOFF OPEN on them while every other check passed, and its release run,
which admits no open item, in SIGNOFF FAIL (``runs/release_1_1.rst``).

The strip's horizontal tracks are where the crossings crowd: 433 of the
release build's 436 congested edges lie in the strip, 379 of them
horizontal. Over the
south row the top's M6 is almost free at every column channel (0 to 218 of
983 usable tracks taken), so wires of the networks raised to M6 over the
tiles would relieve the strip, though not shorten the wire. That was not
tried.

7. Not Run
==========

The top's synthesized count, 45,836 cells at a29db61 (45,820 in the
sign-off's count), stands above the specification's ceiling of 40,000 (R27
of the design review). The four-state
run in lockstep with release 1.0 of the design review is now ``make
lockstep``. On the RTL of release 1.1 it compared 159,396 core clock cycles
over the bench's ten runs with no mismatch, and ``make test-lockstep`` saw it
fail on the expansion column from before a29db61 (1,072 cycles of
``res_data`` at 0 where release 1.0 gave X in the masks run).
