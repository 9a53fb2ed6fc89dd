Sign-off 1: first full run on the final layout
==============================================

The first whole run of the sign-off command, on the layout of routing 2,
passed 20 checks and failed nine::

  SIGNOFF FAIL tephra_ebuf (not signed off): 20 passed; failed: gatesim, equiv,
  rtl, structure, crossings, power, ir, parasitics, record

Setup, hold, clocks, electrical, constraints, exceptions, routing, DRC, LVS,
placement, macros, grid, coverage, mutants and the bench passed. Setup slack
was +39.4 ps and hold slack +0.3 ps over both modes and all corners.

Eight of the failures had one cause. The scan-enable tree named each net like
the buffer that drives it (``scan_en_tree_0_0``), so the sign-off command's
netlist reader stopped on the final netlist::

  ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same
  name was already created

Every check that reads that netlist (gatesim, equiv, rtl, structure,
crossings, power, ir) could not run, and the parasitics of the 614 tree nets
were dropped. The tree now names its nets ``scan_en_net_*`` and its buffers
``scan_en_buffer_*``. The ninth failure, ``record``, only asks for a first
run with ``--record``.

The mutant check passed its bars with four survivors: a close stamp entry
whose clock gate or enable is stuck (two draws), the complete-segment count
of one bank, and a lane's handover term. They are listed for better tests.
