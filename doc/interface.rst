.. ===========================================================================
.. interface.rst  Peccary-RTU ports, protocols and reset behaviour
.. ===========================================================================

=====================
Peccary-RTU Interface
=====================

Peccary-RTU takes each query as one handshake on the issue port, followed by
its operands on the 1,024-bit operand port, one register for all 32 threads of
the wave per beat. The results return on the 1,024-bit write port with a write
mask. A serial ring on its own clock carries lane disable and sticky error
status. This document gives every port of ``rtu_top`` and of the lane tile
``rtu_lane`` and the rules that a testbench checks. The arithmetic behind the
results is defined in Peccary-RTU Specification, section 5.


1. Conventions
==============

- Every port is sampled and driven at the rising edge of its clock. Cycles are
  ``core_clk`` cycles unless stated.
- A handshake port transfers in a cycle in which its valid and its ready are
  both 1. Every output of the top comes from a register. From release 1.3 the
  outputs ``res_valid``, ``iss_ready``, ``opd_ready`` and ``opd_replay`` pass
  a gate that holds them at 0 while ``scan_en`` is 1 (section 2).
- Thread t's word is ``data[32t+31:32t]``, and bit t of a mask belongs to
  thread t. Lanes are numbered 0 to LANES − 1, lane c in the south row and lane
  c + LANES/2 in the north row of column c.
- The tables assume LANES = 16. With 12 or 14 lanes the ring has fewer tile
  segments, and the scan chains of the missing columns are tied through with
  ``scan_out`` at 0.
- Constants named in capitals come from the RTL package ``rtu_pkg`` and are
  listed in section 12.


2. Ports of rtu_top
===================

The block's ports are listed below by interface. Widths are in bits.

================  ===  =====  =========  ==========================================================
Port              Dir  Width  Clock      Description
================  ===  =====  =========  ==========================================================
``core_clk``      in   1                 core clock, 937.5 MHz in ``func``, 100 MHz in ``shift``
``core_rst_n``    in   1      async      core reset, active low, asynchronous to the block
``iss_valid``     in   1      core       issue request
``iss_ready``     out  1      core       issue accepted when ``iss_valid`` and ``iss_ready`` are 1
``iss_op``        in   1      core       0 box query (32 registers), 1 triangle query (17 registers)
``iss_tag``       in   8      core       returned on ``res_tag``
``iss_dst``       in   8      core       first destination register
``opd_valid``     in   1      core       operand beat valid
``opd_ready``     out  1      core       beat accepted when ``opd_valid`` and ``opd_ready`` are 1
``opd_data``      in   1024   core       register of thread t at ``[32t+31:32t]``
``opd_mask``      in   32     core       active threads of the wave, the same on every beat of a query
``opd_last``      in   1      core       1 on the last beat of each pass
``opd_replay``    out  1      core       another pass of the query follows (section 4.3)
``res_valid``     out  1      core       write-port beat, with no ready
``res_mask``      out  32     core       threads that this beat writes
``res_data``      out  1024   core       result of thread t at ``[32t+31:32t]``, 0 outside ``res_mask``
``res_tag``       out  8      core       ``iss_tag`` of the query
``res_reg``       out  8      core       register written
``ring_clk``      in   1                 ring clock, 100 MHz, asynchronous to ``core_clk``
``ring_rst_n``    in   1      ring       ring reset, active low, synchronous
``ring_in``       in   1      ring       serial ring data in
``ring_out``      out  1      ring       serial ring data out
``ring_shift``    in   1      ring       ring command (section 7.2)
``ring_update``   in   1      ring       ring command (section 7.2)
``scan_en``       in   1                 scan shift enable, also the clock gates' test enable
``scan_in``       in   30     by chain   scan chain inputs
``scan_out``      out  30     by chain   scan chain outputs
================  ===  =====  =========  ==========================================================

The scan chains are numbered by tile column c (0 to 7) and by clock, as
below. In ``func`` mode ``scan_en`` is 0. In ``shift`` mode it is 1 and both
clocks run at 100 MHz.

===========  ============  ==============================================
Chain        Clock         Path
===========  ============  ==============================================
3c, 3c + 1   ``core_clk``  south tile of column c, then its north tile
3c + 2       ``ring_clk``  south tile of column c, then its north tile
24 to 28     ``core_clk``  the top's own flops
29           ``ring_clk``  the top's own flops
===========  ============  ==============================================

