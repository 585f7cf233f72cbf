.. ===========================================================================
.. design_review.rst  Review findings on the plan and their fixes
.. ===========================================================================

=========================
Peccary-RTU Design Review
=========================

The plan was reviewed against the requirements before design work began. The
review worked concrete cases through the plan in three areas, ordinary
operation, limits and mode changes, and budgets, and reported only faults
that it could show with a failing case. The plan was then fixed, and the
fixes stand in Peccary-RTU Specification and Peccary-RTU Interface.


1. Findings
===========

Each finding is listed below with its failing case, its severity, the fix and
the test or run that covers it. A covering test marked planned does not exist
yet, and one marked not yet run exists but has no recorded result.

+---------+----------------------------------------------+-----------+----------------------------------------------+------------------------------+
| Finding | Failing case                                 | Severity  | Fix, or the reason for none                  | Covered by                   |
+=========+==============================================+===========+==============================================+==============================+
| R1      | A box needs 24 entry and exit updates and 4  | serious   | A compare-select stage behind the            | Every testbench run checks   |
|         | hit compares, 28 operations on one 2-stage   |           | dot-product unit updates the entry or the    | each box result against 19   |
|         | adder-comparator. The last plane arrives     |           | exit with each plane distance, because the   | cycles, and run workload     |
|         | with beat 31, so child 3's hit bit is ready  |           | sign of the inverse direction tells near     | reports the worst latency    |
|         | 14 cycles after the last word and the result |           | from far. The adder-comparator does only the | (not yet run).               |
|         | leaves at about cycle 21, over the limit of  |           | 4 hit compares. The budget is 17 cycles, and |                              |
|         | 19.                                          |           | LANE_BOX_LATENCY may not exceed 13.          |                              |
+---------+----------------------------------------------+-----------+----------------------------------------------+------------------------------+
| R2      | A ray with direction (0, −1, 0) has r = (+∞, | serious   | When r_k is infinite the plane distance is   | Model tests of the infinite  |
|         | −1, +∞). The plane x = −1 with o_x = 0 gives |           | ±∞ by the sign of p − o_k, with −∞ for a     | inverse direction (make      |
|         | (−1)(+∞) + 0·(−∞) = NaN, and p = 2 with o =  |           | near plane and +∞ for a far plane when p     | test-model, passing).        |
|         | 1 gives ∞ − ∞. A hitting and a missing ray   |           | equals o_k. No flag is raised.               | Testbench run corners with   |
|         | can then produce the same NaN planes and the |           |                                              | the generated box corner     |
|         | same hit bit.                                |           |                                              | cases (not yet run).         |
+---------+----------------------------------------------+-----------+----------------------------------------------+------------------------------+
| R3      | With opd_replay valid only at beat 31 of a   | serious   | opd_replay is registered and valid from the  | Testbench run workload       |
|         | 32-thread box wave, the scheduler learns of  |           | cycle after beat 0 of a pass is accepted to  | measures cycles per node on  |
|         | the replay at the edge that must already     |           | its last beat, so the replay costs no idle   | full waves, and every run    |
|         | launch beat 0 again. One turnaround cycle    |           | cycle.                                       | checks opd_replay in each    |
|         | per wave gives 65/32 = 2.03 cycles per node, |           |                                              | cycle of a pass (not yet     |
|         | over 2.0.                                    |           |                                              | run).                        |
+---------+----------------------------------------------+-----------+----------------------------------------------+------------------------------+
| R4      | At 12 lanes a 32-thread box wave takes three | serious   | LANES stays 16 unless the trial synthesis    | Testbench run workload,      |
|         | passes, 96 cycles, which is 3.0 cycles per   | if LANES  | puts another allowed count nearer 436,000    | whose figures the sign-off   |
|         | node against 2.67 in proportion to the lane  | is cut    | cells, and the tile is first made as small   | goals scale to sixteen lanes |
|         | count.                                       |           | as its function allows. The throughput goals | by the lane count that it    |
|         |                                              |           | are judged on lane-filling waves, and the    | reads from the ring (not yet |
|         |                                              |           | specification states the full-wave rates     | run). Cell count in runs/    |
|         |                                              |           | beside them.                                 | (planned).                   |
+---------+----------------------------------------------+-----------+----------------------------------------------+------------------------------+
| R5      | Pass 1 of a full wave ends at cycle 31, but  | minor     | A queue of pass descriptors (thread map,     | Testbench runs masks (0, 1,  |
|         | its results reach the expansion network at   |           | write mask, tag and register) is filled at   | 16, 17 and 32 threads) and   |
|         | about cycle 44, when the sequencer already   |           | each pass start and popped by the expansion  | disable (three-pass waves)   |
|         | holds the map of pass 2. Threads 0 to 15     |           | network when the pass's results arrive.      | (not yet run).               |
|         | would never be written.                      |           |                                              |                              |
+---------+----------------------------------------------+-----------+----------------------------------------------+------------------------------+
| R6      | A box pass maps thread 5 to lane 5. The ring | serious   | The top applies a new lane vector only       | Testbench run disable, which |
|         | disables lane 5 at cycle 10, the tile's own  |           | between queries and sends each tile its      | turns lanes off while two-   |
|         | synchronized bit stops its clock by cycle    |           | applied enable. A tile stops its clock only  | pass and three-pass waves    |
|         | 14, and at cycle 47 the top writes lane 5's  |           | when that enable is low and its last pass    | stream (not yet run).        |
|         | frozen result register with write-mask bit 5 |           | has left, and never during a core reset.     |                              |
|         | set.                                         |           |                                              |                              |
+---------+----------------------------------------------+-----------+----------------------------------------------+------------------------------+
| R7      | With every disable bit set, each pass serves | serious   | The top captures the sixteen held bits as    | Testbench run disable, with  |
|         | no thread and asks for a replay, forever.    |           | one word behind a synchronized update        | one lane left, the refused   |
|         | Moving the one enabled lane from 3 to 4      |           | toggle. A word with no enabled lane is       | vector and the return to all |
|         | through sixteen separate synchronizers can   |           | refused, the previous vector is kept and     | lanes (not yet run).         |
|         | also show an all-disabled vector for one     |           | no_lane is set. Disable bits reset to        |                              |
|         | cycle.                                       |           | enabled.                                     |                              |
+---------+----------------------------------------------+-----------+----------------------------------------------+------------------------------+
| R8      | A protocol error lasts one core cycle of     | serious   | Errors are held as sticky bits on core_clk   | Testbench run errors, which  |
|         | 1.07 ns, and a two-flop synchronizer on the  |           | with set priority. Their levels cross to the | sets each flag, clears it    |
|         | 10 ns ring clock catches it about 11% of the |           | ring, and a clear crosses to the core as a   | alone and sets it again (not |
|         | time.                                        |           | synchronized toggle.                         | yet run).                    |
+---------+----------------------------------------------+-----------+----------------------------------------------+------------------------------+
| R9      | If ring_rst_n passes a synchronizer, a       | minor     | ring_rst_n is a synchronous input of the     | Testbench runs ring_reset (a |
|         | ring_shift in the first two ring cycles      |           | ring domain with the 4.5 ns ring budget.     | shift in the first cycle     |
|         | after reset is lost and every field lands    |           | core_rst_n keeps its synchronizer, and the   | after the reset) and         |
|         | two bits off, with no handshake to tell the  |           | ready outputs stay low until the core logic  | core_reset (an access in the |
|         | ring master.                                 |           | has left reset.                              | first cycle that ready is    |
|         |                                              |           |                                              | high) (not yet run).         |
+---------+----------------------------------------------+-----------+----------------------------------------------+------------------------------+
| R10     | A top tree of 380 ps and a tile tree of 180  | serious   | Nominal insertion stays under 566 ps, split  | Clock insertion and skew     |
|         | ps give 560 ps, or 588 ps with the 5%        |           | as 300 ps for the top tree and at most 230   | script over all tiles and    |
|         | derate, against 595 ps. A tile tree of 240   |           | ps in a tile. Skew is shared as 30 ps in a   | the top (planned).           |
|         | ps gives 651 ps, and Vt recovery of the      |           | tile, 30 ps in the top's own tree and 10 ps  |                              |
|         | clock buffers adds more. A separate 450 ps   |           | in the H-tree. The top's registers are fed   |                              |
|         | branch for the top's registers costs 45 ps   |           | from the H-tree's channel nodes, and clock   |                              |
|         | of skew to the derate alone.                 |           | cells are SLVT or LVT and left out of Vt     |                              |
|         |                                              |           | recovery. The specification's derivation     |                              |
|         |                                              |           | puts the derated skew of these shares at     |                              |
|         |                                              |           | 99.5 ps, so no share may grow.               |                              |
+---------+----------------------------------------------+-----------+----------------------------------------------+------------------------------+
| R11     | The tile's sign-off fed its M5 straps over   | serious   | The tile's sign-off configuration gives the  | IR drop in the sign-off of   |
|         | their full length, while the top feeds them  |           | top's via-stack positions as its power       | rtu_lane and rtu_top         |
|         | only at via stacks, so the drop along a      |           | sources, so the strap drop falls in the      | (planned).                   |
|         | strap between stacks was counted at neither  |           | tile's share. The stack pitch is 10.8 um on  |                              |
|         | level. With 0.12 um straps, stacks 20 um     |           | 0.216 um straps, which the specification     |                              |
|         | apart and 2.2 uA/um², that drop was          |           | estimates at 1.6 mV at worst. The top is fed |                              |
|         | estimated at about 4.7 mV, 0.67% of 0.7 V    |           | at source areas on M9.                       |                              |
|         | and more than the tile's 0.5%.               |           |                                              |                              |
+---------+----------------------------------------------+-----------+----------------------------------------------+------------------------------+
| R12     | The size check allows 1.5 times the          | not rated | No change. Synthesis settings alone move the | Cell count per level in      |
|         | specification's cell figure, so its 52,000   |           | count by half, so the ceiling guards against | runs/ (planned).             |
|         | per tile and 40,000 for the top let a tile   |           | a broken netlist and is not the plan. The    |                              |
|         | of 78,000 logic cells pass, three times the  |           | planned size is held by the project's own    |                              |
|         | estimate.                                    |           | cell count against 26,000 per tile and       |                              |
|         |                                              |           | 20,000 for the top, by the LANES rule of R4  |                              |
|         |                                              |           | and by the die-area goal that joins the      |                              |
|         |                                              |           | limits at RTL freeze.                        |                              |
+---------+----------------------------------------------+-----------+----------------------------------------------+------------------------------+

The review also checked the outline, the south-edge pin pitch, the strip's
routing capacity, the port budgets measured from the mean clock arrival and
the 20-cycle triangle schedule, and found no fault in them.

Two later decisions of the specification were not part of the review. The
triangle takes a fifteenth dot product, which checks the t limit in the lane
and still fits the 20-cycle period. The outline was derived again with a
1.08 um margin around each tile's rows, which widens the estimate from about
540 × 270 um to 552.6 × 268.7 um (Peccary-RTU Specification, section 6.2).
