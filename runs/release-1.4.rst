Release 1.4: tephra-ebuf 1.4, the 1.11 GHz part on new base layers
===================================================================

Release 1.4 is the 1.11 GHz part with the repaired write skid. It lays out
release 2.1's RTL, file for file, synthesized at 900.9 ps, on release 1.0's
outline, pins and pin order with release 2.1's floorplan and release 1.2's
spare grid, in a flow tree of its own (``tools/rev.mk``), and is signed off
against the 1.11 GHz limits with ``signoff/tephra_ebuf_rev.toml``. Its bench
is release 2.1's with the streams of longer bursts at the port rate
(``rev/skid_tb.patch``). Release 1.4 is commit 7208cc2.

What ran
--------

In the working build, on the code of commit 7208cc2 (the records, documents
and the record row of the sign-off command came after it):

- the flow, from an empty build folder of the tree (run rev-flow-1),
- ``make signoff-rev``, the stage that ``make signoff`` runs for release 1.4
  (run rev-signoff-1): the hand-off set with its read-back and comparison
  with release 1.0's set, the picture, the path record
  (``runs/rev-paths.rst``), every own check, the four-state check and the
  sign-off command. Every own check and the four-state check passed; the
  sign-off command failed on the bench's ``shared_lines`` run, which hit the
  watchdog, and on the missing record row,
- after the bench moved the new streams to the ``random`` run (bfa6e68 to
  the next commit), ``signoff run signoff/tephra_ebuf_rev.toml --record``
  (run rev-signoff-2), whose row is in ``runs/signoff.csv``,
- ``make rev-bench`` (twelve runs at 900.9 ps, all pass) and ``make
  short-bursts-unrepaired``, which fails on release 1.3's and release 2.0's
  RTL as it must.

On a clean clone of commit ebe8e78, with an empty build folder, an empty
HOME and the locked limits beside it (run clean-signoff-2; the later commits
change documents, records and two docstrings only):

- ``make signoff``: releases 1.0 to 1.2 passed; the disk filled in release
  1.3's stage and the run failed from there on. Release 1.3's, the grade's
  and the derivative's stages were not run again,
- release 1.4's stage, ``make signoff-rev``, again in the same clone: the
  hand-off set, picture, path record, every own check and the four-state
  check passed; the sign-off command, run again by itself after an empty
  ``design.json`` written on the full disk was made again, gave
  ``SIGNOFF PASS tephra_ebuf-1g11: 29 passed``, with the figures below,
- the release bars, ``signoff run signoff/tephra_ebuf_rev.toml --release``
  in the same clone: ``SIGNOFF PASS tephra_ebuf-1g11: 29 passed``, nothing
  open, the same figures, in 32 minutes,
- ``make check-release-defs`` in the same clone: 7 of 7 final DEFs equal
  their records, this release's 54a328b9 among them.

On a clean clone of commit 6355c1c, with an empty build folder, an empty
HOME, the locked limits beside it and the disk to itself (run
clean-signoff-3):

- ``make signoff``: releases 1.0 to 1.3 passed, each in 54 to 59 minutes;
  the run was stopped in the grade's stage, since the whole run and the
  release bars after it would have outlasted the time available for them. The
  grade's, the derivative's and this release's stages did not run within it,
- after the hand-off set's and the path record's sessions were put side by
  side and this release's sign-off given its release bars (commits 144e6bf
  and 722af82), ``make signoff-rev`` in the same clone at 722af82: the
  hand-off set (equal to the record but the dated GDS and SPEF), picture,
  path record (unchanged), every own check and the four-state check passed,
  and ``signoff run signoff/tephra_ebuf_rev.toml --release`` gave
  ``SIGNOFF PASS tephra_ebuf-1g11: 29 passed``, nothing open, with the
  figures below, in 42 minutes for the stage.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit
