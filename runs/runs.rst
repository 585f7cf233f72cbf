.. ===========================================================================
.. runs.rst  Table of implementation runs
.. ===========================================================================

=================
Peccary-RTU Runs
=================

Every run that decided something is listed below, with the commit that it
ran on. Timing is at the SS corner (0.63 V, 100 C) in the functional mode,
with scan flops, clock gates, 5% derates and 32 ps setup uncertainty, and
ideal clocks until the clock tree is built. At synthesis the WNS is the
synthesis tool's own estimate of the layout, and the area is the cell area. A dash means that the run did
not reach the stage that gives the figure. Area is the placed design area
reported by the placement stage (at the top it includes the sixteen tiles).
Hold is the worst hold slack at FF in ps, on extracted wires. Overflow is the
global route's at the end of its run (at the top, tracks over the reduced
capacity of the edges, every edge keeping free tracks), and DRC the router's violations after
fill.

+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| Run              | Commit  | Level    | Stage      | WNS (ps) | TNS (ps)  | Hold | Overflow | DRC | Area (um2)|
+==================+=========+==========+============+==========+===========+======+==========+=====+===========+
| trial-synthesis  | 6f5acdb | rtu_lane | synthesis  | −137     | −         | −    | −        | −   | 1,463     |
|                  |         | rtu_top  | synthesis  | +1       | −         | −    | −        | −   | 4,642     |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| first-placement  | 750edfa | rtu_lane | placement  | −67.6    | −1,629    | −    | −        | −   | 1,703     |
|                  |         | rtu_top  | placement  | −143.1   | −2,684    | −    | −        | −   | 57,292    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| closure-r0       | 6f5acdb | rtu_lane | placement  | −67.63   | −1,628.82 | −    | −        | −   | 1,703     |
|                  |         | rtu_top  | placement  | −251.98  | −12,600.39| −    | −        | −   | 57,292    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| closure-r1       | 90bd442 | rtu_lane | placement  | +60.39   | 0         | −    | −        | −   | 1,726     |
|                  |         | rtu_top  | placement  | −23.11   | −23.11    | −    | −        | −   | 57,859    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| closure-r2       | 5b342f1 | rtu_top  | placement  | −6.06    | −6.06     | −    | −        | −   | 57,966    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| closure-r3       | 467d5dc | rtu_lane | placement  | +68.45   | 0         | −    | −        | −   | 1,673     |
|                  |         | rtu_top  | placement  | +91.64   | 0         | −    | −        | −   | 57,344    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| closure-r4       | c0d30a8 | rtu_lane | placement  | +79.19   | 0         | −    | −        | −   | 1,659     |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| placed-main      | afbc417 | rtu_lane | placement  | +79.19   | 0         | −    | −        | −   | 1,659     |
|                  |         | rtu_top  | placement  | +33.47   | 0         | −    | −        | −   | 56,909    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| first-route      | 325a14a | rtu_lane | GDS        | +41.3    | 0         | +22.0| 0        | 0   | 1,819     |
|                  | e3f7dc5 | rtu_top  | GDS        | +48.8    | 0         | +0.9 | 502 adj. | 0   | 57,937    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| top-rebuild      | 6cb5d3e | rtu_top  | GDS        | +28.6    | 0         | +10.7| −        | 2   | 57,901    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| balance-r1       | 4d59704 | rtu_top  | GDS        | +1.2     | 0         | +13.3| −        | 0   | −         |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| balance-r2       | a60c00b | rtu_lane | GDS        | +40.4    | 0         | +23.0| 0        | 0   | 1,821     |
|                  |         | rtu_top  | GDS        | +55.6    | 0         | +9.7 | −        | 0   | 57,890    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| signoff-main     | ab61516 | both     | GDS        | as balance-r2, built again from a clean checkout         |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| abstract-r3      | 12c1141 | rtu_top  | GDS        | +73.1    | 0         | +7.7 | −        | 3   | −         |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| grid-r1          | 0444d08 | rtu_lane | GDS        | +15.0    | 0         | +23.0| 0        | 0   | 1,821     |
|                  |         | rtu_top  | route      | +5.8     | 0         | +11.6| 208 edges| 0   | −         |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| grid-r2          | a37e777 | rtu_top  | GDS        | +5.8     | 0         | +11.6| 208 edges| 0   | −         |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| closure-r1       | 0dc2812 | rtu_lane | GDS        | +15.0    | 0         | +23.0| 0        | 0   | 1,821     |
|                  |         | rtu_top  | GDS        | +15.0    | 0         | +11.6| 208 edges| 0   | 58,206    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| abstract-r4      | 640fac9 | rtu_top  | GDS        | +15.0    | 0         | +11.6| 208 edges| 121 | −         |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| abstract-r5      | 4032f0d | rtu_top  | GDS        | +15.0    | 0         | +11.6| 208 edges| 45  | −         |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| signoff-closure  | 86bf2c2 | rtu_lane | GDS        | +15.0    | 0         | +23.0| 0        | 0   | 1,821     |
|                  |         | rtu_top  | GDS        | +15.1    | 0         | +11.1| 177 edges| 3   | 57,830    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| route-floor      | a840caa | rtu_lane | GDS        | +15.0    | 0         | +22.5| 0        | 0   | 1,821     |
|                  |         | rtu_top  | GDS        | +15.0    | 0         | +12.2| not kept | 0   | 57,888    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| port-registers   | 16b13f0 | rtu_top  | GDS        | +15.0    | 0         | +12.7| 229 edges| 0   | 58,296    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| closure-final    | 58ee1b3 | rtu_lane | GDS        | +15.0    | 0         | +22.5| 0        | 0   | 1,821     |
|                  |         | rtu_top  | GDS        | +15.0    | 0         | +12.7| 229 edges| 0   | 58,296    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| columns-0        | 25eb7e2 | rtu_top  | GDS        | +15.0    | 0         | +10.4| −        | 0   | 59,157    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| columns-1        | 363cba8 | rtu_top  | GDS        | +15.0    | 0         | +10.0| 320 edges| 0   | 58,676    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| columns-2        | a86edc8 | rtu_top  | GDS        | +15.0    | 0         | +6.6 | 367 edges| 0   | 58,226    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| columns-final    | c456c47 | rtu_lane | GDS        | +15.0    | 0         | +22.5| 0        | 0   | 1,821     |
|                  |         | rtu_top  | GDS        | +15.0    | 0         | +6.8 | 436 edges| 0   | 58,154    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| columns-3        | c456c47 | rtu_top  | global     | −193.3   | −11,353   | +5.4 | 1,150    | −   | 57,907    |
|                  |         |          | route      |          |           |      | edges    |     |           |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| release build    | 9473411 | rtu_lane | GDS        | +15.0    | 0         | +22.5| 0        | 0   | 1,821     |
|                  |         | rtu_top  | GDS        | +15.0    | 0         | +14.0| 436 edges| 0   | 58,171    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| columns-4        | a7ccc07 | rtu_top  | global     | −225.6   | −15,460   | +0.8 | 1,404    | −   | 57,982    |
|                  |         |          | route      |          |           |      | edges    |     |           |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| die-edges        | 285e00f | rtu_top  | GDS        | +15.0    | 0         | +13.1| 323 edges| 0   | 58,008    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| port-reference   | fde8731 | rtu_lane | GDS        | +15.0    | 0         | +22.5| 0        | 0   | 1,821     |
|                  |         | rtu_top  | GDS        | +15.0    | 0         | +9.9 | 484 edges| 0   | 58,238    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| release build    | fde8731 | rtu_lane | GDS        | +15.0    | 0         | +22.5| 0        | 0   | 1,821     |
| of release 1.2   |         | rtu_top  | GDS        | +15.0    | 0         | +13.9| 484 edges| 0   | 58,253    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| release build    | 3f2d226 | rtu_top  | ECO, GDS   | +15.0    | 0         | +13.9| −        | 0   | 58,254    |
| of release 1.3   |         |          |            |          |           |      |          |     |           |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| ring-new-tile    | 57f2e58,| rtu_lane | GDS        | +15.0    | 0         | +22.9| 0        | 0   | 1,825     |
|                  | changed | rtu_top  | global     | −217.1   | −26,982   | +7.2 | 1,376    | −   | 58,515    |
|                  |         |          | route      |          |           |      | edges    |     |           |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| ring-release-    | 57f2e58,| rtu_top  | GDS        | +15.0    | 0         | +11.8| 341 edges| 0   | 58,394    |
| tile             | changed |          |            |          |           |      |          |     |           |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| ring-cts-buffer  | 57f2e58,| rtu_top  | global     | −160.2   | −7,426    | −2.9 | 314 edges| −   | 57,956    |
|                  | changed |          | route      |          |           |      |          |     |           |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+
| release build    | 943346b | rtu_lane | ECO, GDS   | +15.0    | 0         | +22.5| 0        | 0   | 1,821     |
| of release 1.4   |         | rtu_top  | ECO, GDS   | +15.0    | 0         | +8.6 | 482 edges| 0   | 58,304    |
+------------------+---------+----------+------------+----------+-----------+------+----------+-----+-----------+

