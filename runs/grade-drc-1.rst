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
