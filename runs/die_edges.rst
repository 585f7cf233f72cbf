.. ===========================================================================
.. die_edges.rst  Cell rows inside the top's south and north edges
.. ===========================================================================

===========================
Die Edges, Runs
===========================

The top's core was its whole die, so its first and last cell rows stood on
the south and north die edges. The cells of those rows, their M1 and M2
rails and the via stacks at the ends of the strip's M5 straps reached up to
22 nm past the die, and the abstract's obstructions 17 nm
(``doc/integration.rst``, section 8). Commit 285e00f starts the rows one row
above the south edge and ends them one row below the north edge, and moves
the north tiles 48 nm down to stand within the rows. The M6 and M8 straps
take their offsets from the core's new bottom edge, so they keep their
places on the die, and the row channel narrows from 9.972 to 9.924 um.

1. Run
======

Run die-edges built the top with the flow of 285e00f from the synthesized
netlist and the tile of the release build of release 1.1, at eight threads,
from the floorplan to GDS in 13.5 minutes. The whole sign-off of the top
then ran on it in 43 minutes, followed by ``make checks-final``, ``make
handoff`` and ``make edge-overhang``. Its figures are given below beside
those of the release build.

=================================  ===================  ===================
Figure                             Release build        die-edges
=================================  ===================  ===================
GDS past the die outline           22 nm, 17 layers     0, 0 layers
Abstract past its outline          17 nm, 14 layers     0, 0 layers
Sign-off verdict of the top        OPEN, 29 passed,     OPEN, 29 passed,
                                   goals open           goals open
Setup at SS, sign-off              +16.6 ps             +17.8 ps
Hold at FF, sign-off               +11.8 ps             +10.5 ps
Flat setup at SS                   +4.2 ps              +4.2 ps
Flat hold at FF                    +5.8 ps              +0.1 ps
Clock insertion, skew              495.6 ps, 90.3 ps    489.5 ps, 86.9 ps
IR drop at the top                 0.853%               0.872%
Cells of the top                   77,797               77,932
Cell area of the top               9,485.5 um2          9,323.1 um2
Wire of the top                    1,072,758 um         1,085,496 um
Power of the block                 55.383 mW            55.247 mW
Top Vt mix, SLVT and RVT           5.1%, 91.8%          5.3%, 89.6%
Congested edges, global route      436                  323
Row channel                        9.972 um             9.924 um
=================================  ===================  ===================

The lines of the edge overhang on each GDS read::

   edge overhang: GDS rtu_top 17 of 50 layers past the outline, at most 22 nm (10/0, south)
   FAIL edge overhang: 61 layer edges past the outline, GDS 7/0 south, GDS 7/0 north, GDS 10/0 south and 58 more
   edge overhang: GDS rtu_top 0 of 50 layers past the outline
   edge overhang: PASS, every shape within the outline

The first two are the release build's, the last two die-edges'. The
sign-off passed drc in its own draw of 173 windows, lvs, routing, grid, ir,
slack and every other check but the goals, which stand open as in the
release build. ``make check-floorplan-rtu_top`` passed.

2. Flat Hold
============

The flat timing read the top's hold at FF at +0.1 ps, on ``opd_data[257]``
into ``operand_pins.beat_data[257]``, where the tiles' views read +13.0 ps.
As in columns-final (``runs/networks_by_column.rst``, section 2), the port
budget counts from the mean clock arrival over every register of both
levels in the flat timing and over the top's own registers with the views.
The release build kept +5.8 ps there with the same hold margin, so the
figure moves by several picoseconds from one placement to the next. The
flat check passes, but with no margin.

3. From a Clean Checkout
========================

``make THREADS=8 signoff`` in a fresh clone of cd8b349, with an empty build
folder, rebuilt both levels from synthesis and ran the whole sign-off of
each and the own checks in 67.5 minutes. The top's final DEF equals that of
die-edges line for line, dates aside, so the run repeated every figure of
section 1. Its lines read:

.. code-block:: text

   SIGNOFF PASS rtu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN rtu_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
   func   SS     flat          4.2          0.0       16.8          0.0
   func   FF     flat        247.7          0.0        0.1          0.0
   flat timing: PASS, 0 misses
   clock tree: PASS, 40675 flops, 0 misses
   edge overhang: PASS, every shape within the outline
   3 passed, 0 failed

4. Not Run
==========

drc ran on no draw but the sign-off's own on these layouts, and no release
run was made, so no release carries the change yet and the README's table
remains that of release 1.1.
