Compact DRC 1: draws over the derivative's layout
=================================================

Sign-off checks DRC on a draw of the die's windows, and ``--seed`` draws
others. The draw favours windows that hold more signal wire, so the two rows
of banks are reached least (run grade-drc-1).

Before the first further draw we set the number at four: the default draw of
the derivative's sign-off run compact-signoff-1 and three more with
``--seed 2`` to ``--seed 4``, each with its own ``--out``::

  signoff run signoff/tephra_ebuf_compact.toml --only drc --seed N -j 3 --out build/signoff/compact-drc-N

Four draws are what fits beside the derivative's sign-off and before CI is
timed on clean clones. The windows that they reach are listed by
``flow/drc_windows.py``.

Results
-------

All four draws passed, with 0 violations outside the rules that stock blocks
break too, which sign-off counts but does not judge (73,195 markers on the
default draw). Draws 2 to 4 took 23 to 25 minutes each on 3 threads, the
three side by side after the sign-off run. The die has 580 windows of
9.547 x 9.876 um, and each draw checks 116 of them::

  python3 flow/drc_windows.py build/signoff/tephra_ebuf-compact build/signoff/compact-drc-{2..4} \
      --floorplan build/compact/work/floorplan/floorplan.json --kit build/kit

  tephra_ebuf-compact: drc pass, 0 violations, 116 windows, 116 not in an earlier draw
  compact-drc-2: drc pass, 0 violations, 116 windows, 62 not in an earlier draw
  compact-drc-3: drc pass, 0 violations, 116 windows, 48 not in an earlier draw
  compact-drc-4: drc pass, 0 violations, 116 windows, 29 not in an earlier draw
  distinct windows: 255 of 580 (20 x 29 windows of 9.547 x 9.876 um)

Each digit counts the draws that checked a window, '.' none (north at the
top, west at the left)::

  ........1.........1.
  ..................42
  ...............11.31
  ..................21
  .......1..........1.
  ..1............1..12
  ..................11
  ...............1...1
  ..2.....1...1...3.32
  .123.122121421312111
  11131321221322223211
  1.1.22.1212221223112
  211323.2221223113322
  .2112.243112342.1322
  24113111121233211222
  2112.322123221242221
  31112132221233.421.1
  .3323213121231.11332
  ..33213.3123.2321212
  11.13..331124112131.
  ......1.1...11....31
  ...........1....1.1.
  ..................22
  ..................13
  .............1....32
  ...........1......31
  ...........1....1.21
  .......1........1.21
  1......1..........23

.. list-table::
   :header-rows: 1

   * - Windows
     - Checked
   * - in the two rows of banks
     - 57 of 360
   * - in the pin channels
     - 17 of 144
   * - at the abutments of bank pairs
     - 2 of 54
   * - at the east ends of the bank rows
     - 17 of 18
   * - at the west edge
     - 8 of 29
   * - at the north edge
     - 2 of 20
   * - at the east edge
     - 25 of 29

The band and the rows east of the banks, where the derivative's logic and
its crowded edges are, were reached well: 17 of the 18 windows at the east
ends of the bank rows. The two rows of banks were not: 303 of their 360
windows stay unchecked, as in release 2.0's draws, because the draw favours
windows with more signal wire. That is written down as open.
