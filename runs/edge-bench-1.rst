Edge bench 1: window edge trials against the skid's surviving mutants
=====================================================================

Five mutants of the repaired skid survived the grade's mutant check (run
carry-mutants-1): 22 and 28 (the entry order update of port 4's skid), 24
and 29 (the write window's candidates, port 0 bank 1 and port 3 bank 0) and
99 of the control draw (the choice between the following line and the pushed
line, port 6 bank 0). We worked each through the RTL to see whether it can
change anything at the pins, and wrote a trial for those that can. The bench
change is in ``grade/skid_tb.patch``; it adds lines only.

Cause
-----

- 99 takes bank 0's write flag from ``following_line`` in the cycle in which
  the bank writes its only waiting line while a push takes a new entry. With
  no following line that signal is 0, and line 0 lies in the window whenever
  the oldest unread word is in line 0 or in lines 257 to 511. A pushed line
  256 lines past the oldest unread word is then written and lands on the
  oldest segment's first line before it is read.
- 22 and 28 make the pair flags of the entry order inconsistent, so at a pop
  no entry counts as the next oldest. The bank's head is lost, and its
  waiting lines, the segment's end line among them, stay in the skid until
  another line of that bank arrives. 28 shows only on one parity of its
  flag's toggling.
- 24 clears the head line's candidate of ``window_replayed`` only. That
  candidate is used in a cycle with a replay end, in which the replay read
  takes the bank and no write can happen. ``writable`` is then 0 for one
  cycle and taken again from ``window_kept`` in the next.
- 29 sets bit 3 of the following line's number for the window flag only. It
  can deny a write when that line is 248 to 255 lines past the oldest unread
  word, for a cycle. It cannot allow a wrong write, since that would need a
  line 1 to 8 lines behind the oldest unread word still in the skid after
  its segment was read.

24 and 29 move an internal write by one cycle and never allow a wrong one.
The interface specification does not state the cycle of a skid write (the
skid drains at most one line per cycle), so no pin check can see them, and
no trial was written for them.

Trial
-----

``shared_lines`` ends with the window edge trials. With both lanes held low,
a port fills both banks to line 224, then sends a 512-byte burst that ends
on word 1,024, so that line 256 enters the skid while line 255 is written.
Line 256 must wait, because a write would land on line 0. A second burst
fills bank 1, and a third opens in bank 0 on line 256 and pauses after 27
words, which leaves seven of the eight skid entries taken by bank 0 lines
outside the window. Ready then rises, four lines drain once the bank's
first segment has moved, and the burst resumes behind three older lines
still waiting. Four ports run each trial together while two others hold the
lanes, and each port runs twice with the resume one cycle apart. No burst
may drop, every burst must come out whole, and the counters and
``PORT_STATUS`` are read at the end. A burst pauses with valid low, which
the Input word stream section allows.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``shared_lines``, unmutated, 0.8 ns
     - pass, 116,027 cycles, 10.0 s
     - pass, 138,977 cycles, 11.4 s, 0 bursts dropped
   * - ``shared_lines``, unmutated, 0.9009 ns
     - pass
     - pass, 133,713 cycles
   * - sign-off's mutated bench, mutant 99
     - pass (survives)
     - fails
   * - mutants 22 and 28
     - pass (survive)
     - fail
   * - mutants 24 and 29
     - pass (survive)
     - pass (survive)

On the sign-off command's mutated netlist (seed 1, 0.8 ns) the trial failed
with::

  99: lane 0 port 6 register-test line 1255: expected ... data b05f0cf9a55f5457fabdab5c3c53e412, got ... data 07f381ce676a255fc17117e0ab3cd6d3
  22, 28: window edge trials: bench-made bursts did not come out
          port 4 PORT_BURSTS reads 19 ..., the bench counted 18

Each of the three also failed as a hand-made mutation on every port in a
copy of the RTL. Under 28 only the odd ports failed, which matches the
parity above. In the working build, ``make grade-bench`` passed all twelve
runs at 0.8 ns with the enable-copy checker, and ``make
short-bursts-unrepaired`` still failed on releases 1.3 and 2.0 as it must.

Not checked
-----------

- The mutant figure of the whole draw comes from the release bars (record
  release-2.1), not from this run.
- A first version of the trial drove the four ports from four processes.
  On the mutated netlist's build it failed with data mismatches on ports 0
  to 2 in their first fill bursts, with no mutant selected, and a version
  that waited on array elements hung until the watchdog. The trial now
  drives every port of a group from one process, as the stamp order trials
  do, and passes. The cause of the failure with four processes was not
  examined.
- The trial writes its expected lines with their encoding inline, as the
  counter carry trial does, rather than through one shared task.
