Grade placement 2: split counters and registered skid head, first version
==========================================================================

The grade's copy with the changes of review cases G1 and G2 as first
written, through the grade's placement stage: release 1.0's placement, the
126 spare clusters on release 1.2's grid and the setup repair on placement
wires (``make grade-run-place-repair``, 8 threads).

- Counters split at bit 16 with a registered carry, the carry in each
  group's gate enable, and a read that returns the previous value in the
  carry cycle (28 flops).
- The skid's head bank and line in flops with a push bypass, and each bank's
  ``writable`` in a flop, computed from the next cycle's head word and the
  two candidate head lines after the push bypass (12 flops a port).

Synthesis gave 67,089 cells with 28,257 registers and reported the clock
missed by 1 ps by its own estimate.

.. list-table:: Setup at SS, ps
   :header-rows: 1

   * - Group
     - WNS before the repair
     - failing
     - 0 to 20
   * - Register file counters
     - -12.5
     - 2
     - 1
   * - Other core paths
     - -43.6
     - 8
     - 25
   * - Lane outputs and ready
     - -2.8
     - 1
     - 2
   * - Scheduler (grant loop)
     - +37.5
     - 0
     - 0
   * - APB crossings and registers
     - +68.3
     - 0
     - 0
   * - all
     - -43.6 (TNS -216.2)
     - 11
     -

After the setup repair the worst slack was +48.5 ps with no failing
endpoint.

The worst path before the repair ran from ``g_port[6].u_port.queue_reserve``
through the assembler's push decision (480 ps), the skid's bypass compare of
the write and read pointers, the pushed line, the 9-bit window compare and the
pop select into ``g_port[6].u_port.g_bank[0].u_control.writable`` (-43.6 ps,
21 cells). The new flop's input had taken the late push ahead of the compare.
The counters' low halves came out as a slow ripple chain (``burst_low[2]`` to
``burst_low[15]``, -12.5 ps), which the repair sizes.

The ``writable`` input was rewritten for the next run: every candidate head
line is compared with both candidate head words from flops, and the late
replay end, pop and push only select among the results.
