ECO sign-off 1: the ECO's configuration on its layout
=====================================================

We ran the whole sign-off command on ``signoff/tephra_ebuf_eco1.toml`` in the
main checkout's build, on the layout of run eco-1, with ``--record`` so that
the figures of the ECO's configuration stand in ``runs/signoff.csv`` for later
runs to be held to::

  signoff run signoff/tephra_ebuf_eco1.toml --record -j 4 --out build/signoff/eco1

It took 56 minutes, two DRC draws running beside it, and ended::

  PASS  frozen       5 of 5 items passed, 267 s
  PASS  equiv        6 of 6 items passed, 1099 s
  PASS  bench        16 of 16 items passed, 1938 s
  PASS  gatesim      24 of 24 items passed, 2874 s
  PASS  drc          3 of 3 items passed, 3340 s
  PASS  mutants      2 of 2 items passed, 3346 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS tephra_ebuf-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change to the pins, the pin order, the outline, the
placement or the clock tree of release 1.0's final layout, and counted 8
cells added, none removed, resized or moved, and 25 nets rerouted, all within
the goals set from the change (8, 0, 0, 0 and 30). The first goals, set
before any run, allowed 120 cells added and 100 removed for the fill that the
script takes out and puts back, and 60 nets. A first run of the frozen check
alone showed that it counts no fill, so the goals were brought down to the
change itself and the fill exception was dropped, since it matched nothing.

=======================================  ==============  ==============
figure                                   release 1.0     ECO 1
=======================================  ==============  ==============
setup slack, worst of modes and corners  +38.1 ps        +38.1 ps
hold slack at FF                         +1.6 ps         +1.6 ps
clock insertion and skew at SS           276 ps, 28 ps   276 ps, 28 ps
clock slew                               32.1 ps         32.1 ps
IR drop                                  0.97%           0.95%
power                                    90.4 mW         86.5 mW
mutants caught, default draw             30/30, 20/20    30/30, 20/20
line and branch coverage                 not recorded    100%, 99.2%
=======================================  ==============  ==============

The insertion and skew in this table are the command's own figures; the
project's clock check reads 303.5 ps and 27.9 ps on both layouts. The timing
figures are unchanged, since no path through the new gates comes near the
limiting ones. Power and IR drop come from the workload run of each bench.
The ECO's bench adds the waiting-engine trials to that run, which lengthens
it and changes the activity, so the two power figures are not a measure of
the change.
