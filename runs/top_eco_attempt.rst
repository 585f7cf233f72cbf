.. ===========================================================================
.. top_eco_attempt.rst  Failed ECO on the rebuilt top's two violations
.. ===========================================================================

==================================
ECO Attempt on top-rebuild
==================================

1. Violations
=============

The top rebuilt at 6cb5d3e (run top-rebuild) left two M1 corner-spacing
violations after detailed routing and fill, one at (117.16, 23.65) um on
net31221 and one at (164.36, 33.04) um on net31121. One more plain detailed
route pass left both.

2. Runs
=======

A scripted ECO read the routed database, found the two markers with the
router's own check, moved the nearest cell on each net by one site (both
AOI221x1 cells, _45619_ and _53466_) with every other cell held, destroyed
the touched nets' wires and routed again incrementally. Eight runs of about
two minutes each on four threads were made.

+-----+-------------------------------------------------------+--------------+
| Run | Change                                                | Result       |
+=====+=======================================================+==============+
| 1-4 | move one site; wires destroyed before or after the    | 11 opens     |
|     | incremental global route, or released by the timer's  |              |
|     | own net hold                                          |              |
+-----+-------------------------------------------------------+--------------+
| 5-7 | no move; only the two nets destroyed, with or without | 2 opens      |
|     | a route of those nets first and a full global route   |              |
+-----+-------------------------------------------------------+--------------+
| 8   | move one site, starting from the routed database      | 11 opens     |
|     | before fill                                           |              |
+-----+-------------------------------------------------------+--------------+

In every run the detailed router left the nets whose wires were removed
unrouted, with the opens always at the same pins (rebuffer18997/A and
_46267_/B2). The cause was not found. The same router rewired 4,549 nets
within the timing repair of the original route, so the fault lies with
rerouting a database read back from disk.

3. Outcome
==========

No ECO stage was committed, and top-rebuild was not put in place of the
first routed top. The next attempt should route the two nets inside the
session that routes the top, ahead of fill.

4. Cause
========

The attempt was repeated on a rebuild of top-rebuild from a clean clone of
6cb5d3e, which gave the same two markers. With the routing floor at M1, as
the flow had it then, the reroute left 2 opens without a move and 11 with
the move, as in the runs above. With the floor at M2 the same edits routed
with no open. The other nets' routed M1 wires stood beside the rerouted
nets' pins, and a reroute keeps the wires of untouched nets, so it could not
free those tracks. The flow has routed from M2 since a840caa. The release
1.3 ECO routes with that floor (``runs/eco_scan_hold.rst``, section 4).
