Carry mutants 1: the mutant check of release 2.1 with the counter carry trial
=============================================================================

``signoff run signoff/tephra_ebuf_1g25.toml --only bench,mutants`` on release
2.1's RTL with the bench of commit b8aba10, whose ``drop`` run carries every
port's ``PORT_DROPS`` past bit 16 (run carry-bench-1). The draw is the same
as in run skid-mutants-1, and the trial catches survivor 1 in the ``drop``
run::

  1,all,caught,test=drop,"...ebuf_register_file.sv:57: bit 0 of the value after 'drop_high <= drop_high + 16'd1;' stuck at 0 ..."

.. list-table::
   :header-rows: 1

   * - Draw
     - Run skid-mutants-1
     - This run
     - Bar
   * - all
     - 83.3% (25 of 30)
     - 86.7% (26 of 30)
     - 85%
   * - control
     - 95% (19 of 20)
     - 95% (19 of 20)
     - 70%

Both draws now meet their bars. The run still ended in SIGNOFF FAIL, since
the pending row of the bar had nothing left under it::

  fail pending/*: nothing fails under the pending row tephra_ebuf-1g25:mutants: remove the row

The rows of both releases were removed (commit 5ab8fd1). The bench passed
its 12 runs in 160 s and the mutant check took 579 s.

Four survivors of the default draw and one of the control draw stay, for the
reasons given in run skid-mutants-1:

- 22 and 28 (port 4) write a wrong entry order when a lower skid entry is
  taken after a higher one of the same bank. A bank's lines then leave in the
  wrong order, which shows only if the line written late is read before its
  write. The head line is read again after a write into it, and every other
  waiting line is written within a few cycles while the replay waits for
  its grant, so no run yet makes the wrong order matter.
- 24 (port 0) and 29 (port 3) take the bank's write window from a wrong
  candidate after a replay end or a write. Both can only deny a write that
  would be allowed, and the flag is taken again in the next cycle, so the
  write comes one cycle late.
- 99 (control draw, port 6) selects the following line in place of the
  pushed line. It could allow a write past the window only with the bank's
  ring full and its oldest line number in the upper half of the nine-bit
  count, which no run reaches while lines wait in the skid.

The derivative has release 2.1's RTL, bench and draw. Its mutant check was
not run alone on this bench; it runs in its whole sign-off (run
clean-signoff-1).
