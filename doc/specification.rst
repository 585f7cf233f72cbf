.. ===========================================================================
.. specification.rst  Peccary-RTU design, floorplan and clocking
.. ===========================================================================

=========================
Peccary-RTU Specification
=========================

Peccary-RTU is the ray-query intersection unit of one shader core of a mobile
GPU. It takes box and triangle queries from 32-thread waves, computes them in
sixteen identical lane tiles and writes the results back to the register file
in thread order. The block is an ASAP7 hard macro clocked at 937.5 MHz
(1066.6 ps), with no memory macros. Placed with its tiles it holds about
251,000 cells (run placed-main), about half the 436,000 of the plan (section
10.1). What is seen at the ports is specified in Peccary-RTU Interface, and
the findings of Peccary-RTU Design Review are cited here by their numbers (R1
to R12).


1. Design
=========

1.1 Levels and names
--------------------

The block has two levels. The lane tile ``rtu_lane`` is hardened once and
placed sixteen times. The top ``rtu_top`` holds the issue sequencer, the
compaction and expansion networks, the port registers, its own ring segment
and the clock and reset distribution. The names below are used by the
sign-off limits, the constraints and the testbench.

==================  ==========================================================
Item                Name
==================  ==========================================================
Levels              ``rtu_lane`` (lane tile), ``rtu_top`` (block)
Clocks              ``core_clk``, ``ring_clk``
Resets              ``core_rst_n``, ``ring_rst_n``, both active low
Modes               ``func``, ``shift``
Port prefixes       ``iss_`` issue, ``opd_`` operand, ``res_`` result,
                    ``ring_`` ring, ``scan_`` scan
Size parameter      ``LANES`` of ``rtu_top``, 16 as built, 14 or 12
                    allowed, in two rows of LANES/2
Lane constants      package ``rtu_pkg`` (Peccary-RTU Interface, section 12)
Wrappers            ``rtu_clock_gate``, ``rtu_sync``, ``rtu_reset_sync``
==================  ==========================================================

1.2 Targets
-----------

The specification's limits are listed below. Timing targets hold at SS,
0.63 V, 100 C with 5% on-chip variation, and hold is met at FF as well.

=======================  =====================================================
Target                   Limit
=======================  =====================================================
Core clock               937.5 MHz (1066.6 ps), setup uncertainty 32 ps,
                         hold uncertainty 8 ps
Port budgets             operand 480 ps, issue 585 ps, result 427 ps,
                         ring 4.5 ns (section 7)
Clock insertion          595 ps at most, from the ``core_clk`` pin to any flop
Clock skew               100 ps at most, across all tiles and the top
Box latency              19 cycles at most after the last operand beat,
                         for 16 or fewer active threads
Throughput, 16 lanes     a box node every 2 cycles, a triangle every 1.25
Tile utilization         58%, plain channels between tiles 10 um at most
Vt mix                   SLVT at most 32% and RVT at least 30% of the cells
                         after recovery, in every tile and at the top
Routing layers           tiles M1 to M5, top up to M7, M8 and M9 for power
Static IR drop           2% per rail, 0.5% in a tile and 1.5% at the top
Cells                    52,000 per tile and 40,000 for the top's own
                         logic at most (section 10.1)
Scan chains              one clock each, 2,500 flops at most
=======================  =====================================================


2. Clocks, Modes and Resets
===========================

2.1 Clocks and modes
--------------------

Two modes are timed. The table gives the clock frequencies and the value of
``scan_en`` in each.

=======  =========  ==========  ==========  =================================
Mode     scan_en    core_clk    ring_clk    Use
=======  =========  ==========  ==========  =================================
func     0          937.5 MHz   100 MHz     operation
shift    1          100 MHz     100 MHz     scan shift through every chain
=======  =========  ==========  ==========  =================================

``ring_clk`` is asynchronous to ``core_clk`` in both modes. ``scan_en`` also
drives the test enable of every clock gate, so every flop is clocked in shift
mode.

2.2 Resets
----------

``core_rst_n`` is asynchronous to the block. At the top it passes the
two-flop synchronizer ``rtu_reset_sync`` and then a register pipeline that
reaches every tile. ``ring_rst_n`` is a synchronous input of the ring domain
and has no synchronizer, because a synchronizer would lose the first two ring
commands after reset with no handshake to tell the ring master (R9). At the
tile both resets arrive as synchronous inputs.

Control registers (valids, counters, state and sticky flags) have a
synchronous reset, because the ASAP7 scan flops have no asynchronous reset.
Datapath registers have no reset and load only when their stage is valid.

2.3 Reset of one domain
-----------------------

A core reset drops every query in flight, clears the sticky flags and keeps
``iss_ready`` and ``opd_ready`` low until every pipeline stage has left
reset. Before the ready outputs rise, the top captures the held lane disable
vector once, as after a ring update. The update toggles are followed through
the reset without acting on them, so a core reset after any number of
updates neither loses the held vector nor makes a clear. The ring keeps
shifting during a core reset.

A ring reset clears the ring segments, the held disable and clear bits and the
update toggles. It leaves the core state, the queries in flight and the sticky
flags alone. The top ignores the toggle change that the reset makes, because
its segment clears a held update bit at the same edge, so the applied vector
stays in force until the next update. A tile's toggle falls with its held
clear bits, so it clears nothing. The flag synchronizers of both levels are
not reset, so a capture right after a ring reset reads the flags. The
cycle-level behaviour of both resets is given in Peccary-RTU Interface,
section 10.

2.4 Clock gating
----------------

Clock gates are instances of ``rtu_clock_gate``, which wraps the kit's
``ICGx1_ASAP7_75t_R``. Its enable comes from unit activity, and its test
enable from ``scan_en``. Synthesis may also infer gates from register
enables. A tile stops its control and datapath clocks only when
``lane_enable`` is low and its last pass has left, and never while the core
domain is in reset. The tile's sticky flags, its update-toggle synchronizer
and edge detector run on the ungated ``core_clk``, and ``lane_enable`` enters
the tile's clock gate straight from the top's applied-vector register, so a
flag of a disabled lane is cleared by the ring as in an enabled one.

2.5 Clock-domain crossings
--------------------------

Every signal between ``core_clk`` and ``ring_clk`` crosses in one of the
ways below. The bound of 1,000 ps is shorter than one core period, so a held
bit has settled before the first edge that can sample it. The sixteen
disable bits of one ring edge must also reach their synchronizer within one
core period, so that at most one of its samples mixes two words. The bound
alone does not give that, because the ring tree's skew adds to it, so
``make disable-spread`` measures the window on the final top at SS and FF.

======================  ================  ========================  ==========
Signal                  Direction         Structure                 Bound
======================  ================  ========================  ==========
sticky flag levels      core to ring      ``rtu_sync``, two flops   1,000 ps
update toggle           ring to core      ``rtu_sync``, two flops   1,000 ps
held bits               ring to core      sampled only after the    1,000 ps
                                          synchronized toggle
                                          changes
