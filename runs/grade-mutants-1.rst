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

Other draws
-----------

``signoff run signoff/tephra_ebuf_1g25.toml --only mutants --seed N -j 4``
with its own ``--out``, on the same build:

.. list-table::
   :header-rows: 1

   * - Draw
     - All logic
     - Control
   * - ``--seed 2``
     - 93.3%, 28 of 30
     - 85%, 17 of 20
   * - ``--seed 3``
     - 90%, 27 of 30
     - 100%, 20 of 20

Both pass the bars. Their survivors:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Standing
   * - seed 2, 13
     - the write enable of port 3's descriptor RAM stuck at 1
     - release 1.2's seed 2 survivor 13; ``ebuf_descriptor_queue.sv``,
       ``ebuf_descriptor_ram.sv`` and ``ebuf_clock_gate.sv`` are byte for byte
       those of its proof (``make mutant-formal-seed2-13``, run eco2-mutants-1)
   * - seed 2, 15
     - the scan-mode arm of the bridge's reset synchronizer stuck at 0
     - release 1.2's seed 2 survivor 15, proved in func mode on the same
       ``ebuf_reset_synchronizer.sv`` (``make mutant-proof-seed2-15``)
   * - seed 2, 96
     - ``start`` inverted as the condition that loads ``replay_words``
     - like release 1.2's seed 2 survivor 95, whose proof was made on release
       1.2's bank control. The chain through the grade's pair miter does not
       close: with release 1.2's patch on both sides it fails its
       ``replay_words`` invariant at step 3, because the mutant loads no
       ``replay_words`` at the first start and the two sides start from
       unrelated states. Proved directly instead, on the grade's bank control:
       ``make grade-mutant-proof-96`` (``grade/formal/bank_miter.sv``, release
       1.2's bank miter with the grade's five skid inputs free and shared, and
       the ``writable`` flop in the common start state and the invariants)
       passes its k-induction in under a second, and fails in its base case
       with ``GRADE_MUTANT_PATCH=grade/formal/seed2-96-wrong.patch``, a copy
       that keeps the length only while no replay runs
   * - seed 2, 99
     - a slot write of port 4's assembler stuck at 1
     - release 1.2's seed 2 survivor 98 (bytes above ``nbytes``, which the
       specification leaves undefined), on the same ``ebuf_write_assembler.sv``
   * - seed 2, 101
     - ``push & push_first`` stuck at 0 where the skid sets its segment count
     - release 1.2's patch ``eco/mutants/seed2-100.patch`` applies to the
       grade's skid and makes this mutant. The grade's miter, with that patch
       on both sides, passes its k-induction, so the mutated grade pair equals
       the mutated release pair, which release 1.2's proof holds equal to the
       unmutated one under its assumptions, and the grade proof closes the
       chain.
   * - seed 3, 0
     - the reset term of a queue stamp's clock gate stuck at 0
     - release 1.2's seed 3 survivor 0, on the same queue and clock gate
       files as its proof (``make mutant-formal-seed3-0``)
   * - seed 3, 4
     - bit 0 of the head line stuck at 0 in one bank's ``window_kept``
     - killed by the grade's proof: ``make grade-skid-proof`` on a copy with
       the change fails in its base case and its induction
   * - seed 3, 14
     - the scan-mode arm of the APB side's reset synchronizer stuck at 0
     - release 1.2's seed 3 survivor 14, proved in func mode
       (``make mutant-proof-seed3-14``)

The proofs of release 1.2's survivors were made on ECO 1's patched copy and
not run again on the grade's; they hold for the grade where its unit files
are byte for byte the same, which was checked with ``cmp``. The two miters
with a patch on both sides ran by hand in a scratch folder, with the
recipe of ``make grade-skid-proof`` and its k-induction task alone.
