Xcheck 1: the four-state check in every sign-off stage
======================================================

The statement of work lists a short four-state simulation, in which no
control output is unknown after reset, among the scripts that ``make
signoff`` runs. The grade's and the derivative's stages ran it, but the
stages of releases 1.0 to 1.3 (``signoff-stage``) did not, and neither did
CI, so release 1.3 was signed off without it. ``make stage-xcheck`` now runs
it on the RTL of the layout under check: release 1.0's RTL, ECO 1's patched
copy for ECO 1 and ECO 2 (which adds only spare cells), and ECO 3's patched
copy. ``signoff-stage`` runs it after the own checks, and CI runs it on the
three copies (``ci-xcheck``).

In the working build all three passed, in 6 seconds together::

  xcheck: no unknown control output after reset in +test=latency

Given a copy of ECO 3's RTL in which the port's ``line_valid`` keeps its
value in reset, it failed as it must::

  BENCH ERROR at 166568, cycle 185: unknown control output: lane valid x x sop x x eop x x dropped 0 0 pready 0 pslverr 0
  make: *** [Makefile:231: stage-xcheck] Error 2

Release 2.1's RTL passed it at 800 ps in run skid-grade-signoff-1. The whole
``make signoff`` with the check in every stage has not run yet.
