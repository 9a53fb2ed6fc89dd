Compact sign-off 1: the derivative's layout
===========================================

The layout of run compact-place-2: release 2.0's netlist in the derivative's
outline, with its spare grid, the scan enable tree grouped again after
placement, the placement repair, the clock tree, routing and the final
repair with its hold floor at 10 ps (``make compact-run-final``, 8 threads,
final DEF sha256 b2b75d10). Then, in the working build::

  signoff run signoff/tephra_ebuf_compact.toml --record -j 8

It took 39 minutes, with the hand-off set and the own checks below running
beside it, and ended::

  PASS  electrical   13 of 13 items passed, 660 s
  PASS  slack        36 of 36 items passed, 672 s
  PASS  ir           2 of 2 items passed, 1656 s
  PASS  gatesim      24 of 24 items passed, 2150 s
  PASS  drc          3 of 3 items passed, 2250 s
  PASS  mutants      2 of 2 items passed, 2356 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tephra_ebuf-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 2.0 (grade-signoff-1)
     - Derivative
   * - setup at SS, func
     - 0 ps at 800 ps
     - +31.6 ps, lane ready
     - +33.1 ps, port 3's ``complete_count`` into ``writable``
   * - hold at FF
     - 0 ps (5 ps asked for)
     - +7.6 ps, a skid entry bit into a bank's write data
     - +7.3 ps, a skid entry bit into a bank's write data
   * - hold at SS
     - 0 ps
     - +22.9 ps
     - +25.9 ps
   * - lane throughput (bench ``workload``)
     - at least 320 Gb/s
     - 320 Gb/s
     - 320 Gb/s
   * - static IR drop
     - at most 2% a rail
     - 0.97% (6.78 mV)
     - 0.99% (6.95 mV)
   * - power at TT on the workload run
     -
     - 89.3 mW
     - 89.5 mW
   * - mutants caught (all, control)
     - 85%, 70%
     - 93.3%, 100%
     - 93.3%, 100%
   * - lines and branches covered
     - 90%
     - 98.2% and 97.5%
     - 98.2% and 97.5%
   * - DRC on the default draw
     - no violation outside the stock rules
     - 0
     - 0 (run compact-drc-1)
   * - die
     - at most 54,700 um2
     - 61,805 um2
     - 54,689 um2 (190.944 x 286.416 um)
   * - utilization, cells, taps and macros over the core
     -
     - 66.1%
     - 74.9%

The first sign-off trial, on the layout of run compact-place-1, failed only
its electrical check (21 SE pins over the slew limit, mended in run
compact-place-2) and the record check, which had no figures yet. It gave
+32.0 ps of setup and +5.9 ps of hold at FF, against +25.2 ps and +9.2 ps by
the flow's own timing.

Own checks
----------

Run in the derivative's flow tree on the same layout, with the commands of
``make signoff-compact``. All passed::

  clock:      clk_core at SS: insertion 306.8 ps, skew 33.0 ps over 28,324 register and 24 macro pins
  readback: LEF tephra_ebuf 190.944 x 286.416 um, 849 signal pins against 849 in the pin order
  readback: func SS worst setup slack 35.85 ps, the flow's own 35.85 ps, gap 0.00 ps (at most 2.0)
  readback: func SS worst hold slack 25.25 ps, the flow's own 25.25 ps, gap -0.00 ps (at most 2.0)
  check_pins: PASS (849 signal pins, 314 on the east, 119 on the north, 416 on the west, 3 pin files in build/handoff, 849 routed)
  utilization 74.9% (cells, taps and macros over the core); 87.1% with fill and decaps
  placed instances 86929 (fill and decaps aside)
  check_no_slvt: PASS (2 files, no SLVT cell or implant); netlist 8,749 LVT and 74,401 RVT
  SCAN SHIFT PASS: 16 chains, 28257 flops, 3774 shift cycles, 127 spare flops on no chain
  equivalence: exit 0 on build/final/final.v
  GRID: every row position within 10.00 um in x and y of a main cluster, largest at (57.483, 93.555)
  check_spares: PASS (127 clusters, 84 main and 43 dense, 1651 cells, 127 flops (127 on clk_core, 0 on clk_apb), ...)
  xcheck: no unknown control output after reset in +test=latency

