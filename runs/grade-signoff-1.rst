Grade sign-off 1: the 1.25 GHz grade's layout
=============================================

The grade's frozen RTL (run grade-place-3) through the whole flow: release
1.0's floorplan and placement, the 126 spare clusters, the setup repair on
placement wires, the clock tree, routing and the final repair with its hold
floor at 10 ps (``make grade-run-final``, 8 threads, final DEF sha256
37b8e199). The flow took about 3 minutes from synthesis to GDS. Then, in the
working build::

  signoff run signoff/tephra_ebuf_1g25.toml --record

It was the configuration's first full run. It took 24 minutes and ended::

  PASS  slack        36 of 36 items passed, 323 s
  PASS  clocks       16 of 16 items passed, 1284 s
  PASS  gatesim      24 of 24 items passed, 1379 s
  PASS  mutants      2 of 2 items passed, 1388 s
  PASS  drc          3 of 3 items passed, 1389 s
  PASS  ir           2 of 2 items passed, 1423 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tephra_ebuf-1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Grade
   * - setup at SS, func
     - 0 ps at 800 ps
     - +31.6 ps, ``lane1_ready`` to ``g_lane[1].u_lane.done[4]``
   * - hold at FF
     - 0 ps (5 ps asked for)
     - +7.6 ps, a skid entry bit into a bank's write data
   * - hold at SS
     - 0 ps
     - +22.9 ps
   * - lane throughput (bench ``workload``)
     - at least 320 Gb/s
     - 320 Gb/s
   * - static IR drop
     - at most 2% a rail
     - 0.97% (6.78 mV) on VDD, 0.91% on VSS
   * - power at TT on the workload run
     -
     - 89.3 mW
   * - mutants caught (all, control)
     - 85%, 70%
     - 93.3%, 100% (run grade-mutants-1)
   * - lines and branches covered
     - 90%
     - 98.2% and 97.5%
   * - DRC on the default draw
     - no violation outside the stock rules
     - 0 on 131 windows (run grade-drc-1)
   * - synthesized cells, die
     - 160,000 at most; 61,810 um2 at most
     - 67,185; 61,805 um2

The worst setup path is the lane's load select of review case G3. After the
tree it keeps +31.6 ps at sign-off and +37.9 ps in the path record, against
the -11.2 ps of release 1.3's RTL at its first placement (run grade-place-1).

Own checks
----------

Run in the grade's flow tree on the same layout, with the commands of
``make signoff-grade``. All passed::

  clock:      clk_core at SS: insertion 292.8 ps, skew 25.7 ps over 28,323 register and 24 macro pins
  readback: func SS worst setup slack 37.85 ps, the flow's own 37.85 ps, gap 0.00 ps (at most 2.0)
  readback: func SS worst hold slack 19.47 ps, the flow's own 19.47 ps, gap 0.00 ps (at most 2.0)
  LEF pins: 851 of 851, 0 differ
  compare_handoff: PASS (pins, pin files and outline equal to the release)
  check_pins: PASS (849 signal pins, 314 on the east, 119 on the north, 416 on the west, 3 pin files in build/handoff, 849 routed)
  utilization 66.1% (cells, taps and macros over the core); 88.6% with fill and decaps
  placed instances 86004 (fill and decaps aside)
  check_no_slvt: PASS (2 files, no SLVT cell or implant); netlist 8,480 LVT and 73,053 RVT
  SCAN SHIFT PASS: 16 chains, 28257 flops, 3774 shift cycles, 126 spare flops on no chain
  equivalence: exit 0 on build/final/final.v
  check_spares: PASS (126 clusters, 86 main and 40 dense, 1638 cells, 126 flops (126 on clk_core, 0 on clk_apb), ...)
  xcheck: no unknown control output after reset in +test=latency

The floorplan check, run by CI on the grade's placement, now counts spare
flops apart and fails if one is on a chain. On a copy of that placement in
which one chained flop was renamed as a spare flop it failed::

  FAIL  scan chains        chain 0 differs from the chain file; spare flops are on a chain, such as spare_x99_y99_flop_0

The path record of the layout is ``runs/grade-paths.rst``. Its worst setup
path of each group at SS: lane ready +37.9 ps, other core paths +46.9 ps
(a bank's ``complete_count`` into the other bank's ``writable``), the
scheduler +86.4 ps, the register file's counters +94.0 ps, the read pipeline
+122.0 ps and the port inputs +164.8 ps.

The placed instances count 86,004 against release 1.3's 80,919: the 1,638
spare cells, the hold buffers of the 10 ps floor and the repair of the
placement stage.

A first trial of the configuration on release 1.3's RTL at 800 ps (before
the RTL changes) failed its ``design`` group and the groups that build the
bench, because the enable checker was then in the design description. The
checker has run only in the grade's own bench since.

make signoff-grade
------------------

``make signoff-grade``, the grade's stage of ``make signoff``, then ran whole
in the working build on the same layout: the grade's hand-off set (after
release 1.0's, which it rebuilt first), the picture, the path record
(rewritten with no change), every own check above, the four-state check and
the sign-off command without ``--record``. It took 60 minutes with two or
three DRC draws of run grade-drc-1 beside it, exited 0, and ended::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tephra_ebuf-1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check held the figures to those of this run. ``make signoff`` as a
whole, with the four release stages before it, has not yet run with the
grade's stage.
