Sign-off 4: make signoff from a clean checkout
==============================================

``make signoff`` ran in a fresh clone of commit db2eb8d with an empty HOME,
after that clone's CI run had built it through the ECO round. It wrote the
final layout and the hand-off views, ran every own check, then the sign-off
command::

  clock_report: PASS
  check_pins: PASS (849 signal pins, 314 on the east, 119 on the north, 416 on the west, 849 routed)
  check_utilization: PASS
  check_no_slvt: PASS (2 files, no SLVT cell or implant)
  SCAN SHIFT PASS: 16 chains, 28133 flops, 3756 shift cycles
  equivalence: exit 0 on build/final/final.v
  SIGNOFF PASS tephra_ebuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The equivalence line is quoted in the form that the scripts now print. The
layout came out the same as in the main checkout: every figure equals
sign-off 3's, and the check ``record`` passed against ``runs/signoff.csv``.
The command took 18 minutes, the whole target about 25.