While the chains shift, the register-file banks and the warp scheduler stay
in their own test modes, so the write strobe and the ready outputs must not
toggle with scan data. From release 1.3 the outputs behave in a scan test as
listed below. A capture cycle runs with ``scan_en`` at 0, so it sees every
output as in ``func``.

================================  ==========================  ==========================
Output                            ``scan_en`` 1 (shift)       ``scan_en`` 0 (func, capture)
================================  ==========================  ==========================
``res_valid``                     0                           its register
``iss_ready``                     0                           its register
``opd_ready``                     0                           its register
``opd_replay``                    0                           its register
``res_data``, ``res_mask``,       its register, which         its register
``res_tag``, ``res_reg``          shifts with scan data
``ring_out``                      its register                its register
``scan_out``                      end of its chain            end of its chain
================================  ==========================  ==========================

The gate is combinational, so an output returns to its register's value in
the cycle in which ``scan_en`` falls, with no clock edge. In release 1.2 and
earlier all four outputs follow their registers in shift too.


3. Issue
========

A query is issued by one handshake on the issue port, which carries
``iss_op``, ``iss_tag`` and ``iss_dst``. The top holds up to two issued
queries whose operand streams have not finished. A query is held from its
handshake until the last beat of its last pass is accepted, and
``iss_ready`` is 0 in every cycle in which two queries are held. With fewer
held it may be 0 in one cycle, never in two cycles running.

The top samples ``iss_op``, ``iss_tag`` and ``iss_dst`` only in the cycle of
the handshake. The scheduler may therefore change or withdraw a request while
``iss_ready`` is 0.

The top does not check tags. Results are matched to queries by ``res_tag``,
so the scheduler must keep the tags of queries with results outstanding
distinct.


4. Operand Stream
=================

4.1 Beats
---------

One beat carries one register index for all 32 threads. A box query has 32
registers (indices 0 to 31) and a triangle query 17 (0 to 16), in the order of
section 5. The registers of a pass arrive in index order on consecutive
cycles, so ``opd_valid`` stays 1 from the first beat of a pass to its last,
and ``opd_ready`` never falls inside a pass. A gap inside a pass (a cycle
with ``opd_valid`` at 0 after beat 0 and before the last beat) is not allowed:
the top sets ``length_error`` in each such cycle, keeps counting the beats
that do arrive, and keeps ``opd_ready`` at 1 until the last beat. The results
and lane flags of that pass are not specified. Because the gap moves a
triangle pass's last beat off the lanes' 20-cycle triangle grid, the next
pass, if it is a triangle pass, waits at least ``GAP_TRI_TO_TRI`` idle cycles
after a gapped triangle pass (section 4.4), whatever the length of the gap.
A pass that follows a gapped box pass keeps the spacing of section 4.4,
because a box pass's plane distances follow its beats as they arrive. Every
later pass is served as usual. A late beat 0, after the idle cycles of
section 4.4, is no gap.

Operand streams follow the order of issue. The first beat after a finished
stream belongs to the oldest held query whose stream has not started. Beat 0
of a query may arrive in the cycle of its issue handshake or later.
``opd_mask`` is the same on every beat of a query, and ``opd_last`` is 1 on
the last beat of every pass.

4.2 Passes and lanes
--------------------

A pass serves up to E active threads, where E is the number of enabled lanes
in the vector that was applied when the query's first beat was accepted. A
query takes max(1, ceil(popcount(opd_mask) / E)) passes, at most 32, and
every pass is the whole stream again. Pass p serves active threads p·E to
p·E + E − 1, counted in ascending thread order. The k-th thread of a pass
runs in the k-th enabled lane in ascending lane order.

The examples below show the mapping.

=============  ================  ======  =========================================
opd_mask       Enabled lanes     Passes  Mapping
=============  ================  ======  =========================================
0xFFFFFFFF     all 16            2       pass 0 threads 0 to 15 in lanes 0 to 15,
                                         pass 1 threads 16 to 31 in lanes 0 to 15
0x0000FFFF     all 16            1       threads 0 to 15 in lanes 0 to 15
0x80000101     all 16            1       threads 0, 8, 31 in lanes 0, 1, 2
0xFFFFFFFF     all but 3, 7,     3       pass 0 threads 0 to 11 in lanes 0, 1, 2,
               12 and 15                 4, 5, 6, 8, 9, 10, 11, 13, 14, pass 2
                                         threads 24 to 31 in lanes 0, 1, 2, 4, 5,
                                         6, 8, 9
