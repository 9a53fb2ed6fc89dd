Skid compact sign-off 1: release 3.1 in the working build
=========================================================

Release 3.1's final layout (run skid-compact-2, the RTL of commit f75d277)
went through ``make signoff-compact`` in the working build, with every own
check and the four-state check, in 56 minutes. Its bench then had the
short-burst part as a thirteenth run, which the sign-off command refuses,
so the groups that judge the bench (``design``, ``bench``, ``coverage``,
``mutants`` and ``gatesim``) ran again on the bench of commit 1b4b2fd, which
carries the part inside ``shared_lines`` (13 minutes).

Own checks, all passed::

  clock_report: PASS        (clk_core at SS: 28,816 pins, insertion 304.6 ps, skew 37.8 ps)
  check_pins: PASS (849 signal pins, 314 on the east, 119 on the north, 416 on the west, 3 pin files in build/handoff, 849 routed)
  utilization 76.3% (cells, taps and macros over the core)
  SCAN SHIFT PASS: 16 chains, 28697 flops, 3832 shift cycles, 179 spare flops on no chain
  equivalence: exit 0 on build/final/final.v
  check_spares: PASS (179 clusters, 84 main and 95 dense, 2327 cells, ...)
  xcheck: no unknown control output after reset in +test=latency

The whole run failed ``design`` (13 bench runs, at most 12), ``mutants`` and
``record``; every other group passed. The second run passed ``design``,
``bench``, ``coverage`` and ``gatesim`` and failed ``mutants`` at 80% (24 of
30), with the same survivors as release 2.1 (run skid-grade-signoff-1). The
record failed on the netlist's cells and area, which the repair moved; the
derivative's figures in ``runs/signoff.csv`` were renewed by ``signoff run
signoff/tephra_ebuf_compact.toml --only size,placement,routing,record
--record`` (7 minutes; the three groups passed again): 72,847 cells, 16,862
um2 of cells and 884,707 um of wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (compact-signoff-1)
     - Release 3.1
   * - setup at SS
     - +33.1 ps
     - +35.5 ps
   * - hold at FF
     - +7.3 ps
     - +7.4 ps
   * - clock insertion and skew at SS
     - 306.8 ps and 33.0 ps
     - 304.6 ps and 37.8 ps
   * - placed cells, routed utilization
     - 86,929, 74.9%
     - 89,475, 76.3%
   * - spare clusters and cells
     - 127, 1,651
     - 179, 2,327
   * - Vt mix of the netlist
     - 0 SLVT, 8,749 LVT, 74,401 RVT
     - 0 SLVT, 14,735 LVT, 74,740 RVT
   * - power at TT, static IR drop
     - 89.5 mW, 0.99%
     - 90.2 mW, 1.00% (7.0 mV)
   * - lane throughput
     - 320.00 Gb/s
     - 320.00 Gb/s
   * - DRC, LVS, routing
     - pass
     - pass
