.. ===========================================================================
.. top_cells.rst  The top's own cells, wire and power by kind and column
.. ===========================================================================

==========================
Cells of the Top
==========================

The top's own cells are every cell of ``rtu_top`` but the sixteen
``rtu_lane`` tiles, the tap cells of the floorplan and the fill cells of the
final stage. They are counted by ``scripts/top_cells.py`` from the top's
stage files, by kind, by stage and by column, with their area, their routed
wire and the power of the sign-off's power check. The figures of release 1.0
in section 2 are the starting point of release 1.1, in which the compaction
and expansion networks are rebuilt as one module per column, and section 3
counts release 1.1's database and section 4 release 1.2's. Section 5 keeps
the earlier counts of a build of commit a37e777.

1. Counting
===========

1.1 Inputs
----------

The make target ``top-cells`` runs the script on ``$(BUILD)/rtu_top`` and
writes its tables into ``$(BUILD)/checks/top_cells``. ``BUILD`` points it at
another build and ``OUT`` moves the tables, so that a build kept read-only
can be counted. The inputs are listed below.

==================  ==========================================================
Input               Use
==================  ==========================================================
``1_synth.v``       names given by synthesis, and the cells and connections
                    of the synthesized stage
Stage DEFs          cells, places and connections of each stage, and the
                    routed wire of the last one
Cell LEFs           areas and output pins of the kit's cells
Tile LEF            the tile's size and output pins
``instances.tsv``   power of each instance, from the sign-off's power check
``report.json``     the sign-off's figures that the counts are held against
==================  ==========================================================

