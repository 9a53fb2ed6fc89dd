Skid grade sign-off 1: release 2.1 in the working build
=======================================================

Release 2.1's final layout (run skid-grade-3, the RTL of commit f75d277) went
through the steps of ``make signoff-grade`` in the working build: its
hand-off set with the read-back, the picture, the path record, every own
check, the four-state check at 800 ps and the sign-off command, here with
``--record`` so that the grade's figures in ``runs/signoff.csv`` are now
release 2.1's. The bench was that of commit 1b4b2fd, with the short-burst
part in ``shared_lines`` (24 random trials over all ports) but without the
backlog trials. The run took 57 minutes.

Own checks, all passed::

  clock_report: PASS        (clk_core at SS: 28,763 pins, insertion 298.2 ps, skew 25.4 ps)
  check_pins: PASS (849 signal pins, 314 on the east, 119 on the north, 416 on the west, 3 pin files in build/handoff, 849 routed)
  utilization 67.3% (cells, taps and macros over the core); 88.6% with fill and decaps
  SCAN SHIFT PASS: 16 chains, 28697 flops, 3832 shift cycles, 126 spare flops on no chain
  equivalence: exit 0 on build/final/final.v
  check_spares: PASS (126 clusters, 86 main and 40 dense, 1638 cells, ...)
  xcheck: no unknown control output after reset in +test=latency
  readback: PASS

The sign-off command ended::

  FAIL  mutants      1 of 2 items passed, 1552 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  SIGNOFF FAIL tephra_ebuf-1g25 (not signed off): 27 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (grade-signoff-1)
     - Release 2.1
   * - setup at SS
     - +31.6 ps
     - +26.9 ps
   * - hold at FF, SS, TT
     - +7.6 ps at FF
     - +7.1, +24.4, +17.7 ps
   * - placed cells
     - 86,004
     - 87,887
   * - Vt mix of the netlist
     - 0 SLVT, 8,480 LVT, 73,053 RVT
     - 0 SLVT, 14,023 LVT, 73,864 RVT
   * - power at TT, static IR drop
     - 89.3 mW, 0.97%
     - 89.7 mW, 0.97% (6.8 mV)
   * - lane throughput
     - 320.00 Gb/s
     - 320.00 Gb/s
   * - lines and branches covered
     - 98.2% and 97.5%
     - 98.2% and 97.4%
   * - mutants, default draw and control draw
     - 93.3% and 100%
     - 80% and 95%

The surviving mutants of the default draw: two in the skid's entry order
update (port 4), one in the search for bank 1's next oldest entry (port 5),
three in the write window's candidates (a constant of the window after a
replay on port 0, a bit of the next line on port 3, and, in the control
draw, the choice between the next line and the pushed one on port 6), and
one in the register file's high half of a drop counter, which needs 65,536
drops. Of these, the window survivors delay a write by a cycle unless the
bank's write window is nearly full, and the order survivors reorder lines
that the trials write before any replay reads them. The backlog trials of
commit a754ced catch the port 5 survivor, which brings the check to 83.3%
(run skid-mutants-1). The bar stands as pending in ``signoff/pending``.

The path report's scheduler group found no path at FF in the first run,
because its queries' best paths all ended in the register file and went to
the APB group; its queries now leave those ends out.