disable word after a    ring to core      ``rtu_sync``, two flops,  1,000 ps
core reset                                taken from two equal
                                          successive samples
``core_rst_n``          pin to core       ``rtu_reset_sync``        1,000 ps
======================  ================  ========================  ==========

Hold is not checked between the two clocks, because they have no phase
relation.


3. Structure
============

3.1 Top
-------

The top registers every operand, issue and result pin and drives the tiles
from registers. Its units are listed below.

=========================  ===================================================
Unit                       Function
=========================  ===================================================
Port registers             operand, issue and result ports, registered at the
                           pins, ready outputs registered, and the ready
                           outputs and ``res_valid`` held low in scan shift
                           by a gate after their registers
Issue sequencer            holds up to two issued queries whose streams have
                           not finished, counts beats and passes, drives
                           ``opd_ready`` and ``opd_replay``, and counts
                           ``opd_mask`` straight from the pins
Pass planner               maps the k-th active thread not yet served to the
                           k-th enabled lane by prefix counts, from the mask
                           of the query's first beat
Compaction network         two register stages from 32 thread words to the
                           lane buses, the second driving the tiles, built by
                           column (section 6.5)
Pass descriptor queue      thread map, write mask, tag and destination of each
                           pass, popped when its results arrive (R5), with
                           the head's map sent to the columns in compact form
Expansion network          two register stages from the lane results to the
                           32 thread positions of the write port, built by
                           column (section 6.5)
Write-port reservation     delays a pass start so that result beats of
                           different queries never meet on the write port
Lane vector                captures the sixteen held disable bits as one word
                           and applies it between queries
Sticky flags               four protocol flags on ``core_clk``
Ring segment               four bits on ``ring_clk``
Reset                      ``rtu_reset_sync`` and the reset pipeline, which
                           releases the top's control 3 cycles after the pin
                           and the tiles one cycle later
=========================  ===================================================

3.2 Lane tile
-------------

Each tile holds one lane. It receives one operand word per cycle on a 32-bit
lane bus, with the query type, the beat index and the active bit that the top
sends to every tile. All enabled lanes run in lockstep, so their results leave
in the same cycle. The units and their register stages are listed below.

======================  ==============================================  ======
Unit                    Function                                        Stages
======================  ==============================================  ======
Input register          every core input registered at the tile edge    1
Operand staging         the words of beats 0 to 7, shared by a box
                        and a triangle, a copy of the triangle's t
                        limit, the translated and sheared vertices,
                        and the operand registers of both units         1
``rtu_dot``             a·b + c·d with one rounding (RNE, RD or RU)     4
Compare-select          running entry maximum and exit minimum of       1
                        each child
Hit test                plain comparator of each child's entry and      1
                        exit
``rtu_addcmp``          addition and subtraction, triangle only         2
``rtu_sort4``           four (entry, child) pairs, ties by child        2
                        index
Sequencer               static schedule, period 32 for a box and 20
                        for a triangle
Result register         drives ``out_valid`` and ``out_data``           1
Ring segment            disable, invalid and overflow bits on
                        ``ring_clk``
======================  ==============================================  ======

A box uses one dot product for each of its 24 slab planes, issued as the plane
word arrives. The sign of the axis's inverse direction tells which plane is
near, so each plane distance updates either the child's entry or its exit in
the compare-select stage. Once a child's last plane has been applied, a
plain comparator tests its entry against its exit, and the adder-comparator
takes no part in a box. This keeps the box within its
latency (R1).

A triangle uses the adder-comparator for the nine translations and the two
determinant sums. It uses the dot-product unit for the nine shear and scale
terms, the three edge functions, the two distance terms and the t-limit check,
15 dot products in all. Each unit is used at distinct steps modulo the
20-cycle period, so a new triangle can start every 20 cycles while earlier
ones finish.

3.3 Lane disable
----------------

Each tile's ring segment holds a disable bit, 0 (enabled) after a ring reset.
On a ring update the top's core side captures all sixteen held bits together
as one word, behind the synchronized update toggle. One capture for all lanes
avoids the transient all-disabled vector that sixteen separate synchronizers
can show while the one enabled lane is moved (R7). The capture after a core
reset has no toggle to wait for, so it reads the word through a synchronizer
and takes it from two equal samples (section 2.5). A word with no enabled lane
is refused. The previous vector then stays in force and ``no_lane`` is set.

A captured vector is applied only between queries, so every pass of a query
uses the same lanes, and ``opd_ready`` is low while the vector changes. Each
tile receives its applied enable on ``lane_enable``. Because a tile stops its
clock only after its last pass has left, a pass already in a lane that is
being disabled finishes and its results are written (R6).

3.4 Error reporting
-------------------

The top and every tile keep their error flags as sticky bits on ``core_clk``,
with set priority over clear. An error event lasts one core cycle, which a
synchronizer on the 10 ns ring clock would catch only about one time in nine,
so the events are never sampled by the ring directly (R8). The flag levels
reach the ring through ``rtu_sync`` and are loaded into the ring segment by a
capture command. A clear travels the other way as the segment's update toggle
with the clear bits written by the ring. The flags and their set conditions
are listed in Peccary-RTU Interface, section 8.


4. Pipeline and Throughput
==========================

4.1 Box latency
---------------

The box latency is counted in core cycles from the cycle that accepts the last
operand beat of a pass (cycle 0) to the cycle in which ``res_valid`` carries
its result. The stages of the built design are listed below.

================================================  ======  ====================
Stage                                             Cycles  Result in cycle
================================================  ======  ====================
Operand pin register                              1       1
Compaction, two stages                            2       3
Tile input register                               1       4
Dot-product operand register                      1       5
Dot product of the last plane                     4       9
Entry or exit update, compare-select              1       10
Child hit test                                    1       11
Sorting network                                   2       13
Tile result register                              1       14
Expansion, two stages                             2       16
Result pin register                               1       17
================================================  ======  ====================

The tile's part, from beat 31 at its pins in cycle 3 to ``out_valid`` at its
pins, is the package constant ``LANE_BOX_LATENCY``, which is 11. The top
adds exactly 3 cycles ahead of the tile and 3 behind it, so the box latency is
``LANE_BOX_LATENCY`` + 6 = 17 cycles. The workload run of the top's testbench
measures 17 cycles at commit 34c24a8. The limit of 19 cycles holds while
``LANE_BOX_LATENCY`` is 13 or less, which leaves 2 cycles of margin.
A pass start delayed by the write-port reservation does not change this
latency, because it is counted from the last beat.

4.2 Triangle schedule
---------------------

