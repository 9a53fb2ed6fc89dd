Skid mutants 1: the mutant check of release 2.1 with the backlog trials
=======================================================================

``signoff run signoff/tephra_ebuf_1g25.toml --only bench,mutants`` on release
2.1's RTL with the bench of commit a754ced, whose short-burst part in
``shared_lines`` adds 16 backlog trials that replay either bank while a
16- to 24-word burst arrives at one word per cycle for it. Against run
skid-grade-signoff-1 one survivor fewer::

  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Why the bench does not see it
   * - 22, 28 (port 4)
     - the entry order flop of a pair is written 1, or inverted, when the
       younger entry is taken
     - a bank's lines then leave out of order only when entries of one bank
       are taken out of index order, and the trials' lines of the other bank
       free their low entries before the replayed bank takes more; a scratch
       probe saw wrong order bits only in the skid drain trials, where the
       lines it moved were written before any replay read them
   * - 24 (port 0), 29 (port 3), 99 (control draw, port 6)
     - the write window flop takes a wrong candidate after a replay or a
       write
     - the flop is taken again in the next cycle, so the write comes a cycle
       late, unless the bank's window is nearly full, which no run reaches
       while lines wait in the skid
   * - 1
     - bit 0 of a drop counter's high half
     - needs 65,536 drops on one port; the grade's unit bench of the register
       file covers the split counters outside sign-off

The survivor that the backlog trials caught searched bank 1's next oldest
entry with a stuck term on port 5: a trial that replays bank 1 then never
drained its lines. The run took 25 minutes. The bar stands as pending.
