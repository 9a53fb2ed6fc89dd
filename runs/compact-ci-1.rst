Compact CI 1: CI with the derivative on clean clones
====================================================

CI now runs the function groups of release 1.0, the grade's part and the
derivative's part beside the release chain, each from the kit, the release
synthesis and the grade's patched copy. The derivative's part is its flow at
full size through detailed routing and the final repair, its route and
floorplan checks, its gate before detailed routing, then side by side scan
shift with equivalence, the spare check with both grid rules, and
``--early`` on its configuration. CI ends by holding the derivative's netlist
to release 2.0's and the final DEFs of releases 1.0 to 2.0 to their records.

Each run cloned the checkout into an empty folder, with the lock beside it,
an empty HOME and an empty build folder, and ran ``.ci/run`` with nothing
else on the machine:

.. list-table::
   :header-rows: 1

   * - Clone
     - ``.ci/run``
     - Side jobs done after
   * - 8f9cac4
     - passed, 21.2 min (1,270 s)
     - 8.5 min
   * - b431d85
     - passed, 19.2 min (1,149 s)
     - 7.9 min
   * - 5466cd2
     - passed, 21.3 min (1,277 s)
     - 10.0 min
   * - d608a47
     - passed, 18.0 min (1,078 s)
     - 7.3 min

The second commit adds only a run record and a README line to the first.
The third adds records, documents and the pin order file of the derivative's
hand-off set, which CI does not build. The fourth shares the endpoint reader
of the spare check and the grid generator, and the flow trees' recipe. In all
four, all six final DEFs came out byte for byte equal to the working build's:

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF sha256
   * - release 1.0
     - a1f95c42
   * - ECO 1
     - 2b2679de
   * - ECO 2
     - a7950aba
   * - ECO 3
     - 64923373
   * - release 2.0
     - 37b8e199
   * - derivative
     - b2b75d10

The end of each log::

  cmp build/grade/work/synth/tephra_ebuf.v build/compact/work/synth/tephra_ebuf.v
  check_release_defs: PASS (5 of 5 equal)

A first try on 6862281 stopped after 6 minutes because the disk was full:
the clones of the earlier runs and of release 2.0 had been left on it, and
the routers could not write their databases. They were removed and the third
clone ran on the next commit. A clean clone takes about 13 GB.

The release chain is the longest part, as before. Moving the function groups
off it let CI carry the derivative and still end 8 to 12 minutes inside the
30 minutes on these four clones. Release 2.0's clones took 21.4 to 29.5
minutes with nothing beside them (record release-2.0), so one clone's time
says little about the next, and the margin stays to be watched.
