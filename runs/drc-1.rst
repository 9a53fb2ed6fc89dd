DRC 1: further draws of the sign-off windows
===========================================

The sign-off command runs the kit's DRC deck on a draw of the die's windows,
131 of 651 on this die, and favours windows that hold more wires. Sign-off 3
and 4 passed on the default draw, so four fifths of the die were never
checked, among them macro abutments, the pin channels, the ends of the bank
rows and the M8 and M9 straps over the pin edges. We ran the drc group alone
six more times on the final layout of run final-2 (the routed DEF that sign-off
3 read, sha256 a1f95c42), each with another ``--seed`` and its own output
folder, eight cores each::

  signoff run signoff/tephra_ebuf.toml --only drc --seed 2 -j 8 --out build/signoff/drc-seed2

Each took 9 to 11 minutes and at most 3.2 GB. ``flow/drc_windows.py`` places
every drawn window by the span of its vias and counts the windows over all
draws (the default draw is sign-off 3's folder)::

  $PYTHON_EXE flow/drc_windows.py build/signoff/tephra_ebuf build/signoff/drc-seed{2,3,4,5,6,7} \
    --floorplan build/floorplan/floorplan.json

Results
-------

=========  ========  ===========  ============  ===============
draw       verdict   windows      markers       stock markers
=========  ========  ===========  ============  ===============
default    pass      131          0             76,125
seed 2     pass      131          0             76,911
seed 3     pass      131          0             77,640
seed 4     pass      131          0             77,731
seed 5     pass      131          0             77,003
seed 6     pass      131          0             74,847
seed 7     pass      131          0             76,540
=========  ========  ===========  ============  ===============

Every draw passed, with the GDS held to the database (no wire, via, pin or
cell missing) and no marker outside the 13 rules that stock blocks break too.
Together the seven draws checked 337 distinct windows of 651 (52%), against
131 (20%) before. The windows are 9.666 x 9.822 um. In the map below each
digit is the number of draws that checked a window, and a dot is a window
that none checked::

  ...1.............12..
  1.....1....1..1...1..
  ........1.......1.3..
  ...........2......6..
  .........1.....11.231
  .......1..........333
  .......1........2.42.
  ..1..1.........1..432
  .1.............1.142.
  21122213212323232323.
  42454444434454.352531
  132413532425234432343
  1324263333324543.3225
  .22146411146541.24323
  ....15332414551124251
  ....22251455523.35221
  1...4243.413443334231
  412444541122533623421
  442142534114451352213
  16541244133343.12553.
  .2534332523423353323.
  222351266.34532423121
  1.....1.1...1.....611
  ....1......1...11.324
  .......1..........645
  .................1343
  1.1........1.1...1441
  ..1........1.....14..
  .........1.1....115..
  ..1....2........114..
  1..1...1.......1..3..

The band between the bank rows and the logic east of the rows are almost
fully checked. The two rows of banks (the top nine and the bottom nine rows of
the map) are checked only in scattered windows, because the draw prefers wired
windows and the banks are black boxes whose interior holds only the straps
and the wires that cross them. The script counts the windows that meet each
place named as a risk (``--floorplan build/floorplan/floorplan.json``)::

  bank rows: 87 of 378 windows checked
  pin channels: 29 of 144 windows checked
  pair abutments: 4 of 54 windows checked
  east ends of the rows: 7 of 18 windows checked
  west edge: 13 of 31 windows checked
  east edge: 18 of 31 windows checked
  north edge: 3 of 21 windows checked

All of them were clean.

What was not checked
--------------------

314 windows were drawn by no run, 291 of them in the two rows of banks. A
marker there (a strap via over a bank, a wire at a bank's pin edge in a
channel window that no draw reached, a pair abutment, the M8 and M9 straps
over the north edge's APB and clock pins) would not have been seen. Each draw
adds fewer new windows (131, 73, 48, 33, 21, 18 and 13 in turn), so the rows
of banks would need many more draws. We stopped at seven, since nothing was
found and each draw costs ten minutes of eight cores.
