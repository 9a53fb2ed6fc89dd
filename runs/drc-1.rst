DRC 1: further draws of the sign-off windows
============================================

The sign-off command runs the kit's DRC deck on a draw of the die's windows,
131 of 651 on this die, and favours windows that hold more wires. Sign-off 3
and 4 passed on the default draw, so four fifths of the die were never
checked, among them macro abutments, the pin channels, the ends of the bank
rows and the M8 and M9 straps over the pin edges. We ran the drc group alone
eight more times on the final layout of run final-2 (the routed DEF that sign-off
3 read, sha256 a1f95c42), each with another ``--seed`` and its own output
folder, eight cores each::

  signoff run signoff/tephra_ebuf.toml --only drc --seed 2 -j 8 --out build/signoff/drc-seed2

Each took 9 to 11 minutes and at most 3.2 GB. ``flow/drc_windows.py`` places
every drawn window by the span of its vias and counts the windows over all
draws (the default draw is sign-off 3's folder)::

  $PYTHON_EXE flow/drc_windows.py build/signoff/tephra_ebuf build/signoff/drc-seed{2,3,4,5,6,7,8,9} \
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
seed 8     pass      131          0             73,612
seed 9     pass      131          0             73,675
=========  ========  ===========  ============  ===============

Every draw passed, with the GDS held to the database (no wire, via, pin or
cell missing) and no marker outside the 13 rules that stock blocks break too.
Together the nine draws checked 359 distinct windows of 651 (55%), against
131 (20%) before. The windows are 9.666 x 9.822 um. In the map below each
digit is the number of draws that checked a window, and a dot is a window
that none checked::

  ..11.............12..
  1.11..1....1..1..22.1
  .......11....1..1.5..
  ........1..2......8..
  .........1.....11.331
  ......11..........454
  ...1...1...1....2.62.
  1.1..1.........1..543
  .1.........1...2.154.
  21232314213433233424.
  545656445345742363641
  153514734435244442364
  2436274344325754.3345
  .33257631168662125333
  1...16442535751135351
  ....24372465644.45231
  1...54441514654535333
  413555663122544633633
  542363556216552364334
  27643254234464.23755.
  13634452725543465333.
  223452266.34733534241
  1.....1.1...1..1..811
  ....1.1....1...11.324
  .......1..........745
  .....1...........2453
  1.1........1.1...2651
  ..1........1.....16..
  .........1.11...116..
  ..1....2........115..
  1..1...1.......1..4..

The band between the bank rows and the logic east of the rows are almost
fully checked. The two rows of banks (the top nine and the bottom nine rows of
the map) are checked only in scattered windows, because the draw prefers wired
windows and the banks are black boxes whose interior holds only the straps
and the wires that cross them. The script counts the windows that meet each
place named as a risk (``--floorplan build/floorplan/floorplan.json``)::

  bank rows: 104 of 378 windows checked
  west edge: 16 of 31 windows checked
  north edge: 4 of 21 windows checked
  pin channels: 37 of 144 windows checked
  pair abutments: 5 of 54 windows checked
  east ends of the rows: 8 of 18 windows checked
  east edge: 19 of 31 windows checked

All of them were clean.

What was not checked
--------------------

292 windows were drawn by no run, 274 of them in the two rows of banks. A
marker there (a strap via over a bank, a wire at a bank's pin edge in a
channel window that no draw reached, a pair abutment, the M8 and M9 straps
over the north edge's APB and clock pins) would not have been seen. Each draw
adds fewer new windows (131, 73, 48, 33, 21, 18, 13, 15 and 7 in turn), so
the rows of banks would need many more draws. We stopped at nine, since
nothing was found and each draw costs ten minutes of eight cores.
