ECO 2 mutants 1: the seven survivors of ECO 1's bench
=====================================================

ECO 1's bench meets both mutant bars in the default draw, ``--seed 2`` and
``--seed 3``, but seven mutants survive the last two draws (ECO bench 1,
Mutants and coverage). Their reasons had come from reading the RTL alone. For
release 1.2 we settled each one, either with a proof that the mutant does what
the patched RTL does or with a written reason why no test can see it. The RTL
and the draws stay as they are.

None of the seven can be caught by a test that the specification supports.
Two are proved equal to the patched RTL in the functional mode by the
equivalence checker. Four are equal at the pins for reasons that rest on what
the design can reach; the checker had no answer on them, and sequential
proofs of their units in the open formal tools pass under stated
assumptions on the units' inputs. One changes only bytes that the
specification leaves undefined. No test was added, so there is no bench patch
for ECO 2, and ``build/eco2/design.json`` is byte for byte ECO 1's
description.


Survivors
---------

We ran the two draws again on ECO 1's configuration (runs ``seed2`` and
``seed3``) and read each survivor's change from ``mutants/mutants.csv``:

.. list-table::
   :header-rows: 1
   :widths: 8 7 40 45

   * - Draw
     - Mutant
     - Change (patched RTL)
     - Settled by
   * - seed 2
     - 13
     - ``ebuf_descriptor_ram.sv`` line 11: ``write`` stuck at 1 at the
       descriptor macro's ``we_in`` (port 3)
     - sequential proof of its unit, under assumptions
   * - seed 2
     - 15
     - ``ebuf_reset_synchronizer.sv`` line 18: ``~reset_n`` stuck at 0 in
       the scan-mode bypass of ``bridge_reset``
     - proved in func mode
   * - seed 2
     - 95
     - ``ebuf_bank_control.sv`` line 133: ``start`` inverted as the load
       enable of ``replay_words`` (port 7, bank 0)
     - sequential proof of its unit, under assumptions
   * - seed 2
     - 98
     - ``ebuf_write_assembler.sv`` line 136: ``word_slot == 3`` stuck at 1
       in ``slot_write`` of slot 3 (port 4)
     - listed survivor, changes only undefined bytes
   * - seed 2
     - 100
     - ``ebuf_write_skid.sv`` line 125: ``push & push_first`` stuck at 0 in
       the skid's ``segment_count`` (port 5)
     - sequential proof of its unit, under assumptions
   * - seed 3
     - 0
     - ``ebuf_clock_gate.sv`` line 12: the reset term stuck at 0 in the gate
       of stamp entry 4 (port 6)
     - sequential proof of its unit, under assumptions
   * - seed 3
     - 14
     - ``ebuf_reset_synchronizer.sv`` line 18: ``rst_apb_n`` stuck at 1 in
       the scan-mode bypass of ``apb_reset``
     - proved in func mode

Two of the reasons in Mutants 1 were wrong about the change itself. Seed 2's
survivor 15 and seed 3's survivor 14 are not synchronizers that are never
reset. The mutant sits in the ``scan_mode`` arm of the reset synchronizer's
output, so the bridge's core half (15) or the APB side (14) loses its reset
only while ``scan_mode`` is 1.

Each mutant is kept as a patch on ECO 1's patched copy in
``eco/mutants/<draw>-<index>.patch``. A patch changes the module, so every
instance of it, where the draw mutated one instance. A proof at the module
level holds for any one instance too.


Proofs
------

``make mutant-proof-NAME`` copies ECO 1's patched RTL, applies the mutant's
patch and synthesizes the smallest module that holds the change. The
equivalence checker then proves that netlist twice with the same job, first
against the mutant's own RTL, so that the netlist is the mutant, and then
against the unmutated RTL. Both must end with exit 0. ``make mutant-proofs``
runs the two mutants that pass (``MUTANT_PROOFS`` in ``tools/eco2_bench.mk``)
and fails if either step of either proof fails.

