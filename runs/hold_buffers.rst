.. ===========================================================================
.. hold_buffers.rst  Hold buffers of the top, cause and fix
.. ===========================================================================

========================
Hold Buffers of the Top
========================

1. Count
========

The released top (closure-final, commit f44da61) holds 10,656 hold buffers
among its 77,785 own cells: 6,739 BUFx2, 2,562 BUFx4, 664 HB1xp67 and 691
HB2xp67, 841.8 um2 in all. Each buffer was traced in the final netlist through
the repeaters on either side to the port, register or tile pin that drives its
chain and to the pins that the chain loads. The stage that added it was taken
from the stage DEFs. The groups are given below, with the endpoints that their
chains load.

=======================================  ======  ======  ======  ======  =========
Group                                    Clock   Global  Route   Total   Endpoints
                                         tree    route
=======================================  ======  ======  ======  ======  =========
``opd_data`` into ``beat_data``          5,180   821     0       6,001   1,024
Register to scan input (shift paths)     1,759   719     255     2,733   2,161
Tile ``out_data`` into ``captured``      51      671     0       722     335
Register to register data input          82      273     138     493     683
Register to ``res_*`` outputs            18      361     2       381     340
``opd_mask`` into ``beat_mask``          146     21      0       167     32
``iss_*`` into ``issue_queue.arrival``   68      13      1       82      19
Logic to register data input             10      32      15      57      50
Tile ``scan_out`` to ``scan_out`` ports  0       13      0       13      12
``opd_last`` and one ``scan_in``         6       0       1       7       2
**Total**                                7,320   2,924   412     10,656
=======================================  ======  ======  ======  ======  =========

The routed top did not need most of them. Its hold slack at FF, by the
router's timer on the final extraction, has a median of 37.8 ps at the
``opd_data`` registers, 28.1 ps at the scan inputs, 44.9 ps at the result
outputs and 52.3 ps at ``captured``, where the repairs aimed at 10 ps. Taking
the delay of each chain off its slack, the routed layout needs about 4,300
BUFx2 at a margin of 0 ps and 6,600 at 10 ps, nearly all on ``opd_data``
(3,700) and the scan inputs. The sign-off read the same: the ``opd_data``
registers hold 18.4 ps at least and 35.0 ps on the median at FF.

2. Cause
========

2.1 Operand inputs
------------------

An input's hold check launches at the early arrival of the reference register
that ``at_mean_arrival`` picks, with the -min 0 budget, and captures at the late
arrival of the pin register. The router's timer gives that pair no common-path
credit, although both share the trunk up to ``clock_trunk_3``. The registers
stand at their pins, so the data path is only the port's wire and the input
buffer. The hold check of ``opd_data[549]`` at FF on the released top reads as
follows.

.. code-block:: text

   263.5   operand_pins.beat_data[411]/CLK   reference, early
     0.0   input external delay
    14.1   opd_data[549] and input39696 (BUFx2)
    91.8   seven hold buffers
   309.0   operand_pins.beat_data[549]/CLK   capture, late
     8.0   clock uncertainty
     0.0   clock reconvergence pessimism
     6.7   library hold time
    46.2   slack (MET)

Without the buffers the check misses by 46.1 ps. Almost all of the 45.5 ps
between the two clock arrivals is the spread between early and late timing.
Midway between early and late, the capture register (beat gate under node 0)
arrives only 4.1 ps after the reference (gate copy under node 2), and both lie
within 4.1 ps of the mean arrival of 283.8 ps. The early and late delays of
the tree differ by 14% at FF, 10 points of it from the 5% derates, which on
285 ps of insertion gives 41.4 ps. The 8 ps of uncertainty and 6.7 ps of hold
time then outweigh the 14.1 ps of data path. The ``opd_mask``, ``opd_last``
and ``iss_*`` registers are built alike and needed 38 to 46 ps.

