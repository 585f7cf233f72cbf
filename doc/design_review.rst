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
the test or run that covers it. A covering test or check marked planned does
not exist yet. The testbench runs named are those of rtu_top_tb (workload,
masks, corners, disable, errors, core_reset, ring_reset and random) and of
rtu_lane_tb (workload, corners, inactive, enable, ring, core_reset and
random). Every run of both passes at commit 34c24a8, the random run of
rtu_top_tb with seeds 1, 2 and 3. At commit 1c560f5 the corners and ring
runs of rtu_lane_tb gained records, and the runs added for the second review
are listed in section 2.

+---------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| Finding | Failing case                                 | Severity  | Fix, or the reason for none                  | Covered by                           |
+=========+==============================================+===========+==============================================+======================================+
| R1      | A box needs 24 entry and exit updates and 4  | serious   | A compare-select stage behind the            | Every run of rtu_top_tb checks each  |
|         | hit compares, 28 operations on one 2-stage   |           | dot-product unit updates the entry or the    | box result against 19 cycles. All    |
|         | adder-comparator. The last plane arrives     |           | exit with each plane distance, because the   | pass at 34c24a8, and the workload    |
|         | with beat 31, so child 3's hit bit is ready  |           | sign of the inverse direction tells near     | run measures 17 cycles.              |
|         | 14 cycles after the last word and the result |           | from far. As built, a plain comparator       |                                      |
|         | leaves at about cycle 21, over the limit of  |           | behind it does the 4 hit compares, and the   |                                      |
|         | 19.                                          |           | adder-comparator takes no part in a box. The |                                      |
|         |                                              |           | budget is 17 cycles, and LANE_BOX_LATENCY    |                                      |
|         |                                              |           | may not exceed 13.                           |                                      |
+---------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R2      | A ray with direction (0, −1, 0) has r = (+∞, | serious   | When r_k is infinite the plane distance is   | Model tests of the infinite inverse  |
|         | −1, +∞). The plane x = −1 with o_x = 0 gives |           | ±∞ by the sign of p − o_k, with −∞ for a     | direction (make test-model) pass.    |
|         | (−1)(+∞) + 0·(−∞) = NaN, and p = 2 with o =  |           | near plane and +∞ for a far plane when p     | The corners runs of rtu_top_tb and   |
|         | 1 gives ∞ − ∞. A hitting and a missing ray   |           | equals o_k. No flag is raised.               | rtu_lane_tb, with the generated box  |
|         | can then produce the same NaN planes and the |           |                                              | corner cases, pass at 34c24a8.       |
|         | same hit bit.                                |           |                                              |                                      |
+---------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R3      | With opd_replay valid only at beat 31 of a   | serious   | opd_replay is registered and valid from the  | The workload run of rtu_top_tb       |
|         | 32-thread box wave, the scheduler learns of  |           | cycle after beat 0 of a pass is accepted to  | measures 2.0000 cycles per node on   |
|         | the replay at the edge that must already     |           | its last beat, so the replay costs no idle   | box waves, and every run checks      |
|         | launch beat 0 again. One turnaround cycle    |           | cycle.                                       | opd_replay in each cycle of a pass.  |
|         | per wave gives 65/32 = 2.03 cycles per node, |           |                                              | All pass at 34c24a8.                 |
|         | over 2.0.                                    |           |                                              |                                      |
+---------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R4      | At 12 lanes a 32-thread box wave takes three | serious   | LANES stays 16 unless the trial synthesis    | The workload run of rtu_top_tb reads |
|         | passes, 96 cycles, which is 3.0 cycles per   | if LANES  | puts another allowed count nearer 436,000    | 16 lanes from the ring and measures  |
|         | node against 2.67 in proportion to the lane  | is cut    | cells, and the tile is first made as small   | 2.0000 cycles per box node and       |
|         | count.                                       |           | as its function allows. The throughput goals | 1.2500 per triangle at 34c24a8. The  |
|         |                                              |           | are judged on lane-filling waves, and the    | cell counts per level and the flat   |
|         |                                              |           | specification states the full-wave rates     | counts at 12, 14 and 16 lanes are in |
|         |                                              |           | beside them.                                 | runs/ (trial-synthesis,              |
|         |                                              |           |                                              | placed-main).                        |
+---------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R5      | Pass 1 of a full wave ends at cycle 31, but  | minor     | A queue of pass descriptors (thread map,     | The masks run (0, 1, 16, 17 and 32   |
|         | its results reach the expansion network at   |           | write mask, tag and register) is filled at   | threads) and the disable run         |
|         | about cycle 44, when the sequencer already   |           | each pass start and popped by the expansion  | (three-pass waves) of rtu_top_tb     |
|         | holds the map of pass 2. Threads 0 to 15     |           | network when the pass's results arrive.      | pass at 34c24a8.                     |
|         | would never be written.                      |           |                                              |                                      |
+---------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R6      | A box pass maps thread 5 to lane 5. The ring | serious   | The top applies a new lane vector only       | The disable run of rtu_top_tb, which |
|         | disables lane 5 at cycle 10, the tile's own  |           | between queries and sends each tile its      | turns lanes off while two-pass and   |
|         | synchronized bit stops its clock by cycle    |           | applied enable. A tile stops its clock only  | three-pass waves stream, and the     |
|         | 14, and at cycle 47 the top writes lane 5's  |           | when that enable is low and its last pass    | enable run of rtu_lane_tb            |
|         | frozen result register with write-mask bit 5 |           | has left, and never during a core reset.     | (lane_enable low with passes in      |
|         | set.                                         |           |                                              | flight) pass at 34c24a8.             |
+---------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R7      | With every disable bit set, each pass serves | serious   | The top captures the sixteen held bits as    | The disable run of rtu_top_tb, with  |
|         | no thread and asks for a replay, forever.    |           | one word behind a synchronized update        | one lane left, the refused vector    |
|         | Moving the one enabled lane from 3 to 4      |           | toggle. A word with no enabled lane is       | and the return to all lanes, passes  |
|         | through sixteen separate synchronizers can   |           | refused, the previous vector is kept and     | at 34c24a8.                          |
|         | also show an all-disabled vector for one     |           | no_lane is set. Disable bits reset to        |                                      |
|         | cycle.                                       |           | enabled.                                     |                                      |
+---------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R8      | A protocol error lasts one core cycle of     | serious   | Errors are held as sticky bits on core_clk   | The errors run of rtu_top_tb, which  |
|         | 1.07 ns, and a two-flop synchronizer on the  |           | with set priority. Their levels cross to the | sets each flag, clears it alone and  |
|         | 10 ns ring clock catches it about 11% of the |           | ring, and a clear crosses to the core as a   | sets it again, passes at 34c24a8.    |
|         | time.                                        |           | synchronized toggle.                         |                                      |
+---------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R9      | If ring_rst_n passes a synchronizer, a       | minor     | ring_rst_n is a synchronous input of the     | The ring_reset run (a shift in the   |
|         | ring_shift in the first two ring cycles      |           | ring domain with the 4.5 ns ring budget.     | first cycle after the reset) and the |
|         | after reset is lost and every field lands    |           | core_rst_n keeps its synchronizer, and the   | core_reset run (an access in the     |
|         | two bits off, with no handshake to tell the  |           | ready outputs stay low until the core logic  | first cycle that ready is high) of   |
|         | ring master.                                 |           | has left reset.                              | rtu_top_tb pass at 34c24a8.          |
+---------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R10     | A top tree of 380 ps and a tile tree of 180  | serious   | Nominal insertion stays under 566 ps, split  | Clock insertion and skew script over |
|         | ps give 560 ps, or 588 ps with the 5%        |           | as 300 ps for the top tree and at most 230   | all tiles and the top, on the final  |
|         | derate, against 595 ps. A tile tree of 240   |           | ps in a tile. Skew is shared as 30 ps in a   | views and SPEF of closure-final:     |
|         | ps gives 651 ps, and Vt recovery of the      |           | tile, 30 ps in the top's own tree and 10 ps  | insertion 504.3 ps against 595 ps    |
|         | clock buffers adds more. A separate 450 ps   |           | in the H-tree. The top's registers are fed   | and skew 94.5 ps against 100 ps,     |
|         | branch for the top's registers costs 45 ps   |           | from the H-tree's channel nodes, and clock   | both passing.                        |
|         | of skew to the derate alone.                 |           | cells are SLVT or LVT and left out of Vt     |                                      |
|         |                                              |           | recovery. The specification's derivation     |                                      |
|         |                                              |           | puts the derated skew of these shares at     |                                      |
|         |                                              |           | 99.5 ps, so no share may grow.               |                                      |
+---------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R11     | The tile's sign-off fed its M5 straps over   | serious   | The tile's sign-off configuration gives the  | IR drop in the sign-off of rtu_lane, |
|         | their full length, while the top feeds them  |           | top's via-stack positions as its power       | fed at the points where the top's M6 |
|         | only at via stacks, so the drop along a      |           | sources, so the strap drop falls in the      | straps land: 0.194% against 0.5%,    |
|         | strap between stacks was counted at neither  |           | tile's share. The stack pitch is 10.8 um on  | passing (closure-final). The top's   |
|         | level. With 0.12 um straps, stacks 20 um     |           | 0.216 um straps, which the specification     | run: 0.853% against 1.5%, with the   |
|         | apart and 2.2 uA/um², that drop was          |           | estimates at 1.6 mV at worst. The top is fed | tiles' power from their Liberty (an  |
|         | estimated at about 4.7 mV, 0.67% of 0.7 V    |           | at source areas on M9.                       | estimate).                           |
|         | and more than the tile's 0.5%.               |           |                                              |                                      |
+---------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R12     | The size check allows 1.5 times the          | not rated | No change. Synthesis settings alone move the | Cell counts per level in runs/:      |
|         | specification's cell figure, so its 52,000   |           | count by half, so the ceiling guards against | 11,065 per tile and 38,536 for the   |
|         | per tile and 40,000 for the top let a tile   |           | a broken netlist and is not the plan. The    | top, synthesized at closure-final,   |
|         | of 78,000 logic cells pass, three times the  |           | planned size is held by the project's own    | under both ceilings. The die-area    |
|         | estimate.                                    |           | cell count against 26,000 per tile and       | goal is in both levels' limits and   |
|         |                                              |           | 20,000 for the top, by the LANES rule of R4  | passes in closure-final.             |
|         |                                              |           | and by the die-area goal that joins the      |                                      |
|         |                                              |           | limits at RTL freeze.                        |                                      |
+---------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+

