Clean signoff 2: make signoff from a clean checkout with release 1.4's stage
============================================================================

``make signoff`` was run on a clean clone of commit ebe8e78 with an empty
build folder, an empty HOME and the locked limits beside the clone, on a
machine with 15 cores and 48 GB. The commits after ebe8e78 change documents,
records and the docstrings of ``model/window_words.py`` and
``tools/rate_search.py`` only; no source, configuration, check or recipe that
``make signoff`` reads.

To save time, the flows of the three trees (release 1.4, the grade and the
derivative) were built by their own targets (``make rev-tree rev-run-final``
and the same for ``grade`` and ``compact``) in the same clone beside the
loop, in 287, 279 and 287 seconds. ``make signoff`` found them current and
would have run their hand-off sets, own checks, four-state checks and
sign-offs.

What ran and what did not
-------------------------

- Releases 1.0, 1.1 and 1.2 (stages ``final``, ``eco`` and ``eco2``): the
  hand-off set with its read-back, the picture, the path record, every own
  check, the four-state check and the sign-off command, all passed (table
  below). They took 55, 62 and 53 minutes; the sign-off command alone took
  28 to 30 minutes in each, against about 20 minutes in run
  clean-signoff-1.
- Release 1.3 (stage ``eco3``): the disk filled while the stage ran. An
  older clean clone of 49 GB was still on the disk, and a CI run on a second
  clean clone had been started beside the stage. Its
  hand-off set and read-back passed (setup 38.85 ps, hold 5.91 ps at SS,
  gap 0.00 ps), ``check-pins`` and ``check-utilization`` passed, and
  ``clock-report`` and ``vt-mix`` failed with "No space left on device".
  ``make signoff`` then failed in every later step for the same cause and
  ended with exit 2 after 11,776 seconds. The stage was not run again.
- The grade's and the derivative's stages (``signoff-grade``,
  ``signoff-compact``) ran only within that failed rest, on the full disk,
  and were not run again. Their final DEFs, built here, equal their records
  (below).
- Release 1.4's stage (``make signoff-rev``) ran again by its own target in
  the same clone once the older clone was deleted (below), and then the
  release bars of release 1.4 (record release-1.4).
- ``make check-release-defs`` in the same clone: ``check_release_defs: PASS
  (7 of 7 equal)``, with release 1.3's DEF 64923373 and release 1.4's
  54a328b9 among them.

.. list-table::
   :header-rows: 1

   * - Layout
     - Four-state check
     - Sign-off
     - Setup SS, hold FF
     - Hold SS, TT
     - Power TT, IR drop
     - Mutants, control
   * - release 1.0 (``final``)
     - pass
     - SIGNOFF PASS, 29 groups
     - +38.1 ps, +1.6 ps
     - +12.3 ps, +8.5 ps
     - 90.4 mW, 0.97%
     - 100%, 100%
   * - release 1.1 (``eco``)
     - pass
     - SIGNOFF PASS, 30 groups
     - +38.1 ps, +1.6 ps
     - +12.4 ps, +8.9 ps
     - 86.5 mW, 0.95%
     - 100%, 100%
   * - release 1.2 (``eco2``)
     - pass
     - SIGNOFF PASS, 30 groups
     - +38.1 ps, +1.6 ps
     - +13.4 ps, +8.7 ps
     - 86.6 mW, 0.95%
     - 100%, 100%

With the limits beside the clone, the ``lock`` group passed in each of the
three. The own checks of each printed ``clock_report: PASS``, ``check_pins:
PASS (849 signal pins ...)``, ``check_utilization: PASS``,
``check_no_slvt: PASS``, 16 chains shifted with 0 mismatches and 0 unknown
bits, ``equivalence: exit 0`` and, for release 1.2, ``check_spares: PASS
(85 clusters ...)``. The four-state check printed::

  xcheck: no unknown control output after reset in +test=latency

Release 1.4's stage
-------------------

In the failed ``make signoff``, ``signoff-rev`` ran while the disk was full
and wrote an empty ``build/rev/design.json``, which make then took as
current. ``make signoff-rev`` in the same clone, after the older clone was
deleted, passed its hand-off set, picture, path record, every own check and
the four-state check, and its sign-off command failed on that empty file
("build/rev/design.json is empty or is not a file") with every group but
``lock``. The file was deleted and made again by its rule (``make
rev-src``); it equals the working build's. The stage's last step, ``signoff
run signoff/tephra_ebuf_rev.toml``, then ran again by itself.

- Hand-off set: read-back setup 79.56 ps and hold 9.84 ps at SS against the
  flow's own, gap 0.00 ps; pins, pin files and outline equal release 1.0's
  (LEF pins 851 of 851). Every file's checksum equals the record of release
  1.4 except the GDS and the SPEF files, which carry a date.
- Own checks: ``clock_report: PASS`` (insertion 299.2 ps, skew 29.1 ps at SS
  over 28,763 ``clk_core`` pins), ``check_pins: PASS`` (849 signal pins),
  ``check_utilization: PASS`` (67.3%, 92,071 placed instances),
  ``check_no_slvt: PASS`` (0 SLVT, 10,740 LVT and 76,860 RVT cells), 16
  chains shifted with 0 mismatches and 0 unknown bits, ``equivalence: exit
  0``, ``check_spares: PASS (126 clusters ...)``.
- Four-state check on release 1.4's RTL at 900.9 ps: ``xcheck: no unknown
  control output after reset in +test=latency``.
- Sign-off command: ``SIGNOFF PASS tephra_ebuf-1g11: 29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults``, with ``lock``
  passed. Its figures equal run rev-signoff-2's: setup +74.1 ps at SS; hold
  +5.4 ps at FF, +12.7 ps at SS, +10.8 ps at TT; IR drop 0.95% (6.64 mV);
  87.5 mW at TT; 284.16 Gb/s; 16 cycles from the closing word to the first
  line; lines 98.6%, branches 97.8%; mutants 93.3% and 100% of the control
  draw; DRC clean on the default draw.
- The path record (``runs/rev-paths.rst``) and the pictures that the clone
  wrote equal the committed ones; its working tree stayed clean.

Release bars
------------

``signoff run signoff/tephra_ebuf_rev.toml --release --out
build/signoff/release-1.4`` in the same clone, after the stage: ``SIGNOFF
PASS tephra_ebuf-1g11: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, with nothing open and the same figures, in 32 minutes.

Time
----

The loop over releases 1.0 to 1.2 took 170 minutes, and the failed rest
of ``make signoff`` 26 minutes. ``make signoff-rev`` took 29 minutes, and the
sign-off command alone 33 minutes.
