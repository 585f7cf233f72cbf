.. ===========================================================================
.. top_cells.rst  The top's own cells by stage, kind and place
.. ===========================================================================

==========================
Cells of the Top by Stage
==========================

1. Build
========

The figures below come from the stage files of one build of commit a37e777
from a clean checkout, in which both levels ran through every stage to GDS
with eight threads. The top's synthesized netlist is that of the same RTL
and synthesis inputs. Counts are of the top's own cells, so the sixteen
rtu_lane tiles are left out, and so are the 9,766 tap cells of the floorplan
and the 727,124 fill cells of the final stage.

The top's own cells went from 38,536 synthesized to 66,438 placed and 78,883
routed, where run signoff-main (ab61516) counted 38,536, 66,715 and 76,931.
Almost all of the added cells are buffers. At the final stage the design
repair of the timing-driven placement accounts for 21,081 of them, hold
repair for 11,636 and setup repair for 3,974 buffers and 1,472 rebuilt logic
cells. Every added cell lies in the strip or in the channels, none over a
tile.

2. Counting
===========

Each cell was given a kind by its instance name and master in the stage
DEFs, with the synthesized netlist for the names that synthesis gave. The
names and the steps that give them are listed below.

==============================  ==========================================  ==================================
Kind                            Instance name                               Given by
==============================  ==========================================  ==================================
Synthesized logic               name in the synthesized netlist             synthesis
Tie cells                       TIELO master                                synthesis, copied by design repair
Scan-enable root                ``scan_enable_root``                        placement script
Design repair in placement      ``rebuffer<n>``, below the stage's repair   timing-driven global placement
Design repair, slew and load    ``load_slew<n>``                            design repair
Long-wire repeaters             ``max_length<n>``                           design repair
Port buffers                    ``input<n>``, ``port_<port>``               clock tree stage
Setup repair buffers            ``rebuffer<n>``, above the stage's repair   setup repair
Setup repair, rebuilt logic     ``remap<n>``                                setup repair
Hold buffers                    ``hold<n>``                                 hold repair
Clock trunk, H-tree and nodes   ``clock_trunk_*``, ``clock_htree_*``,       clock tree script
                                ``clock_node_*``
Clock tree buffers              ``clkbuf_*``                                tree builder
Clock gate copies               ``<gate>_node<n>``, ICG master              clock tree script
Clock balance pads              ``clock_pad<n>``                            clock balancing
==============================  ==========================================  ==================================

Design repair and setup repair both name their buffers ``rebuffer<n>``, so
that kind can't be told apart by name. The repair steps number every new
instance from one counter, whatever its prefix, and the number gives the
order within a stage. The timing-driven global placement runs its design
repair before the placement script's own design repair, whose
``load_slew``, ``max_length`` and tie copies took the numbers 30,160 to
30,851, and setup repair runs after it. A ``rebuffer`` first seen in the
placed DEF was counted as design repair below 30,160 and as setup repair
above 30,851. No ``rebuffer`` of a later stage lies below that stage's own
design repair (38,455 to 38,719 at the clock tree). The placement log gives
the area that its design repair added (2,413 um2, +45.8%) and no count, so
this split has no count in a log to be checked against. A hold buffer keeps
its name when a later repair gives it a delay cell as master.

The counts were made with scripts kept outside the repository, which read
the stage DEFs, the synthesized and final netlists, the kit's cell LEFs and
the tile's LEF. Every instance of every stage fell into one of the kinds,
and the totals of the routed stages agree with the cell count of the Vt
recovery step (78,883).

3. Counts by Stage
==================

The cells of each kind in the DEF of each stage are given below. The
floorplan holds the synthesized cells unchanged, and the antenna, Vt
recovery and final stages keep the count of the routed DEF.

==============================  ===========  ==========  ==========  ============  ==========
Kind                            Synthesized  Placed      Clock tree  Global route  Routed
==============================  ===========  ==========  ==========  ============  ==========
Synthesized logic               38,535       37,811      37,811      37,802        37,802
Tie cells                       1            65          65          65            65
Scan-enable root                0            1           1           1             1
Design repair in placement      0            22,774      21,088      21,081        21,081
Design repair, slew and load    0            370         503         502           533
Long-wire repeaters             0            172         248         248           315
Port buffers                    0            0           858         858           858
Setup repair buffers            0            3,774       3,976       3,974         3,974
Setup repair, rebuilt logic     0            1,455       1,455       1,472         1,472
Hold buffers                    0            16          6,839       11,410        11,636
Clock trunk, H-tree and nodes   0            0           33          33            33
Clock tree buffers              0            0           736         736           736
Clock gate copies               0            0           29          29            29
Clock balance pads              0            0           348         348           348
**Total**                       **38,536**   **66,438**  **73,990**  **78,559**    **78,883**
==============================  ===========  ==========  ==========  ============  ==========