A triangle pass is 17 beats followed by 3 idle cycles (``TRI_IDLE``), so
triangle passes start every 20 cycles. The first of its four result beats
leaves ``LANE_TRI_LATENCY`` + 6 cycles after its last operand beat is
accepted. A triangle pass that misses this 20-cycle grid must leave at least
``GAP_TRI_TO_TRI`` idle cycles. A box pass and a triangle pass are kept apart
in the lanes and on the write port by the idle cycles ``GAP_BOX_TO_TRI`` and
``GAP_TRI_TO_BOX``. The values of these constants come from the lane's
schedule and are given in Peccary-RTU Interface, section 12.

4.3 Throughput
--------------

A box pass is 32 beats and box passes follow each other with no idle cycle. A
pass serves one thread in every enabled lane. Sixteen lanes therefore complete
16 box nodes in 32 cycles, one every 2 cycles, and 16 triangles in 20 cycles,
one every 1.25 cycles. The workload run of the top's testbench measures
2.0000 cycles per box node and 1.2500 per triangle with sixteen lanes at
commit 34c24a8.

A 32-thread wave takes ceil(32/E) passes with E enabled lanes. With fewer than
sixteen lanes a full wave takes three passes, so its rate falls below the
proportional one. The table gives both rates for each allowed lane count,
in cycles per node or per triangle.

=====  ==================  ===========  ==================  ===========
Lanes  Box, lane-filling   Box, full    Triangle,           Triangle,
       waves               waves        lane-filling waves  full waves
=====  ==================  ===========  ==================  ===========
16     2.00                2.00         1.25                1.25
14     2.29                3.00         1.43                1.88
12     2.67                3.00         1.67                1.88
=====  ==================  ===========  ==================  ===========

Lane-filling waves have exactly as many active threads as enabled lanes. The
throughput goals are judged on them, scaled to sixteen lanes (for example
2.67 × 12/16 = 2.00 at 12 lanes). A mix of box and triangle passes also pays
the gaps of section 4.2 at every change of type.


5. Arithmetic
=============

5.1 Number format
-----------------

All values are IEEE binary32. A subnormal input reads as a zero of the same
sign, and subnormal results are flushed to zero. Every NaN result is the
canonical NaN 0x7FC00000. Rounding is to nearest even (RNE) unless stated.
Negation is a sign flip and is exact.

5.2 Dot product
---------------

dot(a, b, c, d, mode) is a·b + c·d with one rounding.

- The exact value is computed and then rounded once to 24 significant bits
  with an unbounded exponent, in mode RNE, RD (toward −∞) or RU (toward +∞).
  If the rounded magnitude is below 2^-126, the result is zero with the sign
  of the exact value.
- On overflow the result is ±∞ in RNE. In RD it is +max finite (0x7F7FFFFF)
  for a positive value and −∞ for a negative one. In RU it is +∞ for a
  positive value and −max finite (0xFF7FFFFF) for a negative one. The
  overflow flag is raised.
- When the exact value is zero and both products are zeros of the same sign,
  the result is that zero. Any other exact zero is +0 in RNE and RU and −0
  in RD.
- The result is the canonical NaN if any input is NaN, if a product is ∞·0,
  or if the products are infinities of opposite sign. The invalid flag is
  raised when the result is NaN and no input was NaN.
- Otherwise, when a product is infinite, the result is that infinity and no
  flag is raised.

The adder is add(x, y) = dot(x, 1.0, y, 1.0, RNE) in value, flags and the sign
of zero, and sub(x, y) = add(x, −y). Compares follow IEEE: −0 equals +0, and
every comparison with a NaN is false.

5.3 Box query
-------------

The box operands (origin o, inverse direction r, t_min, t_max and four child
boxes) and the result word are laid out in Peccary-RTU Interface, section
5.

- The distance of a plane with value p on axis k is
  t = dot(p, r_k, o_k, −r_k, mode). The near plane is the min plane when the
  sign bit of r_k is 0, and the max plane otherwise. Near planes round with
  RD and far planes with RU.
- If r_k is ±∞, t is ±∞ by sign(p − o_k) xor sign(r_k), where p and o_k are
  compared exactly (R2). If p equals o_k (−0 equals +0), t is −∞ for a near
  plane and +∞ for a far plane. A NaN p or o_k gives a NaN t. No flag is
  raised in these cases.
- A child's entry starts at t_min and its exit at t_max. Each near plane sets
  entry = (t > entry) ? t : entry, and each far plane sets
  exit = (t < exit) ? t : exit, so a NaN t changes nothing.
- The child is hit when entry ≤ exit.
- The hit children are listed in ascending entry, ties broken by ascending
  child index.

5.4 Triangle query
------------------

The triangle operands (origin O, shear Sx, Sy, Sz, permutation kx, ky, kz,
t limit and vertices A, B, C) and the result registers are laid out in
Peccary-RTU Interface, section 5. All operations round with RNE.

- A' = A − O, B' = B − O and C' = C − O (9 subtractions).
- Ax = dot(A'[kx], 1.0, −Sx, A'[kz]), Ay = dot(A'[ky], 1.0, −Sy, A'[kz]) and
  Az = dot(Sz, A'[kz], +0, +0). B and C are sheared in the same way (9 dot
  products).
- U = dot(Cx, By, −Cy, Bx), V = dot(Ax, Cy, −Ay, Cx) and
  W = dot(Bx, Ay, −By, Ax) (3 dot products).
- det = add(add(U, V), W) (2 additions).
- T1 = dot(U, Az, V, Bz) and T = dot(W, Cz, T1, 1.0) (2 dot products).
- D = dot(tlim, det, −T, 1.0) (1 dot product), of which only the sign is
  used.
- The triangle is hit when none of U, V, W, det, T and D is NaN, det is not
  zero, U, V and W do not include both a negative and a positive value, and
  either det > 0, T ≥ 0 and D ≥ 0, or det < 0, T ≤ 0 and D ≤ 0.
- On a hit the result registers hold T, det, U and V as computed. On a miss
  all four are +0.

A triangle takes 15 dot products and 11 additions. The t-limit check D is the
fifteenth dot product. It is done in the lane so that the result already
tells a hit beyond the t limit from a miss.


6. Floorplan
============

6.1 Tile size
-------------

The tile is sized from its synthesized cell area at the target utilization.
The floorplan step counts each flop as the scan flop that replaces it, divides
the cell area by 58%, takes the core width for an aspect of 100 : 58 and
rounds both sides up to the grid. The figures below are those of run
placed-main (commit afbc417).

======================================  ======================================
Step                                    placed-main
======================================  ======================================
Cells, synthesized                      11,028
Cell area with scan flops               1,582.1 um² (0.143 um² per cell)
Core area at 58% utilization            2,727.7 um²
Core width at an aspect of 100 : 58     39.78 um, rounded up to 740 sites,
                                        39.96 um
Core height                             68.26 um, rounded up to 68.58 um and
                                        grown to 69.66 um to leave room for
                                        about 1,030 well taps
