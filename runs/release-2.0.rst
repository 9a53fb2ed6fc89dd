Release 2.0: tephra-ebuf 2.0, the 1.25 GHz grade
=================================================

Release 2.0 is the 1.25 GHz grade of the block (``clk_core`` at 800 ps): the
function, outline, pins and pin order of release 1.3 on a new set of base
layers, laid out from RTL with the full flow. Its RTL is release 1.3's with
the grade's frozen patch (``grade/rtl.patch``, run grade-place-3). Its code,
configurations and sign-off record are those of commit 9678ffd. Releases 1.0
to 1.3 stay as they were, and the same commit rebuilds the final layout of
each of them byte for byte.

We cloned 9678ffd into an empty folder beside the locked limits, with an
empty HOME and an empty build folder, and ran ``.ci/run``, then ``make
signoff`` (run signoff-10), then the release bars on the grade's
configuration (run release-5)::

  signoff run signoff/tephra_ebuf_1g25.toml --release --out build/signoff/release

No other run went beside them; only short file comparisons (checksums and
the GDS comparison below) ran during the release bars.

CI
--

``.ci/run`` passed in 21.6 minutes (1,293 s), against 22.6 for release 1.3.
Its grade part, beside the release chain, runs the grade's flow at full size
through the final repair, its route and floorplan checks, scan shift,
equivalence, the bench at 0.8 ns with the enable-copy checker, the unit
bench, the k-induction proof of the skid and bank controls, the proof of
mutant survivor 96, ``--early``, and ``lock``, ``design`` and ``bench`` on the
grade's configuration, and the check that its spare grid equals release
1.2's. The flow rebuilt the final DEFs of release 1.0 (sha256 a1f95c42), ECO 1
(2b2679de), ECO 2 (a7950aba), ECO 3 (64923373) and the grade (37b8e199) byte
for byte against the working build.

CI also ran on clean clones of commits before and after the release. Each
run rebuilt the same five final DEFs as the working build:

.. list-table::
   :header-rows: 1
   :widths: 20 40 15 25

   * - Clone
     - Beside it
     - Time
     - Note
   * - e174bf4
     - three DRC draws of 3 threads each
     - 28.5 min (1,707 s)
     - with an empty HOME, and the grade's part ended after 8 minutes
   * - 7ad2b9d
     - nothing
     - 21.4 min (1,281 s)
     -
   * - 9678ffd (the release clone above)
     - nothing
     - 21.6 min (1,293 s)
     -
   * - c11d65f
     - nothing
     - 29.5 min (1,768 s)
     - the release flow's routing took 6.2 minutes, against 4.3 on the
       release clone

The machine's speed varies from run to run, so CI keeps little margin under
its 30 minutes.

make signoff
------------

``make signoff`` took 183 minutes (10,999 s) and ended with exit 0. By the
times of the sign-off reports, release 1.0's stage took 36 minutes, ECO 1's
33, ECO 2's 40, ECO 3's 37 and the grade's (``signoff-grade``) 37; the four
earlier stages took 144 minutes in release 1.3's run signoff-9. For each of
the five layouts it built the hand-off set and read it back, rewrote the
layout's path record (``runs/final-paths.rst``, ``eco-paths.rst``,
``eco2-paths.rst``, ``eco3-paths.rst`` and ``grade-paths.rst``, all with no
change), ran the own checks and then the sign-off command. No own check
failed. The four earlier layouts gave the same lines as in run signoff-9,
compared line by line. The lines of the grade's layout::

  spare_map: 1638 spare cells in 126 clusters written to build/final/spare_map.tsv
  readback: LEF tephra_ebuf 202.986 x 304.479 um, 849 signal pins against 849 in the pin order
  readback: func SS worst setup slack 37.85 ps, the flow's own 37.85 ps, gap 0.00 ps (at most 2.0)
  readback: func SS worst hold slack 19.47 ps, the flow's own 19.47 ps, gap 0.00 ps (at most 2.0)
  readback: PASS
  LEF pins: 851 of 851, 0 differ
  compare_handoff: PASS (pins, pin files and outline equal to the release)
  clk_core  SS     func    28323     24     267.1     292.8    25.7      44.0      82.0
  clock_report: PASS
  check_pins: PASS (849 signal pins, 314 on the east, 119 on the north, 416 on the west, 3 pin files in build/handoff, 849 routed)
  utilization 66.1% (cells, taps and macros over the core); 88.6% with fill and decaps
  placed instances 86004 (fill and decaps aside)
  check_utilization: PASS
  check_no_slvt: PASS (2 files, no SLVT cell or implant)
  SCAN SHIFT PASS: 16 chains, 28257 flops, 3774 shift cycles, 126 spare flops on no chain
  equivalence: exit 0 on build/final/final.v
  check_spares: PASS (126 clusters, 86 main and 40 dense, 1638 cells, 126 flops (126 on clk_core, 0 on clk_apb), ...)
  xcheck: no unknown control output after reset in +test=latency
  SIGNOFF PASS tephra_ebuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tephra_ebuf-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tephra_ebuf-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tephra_ebuf-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tephra_ebuf-1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The grade's paths in the build folder are those of its own flow tree
