Compact placement 2: the derivative's spare grid and scan enable tree
=====================================================================

Run compact-place-1 left two things to mend before the layout could be
signed off:

- Its spare clusters stood on a first lattice. The derivative's own grid
  follows the rules of the plan's spare grid: main columns and lines 20 um
  apart spanning the core, and dense points at the derivative's endpoints
  under 80 ps.
- A sign-off run on its final layout failed the electrical check: 21 SE pins
  missed the 320 ps slew limit at SS, the worst at 413.5 ps on port 4's
  ``line_data`` flops. They all hang on one scan enable leaf,
  ``scan_en_net_0_301``. Its 24 pins spread over 137 x 61 um, from x = 41 to
  178 um, because the tree is grouped after the first placement and the
  timing-driven placement then pulls the sinks apart. In release 2.0 the
  same leaf spans 137.9 um of half-perimeter and stays under the limit. In
  the derivative it spans 198.3 um.

Fixes
-----

- ``flow/derive_spare_grid.py`` derives the grid from the floorplan and the
  endpoint listing after the placement repair. The main lattice is placed
  so that every row position has a main cluster within 10 um in x and y.
  Over the bank rows the only rows are the 15.4 um wide ones at the east
  end, so the centred origin (5.472, 3.1) um leaves a row position 12.1 um
  from a main point. The generator takes the middle of the longest range
  of origins that passes, (7.48, 3.1) um. That gives 84 main points with
  room (64 others fall on the banks and 2 beside the queue macros of ports 0
  and 4) and 43 dense points, 41 of them at the 206
  endpoints under 80 ps and 2 kept from the previous grid while an endpoint
  there stays under 100 ps. Without that keep rule, successive runs swung
  between two grids, because four points near 80 ps moved with their own
  clusters. The committed grid was derived in a scratch build over runs on
  the earlier grids. Derived again from this run (``make
  compact-spare-grid``), it gives the same points, and only the notes
  change.
- ``flow/scan_enable_rebuild.tcl`` takes the scan enable tree down after the
  spares and groups it again by the sinks' places, with the same script and
  fanouts, ahead of the placement repair. The widest leaf now spans 104.6 um
  of half-perimeter.

The releases' placements are unchanged: ``flow/scan_enable_tree.tcl`` takes
an optional root, and release 1.0's and release 2.0's placement stages gave
their DEFs byte for byte again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-place-1
     - compact-place-2
   * - spare clusters placed, dropped
     - 76, 74 (first lattice)
     - 127 (84 main, 43 dense), 0
   * - WNS at SS before and after the placement repair
     - +1.2 / +27.7 ps
     - +1.2 / +27.8 ps
   * - WNS at SS after the tree and its repair
     - +24.5 ps
     - +28.4 ps
   * - tree latency and skew (tree stage estimate)
     - 292.8 to 317.9 ps, 25.1 ps
     - 284.9 to 313.0 ps, 28.0 ps
   * - gcell edges over the derated capacity in the route stage
     - 20 (20 tracks), none short of tracks
     - 22 (22 tracks), none short of tracks
   * - tightest area in the route stage
     - 103%
     - 101%, (175.6, 258.8) to (177.8, 261.1) um
   * - setup at SS and hold at FF after routing, flow's timing
     - +30.9 / -2.6 ps
     - +25.7 / -4.0 ps
   * - setup at SS and hold at FF after the final repair
     - +25.2 / +9.2 ps
     - +25.7 / +9.4 ps
   * - widest scan enable leaf (half-perimeter)
     - 198.3 um
     - 104.6 um

The gate before detailed routing passed::

  stage_gate: PASS  WNS at SS after the placement repair: +27.79 ps, at least +20
  stage_gate: PASS  WNS at SS after the tree, propagated: +28.42 ps, at least +10
  stage_gate: PASS  global route of the placement: routes

The global route of the repaired placement in the router put its tightest
area at (131.1, 200.6) um, under port 3's queue macro, at 110%. No part of the
die asked for over 100%. After the placement repair the groups stand at
+27.8 ps (register file counters), +28.1 ps (other core paths), +48.7 ps
(lanes), +78.3 ps (APB) and +91.4 ps (scheduler). The limiting paths after
the final repair are the banks' completion counts into ``writable``, at
+25.7 ps.

The spare check with both grid rules passed on the final layout::

  GRID: main columns 7.480 to 187.480 um, 5.320 and 1.304 um from the west and east core edges
  GRID: main lines 3.100 to 283.100 um, 0.940 and 0.940 um from the south and north core edges
  GRID: every row position within 10.00 um in x and y of a main cluster, largest at (57.483, 93.555)
  GRID: 206 endpoints under 80 ps in build/place_repair/endpoint_slack.tsv, each within 5.00 um in x and y of a point with a cluster
  check_spares: PASS (127 clusters, 84 main and 43 dense, 1651 cells, ...)

The rules were seen to fail. With release 1.2's lattice (origin core corner
plus 10 um) on this core, the spare step placed 62 clusters and dropped 64.
The check then reported the last main column 16.6 um from the east core edge,
a row position 16.6 um from a main cluster, and 195 endpoints out of reach,
among them lane 1's ``output_line[128]`` 15.8 um from its point. On the
first lattice of run compact-place-1 the largest distance was 12.1 um.

Weak points
-----------

- The largest distance is exactly 10.00 um, midway between two main
  points. The 20 um pitch leaves no margin on that rule.
- The dense points follow one run's endpoints. A change upstream of the
  placement repair can move an endpoint under 80 ps away from its point, so
  the grid must be derived again and the flow run again.
- The listing gives endpoints only. Release 1.2's plan covered every cell of
  a limiting path.