The review also checked the outline, the south-edge pin pitch, the strip's
routing capacity, the port budgets measured from the mean clock arrival and
the 20-cycle triangle schedule, and found no fault in them. Those checks used
the planned outline of about 540 × 270 um.

Later decisions of the specification were not part of the review. The
triangle takes a fifteenth dot product, which checks the t limit in the lane
and still fits the 20-cycle period. The outline is now derived from the
synthesized cell area with a 1.08 um margin around each tile's rows. At run
placed-main that gives 42.12 × 71.82 um tiles and a die of 405.00 × 203.85 um
(Peccary-RTU Specification, section 6.2). The narrower columns bring the
south-edge pins to 0.158 um apart, about three free M5 tracks per pin, and
place the operand mask pins beside the sequencer (Peccary-RTU Specification,
section 6.3). The strip's routing capacity is still an estimate, because the
top has not been routed.


2. Second Review
================

A second review of the plan and the requirements raised the four cases
below. Each was turned into a directed testbench run and run on the design as
it then stood, and the design was changed where a run failed or where the
behaviour had been left open. Findings are numbered on from the first review.

+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| Finding   | Failing case                                 | Severity  | Fix, or the reason for none                  | Covered by                           |
+===========+==============================================+===========+==============================================+======================================+
| R13       | A ray at origin x = 0 with direction x = −0  | serious   | None needed. The specification already signs | The slab_infinite runs of            |
|           | has r_x = −∞. A child spanning x = −1 to 1   |           | t by sign(p − o) xor sign(r_k) (Peccary-RTU  | rtu_lane_tb and rtu_top_tb (the case |
|           | contains the ray, but an infinite plane      |           | Specification, section 5.3), and the tile    | itself and 48 more, both infinities  |
|           | distance signed by p − o alone gives entry   |           | and the model follow it.                     | on each axis, inside, on and outside |
|           | +∞ and exit −∞, so the child misses.         |           |                                              | the slab) and a model test, passing  |
|           |                                              |           |                                              | at c733fcd.                          |
+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R14       | Lane 5 is disabled by the second ring        | serious   | The top already captured the held disable    | The reset_toggles, ring_reset_alone  |
|           | update, so every toggle is back at 0, and    |           | word once after every core reset. The tile's | and ring_reset runs of rtu_top_tb,   |
|           | only the core is reset: a receiver that      |           | toggle synchronizer and edge detector now    | passing at c733fcd. ring_reset_alone |
|           | restarts its toggle history at 0 sees no     |           | run through a core reset, as the top's did,  | fails on the RTL before 4d59704. A   |
|           | edge and lane 5 serves again. A ring reset   |           | and the top synchronizes ring_rst_n and      | false clear in the tile right after  |
|           | alone drops a toggle at 1 to 0, which reads  |           | ignores the toggle change that a ring reset  | a core reset cannot be seen at the   |
|           | as an update nobody asked for.               |           | makes, so the applied vector and the flags   | ports, because the flags are still 0 |
|           |                                              |           | stay (4d59704).                              | then.                                |
+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R15       | A triangle pass whose operands arrive late,  | serious   | A late beat 0 was already handled: a         | The late_start run of rtu_top_tb     |
|           | by a late beat 0 or by a gap inside the      |           | triangle pass starts exactly TRI_IDLE after  | passes at c733fcd. The pass_gap run  |
|           | pass, puts a translation on the adder in the |           | the last one or at least GAP_TRI_TO_TRI      | failed there, with zeros in the      |
|           | cycle that the previous pass's determinant   |           | after it, held by opd_ready. A gap inside a  | triangle pass after a gapped one and |
|           | sum holds, with no stall or start rule in    |           | pass is not allowed by the interface. It now | opd_ready low inside the gapped      |
|           | the plan.                                    |           | sets length_error, keeps opd_ready high, and | pass, and passes at 2506568 with the |
|           |                                              |           | the next triangle pass waits GAP_TRI_TO_TRI  | fix of a60c00b.                      |
|           |                                              |           | (4d59704, a60c00b).                          |                                      |
+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R16       | Lane 5 raises a sticky error and is          | serious   | None needed. The tile's sticky flags, toggle | The disabled_clear run of rtu_top_tb |
|           | disabled, so its clock stops. A clear that   |           | synchronizer and edge detector run on the    | (one and two clears while the lane   |
|           | is synchronized on the gated clock is lost,  |           | ungated core_clk, and lane_enable reaches    | is disabled, then the lane enabled   |
|           | a second clear restores the toggle, and the  |           | the tile's clock gate straight from the      | again), passing at c733fcd. A copy   |
|           | old error reappears when the lane is enabled |           | top's register. The specification now says   | with the flags on the gated clock    |
|           | again.                                       |           | so (section 2.4).                            | fails it.                            |
+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+

The runs of both testbenches, the new ones included, pass at 2506568 (14 runs
of rtu_top_tb and 8 of rtu_lane_tb, judged by the sign-off's bench check).
The sign-off allows at most 12 runs a level, so at 82f0de8 the top's runs
were folded into ten: flag_clears (errors, then disabled_clear),
reset_domains (core_reset, then reset_toggles), ring_resets (ring_reset,
then ring_reset_alone) and stream_gaps (pass_gap, then late_start), each
part starting from both resets with the bench's state cleared. Each folded
run fails on the RTL copies that its parts failed on, and all ten pass.


3. Review of the Networks by Column
===================================

Release 1.1 builds the compaction and expansion networks by column
(Peccary-RTU Specification, section 6.5). The plan of that change was
reviewed before the RTL was written, and its four findings are listed first.
They stand as R13 to R16 in the Design Review of the Implementation Plan,
section 4, and are numbered on here.

+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| Finding   | Failing case                                 | Severity  | Fix, or the reason for none                  | Covered by                           |
+===========+==============================================+===========+==============================================+======================================+
| R17       | A full 32-thread wave takes two passes. Pass | serious   | Each column keeps two copies (section 6.5).  | The masks and workload runs of       |
|           | 2 reaches the column selects at about cycle  |           | The compaction copy, the decoded selects of  | rtu_top_tb (full waves, two passes   |
|           | 35, while pass 1's results reach the         |           | the column's threads, loads with the pass.   | in flight), passing at a29db61, and  |
|           | expansion at about cycle 47, so one copy of  |           | The expansion copy, the route bits of its    | the proof of the result path against |
|           | the map per column would write threads 16 to |           | threads, follows the head of the pass        | release 1.0 (equiv_release.py).      |
|           | 31 with the results of threads 0 to 15.      |           | descriptor queue every cycle.                |                                      |
+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R18       | A map stage and the mask's trip to the       | serious   | No stage was added. The compaction copy      | The workload run of rtu_top_tb       |
|           | columns could push the box latency past 19   |           | loads in the cycle that the control's map    | measures 17 cycles (the sign-off's   |
|           | cycles.                                      |           | registers load, from the same inputs, so the | bench check at a29db61).             |
|           |                                              |           | box latency stays at 17 cycles.              |                                      |
+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R19       | About 1,330 wires cross each column boundary | moderate  | Section 6.6 counts the usable tracks of the  | make strip-tracks on the routed top, |
|           | east of the control, against 1,042 M4 and    |           | built grid and the wires that cross each     | and the congestion report of the     |
|           | 781 M6 tracks less those that the grid's     |           | column channel in the routed top, and the    | global-route stage.                  |
|           | straps and via stacks close.                 |           | record of the release gives the global-route |                                      |
|           |                                              |           | congestion before and after.                 |                                      |
+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R20       | The first count of the release 1.0 placement | minor     | scripts/top_cells.py counts every cell of    | make top-cells, and its unit tests   |
|           | by column left about 7,800 buffers           |           | the top by kind, stage and column from the   | in tests/checks (14 cases, 9 of them |
|           | unaccounted for.                             |           | stage files, and fails on a cell that it     | must fail).                          |
|           |                                              |           | cannot give a kind. On release 1.0 its       |                                      |
|           |                                              |           | totals equal the sign-off's cell count, cell |                                      |
|           |                                              |           | area, wire length and power.                 |                                      |
+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+

The RTL of the change (commit 25eb7e2) was then reviewed by a reviewer who
had no part in it, in the same three areas. The review ran the locked
testbench, the testbench with LANES at 12 and 14, a run in lockstep with
release 1.0's top that compared every output and all sixteen lane buses each
cycle (169,729 cycles, no mismatch at 16 lanes), and a trial placement and
global route. Its eight findings follow. The timing cases come from that
trial, before the later changes named in the fixes.

+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| Finding   | Failing case                                 | Severity  | Fix, or the reason for none                  | Covered by                           |
+===========+==============================================+===========+==============================================+======================================+
| R21       | With LANES at 12 each column took THREADS /  | moderate  | Each column takes the rounded-up word count  | make lane-counts (in CI): masks and  |
|           | COLUMNS = 5 words, so threads 30 and 31 had  |           | and leaves out the words past thread 31, and | workload at 12 and 14 lanes, passing |
|           | no column and their results read X. The      |           | the operand pins group their gates by LANES  | at a29db61. make test-lane-counts    |
|           | masks and workload runs failed at 12 and 14  |           | / 2.                                         | cuts the columns to THREADS /        |
|           | lanes, and release 1.0 passed them.          |           |                                              | COLUMNS and must fail.               |
+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R22       | A trial of 25eb7e2 missed setup at global    | serious   | The compaction copy holds decoded selects,   | Setup at the global-route stage and  |
|           | route by 395 ps before repair: the reduction |           | so stage 2 starts from registers (363cba8),  | the sign-off's slack check of the    |
|           | crossed seven columns behind the select      |           | and the regions keep each column's part      | top.                                 |
|           | decode, and the broadcast behind ten         |           | under its column. No stage was added.        |                                      |
|           | buffers.                                     |           |                                              |                                      |
+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R23       | The route copy of column 7 loaded through    | moderate  | None in the RTL. The path is timed as a      | The sign-off's slack check of the    |
|           | the queue's read multiplexer, nine buffers   |           | single cycle and met by the repairs in the   | top.                                 |
|           | across the strip and the decode, -319 ps in  |           | builds of a29db61.                           |                                      |
|           | the same trial.                              |           |                                              |                                      |
+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R24       | The orders of threads 20 to 31 loaded into   | moderate  | None in the RTL; the compare of the decode   | The sign-off's slack check of the    |
|           | the far columns behind the 32-bit prefix     |           | now also stands in that path. It is timed as | top.                                 |
|           | count, -93.8 ps in the same trial.           |           | a single cycle and met by the repairs.       |                                      |
+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R25       | The column gates' clocks arrive about 140 ps | moderate  | The gate copies of the clock tree stay in    | The sign-off's slack check of the    |
|           | before their registers' clocks, and the      |           | the column of their registers                | top.                                 |
|           | enable of the far stage-1 gate crossed 330   |           | (clock_top.tcl). The enables are timed as    |                                      |
|           | um, -160 ps in the same trial.               |           | single-cycle paths and met by the repairs.   |                                      |
+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R26       | Section 6.5 gave no usable tracks and no     | moderate  | Section 6.6 gives the tracks and shares of   | make strip-tracks, and the region    |
|           | share, named a section 6.6 that did not      |           | the routed top. The column regions leave the | report of the placement stage.       |
|           | exist, and the control stood in column 1's   |           | control's zone around the channel of columns |                                      |
|           | region in the trial.                         |           | 0 and 1 free (control_zone).                 |                                      |
+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R27       | The top synthesizes to 45,836 cells against  | moderate  | Open. The rank and member copies are gone    | The cell count of the synthesized    |
|           | the specification's ceiling of 40,000        |           | with the decoded selects, but each column's  | top in runs/networks_by_column.rst.  |
|           | (section 1.2), where release 1.0 had 38,536. |           | reduction adds an OR per lane bit, and the   |                                      |
|           |                                              |           | control still decodes its own select for the |                                      |
|           |                                              |           | pass descriptor. The ceiling is the          |                                      |
|           |                                              |           | specification's guard against a broken       |                                      |
|           |                                              |           | netlist, and the sign-off's size check,      |                                      |
|           |                                              |           | which allows 1.5 times 40,000, passes.       |                                      |
+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
| R28       | The expansion's select was written as an if  | minor     | The select is written as AND-OR terms        | ``make lockstep`` runs every run of  |
|           | statement on the route bits, so a four-state |           | (a29db61).                                   | the top's bench with release 1.0     |
|           | simulation read 0 where release 1.0 read X   |           |                                              | beside the top and compares their    |
|           | until every queue entry was written.         |           |                                              | outputs in four states, and fails on |
|           |                                              |           |                                              | the column from before a29db61       |
|           |                                              |           |                                              | (``make test-lockstep``).            |
+-----------+----------------------------------------------+-----------+----------------------------------------------+--------------------------------------+