Outline, 1.08 um margin on every side   42.12 × 71.82 um
======================================  ======================================

The width is also held at 0.054 k um with k = 4 modulo 8, which sets it 0.024
um off the 0.048 um M5 track grid. A tile mirrored about the vertical axis
then keeps its M5 pins on the top's tracks. The margin keeps the pins and the
vias that land on the tile clear of the tile's rows. The floorplan check
counts 57.5% utilization at the floorplan, taps included, and 59.6% after
placement (placed-main).

The outline follows the netlist, so it moves with every synthesis. At
first-placement (commit 750edfa) the tile had 11,466 cells and an outline of
42.552 × 72.360 um. The plan's estimate of 26,000 cells at 0.13 um² each gave
60.32 × 104.22 um.

6.2 Block outline
-----------------

The tiles stand in two rows of eight with channels of at most 10 um between
them, and the top's strip runs along the full south edge. Tile column c holds
lane c in the south row and lane c + 8 in the north row. The tiles stand flush
with the west and east edges, and cells of the top are placed only in the
strip and the channels. Tile origins lie on the site grid and the M5 track
grid in x and on the M4 track grid in y. The steps are rounded down, so no
channel is wider than 10 um. The cell rows stop one row short of the south
and north edges, because a row on the edge puts its cells' layers, its rails
and the vias of the strip's straps up to 22 nm past the die (release 1.1).
The north row then stands 48 nm lower, within the rows. The outline is
derived below.

=============================  ===============================================
Item                           Value
=============================  ===============================================
Column step                    42.12 + 10 um rounded down to the 0.432 um grid
                               (8 sites, 9 M5 tracks), 51.84 um
Column channel                 51.84 − 42.12 = 9.72 um
Array and die width            7 × 51.84 + 42.12 = 405.00 um
Strip height                   50 um rounded up to the 0.048 um M4 track
                               grid, 50.016 um
South row                      from 50.016 to 121.836 um
Die height                     121.836 + 10 um rounded down to the M4 track
                               grid, plus the tile, 203.628 um, rounded up to
                               a 0.27 um row, 203.85 um
Cell rows                      from 0.27 to 203.58 um, one row inside the
                               south and north edges
North row                      from 131.760 to 203.580 um, its top within the
                               rows and its origin on the M4 track grid
Row channel                    9.924 um
Die                            405.00 × 203.85 um, 1.99 : 1, 0.083 mm²
=============================  ===============================================

At first-placement the larger tile gave a die of 408.456 × 204.930 um, with
the same 9.72 um column channels and 9.96 um between the rows. The plan's
estimate was 552.6 × 268.7 um.

The strip's height is set by its horizontal routes, not by its cells. The
top's own cells take 5,266 um² at synthesis (38,532 cells with scan flops)
and about 8,500 um² after placement, which is the placed design area of
placed-main less the sixteen tiles. That is about a quarter of the 34,160 um²
outside the tiles. The compaction network moves an operand word sideways
whenever a thread's lane lies in another column, and the expansion network
moves the results back. At the middle of the die at most eight lane words
cross in each direction, because each half holds eight lanes. A network that
carries each word across a vertical cut at most once therefore needs about 512
wires there for the operands and 512 for the results, 1,024 in all.

A 50.016 um strip has 1,042 M4 and 781 M6 tracks. At 60% use that is about
1,090 wires. The top may also route M6 over the south row of tiles, which adds
about 670 wires at the same use. Both networks are built by column, so that
each carries exactly 512 wires across every column boundary (section 6.5). A
log shifter laid out in thread order would need about 1,570 crossing wires per
network and would not fit.

6.3 Pins
--------

The operand and result ports face the register-file banks on the south edge.
The issue port and the ring face the scheduler on the west edge, with
``core_clk`` at the south-west corner. The scan ports use the north and east
edges. The pin counts and pitches per edge are given below.

=====  =====  =========================================  =====  ==============
Edge   Pins   Ports                                      Layer  Pitch
=====  =====  =========================================  =====  ==============
South  2,133  ``opd_data``, ``res_data``, ``res_mask``   M5     0.158 um mean
              (2,080) below the columns, ``opd_mask``           under a column
              and stream control (36) in the channel
              of columns 0 and 1, write-port control
              (17) in the channel of columns 1 and 2
West   27     ``core_clk``, ``core_rst_n``, issue        M6     about 1 um
              (19), ring (6)
North  48     tile chains, six above each column         M7     middle 40% of
                                                                a column
East   13     ``scan_en``, the top's chains 24 to 29     M6     within the
                                                                strip
=====  =====  =========================================  =====  ==============

The operand and result bits of threads c, c + 8, c + 16 and c + 24 are pinned
below column c, each data bit beside its result bit. A full wave then moves
data only north and south, and only sparse masks move data sideways. The 260
pins of a column stand within 41.12 um. After the strip's power straps are
kept clear, 776 M5 tracks remain there, about three per pin.

``opd_mask`` does not stand with its threads. The issue sequencer counts the
mask straight from the pins in the cycle that accepts a query's first beat,
because ``opd_replay`` must be valid in the next cycle. The 32 mask pins
therefore stand in the channel between columns 0 and 1, next to the sequencer
in the strip, with ``opd_valid``, ``opd_ready``, ``opd_last`` and
``opd_replay``. The write-port control pins (``res_valid``, ``res_tag`` and
``res_reg``) stand in the channel between columns 1 and 2.

6.4 Tile pins and orientation
-----------------------------

The lane bus, the result bus, ``lane_enable``, ``core_rst_n`` and the scan
inputs sit on the tile's south edge on M5, each data bit beside its result
bit. The 78 pins there share the middle 84% of the width, about 0.45 um per
pin. The scan outputs and ``scan_en`` sit on the north edge. ``core_clk`` sits
on the east side at mid-height on M4. The ring and ``ring_clk`` enter on the
west side, and the ring leaves on the east side with ``ring_disable``. Tiles
in odd columns are mirrored about the vertical axis, so the clock pins of
columns 0 and 1, 2 and 3, 4 and 5, and 6 and 7 face a shared clock channel.
The mirroring puts the ring pins of odd columns on the far side, so the top's
ring hop to them crosses the tile on M6 or M7, which costs nothing at
100 MHz.

The top lands a V4 on an M4 side pin from its own M5, and the tile's abstract
carries no cut layers. The tile therefore keeps its own V4 cuts 0.2 um clear
of every M4 pin, and its abstract closes V4 over any part of a pin's own wire
that lies more than 0.25 um inside the edge. The top's cut then stands at
least 68 nm from the tile's, against the 33 nm of the rule. The pins on the
north and south edges are M5 stubs of 0.17 um, and the top lands V4 cuts on
them as well, so the tile keeps the same 0.2 um V4 keep-out around every M5
signal pin and reaches those pins on M5. Supply pins take no keep-out. A
north-row tile is reached by M6 and M7 over the south-row tile of its column.
A pin's own wire in the abstract stays on the pin's track. The abstract
merges the shapes of its edge band, and a merged shape across the track
also holds other wires, so it stays an obstruction and the pin stays on the
track grid that the top's macro placement checks.