The pins are checked against the pin order at their new places. The
hand-off set is not compared with release 1.0's, whose outline and pin
places it does not keep. Insertion is 14 ps longer than release 2.0's
and skew 7 ps larger,
where the plan expected a shorter tree from the shorter band. The cause was
not traced in this run; run compact-clock-1 later traced it to extra buffer
levels below two of the trunk's four taps. Insertion keeps 73 ps to its limit and skew 27 ps.

The path record of the layout is ``runs/compact-paths.rst``. Its worst setup
path of each group at SS:

.. list-table::
   :header-rows: 1

   * - Group
     - Path
     - Slack
     - Release 2.0
   * - Other core paths
     - port 3's ``complete_count`` into ``writable``
     - +35.9 ps
     - +46.9 ps
   * - Lane outputs and ready
     - ``lane1_ready`` to ``done[1]``
     - +44.8 ps
     - +37.9 ps
   * - APB crossings and registers
     - the register file's drop counter
     - +45.6 ps
     - +94.0 ps
   * - Scheduler (grant loop)
     - ``grant_port[0]`` to lane 0's ``current``
     - +89.3 ps
     - +86.4 ps
   * - Port inputs
     - ``port7_data[10]`` to its word register
     - +122.5 ps
     - +164.8 ps
   * - Bank read to crossbar and lane
     - port 5's ``line_valid`` to the crossbar
     - +130.2 ps
     - +122.0 ps

Lane ready gains 7 ps. The port slices lose 11 ps and the register file's
counters 48 ps, in a band 17 um shorter than release 2.0's. These shifts
were read from the record and not traced further.

The flow's hold before the final repair was -4.0 ps at FF. Repaired to the
floor of 10 ps, it reads +9.4 ps in the flow and +7.3 ps at sign-off, a gap
of 2.1 ps. On the first layout the gap was 3.3 ps, and release 2.0's is 1.7 ps.
A floor of 10 ps covers the 5 ps margin and the largest of these gaps with
1.7 ps to spare, so it is kept.

Hand-off set
------------

``make compact-handoff`` built the set in 11 minutes: GDS, the LEF of 190.944
x 286.416 um with 849 signal pins at their new places, Liberty at SS, TT and
FF, the netlist, SPEF, the resolved SDC of both modes at each corner, the kit
manifest, the pin files for both neighbours, the Vt mix and the spare map,
with the read-back above. The set was built again with the pin order file
added (9 minutes), and its read-back and pin check passed again. The kit manifest of this set and one written from
release 1.0's kit folder, ``build/kit``, are the same file (sha256 455cff42):
two kits of one commit in different folders now give equal manifests.

make signoff-compact
--------------------

``make signoff-compact``, the derivative's stage of ``make signoff``, then ran
whole in the working build on the same layout: the hand-off set (up to date),
the picture, the path record (rewritten with no change), the spare check, the
four-state check and the sign-off command without ``--record``. It did not
run the clock, pin, utilization, Vt, scan shift and equivalence checks: its
list of own checks was read before the Makefile set them, a fault that its
log shows and that was found only in run signoff-11 and mended in 21dabb2.
Those checks ran on this layout one by one, as listed above.
It took 27.5 minutes with nothing beside it, exited 0, and ended::

  SIGNOFF PASS tephra_ebuf-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check held the figures to those of the run above. That is run
compact-signoff-2.

Layout
------

.. image:: ../doc/images/layout-compact.png
   :width: 45%

The picture (``make compact-run-picture``) shows the two bank rows, the
band between them, the rows east of the bank rows, the clock tree, the 127
spare clusters and the pin edges.