(``build/grade/work``). Its sign-off counts 29 checks: its record check held
the figures to those of run grade-signoff-1 and passed.

Release bars
------------

The release bars on the grade's configuration took 21 minutes (1,273 s) on
the same build and ended::

  PASS  slack        36 of 36 items passed, 331 s
  PASS  power        4 of 4 items passed, 1101 s
  PASS  gatesim      24 of 24 items passed, 1163 s
  PASS  clocks       16 of 16 items passed, 1172 s
  PASS  drc          3 of 3 items passed, 1221 s
  PASS  ir           2 of 2 items passed, 1260 s
  PASS  mutants      2 of 2 items passed, 1263 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tephra_ebuf-1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No item was open: there is no pending list, and every check that applies
passed. Its figures equal those of run grade-signoff-1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 2.0
   * - setup at SS, func
     - 0 ps at 800 ps
     - +31.6 ps (lane ready)
   * - hold at FF, func and shift
     - 0 ps (5 ps asked for)
     - +7.6 ps
   * - hold at SS and TT
     - 0 ps
     - +22.9 ps and +17.9 ps
   * - lane throughput on the bench's workload
     - at least 320 Gb/s
     - 320.00 Gb/s
   * - static IR drop
     - at most 2% a rail
     - 0.97% (6.78 mV)
   * - power at TT on the workload run
     -
     - 89.3 mW, 67.8 mW of it in the macros' views
   * - mutants caught (all, control)
     - 85%, 70%
     - 93.3%, 100%
   * - lines and branches covered
     - 90%
     - 98.2% and 97.5%
   * - synthesized cells; registers; die
     - 160,000 at most; 61,810 um2 at most
     - 67,185; 28,257; 61,805 um2
   * - utilization at sign-off
     -
     - 66.1%

Hand-off set
------------

``make signoff`` wrote the grade's set to ``build/grade/work/handoff`` in the
clean clone, with ``files.sha256`` (``make grade-handoff`` builds the set
alone). Sizes in
bytes and the first eight digits of each SHA-256:

