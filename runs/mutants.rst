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
come from reading the RTL and from those simulations, and none was proved
formally.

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