At placement the setup repair rebuilt 714 cones of logic, which took out
724 synthesized cells and put in 1,455 ``remap`` cells. Its log counts
4,841 buffers inserted and 3,101 removed. The explicit design repair
reports 628 inserted, and the placed DEF holds 542 of its slew, load and
long-wire buffers and 64 copies of the one synthesized tie cell. Traced
back through buffers in the placed netlist, 8,955 of the 22,774 buffers of
the placement's design repair sit behind registers (3,955 behind the
compaction network's, 3,652 behind the expansion network's and 909 behind
the pass queue's), where the 1,024-bit columns and results fan out into the
networks' multiplexers. Another 11,542 sit behind synthesized or rebuilt
logic, 1,373 behind input ports, 82 behind tile outputs and 822 in the
scan-enable tree below its root.

The clock tree stage added 857 input buffers, one output buffer
(``port_scan_out_23_38075``), the 33 buffers of the trunk, H-tree and
channel nodes, 29 clock gate copies, 736 buffers of the tree builder and
348 pads. Its setup repair inserted 423 buffers and reports 1,963 removed,
and 1,686 of the placement's design repair buffers are gone from its DEF.
Its hold repair inserted 6,823 buffers. The global route stage added 4,571
hold buffers and 17 rebuilt cells. The repair on extracted wires in the
route stage added 31 slew and 67 long-wire buffers and 226 hold buffers. Of
the 11,636 hold buffers at the end, 6,876 sit behind input ports (6,128 of
them on ``opd_data``) and feed the registers that capture them, and those
behind registers mostly feed scan inputs (2,086 pins).

The scripts' own lines for the clock tree read::

    clock_top: 25 clock gates, 29 copies
    clock balance: 348 pad buffers, branches from 509.1 to 542.8 ps

4. Swaps
========

The steps below change masters and keep the count. A change was counted
where a cell of the same name has another master in the next stage's DEF,
so a cell resized twice within one stage counts once and the cells added in
a stage are not counted. The repair logs report more resizes for that
reason (45,545 at placement).

==============  ===================================================  ======
Stage           Change                                               Cells
==============  ===================================================  ======
Floorplan       scan swap, DFFHQNx1 to SDFHx1 (7,251) and            7,252
                DFFHQNx3 to SDFHx3 (1), no output inverter
Placement       other drive 8,545, other Vt only 677                 9,222
Clock tree      other drive 9,885, other Vt only 2,159               12,044
Global route    other drive 8,032, other Vt only 1,261               9,293
Routing         buffers to delay cells HB1xp67 and HB2xp67 257       319
                (232 of them hold buffers), other drive 60,
                other Vt only 2
Vt recovery     LVT to RVT 5,170, SLVT to RVT 2,538, SLVT to LVT 48  7,756
==============  ===================================================  ======

The 7,252 scan flops keep their count to the end. The Vt recovery step took
the top from 88.0% to 97.8% RVT, and its lines read::

    vt floors: setup 5.8 ps at slow, hold 5.0 ps at fast
    vt pass LVT->RVT       5186 tried   5170 kept
    vt pass SLVT->RVT      2689 tried   2538 kept
    vt pass SLVT->LVT        62 tried     48 kept
      cells before   78883 cells  SLVT   2846   3.6 %  LVT   6624   8.4 %  RVT  69413  88.0 %
      cells after    78883 cells  SLVT    260   0.3 %  LVT   1502   1.9 %  RVT  77121  97.8 %

5. Placement on the Die
=======================

The regions are taken from the tile placements in the DEF. Tiles are 42.12
by 71.82 um, column c runs from x = 51.84c to 51.84c + 42.12 um, with lane c
in the south row (y = 50.016 to 121.836 um) and lane c + 8 in the north row
(y = 131.808 to 203.628 um), and the channels between columns are 9.72 um
wide. The strip lies below the south row and the row channel between the
rows. Each cell is counted at the centre of its master. The regions and
their cells at placement and at the final stage are given below, with the
final cell area as a share of the region.

=====================================  ==========  ======  ======  ==========  =====
Region                                 Area (um2)  Placed  Final   Cell area   Share
                                                                   (um2)
=====================================  ==========  ======  ======  ==========  =====
Strip                                  20,256      56,356  67,404  7,957       39.3%
Column channels, south row             4,887       7,587   8,776   1,232       25.2%
Row channel                            4,039       2,351   2,549   317         7.9%
Column channels, north row and top     4,977       144     154     15          0.3%
Over tiles                             48,401      0       0       0           0%
=====================================  ==========  ======  ======  ==========  =====

The final cells of each region are split by kind below. Design repair
includes the placement's buffers, the slew and load buffers and the
long-wire repeaters, and logic includes the tie cells and the scan-enable
root.

=====================================  ======  =======  =====  ======  =====  =====
Region                                 Logic   Design   Setup  Hold    Port   Clock
=====================================  ======  =======  =====  ======  =====  =====
Strip                                  33,491  17,788   4,428  10,309  857    531
Column channels, south row             3,762   2,520    973    1,145   0      376
Row channel                            615     1,476    42     182     0      234
Column channels, north row and top     0       145      3      0       1      5
=====================================  ======  =======  =====  ======  =====  =====