Both proved mutants are in ``ebuf_reset_synchronizer``. Its output is
``scan_mode ? ~reset_n : stage2``, and each mutant turns the first arm into a
constant 0. The RTL has no scan chains and ties ``scan_out`` low, so the only
mode in which its behaviour is specified is func, with ``scan_mode`` at 0.
Shift is judged on the netlist by the scan shift simulation. The proofs
therefore hold ``scan_mode`` at 0, as the block's own equivalence check does,
and compare from the first clock with free registers:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Command
     - Unit
     - Against the mutant RTL
     - Against the unmutated RTL
   * - ``make mutant-proof-seed2-15``
     - ``ebuf_reset_synchronizer``
     - exit 0, 0.6 s
     - exit 0, 0.6 s
   * - ``make mutant-proof-seed3-14``
     - ``ebuf_reset_synchronizer``
     - exit 0, 0.5 s
     - exit 0, 0.5 s

The two patches are the same text, since both draws mutated the same
expression in different instances.

Each proof was seen to fail on a real difference. With ``scan_mode`` left
free, the same seed 2 proof ends with exit 1 and the difference at ``reset``.
Seed 2's mutant 14 (``u_request_sync.stage1`` inverted), which the random run
catches, was written as a patch outside the project and run through the same
rule::

  make mutant-proof-seed2-14 MUTANT_PATCHES=<folder> MUTANT_UNIT_seed2-14=ebuf_synchronizer \
    MUTANT_RTL_seed2-14=ebuf_synchronizer.sv 'MUTANT_JOB_seed2-14=mode: strict|registers: free|clock: [clk]'

The netlist matched the mutant (exit 0) and differed from the unmutated RTL
at ``sync_out[0]`` (exit 1).


Survivors left
--------------

Each of these has a patch and a proof target, which ends without a pass. The
units start from a reset of one cycle with ``scan_en`` held at 0.

.. list-table::
   :header-rows: 1
   :widths: 8 7 45 40

   * - Draw
     - Mutant
     - Reason
     - Proof attempt
   * - seed 2
     - 13
     - A refill read also writes into the entry that it reads. The model of
       the macro reads before it writes, and the entry is free afterwards,
       because ``stored`` counts it out in the next cycle. It is written again
       before the read pointer comes back to it.
     - ``ebuf_descriptor_queue`` with the macro's model as logic: no answer
       (exit 2) after 7 min 45 s in the first step. The second step, run by
       hand, ends with exit 1 at ``head_descriptor``, on a trace that writes
       into a full queue
   * - seed 2
     - 95
     - ``replay_words`` is read only in the cycle of the last replay read.
       The mutant loads the in-flight descriptor in every cycle but the
       start, and the port loads that descriptor only at a first grant,
       which waits until the lane has moved the segment's ``eop`` line, long
       after the last read.
     - ``ebuf_port``: exit 1, since grants and ``done`` are free inputs there
       (first difference at bank 0's ``we_in``). The whole block with ECO 1's
       synthesis script and the block's own job: no answer (exit 2) after
       9 min 35 s
   * - seed 2
     - 98
     - Slot 3 of the line register also takes words 0 to 2. Word 3
       overwrites it before a full line leaves, so slot 3 differs only past
       the end of a segment's last line. There it lies above ``nbytes`` on
       the ``eop`` line, which the interface specification leaves undefined
       (Segments at the lanes), and the bench masks it.
     - ``ebuf_write_assembler``: exit 1 at ``line_data[101]``, in slot 3, as
       expected
   * - seed 2
     - 100
     - Every push of a last line and every rollback clear
       ``segment_count``, so it is already 0 when the assembler pushes the
       first line of the next segment, and adding that push gives 1.
     - ``ebuf_port``: no answer (exit 2) after 7 min 15 s
   * - seed 3
     - 0
     - Stamp entry 4 has no reset. The unmutated gate clocks it during reset,
       which loads the current close stamp; the mutant keeps the old value.
       The queue is empty after reset, and the entry reaches the head only
       after a push has written it.
     - ``ebuf_descriptor_queue``: no answer (exit 2) after 3 min 15 s

The four reasons that make a mutant equal at the pins each rest on a fact of
the reachable states: the queue's pointers against ``stored`` (13 and seed 3's
0), the assembler's first-line flag against the skid's segment count (100),
and the lane's completion after the replay (95). The checker looks for
relations between the registers of the two designs, and none of these holds
in every state, only in those that the design reaches. Within the 600 s
budget it found no relation. The same units without a mutant pass against
their own netlists in seconds (the port in 6 s, the queue in 1 s), so the
set-up is not the cause. Two settings that let something off, unset
registers chosen after the reset and clock gates taken as enables, did not
help on the queue either.