6.5 Networks by column
----------------------

Both networks are built in the column structure that the pin plan gives. The
operand and result words of threads c, c + 8, c + 16 and c + 24 stand under
column c, as do the lane buses of lanes c and c + 8, so every word that a
network moves sideways starts and ends under a known column. Synthesis keeps
one module of each network for each column as a level of its own, and the
placement bounds each of them to the strip below its column and the channel
east of it (``flow/column_regions.tcl``). The parts of column c are listed
below.

==================================  ==============================================  ====================
Part                                Under column c                                  Instance
==================================  ==============================================  ====================
Operand pin registers               words of threads c, c + 8, c + 16, c + 24,      ``operand_pins``
                                    with their clock gate
Compaction, stage 1                 the same four words                             ``compaction.
                                                                                    g_column[c].column``
Compaction map copy                 a select bit for each of the 16 lanes and       same
                                    the four threads, and the member bit of each
                                    lane
Compaction, partial select          for each of the 16 lanes, the OR of the four    same
                                    words that the map selects for it
Compaction, reduction               partials of lanes east of c passed east, of     same
                                    lanes west of c passed west, and those of
                                    lanes c and c + 8 gathered
Lane bus registers                  lanes c and c + 8, with valid, type, beat,      same
                                    active and enable
Expansion, stage 1                  results of lanes c and c + 8, sent both ways    ``expansion.
                                    along the strip                                 g_column[c].column``
Expansion route copy                one route bit for each of the four threads      same
                                    and 16 lanes, and their served bits
Expansion, select                   16 ways into the words of the four threads      same
Thread and result pin registers     those four words and their mask bits            same
==================================  ==============================================  ====================

The control (issue sequencer, pass planner, pass descriptor queue, lane
vector, flags, ring segment and reset pipeline) stays beside its pins in the
channel of columns 0 and 1. The write-port control (``res_valid``,
``res_tag``, ``res_reg``) keeps one register each in the control.

Each column keeps two copies of its part of the pass map, one for each
network, because a full wave's second pass has entered the compaction before
the first pass's results reach the expansion (R5). The compaction copy is
loaded when a pass starts, in the same cycle as the control's map registers
and from the same inputs: the thread order and pending bit of the column's
four threads and the rank and member bit of every lane. Each column decodes
its 64 selects as the copy loads, so stage 2 starts from registers. The
expansion copy follows the head of the pass descriptor queue every cycle.
The head leaves the queue in compact form, a thread index and an active bit
for each lane, and each column decodes and registers the routes of its own
four threads. Neither copy adds a cycle, so the box latency stays at 17
cycles (section 4.1).

The strip below each column is 51.84 um wide (column 7 42.12 um) and 50.016
um high. The top's cells of each column in the release build of release 1.1
(9473411) are given below against that area, counted by ``make top-cells``
by cell centre at the final stage, with the column's channel counted in its
x range. Column 0 also holds the control. Every column but 0 has cells of
less than 60% of its strip's area, so each column's part fits the strip
below it with room to spare; the channels hold 8,327 of the top's 77,797
cells, 4,187 of them in the control's.

======  =============  ===========  ==========  =====  =======  ========
Column  x (um)         Strip area   Cell area   Share  Cells,   Cells,
                       (um2)        (um2)              strip    channel
======  =============  ===========  ==========  =====  =======  ========
0       0.00-51.84     2,592.8      1,816.4     70%    11,762   4,187
1       51.84-103.68   2,592.8      1,513.7     58%    11,142   968
2       103.68-155.52  2,592.8      1,199.7     46%    8,224    1,404
3       155.52-207.36  2,592.8      1,064.5     41%    7,902    588
4       207.36-259.20  2,592.8      1,032.1     40%    7,794    475
5       259.20-311.04  2,592.8      1,011.8     39%    7,866    345
6       311.04-362.88  2,592.8      1,010.9     39%    8,089    248
7       362.88-405.00  2,106.7      836.4       40%    6,691    112
======  =============  ===========  ==========  =====  =======  ========

The wires that cross the boundary between columns c and c + 1 are listed
below. The counts follow from the RTL, and the routed counts are in section
6.6.

==================================  ==========================================
Signal group                        Wires across the boundary of c and c + 1
==================================  ==========================================
Compaction reduction                512: 32 bits of each of the 16 lanes
Expansion broadcast                 512: 32 bits of each of the 16 lanes
Lane ranks and members              96, to every column
Head of the queue, compact          96, to every column
Map of the columns east             36 for each column east of the boundary
                                    (4 orders of 6 bits, 4 pending and 4
                                    served bits, 2 lane enables and 2 uses)
Controls                            15 (stage valid, beat and type,
                                    loads, captures, selects, reset, enables)
==================================  ==========================================

East of the control this gives 1,024 + 207 + 36 × (7 − c) wires, 1,447 at
the boundary of columns 1 and 2 and 1,267 at that of columns 6 and 7. The
reduction and the broadcast each cross at most seven columns (363 um) in one
cycle.

6.6 Strip tracks
----------------

The grid leaves fewer horizontal tracks in the strip than its height gives.
Each M6 strap closes about 11 of the 782 M6 tracks, so the ten straps of the
strip leave 671. M4 tracks are closed only where a via stack joins an M2 rail
to an M5 strap, so the narrowest line of a column channel lies on one strap
of its pair, where 856 of the 1,042 M4 tracks remain. A wire that keeps its
track past both straps of a pair has 694. ``scripts/strip_tracks.py``
(``make strip-tracks``) counts the usable tracks of the built grid and the
routed wires that cross the middle line of each column channel, with the
strip's own local wiring included. The counts of the routed top of the
release build of release 1.1 (9473411) are given below against release 1.0
and run columns-2, on M2, M4 and M6 together, whose 2,824 tracks leave 2,638
on the narrowest line.

=======  ================  ================  ================  ==============
Channel  Release 1.0       Columns-2         Release 1.1       Release 1.1
         wires (share)     wires (share)     wires (share)     M4 / M6 share
=======  ================  ================  ================  ==============
0|1      401 (14.2%)       1,783 (63.1%)     1,798 (63.7%)     59.8% / 84.6%
1|2      1,297 (45.9%)     1,560 (55.2%)     1,522 (53.9%)     55.5% / 65.0%
2|3      1,871 (66.3%)     1,495 (52.9%)     1,386 (49.1%)     47.7% / 60.8%
3|4      1,553 (55.0%)     1,387 (49.1%)     1,374 (48.7%)     50.0% / 61.0%
4|5      1,611 (57.0%)     1,391 (49.3%)     1,351 (47.8%)     50.5% / 58.4%
5|6      1,216 (43.1%)     1,335 (47.3%)     1,315 (46.6%)     50.1% / 59.3%
6|7      345 (12.2%)       1,271 (45.0%)     1,284 (45.5%)     52.3% / 58.4%
=======  ================  ================  ================  ==============

