ECO 3 DRC 2: eight more draws over the changed wires
====================================================

Run eco3-drc-1 left 11 of the 53 windows that ECO 3 touched unchecked after
six draws. Before the first new draw we set the number of further draws at
eight, ``--seed 7`` to ``--seed 14``, for fourteen in all. A fixed number
keeps the decision to stop apart from what the draws find, and draws favour
windows with many wires, so drawing until every touched window is reached may
never end. In run eco2-drc-1 draws seven to ten added only 7 to 15 new
windows each, and eight draws of about 23 minutes add about three hours of
load beside the other runs on the machine. The draws ran one at a time, each
with its own ``--out``::

  signoff run signoff/tephra_ebuf_eco3.toml --only drc --seed N -j 3 --out build/signoff/eco3-drc-N

All eight ran on the layout of run eco-3 (final DEF sha256 64923373, GDS
sha256 a56a363c, checked before each draw and in every report's inputs).

Results
-------

Every draw passed, with 0 violations outside the rules that stock blocks
break too, which sign-off counts but does not judge:

====  =====  ==========  =============  =====  =======
seed  drc    violations  stock markers  rules  minutes
====  =====  ==========  =============  =====  =======
7     pass   0           76,518         15     27
8     pass   0           73,912         15     23
9     pass   0           73,983         15     24
10    pass   0           79,096         14     22
11    pass   0           74,359         15     23
12    pass   0           77,680         14     23
13    pass   0           79,753         15     27
14    pass   0           75,966         14     28
====  =====  ==========  =============  =====  =======

The fourteen draws were combined with ``flow/drc_windows.py``::

  python3 flow/drc_windows.py build/signoff/tephra_ebuf-eco3 build/signoff/eco3-drc-{2..14} \
      --floorplan build/floorplan/floorplan.json --kit build/kit \
      --touched build/eco3/final/touched.tsv --table build/signoff/logs/eco3-drc-2.windows.txt

::

  tephra_ebuf-eco3: drc pass, 0 violations, 131 windows, 131 not in an earlier draw
  eco3-drc-2: drc pass, 0 violations, 131 windows, 73 not in an earlier draw
  eco3-drc-3: drc pass, 0 violations, 131 windows, 48 not in an earlier draw
  eco3-drc-4: drc pass, 0 violations, 131 windows, 33 not in an earlier draw
  eco3-drc-5: drc pass, 0 violations, 131 windows, 21 not in an earlier draw
  eco3-drc-6: drc pass, 0 violations, 131 windows, 18 not in an earlier draw
  eco3-drc-7: drc pass, 0 violations, 131 windows, 14 not in an earlier draw
  eco3-drc-8: drc pass, 0 violations, 131 windows, 15 not in an earlier draw
  eco3-drc-9: drc pass, 0 violations, 131 windows, 7 not in an earlier draw
  eco3-drc-10: drc pass, 0 violations, 131 windows, 7 not in an earlier draw
  eco3-drc-11: drc pass, 0 violations, 131 windows, 9 not in an earlier draw
  eco3-drc-12: drc pass, 0 violations, 131 windows, 5 not in an earlier draw
  eco3-drc-13: drc pass, 0 violations, 131 windows, 3 not in an earlier draw
  eco3-drc-14: drc pass, 0 violations, 131 windows, 6 not in an earlier draw
  distinct windows: 390 of 651 (21 x 31 windows of 9.666 x 9.822 um)
  touched: 14 of 16 cells wholly in checked windows, 1226 of 1392 wires wholly in checked windows

A seed draws the same windows on ECO 2's layout as on ECO 3's. We compared
the window sets of the default draw and seeds 2 to 10 against run
eco2-drc-1 and found them equal, so seeds 7 to 10 repeated that run's windows
with ECO 3's wires in them. Only seeds 11 to 14 reached windows that no
earlier draw on either layout had reached (23 of them).

Each digit counts the draws that checked a window, '.' none, and 9 stands
for nine or more (16 windows were checked 10 or 11 times). North is at the
top, west at the left::

  ..11.....1.1.1..113..
  1.111.1....1..1.124.1
  1.1....11....1..1.6..
  .......11..2.1....9..
  .........1.1...211751
  ..1...11..........574
  ...1...1...1....2.94.
  1.1..1.........2..764
  .11.....1..2.1.2.275.
  35442335323646235556.
  757889779588973594964
  496616967558686665686
  455829756565897716556
  .55678962289995147473
  111.49882679982249662
  ....27785787976257562
  1...77771747956955643
  724777885126976866857
  675677979349763776755
  498466674557861458891
  55755765928868598534.
  456672589146955565362
  1..1..1.1...2..1..931
  ....1.1....2...11.555
  .......1.....1....956
  ..11.1......1....2785
  1.1........1.1.1.2851
  ..1....1...1.....17..
  .........1.21...119..
  ..2...12........218..
  1..1...2.......1..4..

Windows checked by place on the die, and the touched objects wholly in
checked windows, after six and after fourteen draws:

============================  =========  ========  =====
place or object               six draws  14 draws  of
============================  =========  ========  =====
all windows                   324        390       651
bank rows                     78         128       378
west edge                     10         17        31
north edge                    3          8         21
pin channels                  23         49        144
pair abutments                4          11        54
east ends of the rows         6          9         18
east edge                     18         20        31
touched windows               42         48        53
used spares                   12         14        16
wire and via shapes           1,127      1,226     1,392
routed nets                   43         52        64
============================  =========  ========  =====

The six touched windows checked for the first time were reached by the draws
with seeds 7 (0,19 2,16 4,19), 8 (0,16), 10 (1,16) and 12 (14,11). With
window 2,16 checked, both spares of cluster x02_y16 (port 1) now lie wholly
in checked windows. Counted the same way, the six draws of run eco3-drc-1
left 21 routed nets with a shape in an unchecked window, not 25 as that
record gives. Its 265 shapes agree.

Touched windows left unchecked
------------------------------

Five of the 53 touched windows were in none of the fourteen draws (column,
row from the south-west). All five were also missed by the ten draws of run
eco2-drc-1, which used the same windows for seeds up to 10.

======  ==========================================================  ======
window  touched objects                                             shapes
======  ==========================================================  ======
1,14    ``_028079_``                                                7
2,14    ``spare_x02_y12_aoi22_0`` and ``spare_x02_y12_nand2_1``     58
        (part of each), both tie nets of x02_y12,
        ``eco3_port4_slice_valid_d``, ``net8224``, ``net6696``,
        ``_028078_``, ``_028079_``
3,14    ``spare_x02_y12_aoi22_0`` (part), both tie nets of          49
        x02_y12, ``eco3_port4_slice_valid_d``, ``net8224``,
        ``net6696``, ``_028078_``
3,16    ``eco3_port1_slice_valid_d``, ``spare_x02_y16_tie_low``,     50
        ``net6352``
0,17    ``_028070_``, ``eco3_port1_slice_sob_d``                    9
======  ==========================================================  ======

A shape that crosses from one of these windows into another is counted in
both, and 166 shapes are unchecked in all. The windows hold the AOI22 and
NAND2 of cluster x02_y12 (port 4) in part, and shapes of 12 routed nets, all
of ports 1 and 4. These are three of the two clusters' four tie nets, three
of their four new D nets, and six of the eight nets joined to their pins
(only the new shapes of a joined net are in ``touched.tsv``). The other 14
used spares, and every shape of the other 52 routed nets, lie wholly in
checked windows. The windows are at the west end of the band between the
bank rows, a part of the die that the draws reach less often than the
band's middle. The cells of cluster x02_y12 are the same
as those of checked clusters in the same row orientation, and its placement
and fill did not change, but these new wires and their spacing to the old
ones remain unchecked.

The eight draws took 22 to 28 minutes each on 3 threads, 3 hours 17 minutes
back to back, beside other runs.
