Clean signoff 3: make signoff from a clean checkout, stopped after release 1.3
==============================================================================

``make signoff`` was run on a clean clone of commit 6355c1c with an empty
build folder, an empty HOME and the locked limits beside the clone, on a
machine with 15 cores and 48 GB and with the disk to itself (83 GB free at
the start). As in run clean-signoff-2, the flows of the three trees were
built by their own targets (``make rev-tree rev-run-final`` and the same
for ``grade`` and ``compact``) beside the loop, in 355, 355 and 313
seconds.

The run was stopped in the grade's stage, after release 1.3's, because the
whole run and the release bars of release 1.4 after it would have taken
longer than the time available for the run and its records (Time,
below). Release 1.4 is therefore still not signed off by one whole
``make signoff`` on a clean clone.

What ran and what did not
-------------------------

- Releases 1.0 to 1.3 (stages ``final``, ``eco``, ``eco2`` and ``eco3``):
  the hand-off set with its read-back, the picture, the path record, every
  own check, the four-state check and the sign-off command, all passed
  (table below). This is the first clean-clone pass of release 1.3's stage
  since run clean-signoff-1; in run clean-signoff-2 the disk filled there.
- The grade's stage (``signoff-grade``) was stopped while it extracted its
  layout. The derivative's stage, release 1.4's stage and ``make
  check-release-defs`` did not run within this ``make signoff``.
- Release 1.4's stage then ran by its own target in the same clone at commit
  722af82, which runs the hand-off set's and the path record's sessions side
  by side and release 1.4's sign-off with its release bars (below).

.. list-table::
   :header-rows: 1

   * - Layout
     - Minutes
     - Four-state check
     - Sign-off
     - Setup SS, hold FF
     - Hold SS, TT
     - Power TT, IR drop
     - Mutants, control
   * - release 1.0 (``final``)
     - 54.0
     - pass
     - SIGNOFF PASS, 29 groups
     - +38.1 ps, +1.6 ps
     - +12.3 ps, +8.5 ps
     - 90.4 mW, 0.97%
     - 100%, 100%
   * - release 1.1 (``eco``)
     - 53.6
     - pass
     - SIGNOFF PASS, 30 groups
     - +38.1 ps, +1.6 ps
     - +12.4 ps, +8.9 ps
     - 86.5 mW, 0.95%
     - 100%, 100%
   * - release 1.2 (``eco2``)
     - 53.6
     - pass
     - SIGNOFF PASS, 30 groups
     - +38.1 ps, +1.6 ps
     - +13.4 ps, +8.7 ps
     - 86.6 mW, 0.95%
     - 100%, 100%
   * - release 1.3 (``eco3``)
     - 59.2
     - pass
     - SIGNOFF PASS, 30 groups
     - +38.1 ps, +1.6 ps
     - +12.5 ps, +8.3 ps
     - 86.7 mW, 0.95%
     - 100%, 100%

The ``lock`` group passed in each. The own checks of each printed
``clock_report: PASS``, ``check_pins: PASS (849 signal pins ...)``,
``check_utilization: PASS``, ``check_no_slvt: PASS``, ``SCAN SHIFT PASS:
16 chains, 28133 flops``, ``equivalence: exit 0`` on the synthesized and on
the routed netlist and, for releases 1.2 and 1.3, ``check_spares: PASS (85
clusters ...)``. The four-state check printed, on each stage's RTL::

  xcheck: no unknown control output after reset in +test=latency

Time
----

The four stages took 54 to 59 minutes each, against 41 to 45 in run
clean-signoff-1. From the files that release 1.1's stage wrote: the ECO and
its extraction 2 minutes, the hand-off set 13 (six constraint sessions of
about 1.8 minutes one after the other, then the views and the read-back),
the picture under a minute, the path record 9 (three sessions of about 3
minutes one after the other), the own checks 3, the four-state check 1 and
the sign-off command 25. At that pace the seven stages and the release bars
of release 1.4 after them take about 7 hours.

Commit 144e6bf runs the six constraint sessions side by side with two
threads each, and 722af82 the three path sessions side by side; on release
1.0's layout in the working build they took 239 and 204 seconds, with every
hand-off file but the GDS and SPEF (which carry a date) and the path record
unchanged. Release 1.4's sign-off in its stage now applies its release
bars, so that the bars need no second run of the command.

Release 1.4's stage at 722af82
------------------------------

After the stop, the clone was moved to commit 722af82 and ``make
signoff-rev`` ran in it.

It took 42 minutes (2,504 seconds), with the extraction of the revision's
layout, which the tree's flow had not yet made:

- Hand-off set: the six constraint sessions side by side in under 3
  minutes, the whole set in about 4.5; read-back setup 79.56 ps and hold
  9.84 ps at SS against the flow's own, gap 0.00 ps; ``compare_handoff:
  PASS`` against release 1.0's set. Every file's checksum equals that of
  the set built in the working build by the sessions one after the other,
  and the record of release 1.4's, except the GDS and the SPEF files, which
  carry a date.
- Path record: the three sessions side by side in 3 minutes;
  ``runs/rev-paths.rst`` came out unchanged, and the clone's working tree
  stayed clean.
- Own checks: ``clock_report: PASS`` (insertion 299.2 ps, skew 29.1 ps at
  SS over 28,763 ``clk_core`` pins), ``check_pins: PASS`` (849 signal
  pins), ``check_utilization: PASS`` (67.3%), ``check_no_slvt: PASS``,
  ``SCAN SHIFT PASS: 16 chains``, ``equivalence: exit 0``,
  ``check_spares: PASS (126 clusters ...)``; four-state check: ``xcheck: no
  unknown control output after reset in +test=latency``.
- Sign-off command with the release bars (``signoff run
  signoff/tephra_ebuf_rev.toml --release``): ``SIGNOFF PASS
  tephra_ebuf-1g11: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults``, with ``lock`` passed, nothing open, and the figures of
  runs rev-signoff-2 and clean-signoff-2: setup +74.1 ps at SS; hold +5.4
  ps at FF, +12.7 ps at SS, +10.8 ps at TT; IR drop 0.95% (6.64 mV); 87.5 mW
  at TT; 284.16 Gb/s; lines 98.6%, branches 97.8%; mutants 93.3% and 100%
  of the control draw; DRC clean on the default draw.

This stage ran by its own target in a clone whose other stages ran at
6355c1c, so it does not stand for ``make signoff`` as a whole. With the
stage times above less the sessions now run side by side, and no second
sign-off of release 1.4 for its bars, the whole run is estimated at about
5.2 hours on this machine; that is an estimate, not a run.