The crossings now stand evenly along the strip, about 1,300 to 1,500 at each
boundary east of the control, and most at the control's own channel, where
the map and the controls leave for every column. M6 over the south row
carries at most 22% of its 983 usable tracks (218 wires, at the control's
channel) and under 4% at the other channels. Global routing of release 1.1
ends with 436 congested edges (release 1.0: 229), 433 of them in the strip
and spread over columns 1 to 6 rather than gathered in column 3
(``runs/networks_by_column.rst``, section 3).


7. Timing Budgets
=================

7.1 Top ports
-------------

Port budgets are external delays measured from the mean clock arrival, so the
clock tree's insertion does not enter them. The ready outputs carry the budget
of the inputs beside them, because their wires are as long. The table gives
the time left inside the block after the 32 ps setup uncertainty.

===========================  ==========  ==========  =========================
Ports                        Input       Output      Left inside the block
===========================  ==========  ==========  =========================
``opd_*``                    480 ps      480 ps      554.6 ps
``iss_*``                    585 ps      585 ps      449.6 ps
``res_*``                                427 ps      607.6 ps
``ring_*``                   4.5 ns      4.5 ns      5,468 ps
``scan_*``, core chains      355 ps      355 ps      679.6 ps
``scan_*``, ring chains      3,333 ps    3,333 ps    6,635 ps
===========================  ==========  ==========  =========================

In ``func`` mode the scan ports take the budgets of the tile's chain ports
(section 7.2).

The mean is taken over the registers of both levels, as in the flat timing
and at the chip's clock spine (Peccary-RTU Integration Datasheet, section
3.2). The top's own timing sees the tiles through their views and finds the
mean among its own registers, which at FF stood 12.9 ps after the mean over
both levels in release 1.2. The top's hold repair therefore counts the
issue, operand and core scan inputs from the early mean over both levels,
which it finds on each layout, and keeps 14 ps of hold on extracted wires.

A port's budget leaves the block a little over half the period, while the
register behind an input or ahead of an output has the whole period on its
other side. Each register that a data port reaches directly, or through one
buffer or inverter with no other load, is therefore placed at its pin before
the timing-driven placement and held there while the rest of the logic is
placed: the ``opd_data`` registers, the ``res_data`` registers and those of the
other ports wired so. In signoff-closure, before this rule, the ``res_data``
registers stood a median 67 um and at most 262 um from their pins, with up to
eight buffers between register and pin.

7.2 Tile ports
--------------

Every core input of a tile comes from a register of the top (the compaction
output register or the reset pipeline), and every core output goes to the
expansion's first register. Each crossing of the tile edge is therefore one
register-to-register path of 1066.6 ps less 32 ps of uncertainty. The top
gets a third of the period, 355 ps, for its clock-to-output and the wire to a
north-row tile, and for the wire back and the first expansion level. The tile
keeps the other 680 ps behind its input register and ahead of its result
register, which both sit beside the pins.

The ring is registered in every segment, so each tile edge keeps the block's
4.5 ns ring budget. Scan chain 2 shifts on ``ring_clk`` and takes a third of
the 10 ns period. The tile's budgets are listed below.

===============================================  ========  ========  =====
Tile ports                                       Input     Output    Clock
===============================================  ========  ========  =====
``in_*``, ``lane_enable``, ``core_rst_n``        355 ps              core
``out_valid``, ``out_data``                                355 ps    core
``scan_in[1:0]``, ``scan_out[1:0]``              355 ps    355 ps    core
``ring_in``, ``ring_shift``, ``ring_update``     4.5 ns              ring
``ring_rst_n``                                   4.5 ns              ring
``ring_out``, ``ring_disable``                             4.5 ns    ring
``scan_in[2]``, ``scan_out[2]``                  3,333 ps  3,333 ps  ring
===============================================  ========  ========  =====


8. Clock Distribution
=====================

8.1 Structure
-------------

This section gives the clock tree as the flow builds it. Section 8.2 gives
the budget that it was planned against.

``core_clk`` enters at the south-west corner. A trunk on M6 and M7 with
double-width wires runs to the centre of the array. From there a balanced
H-tree feeds the four clock channels (between columns 0 and 1, 2 and 3, 4 and
5, 6 and 7). Each channel node feeds four tile clock pins at equal length.
Buffers stand only in the channels and the strip. The top's own registers are
fed from the channel nodes, so they share the trunk and most of the H-tree
with the tiles, and on-chip variation adds little skew between them.
``ring_clk`` is a plain tree.

Each channel node drives six buffers of equal input load: one for each of its
four tile pins, one for the top's free registers and one for the top's clock
gates, of which every gate that serves registers under several nodes has a
copy under each. A register in a column channel counts with the column beside
it where most of its gate's registers stand, so the registers in the channels
around one column stay with that column, and its gate gets no copy across a
channel. Each copy stands at the centre of its registers. The tree builder then builds a tree below each free leaf and
each gate. Those trees come out at different delays, because each is built
alone, so every branch (a tile pin, a free leaf or a gate) is padded with
buffers at its root until the mean late arrival of its registers meets the
latest branch. A tile's registers count 158 ps behind its clock pin, their
mean late arrival in the flat timing of both levels at SS.

Clock buffers and clock gates are SLVT or LVT cells and are left out of Vt
recovery, because a recovered clock cell adds delay and variation to the
insertion.

8.2 Insertion and skew budget
-----------------------------

The limits are 595 ps of insertion and 100 ps of skew, both with the 5%
derate. The late derate scales the whole insertion, so the nominal insertion
must stay below 595 / 1.05 = 566 ps. For skew the late branch is derated up
and the early branch down, and only the delay below the last shared node
counts. With a nominal skew S and a shortest branch delay D below that node,
the derated skew is 1.05 × S + 0.10 × D.

The budget below meets both limits.

=======================================  ==============  =====================
Part                                     Nominal delay   Nominal skew share
=======================================  ==============  =====================
Trunk, pin to the H-tree root            230 ps at most
H-tree, root to a tile clock pin         60 to 70 ps     10 ps
Tile tree, tile pin to a flop            200 to 230 ps   30 ps
Top's own tree, from a channel node      within the      30 ps
                                         same window
Pin to any flop                          530 ps at most  70 ps in all
=======================================  ==============  =====================

