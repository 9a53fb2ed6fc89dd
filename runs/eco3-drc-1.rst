ECO 3 DRC 1: six draws over the changed wires
=============================================

Sign-off checks DRC on a draw of 131 of the die's 651 windows, and ``--seed``
draws others. Before the first draw we set the number at six: the default
draw of run eco3-signoff-1 and five more with ``--seed 2`` to ``--seed 6``,
each with its own ``--out``::

  signoff run signoff/tephra_ebuf_eco3.toml --only drc --seed N -j 3 --out build/signoff/eco3-drc-N

All six ran on the layout of run eco-3 (final DEF sha256 64923373, GDS
sha256 a56a363c) and passed with 0 violations outside the rules that stock
blocks break too, which sign-off counts but does not judge (14 or 15 rules
and 75,291 to 77,991 markers a draw, as in ECO 2's draws). The windows that
the change touched come from ``touched.tsv``, which the routing session
writes: the 16 used spares and each of the 1,392 new wire and via shapes of
the 64 routed nets. The old wires of the 32 joined nets are not in it,
because they did not change. The listing comes from ``flow/drc_windows.py``::

  tephra_ebuf-eco3: drc pass, 0 violations, 131 windows, 131 not in an earlier draw
  eco3-drc-2: drc pass, 0 violations, 131 windows, 73 not in an earlier draw
  eco3-drc-3: drc pass, 0 violations, 131 windows, 48 not in an earlier draw
  eco3-drc-4: drc pass, 0 violations, 131 windows, 33 not in an earlier draw
  eco3-drc-5: drc pass, 0 violations, 131 windows, 21 not in an earlier draw
  eco3-drc-6: drc pass, 0 violations, 131 windows, 18 not in an earlier draw
  distinct windows: 324 of 651 (21 x 31 windows of 9.666 x 9.822 um)

The change touches 53 windows, all in the band of logic between the two bank
rows and at its west end, where the ports' input and word registers lie.

Each digit counts the draws that checked a window, '.' none (north at the
top, west at the left)::

  ...1.............11..
  ......1....1..1...1..
  ........1.......1.2..
  ...........2......5..
  .........1.....11.221
  ..................233
  .......1........1.31.
  ..1..1.........1..332
  .1...............132.
  21122113212223222323.
  31443343424444.352431
  .323.3532425234331233
  1323252233223432.3225
  .22135311135431.34323
  ....14322313441124241
  ....21241344433.24221
  1...3232.312433233231
  412333431122422522411
  322132534113441342113
  .543.234133242.11542.
  .1433231423322352322.
  212251155.33532423111
  1.....1.1...1.....511
  ....1......1...11.313
  ..................535
  .................1343
  1............1...1431
  ...........1.....14..
  .........1.1....1.4..
  ..1....1........113..
  1......1.......1..3..

By place on the die::

  bank rows: 78 of 378 windows checked
  west edge: 10 of 31 windows checked
  north edge: 3 of 21 windows checked
  pin channels: 23 of 144 windows checked
  pair abutments: 4 of 54 windows checked
  east ends of the rows: 6 of 18 windows checked
  east edge: 18 of 31 windows checked

Touched objects in checked windows::

  touched: 12 of 16 cells wholly in checked windows, 1127 of 1392 wires wholly in checked windows

Touched windows left unchecked
------------------------------

Eleven of the 53 touched windows were in none of the six draws (column, row
from the south-west)::

  14,11 1,14 2,14 3,14 0,16 1,16 2,16 3,16 0,17 0,19 4,19

They hold the spares of the clusters x02_y16 (port 1) and x02_y12 (port 4),
whose AOI22 and NAND2 are wholly or partly there, and wire and via shapes of
25 of the 64 routed nets, 265 shapes in all. The other six clusters' spares
lie wholly in checked windows. The unchecked windows are at the west end of
the band, which release 1.0's and ECO 2's draws reached least as well (runs
drc-1 and eco2-drc-1). The cells of the two clusters are the same as those of
checked clusters in the same row orientation, and the spares' placement and
fill did not change, but the new wires around them were not checked.

Every draw took 22 to 24 minutes on 3 threads, beside other runs.