0x00000000     any               1       no thread, result beats with
                                         ``res_mask`` = 0
=============  ================  ======  =========================================

4.3 Replay
----------

``opd_replay`` is valid from the cycle after beat 0 of a pass is accepted
through the cycle in which the pass's last beat is accepted. It is 1 when
another pass of the same query must follow. In the cycle right after a last
beat it is not specified, and in every other cycle it is 0.

The scheduler samples ``opd_replay`` with the last beat. If it is 1, the
scheduler offers beat 0 of the same query again from the next cycle on, and
the top takes the next accepted pass as that query's, whatever its data. A
box replay costs no idle cycle, so a full wave of 32 box threads takes 64
cycles with sixteen lanes.

4.4 Ready and idle cycles between passes
----------------------------------------

``opd_ready`` falls only between passes. Outside a pass it is 1 unless one of
the conditions of this section holds, whether or not a query is held.

The least number of idle cycles between the last beat of one pass and beat 0
of the next depends on the two pass types, as listed below. A beat 0 that is
offered earlier waits with ``opd_valid`` at 1.

==========  ==========  ======================================================
Previous    Next        Idle cycles
==========  ==========  ======================================================
box         box         none, beat 0 is accepted in the first cycle in which
                        it is offered
box         triangle    at least ``GAP_BOX_TO_TRI``
triangle    triangle    exactly ``TRI_IDLE`` when beat 0 is offered by then,
                        otherwise at least ``GAP_TRI_TO_TRI``, and at least
                        ``GAP_TRI_TO_TRI`` after a triangle pass with a gap
triangle    box         at least ``GAP_TRI_TO_BOX``
==========  ==========  ======================================================

These rules apply when the next pass belongs to a query issued at least two
cycles before the cycle in which its beat 0 is offered. When beat 0 arrives
in the cycle of its own issue handshake or in the cycle after it, the top may
wait for the larger of the gaps that can
follow the previous pass, because ``opd_ready`` is registered and the type is
not yet known. A triangle pass that keeps the ``TRI_IDLE`` spacing starts 20
cycles after the previous one.

``opd_ready`` is also 0 for one cycle while a newly captured lane vector
is applied, which happens only between queries (section 7.4). It is 0 while
the core domain is in reset and until every pipeline stage has left it
(section 10.1).

The top's write-port reservation may delay a pass start so that result beats
of different queries never meet. With the values of section 12, passes spaced
as in the table above never produce meeting beats, so the reservation adds no
idle cycle.


5. Query Formats
================

5.1 Box operands
----------------

The 32 box registers are laid out as below. A child c (0 to 3) occupies
registers 8 + 6c to 13 + 6c.

===========  ==================================================
Register     Content
===========  ==================================================
0, 1, 2      ray origin o (x, y, z)
3, 4, 5      inverse ray direction r (x, y, z)
6            t_min
7            t_max
8 + 6c       child c, min x
9 + 6c       child c, max x
10 + 6c      child c, min y
11 + 6c      child c, max y
12 + 6c      child c, min z
13 + 6c      child c, max z
===========  ==================================================

5.2 Triangle operands
---------------------

The 17 triangle registers are laid out as below.

===========  ==================================================
Register     Content
===========  ==================================================
0, 1, 2      ray origin O (x, y, z)
3, 4, 5      shear constants Sx, Sy, Sz
6            permutation word
7            t limit (tlim)
8, 9, 10     vertex A (x, y, z)
11, 12, 13   vertex B (x, y, z)
14, 15, 16   vertex C (x, y, z)
===========  ==================================================

The permutation word holds kx in bits [1:0], ky in bits [3:2] and kz in bits
[5:4]. Each field selects component 0 (x), 1 (y) or 2 (z) of a vertex, and a
field value of 3 selects component 2. Bits [31:6] are ignored.

5.3 Box result
--------------

A box pass writes one register per thread, laid out as below.

=========  ===================================================================
Bits       Content
=========  ===================================================================
[1:0]      child index in slot 0
[3:2]      child index in slot 1
[5:4]      child index in slot 2
[7:6]      child index in slot 3
[11:8]     hit mask, bit c for child c
[14:12]    hit count, 0 to 4
[31:15]    0
=========  ===================================================================