The derated insertion is 1.05 × 530 = 557 ps, 38 ps below the limit. The
shortest branch below the root is 60 + 200 = 260 ps, so the derated skew is
1.05 × 70 + 0.10 × 260 = 99.5 ps. The skew shares are therefore at the limit
and no share may grow. On the outline of section 6.2 the H-tree runs about
200 um from its root to the farthest tile clock pin, so its 70 ps needs strong
buffers on double-width M7. A tile tree shorter than 200 ps leaves room in the
skew budget.


9. Power Grid and IR Drop
=========================

9.1 Grid
--------

Tiles route signals on M1 to M5 and the top up to M7. M8 and M9 carry only
power. M1 holds the cells' pins and the grid's rails, and the router uses it
only to reach a pin: its wires start on M2. An M1 wire laid over a pin widens
the metal beside the cell's own V0, which the deck's V0.M1.AUX.3 rule forbids,
and M1 wires between the strip's dense pins left corner spacing markers. The
grid is listed below, per level.

=====  ======  ================================  ==============================
Level  Layer   Use                               Width and pitch
=====  ======  ================================  ==============================
tile   M1, M2  rails along the cell rows         0.018 um, 0.54 um per net
tile   M5      straps, also the supply pins      0.216 um, a pair every 5.4 um
top    M1, M2  rails in the strip and channels   0.018 um, 0.54 um per net
top    M5      straps in the strip and           0.216 um, a pair every
               channels                          10.368 um, one in the middle
                                                 of each column channel
top    M6      horizontal straps, one under      0.544 um, a pair every 10.8 um
               each M8 strap, vias down to
               every M5 strap they cross
top    M7      vertical straps joining M6 to M8  0.544 um, a pair every 21.6 um
top    M8      horizontal mesh                   1.6 um, a pair every 10.8 um
top    M9      vertical mesh, supply pins        1.6 um, a pair every 21.6 um
=====  ======  ================================  ==============================

The tile's M5 straps connect to its M2 rails directly through via stacks.
The tile has no M4 straps, because the grid builder could not join the M2
rails to M4 straps above them. The column step of 51.84 um holds exactly five
strap pitches of the strip, so every column channel has its pair at the same
place.

The top's M6 and M7 straps carry the supply between the M5 straps and the M8
mesh. A bare via stack from M5 to a 1.6 um M8 strap would leave M6 pads as
tall as the strap, and the rules allow M6 and M7 at most 0.64 um wide. Both
layers therefore use 0.544 um, the widest entry of their width tables. Each
M6 strap lies centred under an M8 strap of the same net, so the tiles are fed
at the same points as before, where M6 crosses their M5 straps. The V6 and V7
cuts are placed at a 78 nm pitch, which leaves 46 nm between 32 nm cuts
against the rule's 45 nm. The grid builder's default of 34 nm breaks it.

M7 is the layer that carries the north row's buses, about 80 wires for each
tile, and the clock trunk north and south over the south row. M6 carries the
strip's sideways routes and the clock's branches. A 0.544 um strap with the
0.072 um spacing of wide wires closes about 11 tracks of 0.064 um. The grid
therefore takes the tracks below, and the M7 pitch of 21.6 um, the M9 pitch,
keeps its share under a tenth.

=====  ==================================  ====================================
Layer  Tracks closed by the grid           Share
=====  ==================================  ====================================
M6     about 22 of every 169 (10.8 um)     13%, over the whole die
M7     about 22 of every 338 (21.6 um)     7%, leaving about 610 of the 658
                                           tracks over a tile for its north
                                           neighbour's 80 wires
=====  ==================================  ====================================

9.2 IR drop
-----------

The static drop limit of 2% (14 mV of 0.7 V) is shared between the levels
because their drops add. A tile holds 0.5% (3.5 mV) and the top 1.5%
(10.5 mV). The top reaches a tile only through the vias from its M6 straps
onto the tile's M5 straps, so the tile's own sign-off is fed at those points
and not along its full M5 pins. The drop along a strap between them then
falls in the tile's share. The top's sign-off is fed at source areas on its
M9 straps at a pitch that stands for the chip's upper grid.

Between the tiles and the mesh, the M6 straps carry each tile's current
sideways to the nearest M7 strap of their net. At 2.2 uA/um² an M6 strap
collects 23.8 uA per um (10.8 um of tile height), and its resistance at
0.38 ohm per square and 0.544 um is 0.70 ohm per um. With M7 feeds 21.6 um
apart the drop midway is i·r·L²/8 = 0.97 mV, under a tenth of the top's
10.5 mV, and an M7 pitch of 10.8 um would lower it to 0.24 mV at twice the
track cost.

The feed pitch along a tile strap is the M6 pitch of 10.8 um. The estimate below uses a current
density of 2.2 uA/um² (about 6.7 mA and 4.7 mW for a 42.12 × 71.82 um tile)
and the kit's M5 resistance of 0.46 ohm per square. The sign-off run replaces
it with the workload's power.

======================================================  ======================
Quantity                                                Estimate
======================================================  ======================
Current into one strap, 2.2 uA/um² × 5.4 um             11.9 uA per um
Strap resistance, 0.46 ohm / 0.216 um                   2.14 ohm per um
Drop between two feeds 10.8 um apart, i·r·L²/8          0.37 mV
Drop on a strap end beyond the last feed, i·r·L²/2      1.49 mV
Drop along the M1 and M2 rails between straps           0.12 mV
Worst tile drop, vias not counted                       1.6 mV of 3.5 mV
======================================================  ======================

A strap end of up to one feed pitch can hang beyond the last feed, because
the feed rows fall at different heights in the two tile rows. The tile's
configuration therefore takes the feed points of the row whose ends are
longer. At a feed pitch of 21.6 um the strap end alone would drop 6 mV, and
a strap pair every 10.8 um instead of 5.4 um would double the strap figures.


10. Implementation Rules
========================

10.1 Size and lane count
------------------------

The plan sized the block at sixteen tiles of about 26,000 cells and a top of
about 20,000, 436,000 cells in all. The built block is about two thirds of
that size. The counts are compared with the plan below, with the run that
gave each; routed counts leave taps and fill out.

==============================  ========  ========  ==========================
Level                           Plan      Built     Run
==============================  ========  ========  ==========================
Tile, synthesized               26,000    11,065    release build of release
                                                    1.1 (9473411)
Tile, routed                              13,294    same
Top's own logic, synthesized    20,000    45,820    same
Top's own logic, placed                   66,357    same
Top's own logic, routed                   77,797    same
Block, flat synthesis           436,000   217,217   trial-synthesis, at
                                                    afbc417
Block, routed with its tiles              290,501   release build of release
                                                    1.1
==============================  ========  ========  ==========================

