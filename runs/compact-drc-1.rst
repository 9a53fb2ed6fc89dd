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