The slots hold the hit children in ascending entry distance, ties broken by
ascending child index. Slots past the hit count are 0.

5.4 Triangle result
-------------------

A triangle pass writes four registers per thread, as below. On a miss all
four are +0.

============  ================================================
res_reg       Content
============  ================================================
dst           T, the scaled distance
dst + 1       det, the determinant
dst + 2       U, the first barycentric numerator
dst + 3       V, the second barycentric numerator
============  ================================================

Register numbers wrap modulo 256, so a triangle with ``iss_dst`` = 254 writes
254, 255, 0 and 1.


6. Results
==========

A box pass writes one beat and a triangle pass four beats on consecutive
cycles. ``res_valid`` has no ready, because the register file always accepts a
write. The fields of a beat are as follows.

- ``res_mask`` holds the threads served by the pass.
- ``res_data`` holds the result of each thread in ``res_mask`` and 0 for every
  other thread.
- ``res_tag`` is the query's ``iss_tag``, and ``res_reg`` the register of
  section 5.3 or 5.4.

A query with ``opd_mask`` = 0 takes one pass and writes its beats with
``res_mask`` = 0 and ``res_data`` = 0.

The passes of one query are written in pass order. Beats of different queries
never share a cycle, and the four beats of a triangle pass are never
separated. Queries may complete in any order relative to their issue, so a
testbench matches them by tag.

The first result beat of a pass leaves a fixed number of cycles after the
cycle that accepts the pass's last operand beat. That number is
``LANE_BOX_LATENCY`` + 6 for a box and ``LANE_TRI_LATENCY`` + 6 for a
triangle. The box figure must not exceed 19.


7. Ring and Lane Disable
========================

7.1 Segments
------------

The ring is one shift register from ``ring_in`` through the top's segment,
then the tiles of lanes 0 to 7 (south row, west to east), then lanes 15 down
to 8 (north row, east to west), to ``ring_out``. Each segment is a shift
register ``sh[W-1:0]`` whose bit 0 is nearest the ring input. The positions of
the frame, counted from ``ring_in``, are given below for 16 lanes. The ring is
52 bits long, 4 + 3 × LANES in general.

=================  ===================  ======================================
Positions          Segment              Bits
=================  ===================  ======================================
0 to 3             top, W = 4           0 ``orphan_beat``, 1 ``mask_change``,
                                        2 ``length_error``, 3 ``no_lane``
4 + 3j to 6 + 3j   tile j in ring       0 disable, 1 invalid, 2 overflow
                   order, W = 3
=================  ===================  ======================================

Ring order j = 0 to 7 is lane j, and j = 8 to 15 is lane 23 − j. Lane 0 thus
holds positions 4 to 6, lane 7 positions 25 to 27, lane 15 positions 28 to 30
and lane 8 positions 49 to 51. ``ring_out`` is bit 2 of lane 8's segment,
position 51, with no further register.

7.2 Commands
------------

The ring takes one command in each ``ring_clk`` cycle, chosen by
``ring_shift`` and ``ring_update`` as below.

==========  ===========  =========  ==========================================
ring_shift  ring_update  Command    Action in every segment
==========  ===========  =========  ==========================================
0           0            hold       nothing
1           0            shift      ``sh <= {sh[W-2:0], in}``, the segment's
                                    ``sh[W-1]`` feeding the next segment
0           1            update     ``clear_held <=`` the segment's error
                                    bits of ``sh`` and the update toggle
                                    flips. A tile also sets
                                    ``disable_held <= sh[0]``.
1           1            capture    ``sh <=`` the synchronized sticky flags at
                                    their bit positions, and in a tile
                                    ``sh[0] <= disable_held``
==========  ===========  =========  ==========================================

A full exchange is 52 shift cycles. Before each shift ``ring_out`` shows the
bit that leaves, so the frame is read from position 51 down to position 0.
The bit for position p is shifted in as the (52 − p)-th bit, so position 51 is
shifted in first and position 0 last. A write is an exchange followed by an
update. A read is a capture followed by an exchange.

7.3 Timing across the clocks
----------------------------

The core side synchronizes each segment's update toggle and acts on a change
within 8 ``core_clk`` cycles of the ``ring_clk`` edge of the update. It then
clears the sticky flags whose ``clear_held`` bit is 1, and the top captures
the sixteen ``disable_held`` bits (tile output ``ring_disable``) as one word.
``disable_held`` and ``clear_held`` stay stable while the core samples them.
The top acts on a toggle change only when its ``update_held`` bit, written at
the same edge as the toggle, is 1 (section 10.2).

