.. ===========================================================================
.. first_placement.rst  First placement of both levels
.. ===========================================================================

===========================
First Placement, 750edfa
===========================

1. Run
======

Both levels were taken from synthesis through floorplan, power grid, scan
swap, chain stitching and placement at commit 750edfa (``make place``), the
top with the abstract and the SS view of the placed tile. Timing was read at
SS with the functional constraints and ideal clocks.

+----------+-------------------+----------+-----------+-------------------+
| Level    | Outline (um)      | WNS (ps) | TNS (ps)  | Failing endpoints |
+==========+===================+==========+===========+===================+
| rtu_lane | 42.552 x 72.360   | −67.6    | −1,629    | 107               |
+----------+-------------------+----------+-----------+-------------------+
| rtu_top  | 408.456 x 204.930 | −143.1   | −2,684    | 53                |
+----------+-------------------+----------+-----------+-------------------+

The tile placed at 60.1% utilization (57.6% at the floorplan). Its chains
held 1,028, 1,029 and 11 flops. The top's strip is 50.016 um tall, and its
column and row channels are 9.72 and 9.96 um wide.

2. Paths
========

In the tile the failing endpoints were in the dot-product unit (82) and the
adder-comparator (25). The worst path ran from the staging registers into
the multiplier tree of the dot product's first stage, about 17 cells of
which 8 to 10 were full adders or majority gates:

.. code-block:: text

   staging.dot_a -> dot.s1_first_sum      -67.6 ps
   dot.s2_aligned -> dot.s3_leading       -40 ps (carry chain, then leading-zero logic)
   adder stage 1                          -21 ps

At the top the misses were mostly wire. The worst was the ring's disable
word into the lane rank logic, where the ranks were computed from the
sixteen tile pins in one cycle. The compaction word to lane 15 crossed the
die behind weak drivers, and the pass queue head fed the expansion network
through a decode.

3. Diagnosis and next step
==========================

The tile's stage 3 sum was a ripple chain, and the top's rank and expansion
selects were decoded in the cycle that used them. The flow also ran no
timing repair after placement. Two trials that held register groups near
the tiles or the pins made the top worse (WNS −240 to −320 ps and −143 to
−455 ps) and were dropped. The fixes that followed are in the record of the
placed closure.

4. Not run
==========

Clock tree, routing, hold, shift-mode timing and IR drop were not run.
