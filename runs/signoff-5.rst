Sign-off 5: the closure changes on a clean clone
================================================

Before the release we ran ``.ci/run`` and then ``make signoff`` in a fresh
clone of commit f0703f8 with an empty HOME, updated to commit 94e296b (the
first set of new bench trials) before ``make signoff``. The clone held the
fixed outline, the checks that name the final netlist, the hand-off set with
its read-back, and the new trials. Its purpose was to see that the fixed
outline rebuilds the same layout and that the longer bench still passes the
gate-level check.

CI took 10 minutes. The floorplan reported::

  floorplan: die 202.986 x 304.479 um, core 198.666 x 299.160 um, 1108 rows, band 129.2 um, east leftover 28.54 um
  floorplan: starting utilization 63.2% against the target of 63% (ceiling 65%)

and the final DEF came out byte for byte the same as that of run final-2
(sha256 a1f95c42), so the path record and the DRC draws of run drc-1 hold for
it. ``make signoff`` took 34 minutes::

  readback: func SS worst setup slack 38.85 ps, the flow's own 38.85 ps, gap 0.00 ps (at most 2.0)
  readback: PASS
  clock_report: PASS
  check_pins: PASS (849 signal pins, 314 on the east, 119 on the north, 416 on the west, 3 pin files in build/handoff, 849 routed)
  SCAN SHIFT PASS: 16 chains, 28133 flops, 3756 shift cycles
  equivalence: exit 0 on build/final/final.v
  PASS  mutants      2 of 2 items passed, 888 s
  PASS  gatesim      24 of 24 items passed, 981 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tephra_ebuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The equivalence line is quoted in the form that the scripts now print. Every
figure equals sign-off 4's. The die area goal read 61,805 um2 (at most
61,810). With the new trials the bench's longest run is 49,281 cycles, and the
gate-level check, which repeats every run on both netlists from four starts,
finished in 16 minutes. The mutant check caught all 30 and all 20 of the
default draw.
