.. ===========================================================================
.. eco_scan_hold.rst  Scan hold ECO on release 1.2's routed top
.. ===========================================================================

=====================
Scan Hold ECO, Runs
=====================

In release 1.2 the registers of ``res_valid``, ``iss_ready``, ``opd_ready``
and ``opd_replay`` sit on the top's scan chains and reach their pins through
one buffer or inverter, so the pins toggle with scan data while the chains
shift. A ``res_valid`` of 1 then reaches the write port of the register-file
banks, and the ready outputs reach the warp scheduler, both of which stay in
their own test modes during the core's scan test. Release 1.3 holds the four
outputs at 0 while ``scan_en`` is 1 and leaves everything else as it was. It
is made as an ECO on release 1.2's routed top (Peccary-RTU Specification,
section 10.4), so release 1.2's RTL and flow scripts are unchanged and
``make`` still rebuilds its database.

1. Change
=========

The RTL change is ``eco/scan_hold.rtl.patch``, which make applies to a copy
of ``rtl/`` in ``build/rtu_top_eco/rtl``. The top's four handshake outputs
become the AND of the former value and the inverted ``scan_en``. The logic
inside keeps reading the ungated values, so with ``scan_en`` at 0 the design
is the same cycle for cycle. The copy is synthesized with the top's own
settings into ``build/rtu_top_eco/1_synth.v`` (45,833 cells against release
1.2's 45,836), which the sign-off's equivalence check compares with the
ECO's final netlist.

The ECO stage (``flow/eco_scan_hold.tcl``, ``make eco``) reads release 1.2's
routed top, ``build/rtu_top/6_final.odb``. The sign-off wants a buffer or an
inverter on every port, so each gate goes ahead of the cell that drives the
pin. Ahead of an inverter an OR2 with ``scan_en`` forces the inverter's input
high, and ahead of a buffer an AND2 with the inverted ``scan_en`` forces it
low. ``opd_ready``'s pin net also feeds a NAND2 inside the top, so its old
inverter keeps that load with the ungated value and a second inverter drives
the pin. The scan enable is tapped from the net of the nearest scan flop.
The six cells below are the whole change.

==============================  ====================  ==================  ======  ===========================
Cell                            Master                Place (um)          Orient  Ahead of
==============================  ====================  ==================  ======  ===========================
``eco_res_valid_hold``          OR2x2 (RVT)           84.402, 7.290       R0      INVx2 ``_17441_``
``eco_iss_ready_hold``          OR2x2 (RVT)           11.502, 18.900      MX      INVx2 ``_18247_``
``eco_opd_ready_hold``          OR2x2 (RVT)           44.172, 5.670       R0      INVx2 ``eco_opd_ready_driver``
``eco_opd_ready_driver``        INVx2 (RVT)           44.496, 5.670       R0      the ``opd_ready`` pin
``eco_opd_replay_scan_en_inv``  INVx1 (RVT)           46.386, 1.620       MX      ``eco_opd_replay_hold``
``eco_opd_replay_hold``         AND2x2 (RVT)          46.548, 1.620       MX      BUFx3 ``rebuffer138408``
==============================  ====================  ==================  ======  ===========================

Each group stands on the nearest run of filler cells to the driver that is
wide enough for it, and the sixteen fillers of those runs are removed.
Every other cell of release 1.2, fillers included, keeps its place and
status. The start's cells are fixed while the router's edit session routes
the nets whose pins changed, and the gaps left in the runs are filled again.
A moved cell, an open, a short, a router marker or an antenna violation
fails the stage. The stage's log reads::

   eco cells: 16 fillers removed, 0 start cells moved, 0 other start cells removed
   eco checks: 0 wiring faults, 0 router markers, 0 antenna violations

2. Frozen Figures
=================

The sign-off's ``[frozen]`` check compares the ECO's final DEF with release
1.2's. Its figures in the recording run of release 1.3's release build
(``runs/release_1_3.rst``) are given below. The sign-off does not count the
removed fillers as removed cells.

=====================  =====  =============================================
Figure                 Value  Goal or keep
=====================  =====  =============================================
cells_added            6      at most 16
cells_removed          0
cells_resized          0
cells_moved            0      0
nets_rerouted          14
ports, pins, order     0      kept
outline, placement     0      kept
clock tree             0      kept
=====================  =====  =============================================

A trial with every layer listed showed the changed wiring on M1 to M5 and
V1 to V4 (new vias at the pins of the new cells, and the reroutes of the
touched nets up to M5). The configuration therefore keeps M6 to M9, V0 and
V5 to V8 unchanged. ``iss_ready``'s pin is on M6, and its M6 wire stays as
it was.

3. Timing of the Four Outputs
=============================

The slacks of the four output paths before and after the ECO are listed
below, by the router's timing on extracted wires in the ECO stage, setup at
SS and hold at FF with the port budgets of ``func``. The gate costs 41 to 55
ps of setup on paths that keep 127 ps or more, and adds 15 to 19 ps of hold.

==============  ============  ============  ============  ============
Output          Setup before  Setup after   Hold before   Hold after
==============  ============  ============  ============  ============
``res_valid``   +382.0 ps     +326.9 ps     +31.6 ps      +50.1 ps
``iss_ready``   +175.2 ps     +127.4 ps     +54.7 ps      +69.9 ps
``opd_ready``   +323.8 ps     +271.0 ps     +34.4 ps      +52.3 ps
``opd_replay``  +301.0 ps     +259.9 ps     +36.3 ps      +52.4 ps
==============  ============  ============  ============  ============

The block's worst slacks by the same timing stay at +15.0 ps of setup and
+13.9 ps of hold, as in release 1.2, and the sign-off's at +18.1 ps and
+12.1 ps. In ``shift`` the four outputs are
constant under the mode's case analysis of ``scan_en``.

4. Opens of the Earlier Attempt
===============================

The ECO attempt on top-rebuild (``runs/top_eco_attempt.rst``) left its
rerouted nets open on every try. That database was rebuilt from a clean
clone of 6cb5d3e, with the same two M1 corner-spacing markers on
``net31221`` and ``net31121``, and the attempt's two kinds of run were
repeated on it. In each, the two nets (and, with the move, every net of the
two moved AOI221 cells) lost their wires inside an incremental global route
and were routed again in detail. The routing floor of the flow at 6cb5d3e
was M1.

=========================================  =============  ==============
Run                                        Floor M1       Floor M2
=========================================  =============  ==============
Two nets destroyed, no cell moved          2 opens        0
Two cells moved one site, 12 nets          11 opens       0
destroyed
=========================================  =============  ==============

With M1 as a routing layer the router finished with opens on M1 at the
nets' pins, where it found more nets than tracks. The other nets' routed M1
wires stand beside those pins, and the router keeps the wires of nets that
the edit does not touch, so it cannot clear the tracks that a full route
would. With the floor at M2, where M1 serves only for pin access, the same
edits routed with no open. The flow has routed from M2 since a840caa, and
release 1.2's top holds no routed M1 wire, so the ECO stage routes with the
flow's floor of M2. On release 1.2's database the attempt's own method
(an incremental global route, the touched nets' wires destroyed, a detailed
route) also routed the scan hold's nets with no open, as did the router's
edit session that the stage uses.

5. Failed on the Way
====================

The first version placed an AND2 with the inverted ``scan_en`` directly on
each pin. It routed clean and passed frozen, slack and equivalence, but the
sign-off's electrical check failed on all four ports::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between: iss_ready, opd_ready, opd_replay, res_valid

The gates then moved ahead of the pin drivers, as in section 1. A trial
before that let the router's edit session place the new cells itself. It
removed every filler and moved four cells of release 1.2 (three hold
buffers and a buffer beside ``_17441_``) by up to 1.8 um, so the stage now
places the new cells on filler runs of its own choosing and fixes the start's
cells while it routes.

6. Tests
========

The scan shift check on the ECO's final netlist (``make
scan-shift-rtu_top-eco``) shifted every chain and read every output in each
shift cycle::

   held res_valid: PASS shift 0 in all 8755 samples; capture follows expansion.res_valid$_SDFF_PP0_ (chain 25 flop 161) at 0 and 1 in 3 captures
   held iss_ready: PASS shift 0 in all 8755 samples; capture follows issue_queue.iss_ready$_SDFF_PP0_ (chain 24 flop 806) at 0 and 1 in 3 captures
   held opd_ready: PASS shift 0 in all 8755 samples; capture follows sequencer.opd_ready$_SDFF_PP0_ (chain 24 flop 873) at 0 and 1 in 3 captures
   held opd_replay: PASS shift 0 in all 8755 samples; capture follows sequencer.opd_replay$_SDFF_PP0_ (chain 24 flop 872) at 0 and 1 in 3 captures
   SCAN PASS 30 chains, 2186 steps, 4 outputs held low