The tile holds what its static schedules need and no more: one dot-product
unit, one adder-comparator, a plain comparator for the hit tests, the sorting
network and the eight staging words that a box and a triangle share. Nothing
was added to bring the count up to the plan. The top holds more than twice
its planned count, mostly in the compaction (17,894 synthesized cells) and
the expansion (14,822) built by column (section 6.5), which release 1.0
built as flat 32-way AND-OR networks of 38,536 cells in all. The
specification's ceilings of 52,000 cells per tile and 40,000 for the top
guard against a broken netlist (R12). The tile lies far below its ceiling,
but the top's 45,820 synthesized cells stand 15% above its own: the column
structure adds a reduction OR for every lane bit in each column, the route
decode in every column and 528 registers of decoded selects (R27 of the
design review, open). The count is the sign-off's; the synthesis log of
the same netlist gives 45,836.

``LANES`` stays 16. The flat syntheses of trial-synthesis give 164,698 cells
at 12 lanes, 189,484 at 14 and 217,217 at 16, so 16 is the allowed count
nearest the planned 436,000, and only at 16 lanes does a full wave take two
passes. With fewer lanes the array has LANES/2 columns and the die narrows by
51.84 um per column removed. At 12 lanes a column carries the pins of up to
six threads, 390 pins in 41.12 um with 776 free M5 tracks. That is fewer than
the two tracks per pin that the pin placement asks for, so 12 lanes would need
a wider pin span or a second pin layer. This is an estimate, and no count
other than 16 was placed.

10.2 Vt mix
-----------

Synthesis maps to SLVT, LVT and RVT cells and timing is closed first. The
product's mix is at most 32% SLVT and at least 30% RVT of the cells of each
level, a tile's cells in the tile and the top's own cells at the top. Both
levels meet it before recovery, so the recovery stage spends the slack that
is left on leakage.

The stage runs on the routed database of each level, the tile first and then
the top against the tile's new views. It swaps LVT cells to RVT, then SLVT
cells to RVT and the remaining SLVT cells to LVT, in batches of 200 in order
of falling setup slack. Each batch is timed at SS and FF on two extractions
of the routed layout: the flow's own, which the flat timing reads, and one
that sets the kit's via resistances as the sign-off's extraction does, which
the flow's leaves out. Neither bounds the other: on the released top of
release 1.0 the first read the worst setup 7.0 ps better than the second,
and on a later layout 27 ps worse (``runs/hold_buffers.rst``). A swap changes
only the cell's master, because the flavours share their footprints and pin
shapes, so no cell moves and no wire is rerouted. A batch is kept when every
figure below holds in the functional mode, and the shift mode is checked
again at the end. A batch that fails is undone and tried again in halves down
to single cells.

======================================  ======================================
Figure after a batch                    Floor
======================================  ======================================
Worst setup slack at SS, flow's         15 ps, or the slack before recovery
extraction                              where that is smaller
Worst setup slack at SS, sign-off's     18 ps, or the slack before recovery
extraction                              where that is smaller
Worst hold slack at FF, both            5 ps, or the slack before recovery
extractions                             where that is smaller
Total negative slack, setup and hold    as before recovery (zero on a closed
                                        level)
Slew, capacitance and fanout            no more violations than before
======================================  ======================================

The 15 ps of setup on the flow's extraction is kept for the flat timing
across both levels, in which a tile's paths see the top's clock tree. The
18 ps on the sign-off's extraction leaves each level at least 15 ps of setup
at SS in the sign-off's own timing, whose timer read 0.7 ps less on the same
parasitics on release 1.0's top (``runs/hold_buffers.rst``) and 1.7 ps less
on the top of columns-final (``runs/networks_by_column.rst``). A cell on
a clock net keeps its master, so clock buffers, clock gates and the
registers' clock pin loads stay as the tree was balanced. Taps, fill and tie
cells are not swapped. The run records give the mix and the slow-corner WNS
and TNS before and after recovery.

10.3 Scan
---------

Flops are swapped to scan flops at the floorplan and stitched by location
after global placement. Each clock's flops are split into equal shares from
west to east, and each share is ordered in bands of eight rows that run
alternately east and west. A synchronizer's first stage never ends a chain.
No chain mixes clocks, so no lockup latch is needed, and no chain holds more
than 2,500 flops. The chains are listed below.

=====================  =============  =======================================
Chains                 Clock          Path
=====================  =============  =======================================
3c, 3c + 1 (c = 0..7)  ``core_clk``   south tile of column c, then north tile
3c + 2                 ``ring_clk``   south tile of column c, then north tile
24 to 28               ``core_clk``   the top's own flops
29                     ``ring_clk``   the top's own flops
=====================  =============  =======================================

A column chain passes two tiles, so a tile's core chain may hold at most 1,250
flops and a tile at most 2,500 core flops. A tile with more core flops needs a
third core chain, which changes the scan ports. The top's five core chains
hold up to 12,500 flops. In RTL the tiles' and the top's own scan outputs are
tied low, and the flow stitches the chains. The flop counts of placed-main,
which the floorplan check reads back from the placed layouts, are given below.

======================================  ==============  ======  ======
Chain                                   Clock           Flops   Limit
======================================  ==============  ======  ======
Tile chain 0                            ``core_clk``    1,028   1,250
Tile chain 1                            ``core_clk``    1,029   1,250
Tile chain 2                            ``ring_clk``    11      1,250
Column chain 3c, through two tiles      ``core_clk``    2,056   2,500
Column chain 3c + 1, through two tiles  ``core_clk``    2,058   2,500
Column chain 3c + 2, through two tiles  ``ring_clk``    22      2,500
Top chains 24 to 28, each               ``core_clk``    1,446   2,500
Top chain 29                            ``ring_clk``    17      2,500
======================================  ==============  ======  ======

A tile holds 2,068 flops, about a fifth of its 11,028 cells, and the top
7,247. The scan shift check shifts a pattern through every chain of both
placed levels and reads it back after the chain's length, with the inversion
of each flop. It passed on both levels at commit 6b390ef.

10.4 ECOs
---------

A change of a few gates in a signed-off level is made as an ECO on its
recovered routed database, ahead of the fill, so that the layout keeps every
other cell and wire. The ECO is a stage script between Vt recovery and the
final stage. It puts each new cell on the site of the cell that it replaces
or on the nearest free site, with every cell of the start fixed, and routes
only the nets whose pins change. A marker, an open, a short or a moved cell
fails the stage. A change that adds registers is made as a new run of its
level. The ECO stages are listed below.

=========  ===============================================  ======================================
Level      Change                                           Start
=========  ===============================================  ======================================
rtu_lane   the four NOR2 gates that took the ring reset     release 1.3's tile, built from its RTL
           into the flag synchronizer become inverters on   (commit 6768830)
           their own sites
rtu_top    a buffer between each output and the gate that   the top's own run
           drives it (``opd_ready`` in the release build)
=========  ===============================================  ======================================

The tile's sign-off proves its final netlist equal to a synthesis of the
tile's RTL as it is now, and its ``[frozen]`` table keeps the ports, pins and
their order, the outline and the clock tree of its start and admits no moved
cell.