Flag levels reach the ring through a two-flop synchronizer, which a ring reset
leaves as it is. A capture made 4
or more ``ring_clk`` cycles after a flag was set, or after an update that
cleared it, reads the new level.

Either clock may stop while the other runs. While ``core_clk`` is stopped, the
ring takes at most one update, or ring resets with no update.

7.4 Lane disable
----------------

A disable bit of 1 disables its lane. All disable bits are 0 after a ring
reset. A captured word with at least one enabled lane becomes the next vector.
A word with no enabled lane is refused. It leaves the vector in force and a
captured vector not yet applied, and ``no_lane`` is set.

The next vector is applied only between queries. A query uses the vector in
force when its first beat is accepted, for all its passes, and passes already
in a lane that the new vector disables finish and are written. The first query
whose beat 0 is accepted after the vector is applied uses the new vector. If
two updates are captured before a query boundary, only the later word is
applied. ``opd_ready`` is 0 for one cycle while the vector changes.


8. Errors
=========

The top and each tile keep sticky error flags on ``core_clk``. A flag is set by
the event below and stays set until a ring update clears it or a core reset
clears all flags. When a set and a clear fall in the same cycle, the set wins.

================  ========  ===================================================
Flag              Segment   Set when
================  ========  ===================================================
``orphan_beat``   top       a beat is accepted while no query is held and no
                            issue handshake takes place in the same cycle (the
                            beat is dropped)
``mask_change``   top       a beat's ``opd_mask`` differs from the mask of the
                            query's first beat (the first beat's mask is used)
``length_error``  top       ``opd_last`` is 1 on a beat that is not the last of
                            its pass, or 0 on the last beat (the top keeps its
                            own count, and the pass ends after 32 or 17 beats),
                            or a pass has a gap (section 4.1)
``no_lane``       top       a captured disable word has no enabled lane
invalid           each      a dot product or addition of a pass in this lane
                  tile      gave a NaN from non-NaN inputs
overflow          each      a dot product or addition of a pass in this lane
                  tile      overflowed (Peccary-RTU Specification, section
                            5.2)
================  ========  ===================================================

A plane distance of a box with an infinite inverse direction raises no flag.
A lane sets its flags only from passes in which it serves a thread, so an
enabled lane with no thread in a pass sets none from that pass. A lane sets
no flag from passes that start while it is disabled, and a pass already in it
when it is disabled sets its flags as usual. The triangle flags cover all of its 26
operations, D included.

To clear flags, the ring master shifts a frame with 1 at the positions of the
flags to clear and then updates. A 0 leaves its flag alone. Every update also
writes all sixteen disable bits, so a frame that clears flags carries the
disable vector that is meant to stay in force.


9. Requests That Meet
=====================

The table below gives the outcome wherever two requests can meet on one
resource, or states that their order is free.

