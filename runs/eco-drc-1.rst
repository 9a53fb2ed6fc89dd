ECO DRC 1: sign-off draws over the ECO's cells and wires
========================================================

Sign-off checks DRC on a draw of 131 of the die's 651 windows. The default
draw (run eco-signoff-1, and the same draw in the layout-only run before it)
held 4 of the ECO's 8 new cells and 8 of the 24 nets that the script rerouted
wholly in checked windows. Seven windows around columns 14 to 16 and rows 14
to 17 were left. We ran further draws of ``--only drc``, each with its own
``--out``, until every window that meets a new cell or a rerouted wire had
been checked. Seeds 2, 4 and 5 were run first; seeds 8 and 10 were chosen
after their window files showed the two windows still missing, (15, 15) with
``eco1_choice`` and (15, 17). Seed 3 was stopped early, since its one useful
window was in seeds 4 and 5 too.

Every draw passed with 0 violations outside the 13 rules that stock blocks
break too::

  eco-layout: drc pass, 0 violations, 131 windows, 131 not in an earlier draw
  eco-drc-2: drc pass, 0 violations, 131 windows, 73 not in an earlier draw
  eco-drc-4: drc pass, 0 violations, 131 windows, 51 not in an earlier draw
  eco-drc-5: drc pass, 0 violations, 131 windows, 33 not in an earlier draw
  eco-drc-8: drc pass, 0 violations, 131 windows, 24 not in an earlier draw
  eco-drc-10: drc pass, 0 violations, 131 windows, 11 not in an earlier draw
  distinct windows: 323 of 651 (21 x 31 windows of 9.666 x 9.822 um)
  touched: 8 of 8 cells wholly in checked windows, 24 of 24 nets wholly in checked windows

The boxes come from ``touched.tsv``, which the ECO script writes beside its
database, and ``flow/drc_windows.py --touched`` places them on the windows.
The router also rerouted ``_055652_``, a neighbour that the script did not
touch; its wire lies in four windows, all checked.

Over the six draws 323 distinct windows were checked. In the bank rows 303 of
378 windows were not checked, in the pin channels 121 of 144, and at the pair
abutments 48 of 54. Apart from the new cells, the rerouted wires and the fill
within 2 um of each new cell's start point, the ECO changed nothing, so
release 1.0's draws (run drc-1, 359 windows, all clean) still describe the
rest of the die.
