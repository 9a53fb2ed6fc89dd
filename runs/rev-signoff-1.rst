Rev sign-off 1 and 2: release 1.4 in the working build
======================================================

Run rev-signoff-1 is ``make signoff-rev`` on the layout of run rev-flow-1,
at commit bfa6e68. It built the hand-off set and read it back (setup
+79.56 ps and hold +9.84 ps at SS, equal to the flow's own), held its pins,
pin files and outline to release 1.0's set (LEF pins 851 of 851), drew the
picture and wrote the path record (``runs/rev-paths.rst``), then ran the own
checks and the four-state check:

::

  clk_core  SS     func    28763     24     270.1     299.2    29.1      36.5      83.7
  clock_report: PASS
  check_pins: PASS (849 signal pins, 314 on the east, 119 on the north, 416 on the west, 3 pin files in build/handoff, 849 routed)
  utilization 67.3% (cells, taps and macros over the core); 88.6% with fill and decaps
  placed instances 92071 (fill and decaps aside)
  check_no_slvt: PASS (2 files, no SLVT cell or implant)
  SCAN SHIFT PASS: 16 chains, 28697 flops, 3832 shift cycles, 126 spare flops on no chain
  equivalence: exit 0 on build/final/final.v
  check_spares: PASS (126 clusters, 86 main and 40 dense, 1638 cells, 126 flops ...)
  xcheck: no unknown control output after reset in +test=latency

The sign-off command then gave ``SIGNOFF FAIL tephra_ebuf-1g11``: 24 groups
passed, and ``bench``, ``coverage``, ``mutants`` and ``gatesim`` failed on
one cause, the ``shared_lines`` run stopped by the locked bench's watchdog
at 150,000 cycles. The bench had put the new streams of longer bursts into
that run, which took 133,713 cycles at 900.9 ps before them. ``record``
failed because ``runs/signoff.csv`` had no row for the new configuration.
Its figures were setup +74.1 ps and hold +5.4 ps, 87.5 mW and 284.16 Gb/s.

The bench then moved the streams to the ``random`` run (46,202 cycles at
900.9 ps), and run rev-signoff-2 is ``signoff run
signoff/tephra_ebuf_rev.toml --record`` on the same layout at the next
commit:

::

  SIGNOFF PASS tephra_ebuf-1g11: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 32 minutes. Setup +74.1 ps at SS; hold +5.4 ps at FF, +12.7 ps at
SS and +10.8 ps at TT; IR drop 0.95% (6.64 mV, VDD) and 0.90% (VSS); 87.5 mW
at TT; 284.16 Gb/s; 16 cycles from the closing word to the first line;
lines 98.6% and branches 97.8%; mutants 93.3% of all (survivors 24 and 29,
the write window's candidates, as in release 2.1, run edge-bench-1) and
100% of the control draw; DRC on the default draw of 131 of 651 windows;
LVS, gate-level simulation and every timing group passed. The ``record``
group wrote 16 figures to ``runs/signoff.csv`` and compared none, being the
first. Power and IR drop rest on the SRAM macros' typical-only views and are
estimates.
