ECO 3 sign-off 1: the port disable in metal only
================================================

We ran the whole sign-off of ECO 3's configuration on the layout of run eco-3
(final DEF sha256 64923373) in the working build, with ``--record`` to write
its figures to ``runs/signoff.csv``::

  signoff run signoff/tephra_ebuf_eco3.toml --record

It ended ``SIGNOFF PASS tephra_ebuf-eco3: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record`` after 22 minutes. It was the
first run of the configuration, and its goals were set before it. The lines
that bear on the change::

  PASS  structure    6 of 6 items passed, 60 s
  PASS  bench        16 of 16 items passed, 147 s
  PASS  coverage     3 of 3 items passed, 224 s
  PASS  equiv        6 of 6 items passed, 309 s
  PASS  slack        36 of 36 items passed, 315 s
  PASS  frozen       15 of 15 items passed, 346 s
  PASS  mutants      2 of 2 items passed, 348 s
  PASS  rtl          6 of 6 items passed, 367 s
  PASS  lvs          7 of 7 items passed, 464 s
  PASS  routing      6 of 6 items passed, 995 s
  PASS  gatesim      24 of 24 items passed, 1166 s
  PASS  drc          3 of 3 items passed, 1208 s
  PASS  goals        7 of 7 items passed, 0 s

The frozen check compared the layout with ECO 2's final DEF and found 0
changes in base layers, placement, pins, pin order, outline and clock tree,
and 0 changes on each of V5, M6, V6, M7, V7, M8, V8, M9 and V9. It counted 80
rerouted nets, the 80 of the plan. The structure check accepted the 16
replaced gates, whose outputs now have no net, without an entry under
``[[allow]]``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ECO 2 (eco2-signoff-1)
     - ECO 3
     - Goal
   * - setup slack, func SS
     - +38.1 ps
     - +38.1 ps
     - not negative
   * - hold slack, func and shift FF
     - +1.6 ps
     - +1.6 ps
     - not negative
   * - clock latency, ``clk_core`` SS
     - 276.1 ps
     - 276.1 ps
     -
   * - cells added, moved, removed, resized
     - 1,086, 0, 0, 0
     - 0, 0, 0, 0
     - at most 0, 0, 0, 0
   * - nets rerouted
     - 247
     - 80
     - at most 88
   * - power on the bench workload
     - 86.6 mW
     - 86.7 mW
     -
   * - static IR drop
     - 0.95% (6.6 mV)
     - 0.95% (6.6 mV)
     - at most 2%
   * - DRC in the default draw of 131 windows
     - 0
     - 0
     - 0
   * - lines and branches covered
     - 100% and 99.2%
     - 100% and 99.2%
     - at least 90%
   * - mutants caught, default draw
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - at least 85% and 70%

The bench, coverage, mutant and gate-level checks ran ECO 3's patched RTL and
bench (run eco3-bench-1). The gate-level check ran every bench run, the new
disable trials in ``apb`` and ``drop`` included, on the synthesized netlist
of the patched RTL and on ECO 3's final netlist, and passed 24 of 24. The
equivalence check proved the final netlist against the resynthesized patched
RTL. The worst setup path is still the register file's counter
(``error_count[1]`` to ``error_count[31]``), and the worst hold path the same
scan link of port 1's skid as in release 1.2, neither of which the change
reaches. The DRC draws beyond the default one are in run eco3-drc-1.
