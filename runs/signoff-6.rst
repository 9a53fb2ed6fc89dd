Sign-off 6: make signoff of release 1.0 from a clean checkout
=============================================================

We cloned commit 498e062 into an empty folder beside the locked limits, with
an empty HOME and an empty build folder, ran ``.ci/run`` and then ``make
signoff`` in that clone. The commit holds every change of the closure and
hand-off work: the fixed outline, the checks that name the final netlist, the
path record, the hand-off set with its read-back, and both sets of new bench
trials.

CI passed in 10 minutes 25 seconds on eight cores: the reference model's
tests, ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``, the flow
through detailed routing and the ECO round with the route check (0 items),
``signoff run --early`` on the placed DEF, the floorplan and scan check, the
equivalence check and the scan shift simulation::

  PASS  outline            die 202.986 x 304.479 um and core [2.16, 2.16, 200.826, 301.32] with 1108 rows as set; start 63.2% (target 63%, ceiling 65%), placed 64.4% with taps and repair
  check_route: PASS (0 items found, 0 of them pending)
  equivalence: exit 0 on build/final/final.v

The equivalence lines in this record are quoted in the form that the scripts
now print. The final DEF equals that of run final-2 byte for byte (sha256
a1f95c42), so the DRC draws of run drc-1 and the record of limiting paths
hold for this layout. ``make signoff`` then took 36 minutes. It rewrote
``runs/final-paths.rst`` with no change, drew the picture now in the README,
built the hand-off set and read it back, ran the own checks and then the
sign-off command::

  readback: func SS worst setup slack 38.85 ps, the flow's own 38.85 ps, gap 0.00 ps (at most 2.0)
  readback: PASS
  clock_report: PASS
  check_pins: PASS (849 signal pins, 314 on the east, 119 on the north, 416 on the west, 3 pin files in build/handoff, 849 routed)
  check_utilization: PASS
  check_no_slvt: PASS (2 files, no SLVT cell or implant)
  SCAN SHIFT PASS: 16 chains, 28133 flops, 3756 shift cycles
  equivalence: exit 0 on build/final/final.v
  PASS  mutants      2 of 2 items passed, 988 s
  PASS  gatesim      24 of 24 items passed, 1026 s
  PASS  drc          3 of 3 items passed, 1079 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tephra_ebuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=======================================  ==============  ==============
figure                                   signoff-4       signoff-6
=======================================  ==============  ==============
setup slack, worst of modes and corners  +38.1 ps        +38.1 ps
hold slack at FF                         +1.6 ps         +1.6 ps
clk_core insertion and skew at SS (own)  303.5, 27.9 ps  303.5, 27.9 ps
clock slew                               32.1 ps         32.1 ps
IR drop                                  0.97%           0.97%
power                                    90.4 mW         90.4 mW
die area (goal at most 61,810 um2)       not judged      61,805 um2
mutants caught, default draw             28/30, 20/20    30/30, 20/20
bench time in RTL simulation             6.1 s           12.2 s
=======================================  ==============  ==============

The layout figures are unchanged. The bench runs take twice as long with the
new trials, and the mutant and gate-level checks took about 16 and 17
minutes, within the command's time-outs. DRC ran on the default draw of 131
windows, the same draw as sign-off 3 and 4.