+------------------------------------+------------------------------------------------+
| Case                               | Outcome                                        |
+====================================+================================================+
| Issue while two queries are held   | Not accepted, and no flag is set. The request  |
|                                    | may change while ``iss_ready`` is 0.           |
+------------------------------------+------------------------------------------------+
| Issue handshake with a beat of an  | Both are taken. The beat belongs to the        |
| earlier query in the same cycle    | earlier query.                                 |
+------------------------------------+------------------------------------------------+
| Issue handshake with beat 0 of the | Allowed. The pass may wait for the larger gap  |
| same query in the same cycle or    | of section 4.4.                                |
| the next                           |                                                |
+------------------------------------+------------------------------------------------+
| Beat with no query held and no     | Accepted when ``opd_ready`` is 1, then         |
| issue in the same cycle            | dropped, and ``orphan_beat`` is set.           |
+------------------------------------+------------------------------------------------+
| Beat offered while ``opd_ready``   | It waits. Nothing is taken and no flag is set. |
| is 0                               |                                                |
+------------------------------------+------------------------------------------------+
| ``opd_replay`` is 1 and other data | Taken as the next pass of the same query.      |
| is sent                            |                                                |
+------------------------------------+------------------------------------------------+
| ``opd_replay`` is 0 and the stream | The beats belong to the next held query, or    |
| is sent again                      | are orphan beats.                              |
+------------------------------------+------------------------------------------------+
| Ring update during a query's       | The query keeps its vector. The new one        |
| passes                             | applies from the next query (section 7.4).     |
+------------------------------------+------------------------------------------------+
| Lane disabled with a pass in it    | The pass finishes and is written.              |
+------------------------------------+------------------------------------------------+
| Two updates before a query         | Only the later accepted word is applied.       |
| boundary                           |                                                |
+------------------------------------+------------------------------------------------+
| Clear and set of a flag in the     | The flag stays set.                            |
| same core cycle                    |                                                |
+------------------------------------+------------------------------------------------+
| Result beats of two queries        | Never in one cycle. The top delays a pass      |
|                                    | start instead.                                 |
+------------------------------------+------------------------------------------------+
| Ring reset in the ring cycle after | Out of reset, the core acts on the update with |
| an update                          | its written bits. In a core reset, the         |
|                                    | capture that ends it takes the bits held then  |
|                                    | (section 10.1).                                |
+------------------------------------+------------------------------------------------+
| Ring update while the core is in   | Takes effect through the capture that follows  |
| reset                              | the core reset (section 10.1).                 |
+------------------------------------+------------------------------------------------+
| Flag set close to a capture        | The capture reads 0 or 1, and reads 1 when the |
|                                    | set came 4 or more ring cycles earlier         |
|                                    | (section 7.3).                                 |
+------------------------------------+------------------------------------------------+
| Error event during a core reset    | The reset wins and the flag is 0 afterwards.   |
+------------------------------------+------------------------------------------------+


10. Resets
==========

10.1 Core reset alone
---------------------

``core_rst_n`` is asynchronous to the block and must stay low for at least 8
``core_clk`` cycles with ``core_clk`` running. Counting rising edges of
``core_clk`` from the first one at which ``core_rst_n`` is low (edge 1):

- After edges 1 to 4, result beats of queries in flight may still leave. An
  issue or beat accepted there is dropped with the other queries.
- After edge 5 and until the reset ends, ``iss_ready``, ``opd_ready``,
  ``opd_replay`` and ``res_valid`` are 0.
- Every query in flight is dropped, none of its later beats leaves, and all
  sticky flags are cleared.
- The ring keeps shifting and takes updates.

When ``core_rst_n`` rises, the ready outputs stay 0 until every pipeline stage
has left reset and rise within 16 cycles. Before they rise, the applied vector
starts as all lanes enabled and the top captures the held disable bits once,
whatever the number of updates before or during the reset. This capture reads
the bits through a two-flop synchronizer of its own and takes a word only
from two successive equal samples, so an update close to the release gives
the word held before it or the new one. An update whose toggle change reaches
the core after the release is captured as usual. The update toggle of every segment is followed through the core reset
without acting on it, so leaving the reset is never taken for an update or a
clear. A held word with no enabled lane is refused, all lanes stay
enabled and ``no_lane`` is set. An issue or beat is accepted in the first cycle
in which the matching ready output is 1.

10.2 Ring reset alone
---------------------

``ring_rst_n`` is synchronous to ``ring_clk``. One rising edge with
``ring_rst_n`` at 0 resets the ring, and a command in that cycle is ignored.
The reset clears ``sh``, ``disable_held``, ``clear_held`` and the update
toggle in every segment, and the top's ``update_held``, so ``ring_out`` is 0
after it. The flag synchronizers are not reset, so a capture in the first
cycle after the reset reads the flags. The ring takes a command, such as a
shift, in the first cycle in which ``ring_rst_n`` is 1.

A ring reset alone changes nothing in the core. Every update sets the top's
``update_held`` and the reset clears it, and the top acts on a change of its
update toggle only when the bit is 1. The toggle's fall from 1 to 0 that a
reset makes is therefore no update: the applied vector stays in force and no
flag is cleared, whatever the number of updates before the reset. A tile's
toggle falls together with its held clear bits, so its edge clears nothing.
With the core out of reset, an update followed by a ring reset in the next
ring cycle is acted on with its written bits in every segment.
The ring then holds 0 in every disable bit, which the core does not apply
until the next update: a ring master writes the vector that it wants with
the first update after a ring reset. An update command may come in the first
ring cycle after the reset. Core state, queries in flight and sticky flags are
not touched.

10.3 Both resets
----------------