In the clock tree stage, before its repair, the same check missed by 57.6 ps:
the reference was then ``compaction.column_data[910]`` at 279.3 ps early and
the capture register 330.5 ps late (51.2 ps apart), and the input buffer was
an SLVT BUFx3. With the stage's hold margin of 10 ps every operand input
needed about 68 ps, which the repair built from BUFx2 and BUFx4 at 12 to 17 ps
each. The kit's delay
cells (HB1xp67 to HB4xp67, 12 to 34 ps at FF) were barred, because the
weak-drive pattern ``*xp*`` of ``dont_use_cells`` also matches them.

2.2 Other groups
----------------

These groups need a few ps each at most, and their buffers came mostly from
the repairs on global routes and extracted wires.

- Scan inputs: a register's output reaches the next scan input with no logic.
  On ``expansion.res_data[543]`` to ``operand_pins.beat_data[768]/SI`` the
  capture branch runs 42.3 ps after the launch branch at FF, of which 21.2 ps
  is credited for the path that both share down to ``clock_node_0_gates``. With
  9.2 ps of hold time and 39.6 ps from clock to output, the path holds 1.5 ps
  without its buffer.
- Tile outputs: ``g_lane[9].tile/out_data[0]`` launches at the tile pin's early
  arrival of 178.2 ps plus the view's 123.4 ps from clock to output, and
  ``expansion.captured[288]`` captures at 305.8 ps late less 19.6 ps of common
  path. The path holds 2.9 ps without buffers, and 0.3 ps in the clock tree
  stage, which added two. The global route stage added a third after its
  setup repair had made the register LVT (hold time −0.5 to 4.7 ps), and the
  route stage a fourth. The routed path holds 58.6 ps.
- Result outputs: ``res_data[359]`` launches from its register at 265.3 ps
  early, 311.6 ps with the register's output and an inverter, against the
  reference's 304.3 ps late, less 12.6 ps of common path, plus 8 ps. It holds
  12.2 ps without buffers and 42.2 ps with the two that the later stages added.

2.3 Three repairs against moving estimates
------------------------------------------

Hold was repaired after the tree (7,320 buffers), on global routes (2,924)
and on extracted wires (412), and no later repair took one out. The first
two aimed at the ``hold_margin`` of 10 ps. The estimates of the two earlier stages come
close to the routed hold on the median (within 8 ps by group), but each stage
moves single paths by 10 to 30 ps. On one scan input of a trial layout
(hold-r2, ``compaction.column_data[947]/SI``) the clock tree stage read the
two branches 49.8 ps apart, the global routes 87.7 ps and the extracted wires
60.2 ps. The global routes read the wire from ``clock_node_1_gates`` to the
gate copy 18.1 ps slower and one net of the tree below it 11.7 ps slower than
the routed wires. The setup repair on global routes then changed the master of
9,863 cells, 581 of them registers, and its hold repair padded every end to
about 11 ps again. Vt recovery finally slowed the short paths, which added
slack to all of them.

3. Fix
======

The changes are in the clock tree stage, the gate copies, the hold settings
and the Vt recovery stage.

- The repair after the tree may use the kit's delay cells (``hold_cells`` in
  ``flow/settings.tcl``, top only), so an operand input takes 2.4 cells on
  the average where it took 5.9. The cells come in coarse steps, so the
  repair keeps its 10 ps (``tree_hold_margin``) for hardly more cells than
  none (4,041 cells at 0 ps, 4,085 at 10 ps and 4,339 at 15 ps on the
  released placement).
- The repair on global routes mends only ends that miss by more than 5 ps
  (``hold_margin(rtu_top)`` of −5). A margin of 0 still padded every end to
  about 10 ps (4,950 buffers), and the repair on extracted wires keeps the
  ``route_hold_margin`` of 5 ps on the layout that is timed at sign-off.
- A gate's registers are grouped by tile column in ``flow/clock_top.tcl``,
  and a register in a channel joins the column beside it that the gate's
  registers border most. A gate gets a copy only for a node whose columns hold
  its registers, and no copy across a channel. On the released placement the
  gate copies fell from 31 to 22: the data gates of lanes 0, 4, 6, 7 and 12 to
  15 and the map gate, whose copies served registers in a channel beside the
  column of their others, lost them.

