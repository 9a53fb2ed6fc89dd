Carry bench 1: a drop counter past bit 16
=========================================

The port counters are 32 bits and wrap around (interface specification,
Registers), and they are split at bit 16 with a registered carry. No bench
run counted past 65,535, so the mutant check of release 2.1 kept a survivor
that holds bit 0 of port 0's upper ``PORT_DROPS`` half at 0 (run
skid-mutants-1).

The ``drop`` run now ends with a counter carry trial (``grade/skid_tb.patch``,
commit b8aba10). From a core reset, with both lanes held low and plugged by
ports 0 and 1, every port sends 70 one-word bursts, of which the first 58
must pass. ``PORT_STATUS`` must then show 63 descriptors on every port. All
eight ports then send 65,600 one-word bursts back to back, one a cycle, which
must all drop. Once the lanes rise and the queued lines have been scored,
every counter and status register is read against the bench's counts.

.. list-table::
   :header-rows: 1

   * - RTL, period
     - Result
     - Cycles of the drop run
     - Wall time
   * - release 2.1, 800 ps, before the trial
     - pass
     - 95,340
     - 6.5 to 7.0 s
   * - release 2.1, 800 ps
     - pass, ``PORT_DROPS`` 65,607 on every port
     - 166,002
     - 11.4 s
   * - release 2.1, 900.9 ps
     - pass
     - 162,580
     - 12.9 s
   * - release 2.1 with port 0's ``drop_high`` never setting bit 0, 800 ps
     - fail
     - 163,027
     -

The bad copy failed as it must, and the bench before the trial passed it::

  BENCH ERROR at 130421760, cycle 163027: after the counter carry trial: port 0 PORT_DROPS reads 71 (pslverr 0), the bench counted 65607

The drop run's watchdog was 150,000 cycles, the limit of every run, so the
``drop`` run alone now has 250,000.

Not covered: ``PORT_BURSTS`` and ``PORT_ERRORS`` are not carried past bit 16.
One port gave a segment to the lanes at most every 11 cycles in these runs
(one-word bursts with ``err`` every 2 cycles dropped, every 11 cycles 6,000
passed), so 65,536 passing bursts would add about 720,000 cycles, some 42 s,
to the run. ``LANE_SEGMENTS`` and ``LANE_LINES`` are not carried either.
Only the ``drop`` run was repeated on the new bench here.