Seed 2's mutant 13 also needs more than the queue. The trace of its second
step writes into the macro while ``stored`` is 64 or more, which the queue's
own assertion forbids and the port's queue reserve prevents. Once the queue
has overrun, the read pointer can come back to an entry that a refill has
overwritten, so at the queue alone the mutant is not equal, and a proof would
have to take the port's assembler in as well.


Sequential proofs of four survivors
-----------------------------------

Where the equivalence checker had no answer, the open formal tools stand in.
For seed 2's 13, 95 and 100 and seed 3's 0, ``make mutant-formal``
(``tools/mutant_formal.mk``) builds a miter of the smallest unit that holds
the change and its mutant copy, with every module of the copy renamed so
that both elaborate side by side, and proves it in SymbiYosys (``smtbmc
yices``, mode ``prove``, k-induction at depth 8, that is 4 core cycles). Both
copies start from one arbitrary state, equal only at the first step, reset
is held to the first edge and free afterwards, and every output of the unit
is asserted equal at every step. The relations that make the induction close
(pointers, counts, entries held in the queue) are written as assertions and
proved, not assumed. The clock gate is a latch-and-AND model of its own.

.. list-table::
   :header-rows: 1
   :widths: 12 38 14 14

   * - Mutant
     - Unit
     - Yices
     - Z3
   * - seed 2, 13
     - ``ebuf_descriptor_queue`` with the descriptor macro's model and clock
       gates
     - pass, 152 s
     - pass, 206 s
   * - seed 3, 0
     - ``ebuf_descriptor_queue``
     - pass, 174 s
     - pass, 198 s
   * - seed 2, 100
     - ``ebuf_write_skid``
     - pass, 26.5 s
     - pass, 128 s
   * - seed 2, 95
     - ``ebuf_bank_control``
     - pass, 1.1 s
     - pass, under 1 s

The unit's inputs are held to what the specification guarantees, each as an
assumption with its section of the tephra-ebuf specification:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Unit
     - Assumption
     - Section
   * - all
     - ``scan_en`` is 0
     - Levels, clocks, resets and modes
   * - queue
     - no pop without a head descriptor
     - Read side and scheduler
   * - queue
     - no write while the queue holds 64 entries
     - Drops (the queue reserve), Units and data flow
   * - skid
     - no push when full, no pop when empty
     - Drops, Skid and bank port
   * - skid
     - the first-line flag is set exactly when no segment is open
     - Write side, Skid and bank port, Drops
   * - bank
     - the length of the segment in flight stays stable while the bank
       replays it
     - Read side and scheduler
   * - bank
     - no replay step in the cycle after the start
     - Lane latency (the grant is captured at g, the step register at g + 3)

The last three are read from the specification's description of segment
order and timing rather than stated there in those terms: the specification
names no first-line flag, and the length input is the in-flight descriptor's
length field only by the port's wiring. The last one is essential: without
it seed 2's 95 differs at ``ram_address`` at step 5, where a one-line replay
ending in the cycle after its start would read the previous segment's
length. So the reason given for 95 above holds only because the port never
steps a bank in the cycle after its start. None of these assumptions is
proved against the enclosing port.