.. list-table::
   :header-rows: 1
   :widths: 38 16 14 32

   * - File
     - Size
     - SHA-256
     - Against release 1.3
   * - ``tephra_ebuf.def``
     - 119,201,472
     - 37b8e199
     - differs (new base layers)
   * - ``tephra_ebuf.gds``
     - 130,350,792
     - 41bd4259
     - differs
   * - ``tephra_ebuf.odb``
     - 200,624,608
     - b0ec91b3
     - differs
   * - ``tephra_ebuf.v``
     - 12,563,716
     - c3cea2c9
     - differs
   * - ``tephra_ebuf.lef``
     - 2,092,778
     - 8e4557b8
     - differs in obstructions; 851 of 851 pins equal to release 1.0's, and
       size, class and origin equal
   * - ``tephra_ebuf_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 2,198,793, 2,165,972, 2,149,210
     - 1684459b, 5e3302bb, b451285d
     - differ; each written in a session with its corner alone
   * - ``tephra_ebuf_SS.spef`` (the same file for TT and FF)
     - 155,490,316
     - d34149f0
     - differs
   * - ``tephra_ebuf_func_SS.sdc``, ``_TT``, ``_FF``
     - 44,623, 44,615, 44,607
     - 92cee6ed, d76cefe8, eb103696
     - differ (``clk_core`` at 800 ps and the grade's port budgets)
   * - ``tephra_ebuf_shift_SS.sdc``, ``_TT``, ``_FF``
     - 43,952, 43,945, 43,938
     - 5a31c453, 87a1b1b2, 858a600c
     - differ
   * - ``pins_west_fec_decoders.csv``
     - 20,400
     - e302d7b1
     - equal, and equal to release 1.0's
   * - ``pins_east_reassembly_engine.csv``
     - 15,737
     - 597c0bbd
     - equal, and equal to release 1.0's
   * - ``pins_north_chip_top.csv``
     - 5,809
     - 6e28a6b9
     - equal, and equal to release 1.0's
   * - ``kit_manifest.json``
     - 47,790
     - 6033d91c
     - differs in one entry, the checksum of the generated KLayout
       technology file, whose LEF paths are absolute
   * - ``vt_mix.rst``
     - 383
     - e32d4d12
     - differs (8,480 LVT and 73,053 RVT cells, no SLVT)
   * - ``spare_map.tsv``
     - 212,730
     - 5c35e266
     - differs: 126 clusters and 1,638 cells on release 1.2's grid, none used

Against the working build, the DEF, ODB, netlist, LEF, Liberty views, SDC
files, pin files, spare map and Vt table are equal. The SPEF differs only in
its ``*DATE`` line. The GDS files differ in 1,308 bytes; with the date fields
of the library's and its 218 cells' header records blanked, they are equal
(a one-off comparison outside the project's checks). The kit manifest
differs, since it holds the checksum of a generated file that names the build
folder's absolute path; the same holds for the manifest of every release set.

What changed from 1.3
---------------------

- ``clk_core`` runs at 800 ps (1.25 GHz) in func, against 900.9 ps; lane
  throughput with both lanes busy is 320 Gb/s, against 284 Gb/s. Register
  paths, port budgets, crossings and the scan port budget follow the period
  as the specification derives them (specification, 1.25 GHz grade).
- The register file's 32-bit counters are split into two 16-bit halves with a
  carry flop, and the carry is in the upper half's gate enable, so no read
  returns a value made of two counts (review case G2). A read in the cycle
  of a carry out of bit 15 returns the value before the increment (interface
  specification, Counters).
- The write skid's head bank and line are held in flops with a push bypass,
  and each bank's write window flag is a flop (review case G1), proved equal
  to release 1.3's skid and bank control by a sequential miter.
- Lane ready, the lane stages and the scheduler are unchanged in RTL. The
  setup repair on placement wires sizes lane ready's select driver (review
  case G3), and no lane stage is added, so lane latency stays 7 cycles
  (review case G4).
- It is a new set of base layers: every mask differs from release 1.3's. The
  outline, the pins, their order and layers, and the LEF pins are release
  1.0's.
- 126 spare clusters (1,638 cells) stand on every point of release 1.2's
  grid, against 85 clusters in 1.2 and 1.3.
- Setup +31.6 ps at SS and hold +7.6 ps at FF, against +38.1 ps and +1.6 ps.
  Clock insertion and skew at SS are 292.8 ps and 25.7 ps, against 303.5 ps
  and 27.9 ps. Power on the bench workload is 89.3 mW at TT, against 86.7 mW.
- Software sees the same registers, and ``ID`` reads the same value as in
  releases 1.0 to 1.3 (integration notes, 1.25 GHz grade).

Layout
------

.. image:: ../doc/images/layout-grade.png
   :width: 300

The picture is the layout of release 2.0 (run grade-signoff-1), drawn from
the grade's final DEF by ``make grade-run-picture`` with the script of
release 1.3's picture (``flow/layout_picture.tcl``). It shows the floorplan
and pin edges of release 1.0, with the 126 spare clusters that stand on every
point of release 1.2's grid (violet bars 2 um tall).
