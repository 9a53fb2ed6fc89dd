ECO 2: spare cell clusters on the release 1.1 layout
====================================================

Release 1.2 adds clusters of spare cells to release 1.1's routed database, so
that a fix after the base-layer tape-out can be made in metal alone. The script
``flow/eco_spares.tcl`` (target ``make eco2``) runs on ECO 1's database, which
``make`` rebuilds byte for byte (final DEF sha256 2b2679de), and writes its
layout, the spare map and the tables quoted here to ``build/eco2/final``. The
RTL and the reference netlist are ECO 1's. The run below is the build of
commit d96aed9 (final DEF sha256 a7950aba), which took 22 s on 8 threads and
3.1 GB.

Grid and clusters
-----------------

The script reads every row's free intervals (sites that hold only fill), the
endpoints whose worst setup path at SS in func keeps less than 80 ps, and the
lattice of 10 um over the core::

  spares: cluster of 13 cells, 5.454 um (101 sites)
  spares: 46848 free intervals, 1381 with room for a cluster
  spares: 73 endpoints under 80 ps at SS, cells in 58 squares of 10 um
  spares: 86 main and 40 dense grid points
  spares: 85 clusters placed
  spares: 491 fill cells taken out
  spares: 1105 cells added in 85 clusters
  spares: 1523 leaf nets, 318 ungated, 28133 functional flops
  spares: 66 flops on clock leaves, 19 left out
  spares: 226 nets routed, 56 of them clock leaves

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Grid
     - Points
     - Placed
     - Dropped
     - Move to a place with room
   * - main, 20 um
     - 86
     - 67
     - 19
     - within 10 um
   * - dense, 10 um
     - 40
     - 18
     - 22
     - within 5 um

Every placed point moved to find 101 free sites in one row, 13 of them by
less than 1 um, with a median of 3.9 um and at most 10.0 um (the log prints
each with its distance). The dropped points lie where the logic is densest or
next to the macros:

- main: x00_y10, x00_y18, x00_y20, x04_y18, x06_y10, x06_y20, x08_y20, x10_y14,
  x10_y20, x12_y08, x12_y18, x12_y20, x16_y04, x16_y06, x16_y20, x16_y22,
  x16_y24, x16_y26 and x18_y06. The points of row y20 lie against the north
  descriptor macros, and those of column x16 in the bank rows against the
  east banks.
- dense: x05_y16, x05_y17, x06_y11, x06_y13, x06_y17, x07_y11, x08_y15, x09_y14,
  x09_y15, x09_y16, x10_y11, x10_y13, x10_y15, x11_y11, x11_y14, x11_y15,
  x11_y16, x12_y15, x13_y09, x13_y18, x13_y19 and x14_y09, over the register
  file and the skid pointers of ports 1 and 2, where the limiting paths are.

We did not widen the reach to place them. A cluster further than half a pitch
from its point would leave the grid's distance bound, and the dense points
that were placed already cover those regions (table below).

Cells and nets added
--------------------

Each cluster holds the 13 cells of the plan in the plan's order. The 491 fill
cells under the clusters were taken out, and 233 fill cells went back into
the remainders before detailed routing. Every start cell was recorded before
the edit and compared after it: none moved, changed size or went, and
``check_placement`` passed. Nineteen flops had no qualifying leaf and were
left out of their clusters (next section), so the layout gains 1,086 cells:
85 clusters of 12 gates and ties and 66 flops, 118.3 um2 in all (0.8% of the
15,553 um2 of standard cells).

The 170 tie nets are new. The 56 leaf nets that gained a flop lost their wires
and were routed again with the tie nets, 226 nets in all. Detailed routing
began with 62 markers and ended with none after two passes. Sign-off's frozen
check counted 247 nets rerouted, so the router moved 21 neighbours.

Clock of the spare flops
------------------------

