.. ===========================================================================
.. mutants.rst  Surviving mutants of both levels
.. ===========================================================================

=================
Surviving Mutants
=================

1. Runs
=======

The sign-off's mutant check plants faults in copies of the RTL and runs the
level's testbench on each. Both levels pass it on the RTL of commit a60c00b
and the testbenches of 2506568, with the survivors below (rtu_lane 29 of 30 in all and 18 of 20 in control logic, in
123 s; rtu_top 28 of 30 and 18 of 20, in 1087 s, on four threads).

Each survivor was rebuilt as a copy of its RTL file and run through every
run of its level's testbench, and the random run with seeds 2 to 25 as well.
None failed. No run was added, because no sequence at the level's ports can
tell any of them from the design, for the reasons given below. The reasons
come from reading the RTL and from those simulations. Two of them were
later proved by equivalence runs (section 3).

2. Survivors
============

The survivors of both levels are listed below with the reason that each
leaves every port unchanged.

+--------+---------+---------------------------------+------------------------------------------+
| Level  | Mutant  | Fault                           | Why no port shows it                     |
+========+=========+=================================+==========================================+
| tile   | 8       | ring.toggle_sync.first inverted | The synchronizer and toggle_seen have no |
| top    | 16      | (g_lane[5] at the top)          | reset, so both sides of the edge         |
|        |         |                                 | detector are inverted and every edge is  |
|        |         |                                 | seen at the same cycle.                  |
+--------+---------+---------------------------------+------------------------------------------+
| tile   | 99      | staging.slot_axis[3] stuck at 1 | Slot ky also loads the axis-0 difference,|
|        |         |                                 | which its own axis overwrites one or two |
|        |         |                                 | steps later, before any read of the bank.|
+--------+---------+---------------------------------+------------------------------------------+
| tile   | 102     | dot.valid_2 stuck at 1          | Stages 3 and 4 reload from held          |
|        |         |                                 | registers, which gives the same values,  |
|        |         |                                 | and the unit's out_valid is not used.    |
+--------+---------+---------------------------------+------------------------------------------+
| top    | 109     | g_lane[2] sequencer busy stuck  | The tile keeps its clock running when    |
|        |         | at 1                            | disabled and idle, a change of power     |
|        |         |                                 | only.                                    |
+--------+---------+---------------------------------+------------------------------------------+
| top    | 110     | g_lane[9] result load stuck at  | The tile's out_valid stays high, which   |
|        |         | 1                               | the top does not read. The tile's        |
|        |         |                                 | testbench fails this mutant in every run.|
+--------+---------+---------------------------------+------------------------------------------+
| top    | 4       | g_lane[15] select pipe[14]      | Extra box results leave the tile before  |
|        |         | stuck at 1                      | the real one, in cycles in which the top |
|        |         |                                 | does not capture that lane. The tile's   |
|        |         |                                 | testbench fails this mutant in every run.|
+--------+---------+---------------------------------+------------------------------------------+

The top's mutant 99 (dot.valid_3 stuck at 1) was set aside by the check's
own rule and is not counted.

3. Equivalence Runs
===================

Each survivor was made again in a copy of its RTL, as the sign-off check's
own build shows it, built by synthesis and compared with the original RTL by
the equivalence tool at the level's ports, with both clocks and ``scan_en``
at 0 (``make mutant-equiv``, Tools, section 6). The exact mutations are
listed below.

======  ===================================================================
Mutant  Mutation in the copy
======  ===================================================================
8, 16   ``second`` of ``ring.toggle_sync`` takes the complement of ``first``
99      ``slot_axis[1][0]`` at 1, in both bank load terms
102     ``valid_3`` and the enable of ``gate_3`` take 1 for ``valid_2``
109     the sequencer's ``busy`` at 1
110     the result ``load`` at 1, in the clock gate and in ``out_valid``
4       ``pipe[5].last`` loads 1 outside reset, so every plane is a last plane
======  ===================================================================