After ``scan_en`` falls, with no clock edge, each output reads the value
that the shift left in its register, at 0 and at 1. The same check on
release 1.2's final netlist (``make test-scan-held-release``) must fail, and
did::

   held res_valid: FAIL shift not 0 in 4759 of 8755 samples, first x at 6.000 ns; capture follows expansion.res_valid$_SDFF_PP0_ (chain 25 flop 161) at 0 and 1 in 3 captures
   SCAN FAIL 4 of 4 held outputs

The top's testbench is unchanged. The ECO's patch of the tests adds the run
``+test=scan_hold`` to a copy of it, which raises ``scan_en`` for 40 and 48
cycles in the middle of box and triangle traffic and checks the four outputs
in every cycle of the window. The sign-off's bench check passed on the
patched RTL (15 of 15 items), and its gate-level check on the ECO's final
netlist (22 of 22 items).

Each of the four outputs without its gate, a mutant of the patched RTL, was
run in ``+test=scan_hold`` and failed there, in the first cycle of the first
window or, for ``res_valid``, in its ninth::

   BENCH FAIL res_valid 1 with scan_en high, cycle 9 of window 1 (cycle 1170, 1247000)
   BENCH FAIL iss_ready 1 with scan_en high, cycle 0 of window 1 (cycle 1161, 1238000)
   BENCH FAIL opd_ready 1 with scan_en high, cycle 0 of window 1 (cycle 1161, 1238000)
   BENCH FAIL opd_replay 1 with scan_en high, cycle 0 of window 1 (cycle 1161, 1238000)