The records below give the cause and the fix of each decisive run:

- trial_synthesis.rst: the first cell counts and the choice of LANES
- first_placement.rst: the first placement of both levels on the floorplan
- placed_closure.rst: closure-r0 to closure-r4 and placed-main
- first_route.rst: first-route and top-rebuild, with the sign-off runs on them
- signoff_rtu_lane.rst: the tile's whole sign-off run, SIGNOFF PASS
- top_eco_attempt.rst: the failed ECO on the two router violations of top-rebuild
- rtl_freeze.rst: the RTL freeze, the die outline and the two later changes
- clock_balance.rst: balance-r1 and balance-r2, the balanced top clock tree
- signoff_main.rst: signoff-main, make signoff from a clean checkout, and
  abstract-r3, the top rebuilt with the corrected tile abstract
- mutants.rst: the surviving mutants of both levels, the two proved equal to
  the RTL and why the others are invisible
- top_grid.rst: grid-r1, grid-r2 and the M6 and M7 straps of the top's grid,
  the router markers of the old grid and the setup margin after routing
- vt_recovery.rst: the Vt recovery of both levels in signoff-closure
- signoff_closure.rst: closure-r1, abstract-r4, abstract-r5 and
  signoff-closure, the whole sign-off of both levels after the grid change
- top_cells.rst: the top's own cells by stage, kind and region at grid-r2
- closure_final.rst: the causes and fixes of signoff-closure's last misses,
  route-floor, port-registers and closure-final, the whole run of both
  levels from an empty build folder, with its extra drc draws
