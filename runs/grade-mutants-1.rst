Grade mutants 1: mutants and coverage on the grade's configuration
===================================================================

Sign-off's ``mutants`` and ``coverage`` groups ran in run grade-signoff-1
on the grade's frozen RTL with the locked bench at 0.8 ns, on the default
draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Grade
   * - mutants caught, all logic
     - at least 85%
     - 93.3%, 28 of 30 (one more proved equivalent)
   * - mutants caught, control
     - at least 70%
     - 100%, 20 of 20
   * - lines covered
     - at least 90%
     - 98.2%, 542 of 552
   * - branches covered
     - at least 90%
     - 97.5%, 276 of 283

Survivors
---------

Both survivors lie in the grade's new logic, where the locked bench cannot
reach. Each was applied by hand to a copy of the grade's RTL and run against
the grade's own checks.

Mutant 2 sticks bit 0 of port 0's ``drop_high`` increment at 0. The locked
bench never takes a counter past 0xFFFF, so no high half ever counts. The
unit bench fails on the mutant copy::

  make grade-unit-bench GRADE_SRC=<mutant copy>
  BENCH ERROR at cycle 66687: PORT_DROPS[0] read 0x00000000, expected 0x00010000

Mutant 20 turns the constant of ``distance < 9'd256`` into 0 in one bank's
``window_replayed``, so ``writable`` is low in the cycle after every replay
end. A held write only waits a cycle, which no run of the locked bench can
tell from a full window. The proof fails on the mutant copy, in its base case
at step 5, on the assertion that the grade's ``writable`` equals release
1.3's while the skid head is valid::

  make grade-skid-proof GRADE_SRC=<mutant copy> GRADE_PROOF_TASKS=prove
  summary: failed assertion pair_miter._witness_.check_1398 at pair_miter.sv:214.11-214.92 step 5
  grade-skid-proof: sby exit 2 after 7.56 s

Mutant 19 (``|used_lines[7:0]`` stuck at 1 in the free count's clamp) was
proved equivalent by sign-off.

Uncovered code
--------------

Of the 10 lines and 7 branches left, all but one are the high halves of the
counters (``if (burst_carry)``, ``drop_carry``, ``error_carry``,
``segment_carry``, ``line_carry`` and the lane group's ``else``), which only a
carry out of bit 15 reaches. The unit bench takes every one of the 28
counters through that carry. The last is the scan-mode arm of the reset
synchronizer, which the functional bench never selects, as in releases 1.0
to 1.3.

The other draws (``--seed 2`` and ``--seed 3``) were not run on the grade.