The clock of each spare flop is the one that most of its eight nearest
functional flops use, by distance between cell centres. That gives
``clk_apb`` at x10_y17, where the APB side's flops mix with core flops, and ``clk_core``
everywhere else. A first build measured the distance from the flop's clock
pin along x and y, which gave ``clk_core`` at x10_y17 as well. The spare check
measures between centres, found five of the eight nearest flops there on
``clk_apb`` and failed, and the script now measures as the check does. Of the
1,523 leaf nets, 318 are driven by a buffer with no clock gate between it and
the port, BUFx4f to BUFx16f. For each flop the script took the
nearest such leaf with a sink within 10 um, estimated the shift at FF and SS
(the driver's delay per fF, 2.8/N ps at FF and 5.8/N ps at SS for an xN
buffer, with half as much again for the wire and the sinks' slew) and kept
it when the leaf's sinks kept 5 ps of hold at FF and 10 ps of setup at SS
afterwards. The largest estimated shift was 3.5 ps at FF, on a leaf that took
three flops. At x04_y10 two leaves were in reach and neither kept the hold
margin.

The 19 flops left out are those of x00_y08, x02_y08, x04_y08, x06_y08,
x10_y08 (the band's south edge, beside the descriptor macros), x02_y14,
x04_y14, x08_y14, x02_y20, x04_y10, and x16_y00, x16_y02, x16_y28, x18_y00,
x18_y02, x18_y04, x18_y24, x18_y26 and x18_y28 (the rows beside the east
banks). Apart from x04_y10, no ungated leaf of their clock has a pin within
10 um of the flop's clock pin.

Spare check
-----------

``make check-spares`` (``flow/check_spares.py``) holds the layout to the plan:
the map agrees with the DEF, every cluster has the plan's cells in order in one
row within half a pitch of its grid point, none stands in a pin channel, a
macro's keep-out or off the rows, every input is tied to its own cluster's tie
cell and no spare output has a net, and every spare flop is on no chain, on an
ungated leaf, on the clock of most of its eight nearest functional flops::

  check_spares: PASS (85 clusters, 67 main and 18 dense, 1086 cells, 66 flops (65 on clk_core, 1 on clk_apb),
  0 gaps between the cells of a cluster, every spare flop within 8.3 um of a flop on its leaf)

It prints a note for each of the 19 clusters without a flop. It was seen to
fail on copies of a cut-down DEF and map with one fault each::

  FAIL: spare_x10_y18_xor2_0 at (106.002, 220.320) is in the pin channel of port 2
  FAIL: spare_x08_y18_nand2_0 input B is untied
  FAIL: spare_x10_y18_flop_0 is on clk_apb (clknet_leaf_7_clk_apb), but 8 of its 8 nearest functional flops are on clk_core
  FAIL: cluster x08_y18 has no nor2_1 (NOR2x1_ASAP7_75t_R)

and on the first build of this layout, as told above::

  FAIL: spare_x10_y17_flop_0 is on clk_core (clknet_leaf_166_clk_core_tap_3_out), but 5 of its 8 nearest functional flops are on clk_apb

The own scan shift check now names the flops that no chain reaches and
accepts only spare flops among them. On this layout it passes with the 66
spare flops listed (16 chains, 28,133 flops, 3,756 shift cycles), on release
1.0's and 1.1's netlists its result and log are unchanged, and on a copy of
this netlist with one spare flop renamed it fails (``u_extra_flop
(SDFHx1_ASAP7_75t_R) is on no chain``).

Timing before and after
-----------------------

Both corners were timed by the script in one session on the same extraction
rules, before the edit (ECO 1's extraction) and after it:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - +32.79
     - +32.79
     - +4.76
     - +4.83
   * - func FF
     - +238.69
     - +239.21
     - +1.19
     - +1.23
   * - shift SS
     - +5,483.21
     - +5,483.21
     - +4.76
     - +4.83
   * - shift FF
     - +5,741.71
     - +5,741.71
     - +1.19
     - +1.23

Times are in ps, with no negative slack anywhere. No hold cell was needed.
The script has no repair step: it stops the stage if a changed leaf misses
hold after routing, and the 10 delay cells that the goals allow were left for
a mend decided by hand.
Sign-off's figures of the same layout are in run eco2-signoff-1.

Changed leaves
--------------

Insertion is the latest clock arrival at SS and the earliest at FF over the
leaf's sinks, the spare flops included afterwards. Spread is the difference
between the latest and earliest arrival at SS. Hold is the worst over every
data pin of the leaf's sinks. The worst hold on a changed leaf went from
+6.4 to +6.0 ps, the largest hold loss was 2.3 ps and the largest rise in
insertion 3.4 ps at SS and 1.1 ps at FF::

  leaf                                 flops sinks  insertion SS     spread SS   insertion FF    hold at FF
                                                   before   after before after before  after before after
  clknet_leaf_76_clk_core_tap_0_out        1    19   298.4   299.9   0.7   0.7   156.2   156.8   13.2   12.1
  clknet_leaf_144_clk_core_tap_2_out       1    22   302.9   303.6   0.4   0.6   159.6   159.8   14.4   14.1
  clknet_leaf_153_clk_core_tap_2_out       2    19   301.1   303.3   1.1   1.4   158.4   159.1   13.2   11.9
  clknet_leaf_157_clk_core_tap_2_out       2    20   298.8   300.5   0.7   0.7   159.3   160.0   11.6   10.3
  clknet_leaf_163_clk_core_tap_2_out       1    24   298.2   299.4   0.8   1.4   159.2   159.3   15.5   14.9
  clknet_leaf_36_clk_core_tap_0_out        1    18   296.1   297.5   1.3   1.3   155.1   155.6    6.9    6.2
  clknet_leaf_71_clk_core_tap_0_out        1    17   297.5   298.6   0.3   1.4   156.4   156.2    7.5    6.2
  clknet_leaf_74_clk_core_tap_0_out        1    17   298.9   300.9   0.7   1.1   156.7   157.4   16.8   15.5
  clknet_leaf_113_clk_core_tap_2_out       1    13   297.2   297.5   0.4   0.6   156.8   156.7   10.6   10.5
  clknet_leaf_132_clk_core_tap_2_out       2    17   301.6   302.7   0.9   0.6   156.6   157.2   12.9   12.0
  clknet_leaf_159_clk_core_tap_2_out       1    21   300.7   302.6   0.5   2.0   159.4   159.4   14.8   13.5
  clknet_leaf_38_clk_core_tap_0_out        1    21   297.1   297.8   0.6   0.6   155.8   156.2    6.4    6.0
  clknet_leaf_56_clk_core_tap_0_out        2    17   292.3   294.2   0.7   1.3   155.4   155.8    7.2    6.0
  clknet_leaf_99_clk_core_tap_0_out        1    14   295.2   296.4   1.2   1.7   157.5   157.7    8.4    7.3
  clknet_leaf_44_clk_core_tap_0_out        1    31   290.1   290.6   1.3   1.3   155.0   155.2    9.3    8.8
  clknet_leaf_63_clk_core_tap_0_out        1    17   290.7   291.5   0.6   0.6   153.7   154.1    8.8    8.2
  clknet_leaf_40_clk_core_tap_0_out        1    15   297.5   298.6   0.3   0.3   156.0   156.4   10.1    9.3
  clknet_leaf_43_clk_core_tap_0_out        1    17   294.3   295.2   0.4   0.4   155.4   155.8   15.1   14.6
  clknet_leaf_57_clk_core_tap_0_out        3    11   289.8   293.2   0.3   0.6   154.7   155.8   17.4   17.1
  clknet_leaf_117_clk_core_tap_2_out       1    22   298.0   298.8   0.6   0.6   156.1   156.4   17.4   16.9
  clknet_leaf_166_clk_core_tap_2_out       1    16   296.7   298.2   1.0   1.4   158.3   158.7   22.7   23.0
  clknet_leaf_168_clk_core_tap_2_out       1    12   298.0   298.8   0.7   0.8   158.0   158.2   14.8   14.7
  clknet_leaf_174_clk_core_tap_2_out       1    19   307.3   307.2   1.1   0.9   160.1   160.2    6.5    6.7
  clknet_leaf_173_clk_core_tap_2_out       1    20   301.6   302.5   2.7   2.4   157.1   157.8   11.8   10.7
  clknet_leaf_58_clk_core_tap_0_out        1    18   297.6   298.6   1.7   1.6   155.1   155.6    7.4    6.9
  clknet_leaf_126_clk_core_tap_2_out       1    19   298.5   299.4   1.1   1.1   157.0   157.4   16.3   15.8
  clknet_leaf_158_clk_core_tap_2_out       2    26   297.9   299.3   1.1   1.3   157.8   158.3   15.7   14.9
  clknet_leaf_82_clk_core_tap_0_out        1    19   289.3   291.2   0.8   1.1   152.6   153.2   13.0   12.1
  clknet_leaf_42_clk_core_tap_0_out        2    16   292.1   293.6   0.8   1.0   154.5   155.1   14.5   13.2
  clknet_leaf_133_clk_core_tap_2_out       1    22   303.5   304.9   1.5   1.5   157.6   158.2   10.4    9.5
  clknet_leaf_170_clk_core_tap_2_out       1    21   302.9   303.7   0.7   0.8   160.4   160.7    9.9    9.3
  clknet_leaf_176_clk_core_tap_2_out       1    23   304.2   304.7   1.1   0.9   159.0   159.3    9.8    9.2
  clknet_leaf_177_clk_core_tap_2_out       1    11   298.2   299.5   0.6   0.6   156.5   157.0   15.4   14.4
  clknet_leaf_34_clk_core_tap_1_out        1     8   289.1   290.1   1.0   1.1   153.3   153.6   11.4   10.8
  clknet_leaf_72_clk_core_tap_1_out        1    14   291.4   292.6   0.2   0.3   153.1   153.5   16.4   15.5
  clknet_leaf_77_clk_core_tap_1_out        1     6   285.5   287.0   0.2   0.1   150.9   151.6   15.2   14.0
  clknet_leaf_111_clk_core_tap_1_out       1    14   288.4   289.2   0.5   0.5   149.5   149.8   14.4   13.8
  clknet_leaf_114_clk_core_tap_1_out       1    12   287.6   288.3   0.3   0.4   149.5   149.7    8.6    8.1
  clknet_leaf_169_clk_core_tap_3_out       1    18   296.2   297.0   0.9   0.9   155.0   155.2   27.0   26.5
  clknet_leaf_135_clk_core_tap_3_out       1    17   300.8   301.2   0.6   0.5   157.1   157.2   15.4   17.7
  clknet_leaf_100_clk_core_tap_3_out       2    20   287.9   290.9   0.8   1.1   151.4   152.4   13.5   11.2
  clknet_leaf_111_clk_core_tap_3_out       1    18   296.3   298.8   1.1   1.3   154.5   155.5    9.8    9.1
  clknet_leaf_7_clk_apb                    1    14   126.4   127.0   0.4   0.5    63.5    63.7   19.0   18.6
  clknet_leaf_114_clk_core_tap_3_out       1    22   293.1   294.3   1.0   0.8   153.1   153.7   16.8   16.8
  clknet_leaf_93_clk_core_tap_1_out        1     7   296.1   297.3   0.2   0.3   154.4   154.9   12.5   11.7
  clknet_leaf_99_clk_core_tap_1_out        1     8   301.9   304.5   0.4   0.8   157.0   157.9    8.5    6.7
  clknet_leaf_59_clk_core_tap_1_out        1    15   298.7   299.6   0.3   0.3   155.4   155.8   13.2   12.4
  clknet_leaf_167_clk_core_tap_3_out       1    18   301.7   303.1   0.5   1.0   157.8   158.1   13.1   12.7
  clknet_leaf_115_clk_core_tap_3_out       1    19   302.0   303.1   0.8   0.7   157.0   157.5   19.3   19.4
  clknet_leaf_94_clk_core_tap_3_out        1    13   299.8   300.9   0.9   1.3   155.1   155.3    8.8    8.3
  clknet_leaf_89_clk_core_tap_3_out        1    19   297.6   299.3   1.1   1.4   155.7   156.3   21.8   21.3
  clknet_leaf_91_clk_core_tap_3_out        1    19   297.4   299.8   0.5   1.6   156.0   156.4    9.4    8.9
  clknet_leaf_97_clk_core_tap_3_out        2    20   301.8   304.5   1.3   1.6   155.8   156.8   10.4    9.0
  clknet_leaf_101_clk_core_tap_1_out       1    14   295.0   296.7   0.5   0.5   152.9   153.5   20.4   19.2
  clknet_leaf_170_clk_core_tap_3_out       1    20   299.5   300.2   0.8   0.8   155.3   155.6    7.7    7.7
  clknet_leaf_171_clk_core_tap_3_out       1    16   298.3   300.8   1.1   1.8   155.1   155.8   14.5   13.0


Limiting paths and the nearest cluster
--------------------------------------

For each of the 73 endpoints under 80 ps, ``limiting.tsv`` gives the
distance from the nearest cluster to any cell of its worst path, to its end
point, and to the path's farthest cell. By the groups of the path record:

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 16 16 18

   * - Group
     - Endpoints
     - Worst slack
     - Nearest cluster, median
     - Nearest cluster, worst
     - Farthest cell, worst
   * - APB crossings and registers
     - 33
     - +32.8
     - 7.0 um
     - 12.2 um
     - 18.0 um
   * - Other core paths
     - 40
     - +46.3
     - 5.0 um
     - 13.6 um
     - 28.5 um

The register file's counters reach a cluster within 7.7 um (``error_count[1]``
to ``error_count[31]``, +32.8 ps in this timer). The other group holds the
skid pointers and counts of the ports and five enables of the banks' clock
gates. The worst distances come from the dense points that were dropped, so a
fix on those paths may need a leg of 12 to 14 um (about 2.5 fF, 12 to 20 ps
at SS) each way.

Open points
-----------

- 41 of the 126 planned points have no cluster, and 19 clusters have no flop.
- The leaf shift is an estimate from the driver's tables. Against the routed
  figures, the rise of each leaf's earliest insertion at FF stayed within
  the FF estimate on all 56 leaves. The hold loss of the leaf's sinks
  exceeded it on 14 leaves, by up to 0.66 ps, and the setup loss exceeded
  the SS estimate on 17 leaves, by up to 1.02 ps. The rerouted leaf and data
  nets account for the rest. The 5 ps and 10 ps margins absorbed it: the
  worst changed leaf keeps +6.0 ps of hold and +75.3 ps of setup.