The stage DEFs are those of ``TOP_CELLS_STAGES`` (``3_place``, ``4_cts``,
``5_1_grt``, ``5_2_route`` and ``6_final``). The LEFs are those that the
flow reads (``KIT_LEFS`` and the tile's view), and the power list and report
are taken from ``$(BUILD)/signoff/rtu_top`` (``TOP_SIGNOFF``). The script
writes ``top_cells.txt`` with every table, and ``kinds.csv``,
``groups.csv``, ``columns.csv`` and ``wire.csv`` for other programs.

1.2 Kinds
---------

Each instance is given a kind by its master and its name, with the
synthesized netlist for the names that synthesis gave. The kinds and the
groups that they are counted in are listed below.

=================================  =====================================  ===============================
Kind                               Instance name or master                Group
=================================  =====================================  ===============================
Registers                          sequential master, name in the         Registers
                                   synthesized netlist
Clock gates                        ICG master, name in the synthesized    Clock tree and clock gates
                                   netlist
Clock gate copies                  ICG master, ``<gate>_node<n>``         Clock tree and clock gates
Clock trunk, H-tree and nodes      ``clock_trunk_*``, ``clock_htree_*``,  Clock tree and clock gates
                                   ``clock_node_*``
Clock tree buffers                 ``clkbuf_*``                           Clock tree and clock gates
Clock balance pads                 ``clock_pad<n>``                       Clock tree and clock gates
Synthesized logic                  other master, name in the              Network logic or other logic
                                   synthesized netlist
Rebuilt logic of setup repair      ``remap<n>``                           Network logic or other logic
Design and setup repair            ``rebuffer<n>``                        Design and setup repair buffers
Design repair, slew and load       ``load_slew<n>``, ``max_cap<n>``       Design and setup repair buffers
Long-wire repeaters                ``max_length<n>``                      Design and setup repair buffers
Port buffers                       ``input<n>``, ``output<n>``,           Design and setup repair buffers
                                   ``port_<port>``
Hold buffers                       ``hold<n>``                            Hold buffers
Tie cells                          TIELO or TIEHI master                  Tie cells
Scan-enable root                   ``scan_enable_root``                   Other
=================================  =====================================  ===============================

Design repair and setup repair both name their buffers ``rebuffer<n>``, so
they are counted as one kind. An instance that fits no kind stops the count.
A name pattern is matched on the part after the last ``/``, so repair
buffers placed inside a hierarchy keep their kind.

1.3 Network Logic
-----------------

Registers and clock gates keep their unit in their names
(``compaction.g_lane[8].data_gate.gate``), but the combinational cells of
the release 1.0 database have flat names (``_38197_``). A logic cell,
synthesized or rebuilt, is given to a unit by one of two rules.

- A name that begins with a unit followed by a dot or a slash gives that
  unit (``compaction.g_column[3].column/...`` or ``compaction/g_column...``).
  This is how the hierarchical names of release 1.1 are counted.
- A flat name is followed forward through combinational cells and buffers
  to every endpoint that its output reaches: a pin of a register, clock gate
  or tile, or an output port. The cell is network logic if every endpoint is
  a register or clock gate of ``compaction``, ``expansion`` or
  ``pass_queue``.

A network cell is counted under one unit when all its endpoints belong to
that unit, and as shared otherwise. Each stage is judged on its own
connections, those of the synthesized netlist at synthesis and those of the
DEF's nets after it. Modules that synthesis keeps are flattened through
their ports, and their cells are named ``<instance>/<cell>`` as placement
names them. The tile pins and output ports make no difference to the count.
Left out as endpoints, they give the same 28,137 network cells in the
synthesized netlist of release 1.0.

1.4 Columns and Regions
-----------------------

The columns are taken from the tiles' places in the last DEF. Column c runs
from the west edge of its two tiles to that of column c + 1, so the channel
east of a tile is counted with it. Column 0 begins at the die's west edge
and column 7 ends at its east edge, with no channel. A cell belongs to the
column that holds the centre of its master. Within its column a cell lies in
the strip (below the south row of tiles), over a tile, or in the channels,
which are the column channels, the row channel between the rows and the
band above the north row.

1.5 Wire and Power
------------------

The wire of a net is the sum of the lengths of its routed segments in the
last DEF, between consecutive points of each path, without vias and patches.
Signal and clock nets are both counted, and the clock nets are also given
alone. A segment is counted in the column of its midpoint, so a long
segment counts whole in one column.

The power check of the sign-off writes one line per leaf instance of the
top, with its internal, switching, leakage and total power at the TT corner
on the workload test. Every line must name an instance of the last DEF and
every one of the top's own cells must have a line. The tiles' lines read
0 W, and the sign-off gives the tiles' power as a separate macro figure, so
the tiles' power is not split by column.

1.6 Failures and Tests
----------------------

The script prints a FAIL line and exits with status 1 when an input is
missing, an instance has no kind, a line that it needs can't be parsed, a
net names an instance that does not exist, a power line names an instance
that is not in the last DEF, one of the top's cells has no power line, or
the report lacks a figure that is compared. The tables of an earlier run in
the same folder are removed first. A figure that was not given, such as the
power without its list, is printed as ``-`` and never as zero.

``tests/checks/test_top_cells.py`` runs the script on a made-up top with
four tiles in two columns (``tests/cases/top_cells``), in fourteen cases
that ``make test-checks`` runs. Five must pass with known counts, network
units, columns, wire and power, one of them with a hierarchical logic name,
one with two cells in a kept module and one without a power list. Nine must
fail: an unknown kind, a register that synthesis did not name, a missing
power list and tile LEF, an unparsed component, routing point and netlist
connection, a power line for no instance, a cell without a power line and a
report without the via count. All fourteen passed.

2. Release 1.0
==============

The release database is the layout that run closure-final built from an
empty build folder at 58ee1b3, which the release run of release 1.0
(f44da61) judged. The tables below were written in under a minute on one
thread from the top's stage files and the power list and report of the
release's sign-off run of the top, by the command below. OUT names a folder
outside the release build, which is kept read-only.

::

    make top-cells BUILD=<release build> OUT=<own folder>

2.1 Cells by Kind
-----------------

The cells of each kind at every stage are given below, with their area and
power at the final stage. The final stage keeps the routed count, and the
DEF also holds 16 tiles, 9,766 taps and 722,314 fill cells.

=============================  ===========  ======  ======  ======  ======  ==========  ======
Kind                           Synthesized  Placed  Clock   Global  Routed  Area (um2)  Power
                                                    tree    route                       (mW)
=============================  ===========  ======  ======  ======  ======  ==========  ======
Registers                      7,252        7,252   7,252   7,252   7,252   2,726.3     3.810
Clock gates                    25           25      25      25      25      6.6         0.027
Clock gate copies              0            0       31      31      31      8.1         0.028
Clock trunk, H-tree and nodes  0            0       33      33      33      8.3         0.428
Clock tree buffers             0            0       645     645     645     133.8       2.209
Clock balance pads             0            0       252     252     252     18.4        0.382
Synthesized logic, networks    28,137       27,263  26,773  26,773  26,773  2,556.1     0.274
Rebuilt logic, networks        0            1,583   2,532   2,532   2,532   211.3       0.056
Synthesized logic, other       3,121        3,100   3,087   3,087   3,087   210.0       0.096
Rebuilt logic, other           0            35      61      61      61      5.8         0.000
Design and setup repair        0            26,126  24,277  24,277  24,277  2,698.8     4.183
Design repair, slew and load   0            646     780     780     786     77.0        0.106
Long-wire repeaters            0            200     214     214     234     23.5        0.030
Port buffers                   0            0       1,075   1,075   1,075   82.0        0.154
Hold buffers                   0            0       7,320   10,244  10,656  841.8       1.012
Tie cells                      1            65      65      65      65      2.8         0.000
Scan-enable root               0            1       1       1       1       0.1         0.000
Total                          38,536       66,296  74,423  77,347  77,785  9,610.6     12.795
=============================  ===========  ======  ======  ======  ======  ==========  ======

The groups of the final stage are given below, with their share of the
top's own power.

===============================  ======  ==========  ==========  =====
Group                            Cells   Area (um2)  Power (mW)  Share
===============================  ======  ==========  ==========  =====
Registers                        7,252   2,726.3     3.810       29.8%
Clock tree and clock gates       986     175.1       3.074       24.0%
Network logic                    29,305  2,767.3     0.329       2.6%
Other logic                      3,148   215.8       0.097       0.8%
Design and setup repair buffers  26,372  2,881.2     4.472       35.0%
Hold buffers                     10,656  841.8       1.012       7.9%
Tie cells                        65      2.8         0.000       0.0%
Other                            1       0.1         0.000       0.0%
Total                            77,785  9,610.6     12.795      100%
===============================  ======  ==========  ==========  =====

The network logic is 90.3% of the top's synthesized and rebuilt logic
cells but takes 2.6% of its power. The repair and hold buffers take 42.9% of
the power, the registers and the clock tree 53.8%, and all the logic 3.4%.

The network logic of each unit is given below. The counts do not change
after the clock tree stage.

=============  ==========  =========  ==========  ======  ======
Stage          compaction  expansion  pass_queue  Shared  Total
=============  ==========  =========  ==========  ======  ======
Synthesized    12,247      10,807     1,405       3,678   28,137
Placed         12,628      10,841     1,682       3,695   28,846
Clock tree     12,807      10,935     1,712       3,851   29,305
=============  ==========  =========  ==========  ======  ======

2.2 Cells by Column
-------------------

The cells of each column at placement and at the final stage are given
below, with the regions of the final cells. The channel of each column but
column 7 is its last 9.72 um. No cell of the top lies over a tile.

======  ===============  ======  ======  ======  ========
Column  x (um)           Placed  Final   Strip   Channels
======  ===============  ======  ======  ======  ========
0       0.00–51.84       2,207   3,928   3,610   318
1       51.84–103.68     12,010  14,137  12,033  2,104
2       103.68–155.52    13,172  14,484  11,167  3,317
3       155.52–207.36    12,591  14,350  11,759  2,591
4       207.36–259.20    10,154  11,469  9,632   1,837
5       259.20–311.04    11,131  12,516  11,651  865
6       311.04–362.88    4,141   5,090   4,653   437
7       362.88–405.00    890     1,811   1,744   67
Total                    66,296  77,785  66,249  11,536
======  ===============  ======  ======  ======  ========

The final cells of each column are split below into those named by
synthesis and those added by the flow, and by group.

======  ===========  ======  =========  =======  ======  ======  =====
Column  Synthesized  Added   Registers  Network  Repair  Hold    Clock
======  ===========  ======  =========  =======  ======  ======  =====
0       1,236        2,692   576        149      1,116   1,497   66
1       7,397        6,740   1,572      5,059    4,000   1,969   195
2       6,639        7,845   793        6,111    5,796   1,268   193
3       6,548        7,802   895        5,915    5,289   1,657   215
4       5,714        5,755   1,218      4,511    4,149   1,268   127
5       6,971        5,545   1,265      6,042    3,795   1,158   90
6       2,234        2,856   680        1,510    1,650   1,023   82
7       399          1,412   253        8        577     816     18
Total   37,138       40,647  7,252      29,305   26,372  10,656  986
======  ===========  ======  =========  =======  ======  ======  =====

The cell area, power and routed wire of each column are given below.

======  ==========  ==========  =========
Column  Area (um2)  Power (mW)  Wire (um)
======  ==========  ==========  =========
0       485.4       0.901       31,104
1       1,891.9     2.171       122,358
2       1,782.5     2.711       213,347
3       1,698.4     2.461       203,078
4       1,389.0     1.729       156,126
5       1,516.5     1.653       125,141
6       627.6       0.811       56,958
7       219.5       0.356       16,888
Total   9,610.6     12.795      925,000
======  ==========  ==========  =========

Columns 1 to 5 hold 86.1% of the top's cells, and columns 2 and 3 hold 45%
of its wire. The network logic lies almost whole in columns 1 to 6.

2.3 Wire
--------

The routed wire of the top's nets is given below by layer. M1 carries no
routed wire, because the routing floor is M2.

=====  ===========
Layer  Wire (um)
=====  ===========
M2     140,521.863
M3     168,694.251
M4     255,073.776
M5     115,427.164
M6     177,626.148
M7     67,657.120
Total  925,000.322
=====  ===========

Of this, 23,978 um are clock nets. The routing holds 835,622 vias.

2.4 Against the Sign-off
------------------------

The counts are held against the figures of the sign-off run below. Each
layer's length also equals the sign-off's own figure for that layer.

=========================================  ===========  ===========
Figure                                     Counted      Sign-off
=========================================  ===========  ===========
Cells of the top                           77,785       77,785
Cell area (um2)                            9,610.611    9,610.611
Wire (um)                                  925,000.322  925,000.322
Vias                                       835,622      835,622
Power of the top's own cells (mW)          12.795       not given
Power of the tiles (mW)                    not given    45.289
Power of the block (mW)                    58.084       58.084
=========================================  ===========  ===========

The groups also match the sign-off's split of the top's own power. The
registers give its sequential power (3.810 mW), the clock tree and clock
gates its clock power (3.074 mW), and the buffers and logic its
combinational power (5.911 mW).

An earlier count of the same power list gave the top's 12.80 mW in five
parts, which are compared with this count below.

==================  ============  =========  ============  =========
Part                Earlier       Earlier    This count    This count
                    (cells)       (mW)       (cells)       (mW)
==================  ============  =========  ============  =========
Repair buffers      26,372        4.47       26,372        4.472
Registers           7,252         3.81       7,252         3.810
Clock tree          930           3.02       930           3.019
Hold buffers        10,656        1.01       10,656        1.012
Logic cells         32,519        0.43       32,519        0.426
Clock gates         not counted              56            0.055
==================  ============  =========  ============  =========

Every part of the earlier count agrees. Its clock tree holds the trunk,
nodes, tree buffers and pads, and its logic cells hold the network and
other logic, the 65 tie cells and the scan-enable root. Its five parts add
up to 12.74 mW, because it left out the 25 clock gates and their 31 copies,
which take the other 0.055 mW.

3. Release 1.1
==============

The release database of release 1.1 is the release build (commit 9473411,
``runs/networks_by_column.rst``), whose compaction and expansion are built
by column (Peccary-RTU Specification, section 6.5). The tables below were
written by the same command on its stage files and on the power list and
report of its recording run, with OUT outside the build. Every total equals
the sign-off's: 77,797 cells, 9,485.471 um2, 1,072,757.705 um of wire,
1,024,512 vias and 55.383 mW for the block with the tiles' 45.289 mW.

3.1 Cells by Kind
-----------------

The DEF of the final stage also holds 16 tiles, 9,766 taps and 725,918 fill
cells.

=============================  ===========  ======  ==========  ============  ======  ======  ==========  ==========
Kind                           Synthesized  Placed  Clock tree  Global route  Routed  Final   Area (um2)  Power (mW)
=============================  ===========  ======  ==========  ============  ======  ======  ==========  ==========
Registers                      7,780        7,780   7,780       7,780         7,780   7,780   3,011.5     4.962
Clock gates                    71           71      71          71            71      71      18.6        0.072
Clock gate copies              0            0       5           5             5       5       1.3         0.002
Clock trunk, H-tree and nodes  0            0       33          33            33      33      8.3         0.451
Clock tree buffers             0            0       751         751           751     751     142.5       2.075
Clock balance pads             0            0       213         213           213     213     15.5        0.364
Synthesized logic, networks    36,583       34,766  34,249      33,874        33,874  33,874  3,038.4     0.632
Rebuilt logic, networks        0            3,554   4,729       5,620         5,620   5,620   478.1       0.040
Synthesized logic, other       1,385        1,361   1,343       1,342         1,342   1,342   123.1       0.010
Rebuilt logic, other           0            62      95          98            98      98      7.8         0.001
Design and setup repair        0            5,181   7,565       7,536         7,983   7,983   772.0       0.574
Design repair, slew and load   0            12,904  12,215      12,189        12,240  12,240  1,275.9     0.450
Long-wire repeaters            0            612     614         603           657     657     71.1        0.030
Port buffers                   0            0       1,079       1,079         1,079   1,079   79.2        0.134
Hold buffers                   0            0       5,164       5,644         5,985   5,985   439.2       0.296
Tie cells                      1            65      65          65            65      65      2.8         0.000
Scan-enable root               0            1       1           1             1       1       0.1         0.000
Total                          45,820       66,357  75,972      76,904        77,797  77,797  9,485.5     10.094
=============================  ===========  ======  ==========  ============  ======  ======  ==========  ==========

===============================  ======  ==========  ==========  =====
Group                            Cells   Area (um2)  Power (mW)  Share
===============================  ======  ==========  ==========  =====
Registers                        7,780   3,011.5     4.962       49.2%
Clock tree and clock gates       1,073   186.2       2.965       29.4%
Network logic                    39,494  3,516.5     0.672       6.7%
Other logic                      1,440   130.9       0.011       0.1%
Design and setup repair buffers  21,959  2,198.2     1.188       11.8%
Hold buffers                     5,985   439.2       0.296       2.9%
Tie cells                        65      2.8         0.000       0.0%
Other                            1       0.1         0.000       0.0%
===============================  ======  ==========  ==========  =====

Against release 1.0 the top's own power fell from 12.795 to 10.094 mW. The
repair buffers take 1.188 mW (4.472) and the hold buffers 0.296 mW (1.012),
while the registers, 528 more with the column copies, take 4.962 mW (3.810)
and the network logic 0.672 mW (0.329). Of the 5,705 cells that the hold repair named ``hold``, 2,361 trace
back through buffers to an ``opd_data`` pin (release 1.0: 6,001 of 10,656
hold buffers, ``runs/hold_buffers.rst``); that trace was run once on the
final netlist and is not a committed script.

3.2 Cells by Column
-------------------

The columns and their channels are those of release 1.0. The cells of each
column at placement and at the final stage, the final ones by region and by
group, are given below.

======  =============  ======  ======  ======  ========  ======  =====  =========  =======  ======  =====  =====
Column  x (um)         Placed  Final   Strip   Channels  Synth.  Added  Registers  Network  Repair  Hold   Clock
======  =============  ======  ======  ======  ========  ======  =====  =========  =======  ======  =====  =====
0       0.00-51.84     13,512  15,949  11,762  4,187     8,498   7,451  1,326      8,613    3,830   1,274  179
1       51.84-103.68   10,028  12,110  11,142  968       6,330   5,780  1,356      5,296    3,752   1,190  143
2       103.68-155.52  8,302   9,628   8,224   1,404     5,173   4,455  1,028      4,390    3,144   580    163
3       155.52-207.36  7,443   8,490   7,902   588       4,828   3,662  864        4,308    2,634   498    120
4       207.36-259.20  7,200   8,269   7,794   475       4,734   3,535  814        4,331    2,478   513    123
5       259.20-311.04  6,939   8,211   7,866   345       4,684   3,527  806        4,267    2,318   708    110
6       311.04-362.88  7,154   8,337   8,089   248       4,621   3,716  795        4,381    2,489   541    129
7       362.88-405.00  5,779   6,803   6,691   112       4,200   2,603  791        3,908    1,314   681    106
======  =============  ======  ======  ======  ========  ======  =====  =========  =======  ======  =====  =====

======  ==========  ==========  =========
Column  Area (um2)  Power (mW)  Wire (um)
======  ==========  ==========  =========
0       1,816.4     1.528       168,950
1       1,513.7     1.505       185,402
2       1,199.7     1.479       151,302
3       1,064.5     1.211       133,779
4       1,032.1     1.206       132,028
5       1,011.8     1.064       125,198
6       1,010.9     1.165       123,727
7       836.4       0.936       52,373
======  ==========  ==========  =========

Column 0 holds the control (the placement's control zone, x 26 to 68 um,
covers its channel and the strip on both sides) as well as its own part of
the networks,
so it carries the most cells, 4,187 of them in its channel. Columns 1 to 7
hold 6,803 to 12,110 cells each, where release 1.0 held 1,811 to 14,484.

3.3 Wire
--------

By layer the release build routes 179,284 um on M2, 189,402 on M3, 270,025
on M4, 138,208 on M5, 186,481 on M6 and 109,357 on M7, of which 20,634 um
are clock nets.

4. Release 1.2
==============

The release database of release 1.2 is its release build (fde8731,
``runs/release_1_2.rst``), whose hold repair counts the top's input ports
from the mean clock arrival over both levels (``runs/port_reference.rst``).
The tables below were written by the same command on its stage files and on
the power list and report of its release run, with OUT outside the build.
Every total equals the sign-off's: 77,572 cells, 9,568.198 um2, 1,061,707.138
um of wire, 998,724 vias and 55.399 mW for the block with the tiles' 45.289
mW.

4.1 Cells by Kind
-----------------

The DEF of the final stage also holds 16 tiles, 9,742 taps and 718,739 fill
cells.

=============================  ===========  ======  ==========  ============  ======  ======  ==========  ==========
Kind                           Synthesized  Placed  Clock tree  Global route  Routed  Final   Area (um2)  Power (mW)
=============================  ===========  ======  ==========  ============  ======  ======  ==========  ==========
Registers                      7,780        7,780   7,780       7,780         7,780   7,780   2,999.6     4.983
Clock gates                    71           71      71          71            71      71      18.6        0.069
Clock gate copies              0            0       6           6             6       6       1.6         0.002
Clock trunk, H-tree and nodes  0            0       33          33            33      33      8.3         0.455
Clock tree buffers             0            0       624         624           624     624     138.4       2.032
Clock balance pads             0            0       203         203           203     203     14.8        0.356
Synthesized logic, networks    36,583       34,845  34,841      34,511        34,511  34,511  3,102.1     0.617
Rebuilt logic, networks        0            3,393   3,393       4,158         4,158   4,158   358.8       0.025
Synthesized logic, other       1,385        1,356   1,357       1,357         1,357   1,357   125.6       0.011
Rebuilt logic, other           0            68      68          68            68      68      6.1         0.001
Design and setup repair        0            5,166   7,363       7,334         7,334   7,334   714.8       0.549
Design repair, slew and load   0            12,626  12,437      12,406        12,641  12,641  1,385.3     0.476
Long-wire repeaters            0            584     583         575           960     960     97.8        0.034
Port buffers                   0            0       1,078       1,078         1,078   1,078   83.9        0.156
Hold buffers                   0            0       4,846       6,419         6,682   6,682   509.4       0.342
Tie cells                      1            65      65          65            65      65      2.8         0.000
Scan-enable root               0            1       1           1             1       1       0.1         0.000
Total                          45,820       65,955  74,749      76,689        77,572  77,572  9,568.2     10.110
=============================  ===========  ======  ==========  ============  ======  ======  ==========  ==========

Against release 1.1 the hold buffers grew from 5,985 to 6,682 cells and from
439.2 to 509.4 um2, since the input ports' hold now counts from an edge 12.7
ps earlier at FF. The clock tree buffers fell from 751 to 624 and the
balance pads from 213 to 203. The top's own power rose from 10.094 to 10.110
mW.

4.2 Cells by Column
-------------------

The cells of each column at placement and at the final stage are given below
by region. No cell of the top stands over a tile.

======  =============  ======  ======  ======  ========
Column  x (um)         Placed  Final   Strip   Channels
======  =============  ======  ======  ======  ========
0       0.00-51.84     13,403  15,664  11,852  3,812
1       51.84-103.68   10,162  12,021  10,885  1,136
2       103.68-155.52  8,025   9,196   8,037   1,159
3       155.52-207.36  7,476   8,813   8,206   607
4       207.36-259.20  7,043   8,382   7,979   403
5       259.20-311.04  7,028   8,343   8,057   286
6       311.04-362.88  7,076   8,408   8,192   216
7       362.88-405.00  5,742   6,745   6,631   114
Total                  65,955  77,572  69,839  7,733
======  =============  ======  ======  ======  ========

4.3 Wire
--------

By layer the release build routes 175,922 um on M2, 185,745 on M3, 267,795
on M4, 137,247 on M5, 187,442 on M6 and 107,556 on M7, of which 20,428 um
are clock nets.

5. Build of a37e777
===================

5.1 Build
---------

The figures of this section come from the stage files of one build of
commit a37e777 from a clean checkout, in which both levels ran through every
stage to GDS with eight threads. The top's synthesized netlist of this
build is the same file as that of release 1.0, so the two have the same
synthesized counts.

The top's own cells went from 38,536 synthesized to 66,438 placed and 78,883
routed, where run signoff-main (ab61516) counted 38,536, 66,715 and 76,931.
Almost all of the added cells are buffers. At the final stage the design
repair of the timing-driven placement accounts for 21,081 of them, hold
repair for 11,636 and setup repair for 3,974 buffers and 1,472 rebuilt logic
cells. Every added cell lies in the strip or in the channels, none over a
tile.

These counts were first made with scripts kept outside the repository.
``scripts/top_cells.py``, run on the stage files of the same build, gives
every count of the table in section 5.2, the same strip and channel totals
at the final stage (67,404 and 11,479 cells) and the same M6 and M7 lengths.
It counts the two kinds of ``rebuffer`` cells as one, with 26,548, 25,064,
25,055 and 25,055 cells from placement to routing. Its network rule gives
that build 28,817 cells of network logic at the final stage.

5.2 Counts by Stage
-------------------

Design repair and setup repair both name their buffers ``rebuffer<n>``. The
repair steps number every new instance from one counter, whatever its
prefix, and the number gives the order within a stage. The timing-driven
global placement runs its design repair before the placement script's own
design repair, whose ``load_slew``, ``max_length`` and tie copies took the
numbers 30,160 to 30,851, and setup repair runs after it. A ``rebuffer``
first seen in the placed DEF was counted as design repair below 30,160 and
as setup repair above 30,851. No ``rebuffer`` of a later stage lies below
that stage's own design repair (38,455 to 38,719 at the clock tree). The
placement log gives the area that its design repair added (2,413 um2,
+45.8%) and no count, so this split has no count in a log to be checked
against. A hold buffer keeps its name when a later repair gives it a delay
cell as master.

The cells of each kind in the DEF of each stage are given below. The
floorplan holds the synthesized cells unchanged, and the antenna, Vt
recovery and final stages keep the count of the routed DEF. Synthesized
logic here holds the registers and clock gates.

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

5.3 Swaps
---------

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

5.4 Placement on the Die
------------------------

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

The strip is packed under columns 1 to 5 (40% to 48% of the area at
placement, 49% to 59% at the final stage), less so under column 6 (29.0%
and 33.2%) and nearly empty under columns 0 and 7, at placement (4.1% and
1.2%) as at the final stage (7.9% and 1.4%). The counts of that time placed
the networks by their registers alone. The compaction network's registers
lie mostly under column 1 (486 in the strip) and in the channels beside
lanes 1 to 4, and the expansion network's under columns 4 to 6 (1,672 in
the strip) and the channel between lanes 3 and 4. The network logic by
column of release 1.0 is given in section 2.2.