A mutant of one tile of the top is compared with that lane's tile built as a
renamed copy inside the top and the other fifteen tiles as black boxes,
compared at their pins. The original RTL gets the same rename. Runs that
name no reset prove that every power-up of the mutant acts as some power-up
of the RTL. Runs with the reset hold ``core_rst_n`` and ``ring_rst_n`` low
for 8 ticks, and the registers without a reset start as the tool chooses
after it. The tile's runs without reset and those of ``make mutant-equiv``
had a budget of 1200 s, the tile's runs with reset 900 s and the other top
runs 1500 s, all on three threads.

The runs and their verdicts are listed below. Times are synthesis and proof.

+-----------+--------------+-------+------------------------------------------+---------------+
| Mutant    | Level        | Reset | Verdict                                  | Time (s)      |
+===========+==============+=======+==========================================+===============+
| 8         | tile         | none  | equivalent                               | 28 + 18       |
+-----------+--------------+-------+------------------------------------------+---------------+
| 16        | top, lane 5  | none  | equivalent                               | 54 + 63       |
+-----------+--------------+-------+------------------------------------------+---------------+
| 99        | tile         | none  | not equivalent, ``ring_out`` in frame    | 27 + 41       |
|           |              |       | 180                                      |               |
|           |              +-------+------------------------------------------+---------------+
|           |              | 8     | not equivalent, ``ring_out`` in frame    | 21 + 420      |
|           |              |       | 7362                                     |               |
|           +--------------+-------+------------------------------------------+---------------+
|           | top, lane 0  | 8     | not equivalent, lane 0's ``ring_out`` in | 51 + 560      |
|           |              |       | frame 224, trace marked incomplete       |               |
+-----------+--------------+-------+------------------------------------------+---------------+
| 102       | tile         | none  | no answer, no relation of the registers  | 22 + 496      |
|           |              +-------+------------------------------------------+---------------+
|           |              | 8     | no answer, budget spent                  | 24 + 833      |
+-----------+--------------+-------+------------------------------------------+---------------+
| 109       | top, lane 2  | none  | no answer, no relation of the registers  | 36 + 814      |
|           |              +-------+------------------------------------------+---------------+
|           |              | 8     | no answer, budget spent                  | 48 + 1447     |
+-----------+--------------+-------+------------------------------------------+---------------+
| 110       | top, lane 9  | none  | not equivalent, ``res_data[416]`` in     | 50 + 358      |
|           |              |       | frame 2178                               |               |
|           |              +-------+------------------------------------------+---------------+
|           |              | 8     | no answer, wall budget spent             | 56 + 1496     |
+-----------+--------------+-------+------------------------------------------+---------------+
| 4         | top, lane 15 | none  | not equivalent, ``res_data[869]`` in     | 52 + 242      |
|           |              |       | frame 960, trace marked incomplete       |               |
|           |              +-------+------------------------------------------+---------------+
|           |              | 8     | no answer, wall budget spent             | 52 + 1501     |
+-----------+--------------+-------+------------------------------------------+---------------+

Mutants 8 and 16 are proved. Both proofs name no reset, which the mutation
needs, because the synchronizer and ``toggle_seen`` have no reset and the
RTL may power up with all three inverted. In both runs the tool's own
checker accepted the certificate of the proof (Tools, section 6).

The other survivors remain argued by the reasons of section 2, and none of
the runs above shows them visible in normal operation. The tile's proof of
99 can't close, because the tool drives the tile's inputs freely. Its trace
from reset sends beats in no order, changes ``in_op`` within a pass and
drops ``in_active`` between beats, all of which the tile protocol of the
Peccary-RTU Interface (section 11.2) excludes. Inside the top, whose
compaction keeps that protocol, the tool still reported a difference at lane
0's ring output, but in its trace lane 0 is disabled from the end of reset
and takes no beat, so the trace does not reach the mutated load. That trace
was not replayed in simulation, and the verdict is not explained.

The counterexamples of 110 and 4 without reset start from a power-up state
of the top, with the reset pipeline and the issue sequencer arbitrary, and
the trace of 4 is marked incomplete. A reset of 8 cycles puts the block in
the state of the Peccary-RTU Interface (section 10), and from there the tool found
neither a difference nor a proof within 1500 s. Mutant 102 needs the fact
that stage 3 of the dot product already holds the value computed from stage
2 whenever ``valid_2`` is 0, which is a relation through the stage logic and
not between registers, and the tool found no relation in either run. Mutant
109 keeps a tile's control clock running while it is disabled and idle, and
neither run found a relation of the registers.