The strip under each column and each channel is given below, with the share
of its area that the top's cells fill at the final stage, the routed M6 and
M7 wire over the south row in the same x range (over the tile for a column,
in the channel otherwise), and the entries of the global route's congestion
report in the strip.

=======  ===============  ======  ======  =====  =======  =======  ==========
Lane     x (um)           Placed  Final   Share  M6 (um)  M7 (um)  Congestion
=======  ===============  ======  ======  =====  =======  =======  ==========
0        0.00–42.12       553     1,465   7.9%   573      672      0
channel  42.12–51.84      1,281   1,796   53.5%  195      249      0
1        51.84–93.96      8,189   9,914   58.9%  3,134    1,611    1
channel  93.96–103.68     2,087   2,384   57.0%  601      1,400    1
2        103.68–145.80    8,056   9,408   49.1%  10,092   7,647    67
channel  145.80–155.52    2,065   2,166   47.9%  1,671    6,210    65
3        155.52–197.64    8,923   10,279  50.9%  11,421   6,700    78
channel  197.64–207.36    1,596   1,917   52.1%  999      3,813    0
4        207.36–249.48    6,856   8,385   49.0%  7,928    4,540    12
channel  249.48–259.20    1,952   2,036   47.4%  550      892      11
5        259.20–301.32    7,654   9,122   53.6%  5,154    1,810    6
channel  301.32–311.04    2,047   2,328   56.4%  485      715      0
6        311.04–353.16    4,609   5,564   33.2%  1,131    1,221    0
channel  353.16–362.88    159     265     5.4%   74       101      0
7        362.88–405.00    329     375     1.4%   317      593      0
=======  ===============  ======  ======  =====  =======  =======  ==========

The picture of the earlier placement still holds. The strip is packed under
columns 1 to 5 (40% to 48% of the area at placement, 49% to 59% at the final
stage), less so under column 6 (29.0% and 33.2%) and nearly empty under
columns 0 and 7, at placement (4.1% and 1.2%) as at the final stage (7.9%
and 1.4%). The combinational cells carry no unit name, so the networks were
placed by their registers. The compaction network's registers lie mostly
under column 1 (486 in the strip) and in the channels beside lanes 1 to 4,
and the expansion network's under columns 4 to 6 (1,672 in the strip) and
the channel between lanes 3 and 4.

The densest 10.8 um squares of the final stage lie at the south edge of the
strip (y = 0 to 10.8 um). In the two squares from x = 54.0 um under column
1 the top's cells fill 90.9 and 88.6 um2 of 116.6 um2 (78% and 76%), and in
the squares from x = 280.8 and 291.6 um under column 5 and from 313.2 and
324.0 um under column 6 they fill 80.4 to 84.9 um2. Between 239 and 337 of
the cells in each of these six squares are hold buffers, which came with the
clock tree and the global route. At placement the five densest squares held
62.6 to 65.4 um2 and lay at y = 32.4 to 43.2 um, under columns 1, 3 and 4
and the channel between lanes 3 and 4.

6. Wiring and Congestion
========================

The M6 and M7 wires were measured in the final DEF. M6 holds 175,164 um, of
which 117,309 um lie over the strip, 39,750 um over the south tiles and
1,993 um over the north tiles. M7 holds 56,612 um, with 24,794 um over the
south tiles, 13,380 um in the south row's column channels and 226 um over
the north tiles. Over lanes 2, 3 and 4 lie 29,441 um of M6 and 18,887 um of
M7, against 5,154 and 1,810 um over lane 5, the next, and the M6 over the
strip is densest under the same three columns. The densest M6 and M7 wiring
is still over lanes 2 to 4, with lane 3 first on M6 and lane 2 on M7, and
the north row carries almost none.

The global route's layer table, from its first route before repair, counts
208 congested edges: 140 on M4, 50 on M2, 17 on M6, 1 on M3 and none on M5
and M7. The congestion report was written again by the incremental route
after repair and holds 242 entries with 272 tracks over, 238 of them
horizontal and 4 vertical. All but one lie in the strip, 210 of them under
lanes 2 and 3 and the channel between, and one lies over lane 3. The
report names no layer for an entry. The congestion therefore lies under the
densest M6, but on the table's count it is mostly on M4 and M2.

7. Not Checked
==============

- The split of ``rebuffer`` cells between design and setup repair rests on
  the counter order, which the logs give no count to check.
- Master changes within a stage were not counted, only those between
  consecutive stage DEFs.
- The combinational cells of the networks were not placed by unit, because
  their names carry none.
- The congestion report gives no layer per entry, and the per-layer table
  is of the first global route, not of the routes that the report holds.
- No picture was drawn of this build, and no timing or sign-off check was
  run on it.
- The region figures of run signoff-main were not counted again. It is
  compared here by its totals and by the description of its placed
  picture.