ad8631e in 34.4 minutes, with ``rev-same-rtl``, the revision's flow, bench,
spare check, ``--early`` and function groups, and ``check_release_defs:
PASS (7 of 7 equal)``. That commit's code, configurations and recipes equal
ebe8e78's. CI passed again on a clean clone of commit 61bcd46, which holds
this record, in 31.3 minutes, with ``check_release_defs: PASS (7 of 7
equal)``, and on a clean clone of commit 722af82, with the sessions side by
side and the release bars in this release's stage, in 29.5 minutes, with
``rev-same-rtl``, ``check_release_defs: PASS (7 of 7 equal)`` and the
short-burst run failing on releases 1.3 and 2.0 as it must, and on a clean
clone of commit a0fcf1f, where the hand-off set and the path record wait for
their sessions with one shared function, in 29.9 minutes with the same
lines.

Not run for this release: ``make signoff`` as a whole on a clean clone to its
end, DRC draws beyond the default, and mutant seeds other than the default.

Figures
-------

Run rev-signoff-2 gave ``SIGNOFF PASS tephra_ebuf-1g11: 28 passed``. The
own checks come from run rev-signoff-1 on the same layout. The clean clones
(runs clean-signoff-2 and clean-signoff-3) gave the same figures, own
checks and hand-off checksums (the GDS and SPEF files aside, which carry a
date), with ``lock`` passed as a 29th group.

- setup +74.1 ps at SS, limited by a skid head into a bank's write (record
  rev-paths); hold +5.4 ps at FF, +12.7 ps at SS, +10.8 ps at TT
- clock insertion 299.2 ps and skew 29.1 ps at SS over 28,763 ``clk_core``
  pins
- 92,071 placed instances with 1,638 spare cells in 126 clusters, 24 macros;
  64.6% at the start, 67.3% routed
- 0 SLVT, 10,740 LVT and 76,860 RVT cells in the netlist
- static IR drop 0.95% (6.64 mV), 87.5 mW at TT
- 284.16 Gb/s with both lanes busy; 16 cycles from the closing word to the
  first line
- lines 98.6%, branches 97.8%; mutants 93.3% (survivors 24 and 29) and 100%
  of the control draw
- 849 of 849 pins routed in order; DRC clean on the default draw

Hand-off set
------------

``make signoff-rev`` wrote the set to ``build/rev/work/handoff``, with
``files.sha256`` (``make rev-handoff`` builds the set alone). The read-back
matched the flow's own timing (setup +79.56 ps and hold +9.84 ps at SS, gap
0.00 ps), and the pins, pin files and outline equal release 1.0's (LEF pins
851 of 851). Sizes in bytes and the first eight digits of each SHA-256:

.. list-table::
   :header-rows: 1
   :widths: 38 16 14 32

   * - File
     - Size
     - SHA-256
     - Against release 2.1
   * - ``tephra_ebuf.def``
     - 125,904,032
     - 54a328b9
     - differs (new base layers)
   * - ``tephra_ebuf.gds``
     - 138,203,992
     - cdc34ead
     - differs; carries a date
   * - ``tephra_ebuf.v``
     - 13,344,461
     - 1152c2b6
     - differs
   * - ``tephra_ebuf.lef``
     - 2,265,075
     - 2de5d167
     - pins and size equal release 1.0's
   * - ``tephra_ebuf_SS.lib``
     - 2,221,362
     - cd3c0310
     - differs
   * - ``tephra_ebuf_SS.spef``
     - 164,991,329
     - 0b39fbeb
     - differs; carries a date
   * - ``spare_map.tsv``
     - 212,739
     - f3af9f25
     - differs (clusters placed with the logic)

The synthesized netlist is b2e2cd6c. CI rebuilds the final DEF and holds it
to 54a328b9 (``make check-release-defs``).

.. image:: ../doc/images/layout-1.11ghz-1.4.png
   :width: 300

The picture is release 1.4's layout as ``make signoff-rev`` drew it.
