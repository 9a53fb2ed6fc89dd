ECO 2 sign-off 1: the spare cell layout
=======================================

We ran the whole sign-off of ECO 2's configuration on the layout of run eco-2
(final DEF sha256 a7950aba) in the working build, with ``--record`` to write
its figures to ``runs/signoff.csv``::

  signoff run signoff/tephra_ebuf_eco2.toml --record

It ended ``SIGNOFF PASS tephra_ebuf-eco2: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record`` after 29 minutes. A run of the
same layout shortly before, without ``--record`` and with its own ``--out``
(eco2-full1), passed the same 29 checks and failed only ``record``, which
needs the row that this run wrote. The lines that bear on the change::

  PASS  structure    6 of 6 items passed, 82 s
  PASS  frozen       6 of 6 items passed, 311 s
          note: clock_tree: frozen.except allows 66 changes
  PASS  equiv        6 of 6 items passed, 318 s
  PASS  rtl          6 of 6 items passed, 363 s
  PASS  slack        36 of 36 items passed, 391 s
  PASS  lvs          7 of 7 items passed, 473 s
  PASS  routing      6 of 6 items passed, 1333 s
  PASS  drc          3 of 3 items passed, 1537 s
  PASS  goals        7 of 7 items passed, 0 s

The frozen check kept pins, pin order, outline, placement and the clock tree
against ECO 1's final DEF, with the 66 spare flops, new sinks on the tree's
leaves, as its only exception. The structure check accepted the spare gates,
whose outputs have no net, and the tie nets without an entry under
``[[allow]]``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ECO 1 (eco-signoff-1)
     - ECO 2
     - Goal
   * - setup slack, func SS
     - +38.1 ps
     - +38.1 ps
     - not negative
   * - hold slack, func and shift FF
     - +1.6 ps
     - +1.6 ps
     - not negative
   * - clock latency and skew, ``clk_core`` SS
     - 276.1 and 28.2 ps
     - 276.1 and 28.2 ps
     -
   * - cells added, moved, removed, resized
     - 8, 0, 0, 0
     - 1,086, 0, 0, 0
     - at most 1,648, 0, 0, 0
   * - nets rerouted
     - 25
     - 247
     - at most 418
   * - utilization
     - 65.2%
     - 65.4%
     -
   * - power on the bench workload
     - 86.5 mW
     - 86.6 mW
     -
   * - static IR drop
     - 0.95% (6.6 mV)
     - 0.95% (6.6 mV)
     - at most 2%
   * - DRC in the default draw of 131 windows
     - 0
     - 0
     - 0

The bench, coverage, mutant and gate-level checks ran ECO 1's patched RTL and
bench, which ECO 2 keeps (its description is byte for byte ECO 1's). The
gate-level check ran every bench run on the ECO 2 netlist, spare cells
included, and passed 24 of 24. Power rose by 0.1 mW, which fits the load of 66
more clock pins on the tree's leaves. The DRC draws beyond the default one are in run
eco2-drc-1.