At power-up ``ring_rst_n`` must be applied before ``core_rst_n`` is released,
because the core captures the held disable bits when it leaves reset and an
unreset ring holds an arbitrary vector. After both resets all lanes are
enabled, every flag is 0 and the ring holds 0. Control outputs are never
unknown once both resets have been applied in this order.


11. Lane Tile
=============

11.1 Ports of rtu_lane
----------------------

The tile's ports are listed below. All core inputs are registered at the tile
edge, and ``out_valid`` and ``out_data`` come from the tile's result register.

=================  ===  =====  ========  ======================================================
Port               Dir  Width  Clock     Description
=================  ===  =====  ========  ======================================================
``core_clk``       in   1                core clock
``core_rst_n``     in   1      core      synchronous reset from the top's reset pipeline
``ring_clk``       in   1                ring clock
``ring_rst_n``     in   1      ring      synchronous ring reset
``lane_enable``    in   1      core      applied enable from the top, held between queries
``in_valid``       in   1      core      operand beat present, from the top's compaction output register
``in_op``          in   1      core      0 box, 1 triangle
``in_beat``        in   5      core      register index of the beat
``in_active``      in   1      core      the lane serves a thread in this pass
``in_data``        in   32     core      register of the thread mapped to this lane
``out_valid``      out  1      core      result word valid
``out_data``       out  32     core      result word
``ring_in``        in   1      ring      segment input
``ring_out``       out  1      ring      segment output, ``sh[2]``
``ring_shift``     in   1      ring      ring command
``ring_update``    in   1      ring      ring command
``ring_disable``   out  1      ring      ``disable_held``
``scan_en``        in   1                scan shift enable, also the clock gates' test enable
``scan_in``        in   3      by chain  chains 0 and 1 on ``core_clk``, chain 2 on ``ring_clk``
``scan_out``       out  3      by chain  same numbering, tied to 0 in RTL and stitched by the flow
=================  ===  =====  ========  ======================================================

11.2 Tile protocol
------------------

A pass reaches the tile as ``in_valid`` at 1 on consecutive cycles, with
``in_beat`` counting 0 to 31 for a box or 0 to 16 for a triangle. ``in_op`` and
``in_active`` are constant within a pass. The top spaces passes at the tile
by the rules of section 4.4, and the tile relies on them.

A box pass gives one cycle of ``out_valid`` ``LANE_BOX_LATENCY`` cycles after
the cycle in which beat 31 is at the tile's pins. A triangle pass gives four
consecutive cycles of ``out_valid``, holding T, det, U and V, starting
``LANE_TRI_LATENCY`` cycles after the cycle in which beat 16 is at the pins.
The tile takes no beat of a pass whose ``in_active`` is 0, so such a pass
uses none of its units and sets no flag. Its ``out_valid`` and ``out_data``
are not used by the top and are not specified.

``lane_enable`` changes only between queries, while ``opd_ready`` is 0. When
it is 0 and the tile's last pass has left, the tile stops its core clock, and
it never does so while ``core_rst_n`` is 0. The top sends no beat to a tile in
the 2 cycles after it raises that tile's ``lane_enable``.

The tile's ring segment follows section 7 with W = 3. Its core side
synchronizes the segment's own update toggle and clears the tile's flags.


12. Package Constants
=====================

The lane's timing constants live in the RTL package ``rtu_pkg``, which the
lane, the top and the testbench all read. The values below are those of the
package at commit afbc417. The package is authoritative where they differ.

====================  =====  =========================================================
Constant              Value  Meaning
====================  =====  =========================================================
``LANE_BOX_LATENCY``  11     tile cycles from beat 31 at the pins to ``out_valid``
``LANE_TRI_LATENCY``  34     tile cycles from beat 16 at the pins to the first ``out_valid``
``TRI_IDLE``          3      idle cycles between triangle passes on the 20-cycle grid
``GAP_BOX_TO_TRI``    0      least idle cycles from a box pass to a triangle pass
``GAP_TRI_TO_BOX``    19     least idle cycles from a triangle pass to a box pass
``GAP_TRI_TO_TRI``    16     least idle cycles for a triangle pass that misses the grid
====================  =====  =========================================================

With these values a box result leaves 17 cycles after the last operand beat,
within the limit of 19, and the first triangle result beat 40 cycles after it.
The workload run of the top's testbench measures the box figure at 17 cycles
at commit 34c24a8.