Useful skew for the input registers was weighed and not used. The flat skew
was 94.5 ps of the 100 ps limit, and the beat gates' enable, the sign-off's
worst setup path, is timed against the gate's clock, which an earlier branch
brings earlier still.

4. Runs
=======

Each run built the top from the released placement (3_place.odb of
closure-final, the release's tile views) through every stage to the final
database, in a build folder of its own, with ``THREADS=4``. hold-base ran the
released flow and gave closure-final's stage slacks, Vt recovery lines, hold
buffers and clock figures again. The runs are listed below.

=============  ===========================================================
Run            Flow
=============  ===========================================================
hold-base      released flow
hold-r1        delay cells after the tree, hold margin 5 ps in both
               repairs, first column rule, Vt recovery on the sign-off's
               extraction alone
hold-r2        delay cells with 10 ps after the tree, 0 ps on global routes,
               final column rule, Vt recovery on both extractions
hold-r3        as hold-r2 with −5 ps on global routes (this record's flow)
=============  ===========================================================

hold-r1 cut the count to 8,714, but its setup read −11.3 ps in the final
stage, because its recovery timed only the sign-off's extraction (section 5).
hold-r2 reached 9,190, because the repair on global routes added 4,950
buffers. The figures of hold-base and hold-r3 are given below. Slacks are the
router's timer on the final extraction at SS (setup) and FF (hold), unless
the row says otherwise, and the clock figures are those of
``scripts/clock_tree.py`` on both levels' final SPEF.

=========================================  ==============  ==============
Figure                                     hold-base       hold-r3
=========================================  ==============  ==============
Hold cells                                 10,656          6,601
Added after the tree, global, routed       7,320, 2,924,   3,945, 719,
                                           412             1,937
Hold cell area                             841.8 um2       460.4 um2
Hold cells on ``opd_data``                 6,001           2,484
Hold cells on scan inputs                  2,733           2,903
Own cells of the top                       77,785          73,644
Gate copies, pad buffers                   31, 250         22, 150
Clock insertion (595 ps)                   504.3 ps        481.8 ps
Clock skew (100 ps)                        94.5 ps         93.1 ps
Setup, final stage                         +15.0 ps        +15.0 ps
Setup, sign-off's SPEF                     +8.0 ps         +18.1 ps
Setup, sign-off's timer                    +7.3 ps         +18.2 ps
Hold at FF, final stage                    +12.7 ps        +11.3 ps
Hold at FF, sign-off's SPEF                +11.2 ps        +11.0 ps
Hold at FF, sign-off's timer               +11.2 ps        +11.1 ps
Flat setup / hold (own check)              +4.2 / +9.4 ps  +4.2 / +11.1 ps
Router markers after the route stage       0               0
RVT, SLVT share after recovery             98.2%, 0.1%     96.8%, 1.3%
Leakage at SS after recovery               191.1 uW        241.3 uW
=========================================  ==============  ==============

The operand input of section 2.1 reads 32.9 ps of hold slack in hold-r3
with two HB3xp67, against a reference (``compaction.column_data[404]``) at
252.9 ps early and a capture at 288.9 ps late. The scan inputs did not
improve: they need a few ps each, which no cell type makes cheaper, and the
route stage mended 1,163 of them. The stage lines of hold-r3 read::

    clock_top: 25 clock gates, 22 copies
    clock balance: 150 pad buffers, branches from 474.6 to 496.0 ps
    cts fast hold worst slack 10.0
    grt fast hold worst slack 4.3
    final slow setup worst slack 15.0
    final fast hold worst slack 11.3
    skew          93.1   compaction.g_lane[2].word[10]$_DFF_P_/CLK against g_lane[15].tile/select.key_0[15]$_DFF_P_/CLK, 18.3 ps credited below clock_trunk_3/Y
    clock tree: PASS, 40147 flops, 0 misses

The leakage rose because the setup repair on global routes met a worse start
(−12.3 ps against +8.3 ps in hold-base) and left 2,842 SLVT cells to the
recovery, against 906. It stays within the Vt mix limits.

5. Vt Recovery in the Sign-off's Terms
======================================

On the released top the recovery stopped at 15.0 ps of setup by the router's
timer, and the sign-off read 7.3 ps. The router's timer on the sign-off's own
SPEF read 8.0 ps setup and 11.2 ps hold, so 7.0 ps of the difference lies in
the extraction and 0.7 ps in the timers, which pick different registers
(``pass_queue.g_entry[0].stored[137]`` and ``compaction.column_data[924]``)
nearest the same mean arrival of 471.5 ps. The router's extraction
takes no via resistance, while the sign-off's sets the kit's (17.2 ohm on V1
to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8), which puts the mean
arrival at SS 26.6 ps later. The open extractor of the flow
(``EXTRACT_RUN``, ``tools/README.rst``) on the routed DEF with the kit's via
resistances wrote the same parasitics as the sign-off's.

The two extractions do not bound each other. In hold-r1 the recovery timed
only the sign-off's extraction and stopped at 16.0 ps there, while the
router's extraction read −11.3 ps on ``expansion.captured[46]`` to
``expansion.thread_data[1006]``, which would have failed the flat timing.
The stage (``flow/vt_recovery.tcl``) now extracts the routed DEF both ways and
times four corners: slow and fast on the router's extraction and
signoff_slow and signoff_fast on the sign-off's. A batch is kept only when
setup holds 15 ps on the router's extraction (for the flat timing) and 16 ps
on the sign-off's (``vt_signoff_setup_margin``, 15 ps plus the timers'
0.7 ps; 18 ps from 9473411, after the sign-off read 14.3 ps on the top of
columns-final, ``runs/networks_by_column.rst``), and hold 5 ps on both. The extraction stops the stage with an error
when it can't run, as it did with a failing extraction command. hold-r3 read::

    func after    setup WNS   15.0 TNS    0.0 at slow, hold WNS   11.3 TNS    0.0 at fast, sign-off's extraction   18.1   11.0

and the sign-off's slack check on hold-r3 (``signoff run
signoff/rtu_top.toml --only slack``) read +18.2 ps of setup at SS and
+11.1 ps of hold at FF::

    PASS  slack        36 of 36 items passed, 919 s
    figures: period_ns=1.0666 setup_slack_ns=0.018167 hold_slack_ns=0.01105

