Grade DRC 1: draws over the grade's layout
==========================================

Sign-off checks DRC on a draw of 131 of the die's 651 windows, and ``--seed``
draws others. The draw favours windows that hold more signal wire, so the two
rows of banks, with their few wires over the macros, are reached least: the
default draw of run grade-signoff-1 reached 16 of their 378 windows.

Before the first further draw we set the number at eight: the default draw of
run grade-signoff-1 and seven more with ``--seed 2`` to ``--seed 8``, each
with its own ``--out``::

  signoff run signoff/tephra_ebuf_1g25.toml --only drc --seed N -j 3 --out build/signoff/grade-drc-N

At about 16 bank-row windows a draw, eight draws reach about a quarter of the
two rows; that is as many as fit beside the other runs of this release. The
layout is that of run grade-signoff-1 (final DEF sha256 37b8e199).

Results
-------

All eight draws passed, with 0 violations outside the rules that stock
blocks break too, which sign-off counts but does not judge (73,111 to 77,377
markers a draw). Draws 2 to 8 took 21 to 26 minutes each on 3 threads, two at
a time beside other runs. The listing comes from ``flow/drc_windows.py``::

  tephra_ebuf-1g25: drc pass, 0 violations, 131 windows, 131 not in an earlier draw
  grade-drc-2: drc pass, 0 violations, 131 windows, 75 not in an earlier draw
  grade-drc-3: drc pass, 0 violations, 131 windows, 48 not in an earlier draw
  grade-drc-4: drc pass, 0 violations, 131 windows, 26 not in an earlier draw
  grade-drc-5: drc pass, 0 violations, 131 windows, 24 not in an earlier draw
  grade-drc-6: drc pass, 0 violations, 131 windows, 16 not in an earlier draw
  grade-drc-7: drc pass, 0 violations, 131 windows, 16 not in an earlier draw
  grade-drc-8: drc pass, 0 violations, 131 windows, 15 not in an earlier draw
  distinct windows: 351 of 651 (21 x 31 windows of 9.666 x 9.822 um)

Each digit counts the draws that checked a window, '.' none (north at the
top, west at the left)::

  ...1......1......11..
  1..1..1....1..1..11..
  .......11....1..1.4..
  ...........2......7..
  .........1.....11.3..
  ......11..1.......233
  ...1...1...1....2.42.
  ..1..1.........1..532
  .1.............2.1532
  211233132124232453133
  435445445334542365631
  1515.4633425315441353
  142526334423655443334
  .242423142..654573533
  1.1.34342324553464352
  ....231644.2545.44231
  ....24221112543421332
  413455552253543743532
  342253546325574454223
  16642153.33353.21354.
  135345426236333346354
  222351266.34632524341
  1.1...1.1...1..1..714
  ....1.1....1...11.333
  .......1..........664
  .....1...........2452
  111........1.1...13..
  ..1........1.....14..
  .........1.1....115..
  ..1....2........114..
  1..1...1.......1..1..

By place on the die::

  bank rows: 98 of 378 windows checked
  west edge: 14 of 31 windows checked
  north edge: 4 of 21 windows checked
  pin channels: 38 of 144 windows checked
  pair abutments: 5 of 54 windows checked
  east ends of the rows: 8 of 18 windows checked
  east edge: 19 of 31 windows checked

What stays unchecked
--------------------

The eight draws checked 351 of the 651 windows, and 98 of the 378 windows of
the two bank rows, against 16 after the default draw alone. 280 bank-row
windows were in none of them, together with 106 of the 144 pin-channel
windows and 49 of the 54 windows where the pairs abut. No draw found a violation in the windows it
reached. Since the draw favours windows with wire, further seeds add few
new windows: the last three added 16, 16 and 15 each.