The sign-off's own mutant draw on the patched RTL put one mutant on the
change, ``scan_en`` stuck at 1 in ``res_valid``'s gate, which ``+test=masks``
caught. Its survivors are the same four in the tiles, with the same
numbers, as in the draw of release 1.1 (``runs/mutants.rst``, section 4):
4, 17, 110 and 111. ``make
lockstep-eco`` ran every test of the top's testbench with the patched RTL
beside release 1.0::

   lockstep: PASS: workload, masks, corners, disable, flag_clears, reset_domains, ring_resets, random, slab_infinite, stream_gaps, 159396 cycles equal to f44da61 in four states

The stage's own checks were each seen to fail once on a copy of the stage
with a fault added just ahead of them. With one start cell moved by a site
the stage reported ``1 start cells moved`` and stopped, and with the wire
of one rerouted net destroyed it stopped on ``1 wiring faults, 1 router
markers``. The stage run on the rebuild of 6cb5d3e, whose start held the
two M1 markers, ended with no marker in its check, so the edit route had
mended them.

7. Not Covered
==============

The scan shift check runs without delays, so glitches and the timing of the
new gates are left to the sign-off's timing. Its count of samples that are
not 0 on release 1.2 includes X samples taken before a flop is loaded. It
finds each output's register by walking back through the flat netlist and
accepts ``scan_en`` as the only other input of the cone, so another test
signal in the cone fails the check rather than passing it. The testbench's
``+test=scan_hold`` restarts the block after each window, because in the
RTL the open clock gates overwrite the pass descriptors in flight. It does
not check the outputs in the cycle in which ``scan_en`` falls, which the
scan shift check does on the netlist. ``res_valid`` is 1 in only 9 of the
window's samples on the RTL. ``make lockstep-eco`` runs the ten runs of the
locked testbench, which hold ``scan_en`` at 0, and not ``+test=scan_hold``,
in which the ECO must differ from release 1.0.