Run again on the released top's routed database, the stage kept the released
mix to one cell (SLVT 70, LVT 1,301, RVT 98.2%) and its leakage (191.1 uW at
SS), and left 15.0 ps on the router's extraction and 18.4 ps on the
sign-off's, where the released recovery had left 8.0 ps. The two differ in
nine cells, among them the AND2x4 ``remap41884`` on the path
from ``opd_valid`` to ``operand_pins.beat_gate.gate_node3/ENA``, which the new
stage leaves at SLVT.

6. Not Checked
==============

- The sign-off was run on hold-r3 for the slack check alone (section 4), and
  no whole run was made. Its power check, which counted the hold buffers'
  1.01 mW on the released top, was not run on the new layouts.
- The tile was not rebuilt. Its stages keep their settings, and its Vt
  recovery also holds 16 ps on the sign-off's extraction now. Run on the
  released tile's routed database, the stage made the released swaps exactly
  (SLVT 653, LVT 770, 72.5 uW) and left 15.0 ps on the router's extraction
  and 21.1 ps on the sign-off's, where the sign-off had read 21.4 ps.
- The column rule of the gate copies was run on the released netlist only.
  The RTL of release 1.1, with a beat gate for each column, was not placed.
- No GDS, drc or equivalence run was made of the trial layouts.
- The needs of section 1 subtract the delay of each chain from the slack of
  the worst path to its endpoint, and were not checked against a layout with
  the buffers taken out.
