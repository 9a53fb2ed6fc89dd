Grade bench 1: the locked bench, the unit bench, the enable checker and the proof
==================================================================================

All runs are on the grade's frozen RTL (``grade/rtl.patch`` on release 1.3's
copy) unless a wrong copy is named. Wrong copies were made outside the
repository, each with one deliberate fault, to see every new check fail
once.

Locked bench
------------

``make grade-bench`` runs the 12 runs of release 1.3's locked bench in the
simulator at ``+period_ns=0.8``, with ``grade/tb/enable_copy_check.sv``
bound into the design::

  PASS workload  PASS drop  PASS queue_full  PASS errors  PASS shared_lines  PASS ready
  PASS apb  PASS core_reset  PASS apb_reset  PASS order  PASS latency  PASS random

The workload run measures ``lane_gbps 320.00``. Sign-off's own bench on the
grade's configuration runs the same bench in Verilator without the checker,
because its rules bar a bench that binds into the design; a first try with
the checker in the design description failed its ``design`` group on that
rule.

Enable copies
-------------

The checker asserts in every cycle that each port's ``slice_enable`` equals
the register file's ``port_enable`` of the cycle before. On a copy in which
port 3's enable passes one more flop, the ``apb`` run fails with 70 errors
and the ``drop`` run with 48; the first message is::

  ERROR: grade/tb/enable_copy_check.sv:14: enable copy: slice_enable 0xfb, expected 0xf3 from port_enable one cycle before

The locked bench alone passes all 12 runs on that copy. In Verilator the
check stops the run at its first error under the default error limit.

Register file unit bench
------------------------

``make grade-unit-bench`` runs ``grade/tb/register_file_tb.sv`` on the
grade's register file with the real clock gate and the kit's ICG model.

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - grade, seeds 1 and 7, simulator and Verilator
     - BENCH PASS, 119 wraps, 117 reads in a carry cycle, 363,981 cycles
   * - release 1.3's unsplit counters (``+define+UNSPLIT_COUNTERS``)
     - BENCH PASS, no read in a carry cycle
   * - no carry in the gate enables
     - fails: ``PORT_BURSTS[0] read 0x0000ffff, expected 0x00010000`` at cycle 65,600
   * - no carry mask on the read
     - fails: ``PORT_BURSTS[0] read 0x00000000, expected 0x00010000 or 0x0000ffff``

Every counter is counted to a low half of 0xFFF0 and wrapped by a real
event. The quiet trial reads 1, 2 and 1,000 cycles after the carry cycle and
expects exactly 0x00010000. The read in the carry cycle itself is covered by
the traffic rounds, which read every wrap in its wrapping cycle, its carry
cycle and the cycle after, and accept the previous value only in the carry
cycle. Five counters are also taken through a 32-bit wrap after a
hierarchical write near 0xFFFFFFF8.

Skid and bank control proof
---------------------------

``make grade-skid-proof`` runs the miter of ``grade/formal`` in SymbiYosys:
release 1.3's skid and both bank controls against the grade's, wired as the
port wires them, on free inputs (only ``scan_en`` = 0 and no push into a full
skid are assumed; resets are free after the first cycle). Every output of
the pair is asserted equal in every cycle.

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - grade, frozen
     - k-induction PASS (depth 8), bounded check PASS (40 steps, 20 cycles), 564 s
   * - bypass removed from the head flops
     - fails at step 3 on ``head_bank``, ``head_line``, ``write_accept``
   * - ``writable`` from current values
     - fails at step 3 on ``pop`` and ``write_accept``
   * - head flops reset to 0
     - fails at step 1 on ``head_bank``; the locked bench passes this copy

The proof covers the pair as ``ebuf_port`` wires it, not ``ebuf_port.sv``
itself, whose wiring rests on the locked bench and on reading. The wrong
copies were run against the first version of the ``writable`` input (run
grade-place-2); the frozen version was proved again.