Each proof was seen to fail on a mutant that the bench catches, run through
the same rule with another patch folder::

  make mutant-formal-NAME MUTANT_FORMAL_PATCHES=build/eco2/formal/killed MUTANT_FORMAL=build/eco2/formal/killed/runs

- queue (seed 2's 6, ``stored == '0`` inverted in the bypass): failed
  assertion at ``head_stamp``, step 1; and with ``refill_return`` stuck at 1,
  a lemma at step 3;
- skid (seed 2's 5, ``whole_segment`` inverted): the ``write_pointer`` lemma
  at step 5;
- bank (seed 2's 95 with the default draw's 99, ``step_read`` inverted):
  ``head_offset`` at step 3.

Each of the last three assumptions, taken out, makes its proof fail (runs in
``build/eco2/formal/checks``). An empty patch is refused. ``make
-j 2 mutant-formal`` passed all four again from the Makefile in 3 min 22 s
(sby exit 0 after 1.2, 32.2, 165.1 and 168.4 s), and is not part of CI.

Draws after the change
----------------------

The three draws ran one at a time on a scratch copy of ECO 1's configuration
that names ``build/eco2/design.json`` and keeps only the synthesized netlist
under ``[files]``::

  signoff run <scratch>.toml --only lock,design,bench,coverage,mutants -j 4 --out .../eco2-default
  signoff run <scratch>.toml --only lock,design,bench,coverage,mutants -j 4 --seed 2 --out .../eco2-seed2
  signoff run <scratch>.toml --only lock,design,bench,coverage,mutants -j 4 --seed 3 --out .../eco2-seed3

The description and the bench are ECO 1's, so the counts are the same as in
runs ``seed2`` and ``seed3``. The checker's proofs are not fed back to the
sign-off command, which counts the two proved mutants as survivors still::

  eco2-default  all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  eco2-seed2    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
                control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
  eco2-seed3    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Draw
     - Bar
     - ECO 1 (run)
     - ECO 2 (run)
     - Left after proofs
   * - default
     - all modules, 26 of 30
     - not rerun
     - 30 (eco2-default)
     - none
   * - default
     - control logic, 14 of 20
     - not rerun
     - 20 (eco2-default)
     - none
   * - seed 2
     - all modules, 26 of 30
     - 28 (seed2)
     - 28 (eco2-seed2)
     - none (13 by a sequential proof)
   * - seed 2
     - control logic, 14 of 20
     - 17 (seed2)
     - 17 (eco2-seed2)
     - 98 (95 and 100 by sequential proofs)
   * - seed 3
     - all modules, 26 of 30
     - 28 (seed3)
     - 28 (eco2-seed3)
     - none (0 by a sequential proof)
   * - seed 3
     - control logic, 14 of 20
     - 20 (seed3)
     - 20 (eco2-seed3)
     - none

In every run coverage stays at 100% of lines (509 of 509) and 99.2% of
branches (252 of 254), and all 16 bench items pass. The default draw again
proves one more mutant equivalent on its own (its mutant 18, in a bank's free
count). The twelve runs took 12.6 s, 11.8 s and 12.2 s together
(``rtl_simulation_s``), against 40 s, and the mutant checks 417 s, 409 s and
357 s.


Open points
-----------

- Seed 2's 98 stays listed: it changes only bytes that the specification
  leaves undefined, and no test can see it. Seed 2's 13, 95 and 100 and
  seed 3's 0 are proved equal at their unit under the assumptions above,
  which are not themselves proved against the port. Both draws still meet
  their bars.
- The two proofs hold in func mode only. The mutants change the reset of the
  bridge's two halves in shift mode, which the RTL does not model.
- The patches mutate a module, not the one instance that the draw chose.
  For the attempts without a pass this makes no difference to the reasons.
- The proof of the whole block for seed 2's 95 ran once by hand, with ECO 1's
  synthesis script on the mutant copy and the job of the block's own proof,
  and has no make target.
