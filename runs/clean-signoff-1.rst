Clean signoff 1: make signoff from a clean checkout with the repaired skid
==========================================================================

``make signoff`` was run on a clean clone of the repository with an empty
build folder, one step at a time, on a machine with 15 cores and 48 GB. The
loop over the four layouts of releases 1.0 to 1.3 ran at commit 87291af. The
grade's bench then gained the counter carry trial and the pending rows of
the mutant bar went (commits b8aba10 and 5ab8fd1). Neither change touches the
sources, configurations or checks of those four layouts, so the clone was
moved to 5ab8fd1 for ``signoff-grade``, ``signoff-compact`` and
``check-release-defs``. The first ``signoff-grade`` at b8aba10 was stopped
before its sign-off command, once run carry-mutants-1 had shown that the
pending row would fail.

Each stage built its layout, its hand-off set and path record, and ran the
own checks, the four-state check on its own RTL and then the sign-off
command. The locked limits were not beside the clone, so every sign-off's
``lock`` group read N/A. ``signoff lock`` passed once they were put beside
it (record release-2.1).

.. list-table::
   :header-rows: 1

   * - Layout
     - Minutes
     - Four-state check
     - Sign-off
     - Setup SS, hold FF
     - Insertion, skew SS
     - Power TT
     - Mutants
   * - release 1.0 (``final``)
     - 41.2
     - pass
     - SIGNOFF PASS, 28 groups
     - +38.1 ps, +1.6 ps
     - 303.5 ps, 27.9 ps
     - 90.4 mW
     - 100%
   * - release 1.1 (``eco``)
     - 42.1
     - pass
     - SIGNOFF PASS, 29 groups
     - +38.1 ps, +1.6 ps
     - 303.5 ps, 27.9 ps
     - 86.5 mW
     - 100%
   * - release 1.2 (``eco2``)
     - 43.2
     - pass
     - SIGNOFF PASS, 29 groups
     - +38.1 ps, +1.6 ps
     - 303.4 ps, 27.9 ps
     - 86.6 mW
     - 100%
   * - release 1.3 (``eco3``)
     - 44.8
     - pass
     - SIGNOFF PASS, 29 groups
     - +38.1 ps, +1.6 ps
     - 303.5 ps, 27.9 ps
     - 86.7 mW
     - 100%
   * - release 2.1 (``signoff-grade``)
     - 44.8
     - pass at 800 ps
     - SIGNOFF PASS, 28 groups
     - +26.9 ps, +7.1 ps
     - 298.2 ps, 25.4 ps
     - 89.7 mW
     - 86.7%, control 95%
   * - release 3.1 (``signoff-compact``)
     - 53.6
     - pass at 800 ps
     - SIGNOFF PASS, 28 groups
     - +35.5 ps, +7.4 ps
     - 304.6 ps, 37.8 ps
     - 90.2 mW
     - 86.7%, control 95%

The four-state check printed, on each stage's RTL::

  xcheck: no unknown control output after reset in +test=latency

The final DEFs of releases 2.1 (10be418c) and 3.1 (66a30c80) in the clone
equal the working build's, and both sign-offs passed their record groups.
``check-release-defs`` passed with 4 of 4 release DEFs equal to their
records. The steps took 171 minutes for releases 1.0 to 1.3 and 98 minutes
for the grade, the derivative and the DEF check. The release bars of releases
2.1 and 3.1 ran later on the same build (records release-2.1 and
release-3.1).