- release_1_0.rst: the release run of release 1.0 (f44da61) on the layouts of closure-final,
  SIGNOFF PASS at both levels
- hold_buffers.rst: the cause of release 1.0's 10,656 hold buffers, and the
  hold repair with delay cells and the Vt recovery on the sign-off's
  extraction, tried on release 1.0's placement
- networks_by_column.rst: columns-0 to columns-4, columns-final and the
  release build, the networks built and placed by column, their proof
  against release 1.0, the placed pictures and congestion before and after,
  and the goals of the change after four attempts
- release_1_1.rst: the release run of release 1.1 (3b7f95a) on the layouts
  of the release build, SIGNOFF PASS at the tile and SIGNOFF FAIL at the top
  on its two open goals alone
- die_edges.rst: die-edges, the top with its cell rows one row inside the
  south and north edges, and its whole sign-off run
- port_reference.rst: port-reference and the release build of release 1.2,
  the top's input ports repaired for hold from the mean clock arrival over
  both levels, with the flat hold before and after. Port-reference ran the
  flow of fde8731 before it was committed, with 10 ps of hold kept on
  extracted wires where the commit keeps 14
- release_1_2.rst: the release run of release 1.2 (868d7f7) on the layouts
  of its release build, SIGNOFF PASS at both levels
- eco_scan_hold.rst: the scan hold ECO on release 1.2's routed top, its
  cells, frozen figures and output slacks, the first version that failed the
  port buffer check, and the cause of the opens of the attempt on top-rebuild
- release_1_3.rst: the release build and release run of release 1.3, the
  tile and the top's ECO
- ring_crossings.rst: the three ring crossing mends of release 1.4, their
  tests, ring-new-tile, ring-release-tile, ring-cts-buffer and the ECO stages
  of both levels. These three runs ran from the working tree on 57f2e58
  before the mends were committed
- release_1_4.rst: the release build and release run of release 1.4
