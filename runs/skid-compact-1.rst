Skid compact 1 and 2: the derivative's floorplan and spare grid for release 3.1
================================================================================

Release 3.1 lays out release 2.1's netlist in the derivative's outline. Its
floorplan stopped at once:

::

  floorplan: cells 15209 um2 and macros 23174 um2 fill 73.0% of the fixed core at the start, over the ceiling of 72.5% (target 71.7%)

The outline is the chip's slot, so the ceiling in ``floorplan/compact.toml``
is now 73.5% (plan, Repaired write skid). With it the flow ran through the
final repair, but release 3.0's spare grid failed the spare check's grid rule
on 32 endpoints under 80 ps, for example::

  FAIL: endpoint g_lane[1].u_lane.done[3]$_SDFF_PP0_/D (79.4 ps) at (116.667, 133.515) is 9.19 um in x or y from the nearest point with a cluster (x10_y13), more than 5 um

Run skid-compact-1 (RTL of run skid-grade-2) derived the grid from each run
alone, as for release 3.0, then with every earlier dense point kept
(``--keep-previous``, now the target's rule):

.. list-table::
   :header-rows: 1

   * - Grid the run used
     - Gates (placement repair, tree)
     - WNS at SS, end
     - Spare check
   * - release 3.0's, 43 dense
     - +44.0, +11.5 ps
     - +24.1 ps
     - 32 endpoints out of reach
   * - derived alone, 39 dense
     - +30.9, +13.3 ps
     - +11.3 ps
     - 11 out of reach
   * - derived alone, 27 dense
     - +39.5 ps, then the tree gate failed
     - not routed
     -
   * - derived alone, 22 dense
     - +32.7, +6.8 ps (failed)
     - not routed
     -
   * - 58 dense (release 3.0's 43 kept, 15 added)
     - +46.0, +8.9 ps (failed)
     - not routed
     -
   * - 59 dense
     - +46.0, +24.7 ps
     - +19.8 ps
     - passes, and the grid derived again is the same file

Run skid-compact-2 repeated this on the final RTL (run skid-grade-3), from
the 59-point grid, with every point kept:

.. list-table::
   :header-rows: 1

   * - Grid the run used
     - Gates (placement repair, tree)
     - WNS at SS, end
     - Spare check
   * - 59 dense
     - +25.7, +9.0 ps (failed)
     - not routed
     -
   * - 70 dense
     - +26.9, +26.8 ps
     - +19.2 ps
     - 41 out of reach
   * - 79 dense
     - +30.3, +29.7 ps
     - +21.6 ps
     - 26 out of reach
   * - 83 dense
     - +25.6, +15.4 ps
     - +14.9 ps
     - 65 out of reach
   * - 95 dense
     - +27.9, +27.1 ps
     - +24.1 ps, hold +9.8 ps at FF
     - passes: 179 clusters, 2,327 cells

Deriving again from the last run gives the same 179 points, with only the
notes changed, so the committed grid is the one that run used. The tree gate
failed at +9.0 ps on one path, from port 3's registered step through the
skid's write data select to bank 0's macro input::

  g_port[3].u_port.step_q$_DFF_P_/QN -> g_port[3].u_port.g_bank[0].u_ram.u_macro/wd_in[78]   9.04

The next grid's placement moved it above the gate. The endpoints under 80 ps
after the placement repair numbered from 131 to 426 from run to run, against
206 in release 3.0, and each grid added the points that its run's endpoints
needed. Each run took under three minutes on eight threads.

What was not done: no grid was searched for the fewest clusters, and the
spare cells grew by 676 over release 3.0's. Sign-off figures are in run
skid-compact-signoff-1.
