.. ===========================================================================
.. port_reference.rst  Hold reference of the top's input ports
.. ===========================================================================

=============================
Port Hold Reference, Runs
=============================

The port budgets of both levels count from the register nearest the mean
``core_clk`` arrival (Peccary-RTU Integration Datasheet, section 3.2). The
top's flow and its own sign-off time the tiles by their views, so they find
that register among the top's own 7,763 registers. The flat timing of both
levels (``make checks-final``) finds it among all 40,675 registers of the
block, 32,912 of them in the tiles. At FF the tiles' registers stand earlier
behind the tree than the top's own, so the flat timing counts the input
ports' hold budgets from an earlier edge than the repair did, by an amount
that moved from one placement to the next: 10.0 ps in columns-final, 12.9
ps in die-edges. The flow had carried a fixed 10 ps of that gap in the
hold margin of its repair on extracted wires, so the flat hold at FF read
+5.8 ps on the release build of release 1.1 and +0.1 ps on die-edges.

1. Method
=========

From fde8731 the top's hold repair counts its input ports from the early
mean arrival over both levels' registers (``flat_port_reference`` in
``flow/common.tcl``). Each repairing stage finds it on its own layout, once
its wires are estimated or extracted. The top's own registers count at their
early arrival at FF as timed. Each tile's 2,057 registers count at the early
arrival of the tile's clock pin plus the tile's mean early latency behind
the pin, which the tile's view session writes beside each view
(``rtu_lane_ff_clock.txt``). The difference between that mean and the early
arrival of the stage's own reference register moves the ``-min`` budget of
the issue, operand and core scan inputs, at every corner, for the stage's
repairs.

The tile's latency is measured behind the tile constraints' own clock
driver, which stands for the top's clock pin buffer, since the latency
behind the pin grows with its slew: at FF the tile's mean early latency is
69.6 ps behind a sharp edge and 73.8 ps behind the driver.

Before the flow used it, the computation was tried on the final database of
die-edges, against the flat timing's own reference in the same database:

===========================================  ==========
Figure at FF, die-edges                      Value
===========================================  ==========
Own reference register, early arrival        262.0 ps
Mean over both levels, sharp tile edge       245.9 ps
Mean over both levels, behind the driver     249.4 ps
Flat timing's reference, early arrival       248.9 ps
===========================================  ==========

The mean behind the driver stood 0.5 ps after the flat timing's reference,
so the flow's input budgets follow the flat timing's to about half a
picosecond, where the fixed margin had been 2.9 ps short on die-edges. The
ring ports (``ring_clk``) keep the top's own reference, and their flat hold
is given below.

2. Run port-reference
=====================

Run port-reference built both levels from the synthesized netlists of
die-edges with the flow of fde8731 in its first form: the repair on
extracted wires kept 10 ps of hold instead of 14, and the sums stood in
``flat_port_reference`` itself before they moved into
``mean_arrival_both_levels`` for the hand-off. The tile came out with a
final DEF equal to die-edges'. The top then ran ``make flat-timing`` on the
final views and the sign-off's slack, electrical, power and clocks checks
(``signoff run ... --only slack,electrical,power,clocks``), which passed.

The offsets that the stages found at FF were -8.9 ps after the tree, -22.8
ps on global routes (whose own reference register was chosen before the
wires were estimated), -12.9 ps on extracted wires and -12.7 ps in the Vt
recovery and the final stage.

=====================================  ===============  ===============
Figure                                 die-edges        port-reference
=====================================  ===============  ===============
Hold margin on extracted wires         14 ps, all ends  10 ps, inputs
                                                        from both levels
Flat hold at FF, all paths             +0.1 ps          +9.9 ps
Flat hold at FF, from input ports      +0.1 ps          +12.3 ps
                                       (opd_data[257])  (ring_in)
Flat hold at FF, issue and operand     +0.1 ps          +16.5 ps
inputs                                                  (opd_data[161])
The same inputs by the tiles' views    +13.0 ps         +29.7 ps
Flat setup at SS                       +4.2 ps          +4.2 ps
Sign-off setup at SS                   +17.8 ps         +18.0 ps
Sign-off hold at FF                    +10.5 ps         +8.7 ps
Hold buffer instances of the top       5,203            5,521
Power of the block                     55.247 mW        55.39 mW
=====================================  ===============  ===============

The worst flat hold paths at FF, from the flat timing's reports
(``flat_func_FF.hold`` and ``flat_func_FF.hold_inputs``), were:

==============================================  =========  ==============
Path start, die-edges                           Slack      Kind
==============================================  =========  ==============
``opd_data[257]``                               +0.0 ps    operand input
``iss_tag[0]``                                  +0.5 ps    issue input
``iss_dst[7]``                                  +0.6 ps    issue input
``opd_data[264]``                               +0.7 ps    operand input
``iss_dst[6]``                                  +0.8 ps    issue input
==============================================  =========  ==============

==============================================  =========  ==============
Path start, port-reference                      Slack      Kind
==============================================  =========  ==============
``expansion.g_column[2].column/captured[46]``   +9.9 ps    register
``compaction.g_column[7].column/select[6]``     +10.1 ps   register
``compaction.g_column[0].column/select[23]``    +10.1 ps   register
``ring_in``                                     +12.3 ps   ring input
``opd_data[161]``                               +16.5 ps   operand input
==============================================  =========  ==============

The report prints one digit, so die-edges' first path reads +0.0 ps where
the figure of the table is +0.1 ps. With the inputs counted from both
levels, the flat hold of the issue and operand inputs no longer binds, and
the worst flat hold is the top's own register paths at the repair's margin.
The sign-off's hold fell to +8.7 ps with the margin of 10 ps, so the flow
keeps 14 ps on extracted wires, as in release 1.1 (``flow/settings.tcl``).

3. Release Build of Release 1.2
===============================

The release build of release 1.2 (fde8731, ``runs/release_1_2.rst``) ran
the same flow with 14 ps kept on extracted wires. It found the same offsets
as port-reference up to the detailed routes, and -12.7 ps in the Vt recovery
and the final stage.

=====================================  ===============  ===============
Figure                                 port-reference   release build
                                                        of release 1.2
=====================================  ===============  ===============
Hold margin on extracted wires         10 ps            14 ps
Flat hold at FF, all paths             +9.9 ps          +12.3 ps
Flat hold at FF, from input ports      +12.3 ps         +12.3 ps
                                       (ring_in)        (ring_in)
Flat hold at FF, issue and operand     +16.5 ps         +16.6 ps
inputs                                 (opd_data[161])  (opd_data[161])
Sign-off setup at SS                   +18.0 ps         +18.1 ps
Sign-off hold at FF                    +8.7 ps          +12.1 ps
Hold buffer instances of the top       5,521            5,746
Power of the block                     55.39 mW         55.40 mW
=====================================  ===============  ===============

Release 1.1's release build had 5,705 hold buffer instances and read +5.8
ps of flat hold at FF on ``opd_data[291]``. The issue and operand inputs
came out at about the same flat hold in both runs, above either margin, so
the margin on extracted wires did not bind them. ``ring_in`` keeps the top's
own reference and reads 7.4 ps less hold flat than by the views. The flat
hold of every path at FF rose from +0.1 ps in die-edges to +12.3 ps.