The script was also run on a fault that the ports show. The tile's result
load stuck at 1 (the top's mutant 110 in the tile alone) ended as not
equivalent at ``out_valid`` after 27 s of synthesis and 31 s of proof, and
the script exited 1. ``make test-mutant-equiv`` expects that verdict and passed in 60 s. The same
expectation on the proved mutant 8 failed, as it must. The tile alone with
the top's mutant 109 gave no answer in 571 s without reset, so the tile
testbench's catch of 109 is not repeated by a proof.

4. Release 1.1
==============

The sign-off's mutant check of the top on the RTL of release 1.1 (the
compaction and expansion built by column, Peccary-RTU Specification, section
6.5) drew the same four survivors in the tiles as release 1.0, each one place
later in the draw: 4 (``select.pipe[14]`` of lane 15), 17 (the ring
synchronizer of lane 5, release 1.0's 16), 110 (the sequencer's ``busy`` of
lane 2, 109) and 111 (the result load of lane 9, 110). The draw held 24
mutants in the top's own units, three of them in the new column modules
(6, 10 and 99), and the locked bench caught all of them but two: 106 (in the
issue sequencer), which the check proved equivalent, and 102 (``map_load``
of column 0 stuck at 1 in the compaction), which it set aside by its own
rule without a proof. No mutant of the new RTL survived, so
no bench was added. The tile's draw is unchanged (8, 99 and 102). These are
the lines of the CI run of c456c47 in a fresh clone (``make ci``, step
mutants-rtu_top: 28 of 30 caught in all and 18 of 20 in control logic):

.. code-block:: text

   note: survivor 4 (all): rtl/rtu_select.sv:63: g_lane[15].tile.select.pipe[14] stuck at 1
   note: survivor 17 (all): rtl/rtu_sync.sv:17: g_lane[5].tile.ring.toggle_sync.first inverted
   note: survivor 110 (control): rtl/rtu_sequencer.sv:92: '|token' stuck at 1, in the logic of g_lane[2].tile.sequencer.busy
   note: survivor 111 (control): rtl/rtu_result.sv:86: '|beat' stuck at 1, in the logic of g_lane[9].tile.result.load

The names in ``tools/mutant_equiv.py`` keep release 1.0's numbers. ``make
mutant-equiv`` on the RTL of c456c47 proved both mutants again (the top's
16, now 17, in 21 s of synthesis and 30 s of proof, and the tile's 8 in 13 s
and 7 s), with the tool's checker accepting both certificates.

5. Release 1.3
==============

The mutant check of the ECO's configuration runs on the patched copy of the
RTL, with the ECO's copy of the testbench. In the whole sign-off run of the
ECO on the working tree at 061db77 it drew one mutant on the new gates,
``scan_en`` stuck at 1 in ``res_valid``'s gate (27), which ``+test=masks``
caught, and the same four survivors in the tiles with the same numbers as in
release 1.1 (4, 17, 110 and 111). Each of the four gates removed by hand was
caught by the copy's new ``+test=scan_hold`` (``runs/eco_scan_hold.rst``,
section 6), which the locked testbench has no run for.

6. Release 1.4
==============

In the recording run of release 1.4's release build (943346b) the top's
mutant check drew the same four survivors in the tiles with the same
numbers (4, 17, 110 and 111), and set aside 100 and 102 by its own rule
without a proof. Five of its mutants fell in the files that the ring
crossing mends changed, and the bench caught each of them: 15 in
``rtu_lane_ring.sv`` (``masks``), 21 in ``rtu_lane_config.sv``
(``reset_domains``), 25 and 91 in ``rtu_top_ring.sv`` (``reset_domains``)
and 27 on the scan gate of ``res_valid`` (``masks``). None fell in
``update_held``, ``disable_sync`` or the comparison of its samples, which
the new bench parts of ``runs/ring_crossings.rst`` exercise. The tile's draw
is unchanged (8, 99 and 102). ``make mutant-equiv`` on the
RTL of 6fb3246 proved the tile's 8 and the top's 16 (now 17) again.
