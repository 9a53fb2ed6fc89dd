ECO 2 DRC 1: ten draws over the spare cells
============================================

Sign-off checks DRC on a draw of 131 of the die's 651 windows. Draws favour
windows with many wires, so drawing until every touched window has been
checked may never end. Before the first draw we set the number at ten: the
default draw of the whole sign-off run and nine more with ``--seed 2`` to
``--seed 10``, each with its own ``--out``::

  signoff run signoff/tephra_ebuf_eco2.toml --only drc --seed N -j 3 --out build/signoff/eco2-drc-N

All ten were run on the layout of run eco-2 (final DEF sha256 a7950aba) and
all passed with 0 violations outside the rules that stock blocks break too,
which sign-off counts but does not judge (14 rules here, 13 in ECO 1's
draws; see below). The listing below comes from ``flow/drc_windows.py``, which places each
draw's windows on the die and the boxes of ``touched.tsv`` (the spare cells
and the wires of every net that the script routed) on them::

  tephra_ebuf-eco2: drc pass, 0 violations, 131 windows, 131 not in an earlier draw
  eco2-drc-2: drc pass, 0 violations, 131 windows, 73 not in an earlier draw
  eco2-drc-3: drc pass, 0 violations, 131 windows, 48 not in an earlier draw
  eco2-drc-4: drc pass, 0 violations, 131 windows, 33 not in an earlier draw
  eco2-drc-5: drc pass, 0 violations, 131 windows, 21 not in an earlier draw
  eco2-drc-6: drc pass, 0 violations, 131 windows, 18 not in an earlier draw
  eco2-drc-7: drc pass, 0 violations, 131 windows, 14 not in an earlier draw
  eco2-drc-8: drc pass, 0 violations, 131 windows, 15 not in an earlier draw
  eco2-drc-9: drc pass, 0 violations, 131 windows, 7 not in an earlier draw
  eco2-drc-10: drc pass, 0 violations, 131 windows, 7 not in an earlier draw
  distinct windows: 367 of 651 (21 x 31 windows of 9.666 x 9.822 um)
  touched: 953 of 1086 cells wholly in checked windows, 189 of 226 nets wholly in checked windows

Each digit counts the draws that checked a window, '.' none (north at the
top, west at the left)::

  ..11.........1...12..
  1.111.1....1..1..23.1
  .......11....1..1.5..
  ........1..2......9..
  .........1.....111441
  ......11..........554
  ...1...1...1....2.73.
  1.1..1.........1..553
  .1.........1.1.2.154.
  22232324213434233425.
  546657456356842473742
  163514845435355443464
  3447285354436855.4345
  .43357731168763145343
  111.16452645851136451
  ....25372575765156341
  1...65441514655545433
  523556764123654734634
  543364656216553464435
  28743345334574.33756.
  13644453826654475333.
  334462367.35844544241
  1.....1.1...1..1..911
  ....1.1....1...11.424
  .......1..........745
  .....1...........2453
  1.1........1.1...2651
  ..1....1...1.....16..
  .........1.11...117..
  ..1....2........116..
  1..1...1.......1..4..

By place on the die::

  bank rows: 109 of 378 windows checked
  west edge: 16 of 31 windows checked
  north edge: 5 of 21 windows checked
  pin channels: 38 of 144 windows checked
  pair abutments: 8 of 54 windows checked
  east ends of the rows: 9 of 18 windows checked
  east edge: 19 of 31 windows checked

Seventy-one clusters were checked whole, 37 in ``R0`` rows and 34 in ``MX``
rows, so both orientations of the cluster's fixed cell order were checked
inside and against their neighbours. The sign-off run's own default draw
(eco2-signoff-1) is the same draw as in the layout run eco2-full1.

Markers of rules that sign-off does not judge
---------------------------------------------

The clusters bring markers of one such rule that release 1.0 and ECO 1 did
not have, and more of another. In the default draw (``drc/violations.txt``
of run eco2-signoff-1) against ECO 1's (eco-signoff-1)::

  rule            ECO 1   ECO 2   in spare cells
  LIG.LISD.S.7        0     224   nand2_1 60, tiehi_0 60, aoi22_0 51, tielo_0 53
  V0.S.1            276     332   nand2_1 30, aoi22_0 26

Every new marker lies at one of the two tie cells of a cluster and the cell
west of it: ``NAND2x1_ASAP7_75t_L`` against ``TIEHIx1`` and ``AOI22x1``
against ``TIELOx1``. Both rules are in the kit's list of rules that stock
blocks break, so the DRC check passes, but the markers are the fixed cell
order's doing. A fill site on each side of the tie cells may avoid them;
that was not tried, since it changes the cluster's layout and the base
layers, and it is left open in release 1.2.

Touched windows left unchecked
------------------------------

Twenty-five windows that hold a spare cell or a routed wire of the ECO were
in none of the ten draws (column, row from the south-west)::

  17,0 19,1 20,1 19,3 20,3 3,8 4,8 7,8 9,9 20,10 14,11 1,14 2,14 3,14 0,15
  1,15 3,15 3,16 0,17 16,18 20,21 20,22 19,27 20,27 19,29

They hold cells of 14 clusters, nine of them wholly: x18_y00, x18_y02,
x18_y26 and x18_y28 in the rows beside the east banks, x02_y08, x08_y08 at
the band's south edge, and x02_y12, x00_y14, x02_y14 at the band's west end.
The others are partly checked: x00_y16, x02_y16, x06_y08, x16_y00 and
x18_y20. Of the 226 nets, 37 have a wire in an unchecked window: the tie nets
of those clusters and 11 clock leaves whose reach crosses one. The regions
are those that release 1.0's draws reached least (run drc-1). The inside of
each of these clusters is the same as that of a checked cluster in the same
row orientation, but their neighbours and the wires around them were not
checked.

Every draw took 31 to 51 minutes on 3 threads, beside other runs.
