Placement 1: scan-enable tree
=============================

The first placement of the full netlist (74,640 cells) met timing at SS with the
5% derates and the uncertainties in, but its scan-enable tree was large.

=====================  ===========  ===========
                       fanout 24    fanout 48
=====================  ===========  ===========
scan-enable buffers    2,184        598
placed instances       86,257       86,149
WNS at SS              +25.7 ps     see place-2
=====================  ===========  ===========

Cause. ``scan_en`` is held by case analysis in both modes, so timing repair
does not buffer it, and the flow builds its own tree by location. The first
tree split the sinks in halves down to at most 24, which leaves groups of 12
to 24 pins and averages fewer than 18.

Fix. The tree now splits into groups as close to the limit as possible, and
the limit is 48 SE pins. 48 pins load a BUFx4f with about 50 fF plus short
wires, well within its 184 fF limit, and the net is only timed at the 10 ns
shift clock. The second level uses BUFx8. The tree is kept as built, and
placement moves its buffers. The same netlist placed with the new split at
fanout 24 gave 1,222 buffers.

The tree change did not decide the timing: with the same later netlist the
worst slack was -0.1 ps at fanout 24 and -65.9 ps at fanout 48, because the
worst path of that netlist (place-2) depends on where placement puts the APB
bridge.

Not checked here: the shift-mode timing of the tree, which comes with the
clock tree and the shift-mode hold repair.