The densest 10.8 um squares of the final stage lie at the south edge of the
strip (y = 0 to 10.8 um). In the two squares from x = 54.0 um under column
1 the top's cells fill 90.9 and 88.6 um2 of 116.6 um2 (78% and 76%), and in
the squares from x = 280.8 and 291.6 um under column 5 and from 313.2 and
324.0 um under column 6 they fill 80.4 to 84.9 um2. Between 239 and 337 of
the cells in each of these six squares are hold buffers, which came with the
clock tree and the global route. At placement the five densest squares held
62.6 to 65.4 um2 and lay at y = 32.4 to 43.2 um, under columns 1, 3 and 4
and the channel between lanes 3 and 4.

5.5 Wiring and Congestion
-------------------------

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

5. Not Checked
==============

- The power of each tile is not known, because the power list gives the
  tiles none. The tiles' 45.29 mW is the sign-off's macro figure and is not
  split by column.
- No database with hierarchical logic names is counted in this record. The
  name-prefix rule and kept modules are covered by the made-up cases of the
  tests.
- Wire is counted in the column of each segment's midpoint, so the wire
  that crosses a column boundary is not split.
- No count was made at the floorplan, antenna and Vt recovery stages of
  release 1.0.
- The split of ``rebuffer`` cells between design and setup repair in
  section 5.2 rests on the counter order, which the logs give no count to
  check, and the committed script does not make it.
- In section 5, the master changes, the kinds by region, the densest squares
  and the wire by region and lane were not counted again. Master changes
  within a stage were not counted, only those between consecutive stage
  DEFs. The congestion report gives no layer per entry, and the per-layer
  table is of the first global route, not of the routes that the report
  holds. No picture was drawn of that build, and no timing or sign-off check
  was run on it.
- The region figures of run signoff-main were not counted again. It is
  compared here by its totals and by the description of its placed picture.
