Compact placement 1: the first floorplan and global route
=========================================================

Release 2.0's netlist in the derivative's outline (190.944 x 286.416 um,
1044 rows), with release 1.0's arrangement of banks, release 1.0's power grid
and pin order, and the grade's flow. The outline comes from
``floorplan/compact.toml``. The spare clusters stood on a first lattice of main
points only, 20 um apart from (5.472, 3.1) um, which spans the core; the
derivative's own grid came later (run compact-place-2). Commands, each on 8
threads::

  make compact-same-netlist
  make compact-run-place compact-run-spares compact-run-place-repair compact-run-cts
  make compact-gate compact-congestion
  make compact-run-final

Synthesis in the derivative's tree gave release 2.0's netlist byte for byte
(sha256 2c6b7e5c for both ``tephra_ebuf.v``).

Floorplan
---------

The floorplan's own track check passed: every bank pin is on an M4 track.
With 1040 rows the same check stops on the first north bank (``at y 198.96
has its pins off the M4 tracks``). Rows and blockages, from
``flow/floorplan_report.py`` on the repaired placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Derivative
   * - core
     - 198.666 x 299.160 um, 59,433 um2
     - 186.624 x 281.880 um, 52,606 um2
   * - rows
     - 29,473 um2 (49.6% of the core)
     - 22,645 um2 (43.0%)
   * - rows in the band between the bank rows
     - 24,805 um2, band 129.2 um tall
     - 20,023 um2, band 111.9 um tall
   * - rows east of the bank rows
     - 4,668 um2
     - 2,623 um2, 15.44 um wide
   * - blocked by macros, keep-outs, channels and short rows
     - 29,960 um2
     - 29,960 um2
   * - starting utilization (cells with scan twins and macros over the core)
     - 63.5%
     - 71.7%
   * - cells over the rows at the start
     - 49.3%
     - 64.2%
   * - placed cells with taps and spares over the rows
     - 52.5%
     - 68.0%

The placer raised its target density from 0.65 to 0.66 for want of free
area.

Endpoints by group
------------------

Setup at SS on placement wires, in ps, before the placement repair (ideal
clocks, no spares) and after it (with the spare clusters). The bins count
endpoints by slack.

.. list-table::
   :header-rows: 1

   * - Group
     - WNS before
     - WNS after
     - 0 to 20 after
     - 20 to 50 after
     - 50 to 101 after
   * - Register file counters
     - +34.3
     - +27.8
     - 0
     - 5
     - 38
   * - Other core paths
     - +8.7
     - +27.7
     - 0
     - 18
     - 111
   * - Lane outputs and ready
     - +10.0
     - +48.6
     - 0
     - 2
     - 352
   * - Scheduler (grant loop)
     - +1.2
     - +78.3
     - 0
     - 0
     - 4
   * - APB crossings and registers
     - +73.4
     - +78.3
     - 0
     - 0
     - 3
   * - all
     - +1.2
     - +27.7
     - 0
     - 25
     - 508

No endpoint of the bank read, port input or clock gate groups came under
101 ps. Release 2.0 stood at -92.7 ps before its placement repair and +39.7 ps
after it (run grade-place-3). Here the placement alone leaves +1.2 ps, on a
scheduler stamp compare, and the repair gives +27.7 ps, limited by the
register file's drop counter and a port's line data.

After the tree and its repair with propagated clocks, WNS at SS is +24.5 ps
(hold +10.8 ps at SS and +4.9 ps at FF). The tree reached 292.8 to 317.9 ps
of latency with 25.1 ps of skew on its estimate. The gate before detailed
routing (``flow/stage_gate.py``) passed::

  stage_gate: PASS  WNS at SS after the placement repair: +27.69 ps, at least +20
  stage_gate: PASS  WNS at SS after the tree, propagated: +24.45 ps, at least +10
  stage_gate: PASS  global route of the placement: routes

Congestion
----------

.. image:: ../doc/images/compact-congestion-1.png
   :width: 45%

The map is the gcell usage of a global route of the repaired placement in
openroad, with the flow's layers and a quarter of each held back, drawn by
``flow/congestion_map.py``. Gcells over the macros read high because the
macros block the lower layers. Clear of the macros and their keep-outs the
median is 66.7% and the 99th percentile 88.9%, with none over 100%.

The router of the flow agrees on the place. Its global route of the placement
says the design will route, its tightest area at 104%; in the route stage no
gcell edge was short of tracks, and 20 edges on M6 ended one track over the
derated capacity, all with free tracks (release 2.0: 6 edges). The tightest
area is (175.6, 258.8) to (177.8, 261.1) um, 103% of what detailed routing
fills. The crowded edges lie at x = 171 to 177 um, beside the east banks of
ports 3 and 7, at y = 259 to 270 um and 15 to 20 um. Their nets are read data
from those banks' ``rd_out`` pins, which face the pin channel, to the read
registers that the placer put into the rows east of the banks. The wires
cross the east bank, where M6 is the only horizontal layer.

Timing does not come from that place. The limiting paths after the first
final repair are port 4's skid read pointer to its bank's write data, and
the banks' completion counts to ``writable``, in the band.

Trial: ports 3 and 7 with rows in their channel
-----------------------------------------------

To give the read registers rows beside their pins, the east banks of ports 3
and 7 were moved 16.464 um east, flush with the core's east edge, so that
their channels became 25.5 um wide with 23.5 um of rows and no rows were left
east of the bank rows. The floorplan data was edited by hand for this trial
and the stages run from it in a scratch folder, without spares; it is not
kept in the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 arrangement
     - Rows in the channels of ports 3 and 7
   * - WNS at SS before and after the placement repair
     - +1.2 / +27.7 ps
     - +18.6 / +30.7 ps
   * - WNS at SS after the tree and its repair
     - +24.5 ps
     - +33.3 ps
   * - gcell edges over the derated capacity
     - 20 (20 tracks)
     - 95 (101 tracks)
   * - tightest area
     - 103%, east of port 3's east bank
     - 103% at (143.6, 281.6) um, north margin
   * - WNS at SS after detailed routing
     - +30.9 ps
     - +18.9 ps

The new rows sit nearer the north pins than the band does, so the placer drew
the APB and scan logic into port 3's channel. The APB and scan wires then
ran east along the 2.4 um north margin over the banks, where the edges over
capacity gathered, and the routed slack fell by 12 ps. The release 1.0
arrangement is kept: its crowded edges all have free tracks, and the detailed
route of this run ended with no router marker.

Not checked here
----------------

- The spare grid of this run is not the derivative's final one.
- The trial's layout was not routed to a final database or signed off.
