Release 3.0: tephra-ebuf 3.0, the compact derivative
====================================================

Release 3.0 is the compact derivative: release 2.0's netlist (the 1.25 GHz
grade, ``clk_core`` at 800 ps) laid out in the smaller slot of the chip's
cost-down revision, of the same shape, 190.944 x 286.416 um (54,689 um2,
11.5% less than release 2.0's 61,805 um2), with a floorplan, pin positions,
power grid, clock tree and spare grid of its own. Its pin sides and pin order
are release 2.0's. Releases 1.0 to 2.0 stay as they were, and the same commit
rebuilds the final layout of each of them byte for byte.

Release 3.0 is commit 21dabb2. The three release runs were made on a clean
clone of commit 2ecf778, and the figures come from that code. Reading the log
of its ``make signoff`` showed that the derivative's stage had run only the
spare check of its own checks (section "The derivative's own checks").
Commit 21dabb2 mends that list, and the derivative's stage of ``make
signoff`` then ran again, whole, at 21dabb2 in the same clone (run
signoff-12). 21dabb2 differs from 2ecf778 in that list and its guard, a
clock depth report that no stage uses (run compact-clock-1), and records and
documents; no stage's inputs differ.

We cloned 2ecf778 into an empty folder beside the locked limits, with an
empty HOME and an empty build folder, and ran ``.ci/run``, then ``make
signoff`` (run signoff-11), then the release bars on the derivative's
configuration (run release-6)::

  signoff run signoff/tephra_ebuf_compact.toml --release --out build/signoff/release

No other run went beside ``make signoff`` and the release bars; only short
file comparisons (checksums, log lines and the GDS comparison below) ran
during them. During ``.ci/run``, two one-minute reads of the working build's
final databases and two 7-second runs of the clock depth report (run
compact-clock-1), each on one thread at low priority, ran beside it.

CI
--

``.ci/run`` passed in 18.9 minutes (1,132 s), against 18.0 to 21.3 minutes on
the four clean clones of run compact-ci-1 and 21.6 for release 2.0. It
rebuilt the six final DEFs byte for byte against the working build's:
release 1.0 (sha256 a1f95c42), ECO 1 (2b2679de), ECO 2 (a7950aba), ECO 3
(64923373), release 2.0 (37b8e199) and the derivative (b2b75d10). It held the
derivative's synthesized netlist to release 2.0's (both 2c6b7e5c) and the
final DEFs of releases 1.0 to 2.0 to the checksums in their release
records::

  check_release_defs: PASS (5 of 5 equal)

After the release, ``make check-release-defs`` also holds release 3.0's final
DEF to this record, and CI runs ``compact-own-checks``. ``.ci/run`` on a clean
clone of 3c15826, with nothing beside it, passed in 17.4 minutes (1,046 s),
with the same six final DEFs, ``check_release_defs: PASS (6 of 6 equal)`` and
the derivative's full list of own checks.

make signoff
------------

``make signoff`` took 258 minutes (15,502 s) and ended with exit 0. By the
times of the sign-off reports, each counted from the end of the stage
before, the stages of release 1.0, ECO 1, ECO 2, ECO 3, release 2.0
(``signoff-grade``) and the derivative (``signoff-compact``) took 32, 42, 46,
49, 48 and 41 minutes, each with its hand-off set, picture, path record and
own checks. The first five took 217 minutes, against 183 in release 2.0's
run signoff-10, with the same output lines; the cause of the longer time was
not traced.

For the first five layouts, the lines of the own checks and of sign-off (166
lines, from the hand-off read-back to each ``SIGNOFF PASS``) are equal, line
by line, to those of run signoff-10. Every path record was rewritten, and
the eight slack figures that each stage printed for it are those of the
committed record; the files themselves were not compared before the clone
was removed. It ended::

  SIGNOFF PASS tephra_ebuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tephra_ebuf-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tephra_ebuf-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tephra_ebuf-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tephra_ebuf-1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tephra_ebuf-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  check_release_defs: PASS (5 of 5 equal)

The derivative's stage built its hand-off set with the pin check and the Vt
check on the set's files, its picture, its path record, the spare check with both grid rules, the four-state check and its
sign-off, whose record check held the figures to run compact-signoff-1::

  check_pins: PASS (849 signal pins, 314 on the east, 119 on the north, 416 on the west, 3 pin files in build/handoff, 849 routed)
  check_no_slvt: PASS (2 files, no SLVT cell or implant)
  readback: LEF tephra_ebuf 190.944 x 286.416 um, 849 signal pins against 849 in the pin order
  readback: func SS worst setup slack 35.85 ps, the flow's own 35.85 ps, gap 0.00 ps (at most 2.0)
  readback: func SS worst hold slack 25.25 ps, the flow's own 25.25 ps, gap -0.00 ps (at most 2.0)
  readback: PASS
  GRID: every row position within 10.00 um in x and y of a main cluster, largest at (57.483, 93.555)
  check_spares: PASS (127 clusters, 84 main and 43 dense, 1651 cells, 127 flops (127 on clk_core, 0 on clk_apb), ...)
  xcheck: no unknown control output after reset in +test=latency

The derivative's own checks
---------------------------

The derivative's stage ran none of the clock, utilization, scan shift and
equivalence checks, and not the pin and Vt checks as own checks. Its list,
``COMPACT_OWN_CHECKS := $(OWN_CHECKS) check-compact-spares`` in
``tools/compact.mk``, was an immediate assignment, and the Makefile includes
that file before it sets ``OWN_CHECKS``, so the list held the spare check
alone. The same list served run compact-signoff-2 in the working build,
whose record said that every own check ran and now says what did. The
figures of run compact-signoff-1 come from those checks run one by one on
the same layout.

Commit 21dabb2 makes the list expand when used, and adds
``compact-own-checks``, on which ``signoff-compact`` depends: it stops the
stage unless the list holds every check of ``OWN_CHECKS``. With the old
assignment put back it stopped::

  tools/compact.mk:141: *** the derivative's own checks [ check-compact-spares] lack some of every layout's [clock-report check-pins check-utilization vt-mix scan-shift equivalence].  Stop.

In the same clone, at 21dabb2, ``make signoff-compact`` then ran the
derivative's stage again with nothing beside it (run signoff-12). The hand-off
set was up to date and kept; the picture and the path record were written
again (the record's eight printed slacks those of the committed record);
every own check of the list ran and
passed, then the four-state check and the sign-off command::

  own checks of the derivative: clock-report check-pins check-utilization vt-mix scan-shift equivalence check-compact-spares
  clock     corner mode    sinks macros  earliest insertion    skew sink slew tree slew
  clk_core  SS     func    28324     24     273.8     306.8    33.0      44.3      72.3
  clk_core  TT     func    28324     24     203.2     227.2    24.0      30.7      67.0
  clk_core  FF     func    28324     24     161.5     186.6    25.1      24.4      65.9
  clock_report: PASS
  check_pins: PASS (849 signal pins, 314 on the east, 119 on the north, 416 on the west, 3 pin files in build/handoff, 849 routed)
  utilization 74.9% (cells, taps and macros over the core); 87.1% with fill and decaps
  placed instances 86929 (fill and decaps aside)
  check_utilization: PASS
  check_no_slvt: PASS (2 files, no SLVT cell or implant)
  SCAN SHIFT PASS: 16 chains, 28257 flops, 3774 shift cycles, 127 spare flops on no chain
  equivalence: exit 0 on build/final/final.v
  check_spares: PASS (127 clusters, 84 main and 43 dense, 1651 cells, 127 flops (127 on clk_core, 0 on clk_apb), ...)
  xcheck: no unknown control output after reset in +test=latency
  SIGNOFF PASS tephra_ebuf-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clock columns are the sinks (the macro pins among them), the macro
pins, the earliest arrival, the insertion, the skew, and the largest slew at
a sink and in the tree, in ps; the shift rows, left out here, equal the func
rows. The netlist holds 8,749 LVT and 74,401 RVT cells and no SLVT, and the GDS no
SLVT implant. Equivalence took 20 seconds (mode replace, with scan held
off). These are the figures of run compact-signoff-1. The stage took 34
minutes (2,058 s) and exited 0; its record check held the figures to run
compact-signoff-1. It ran at 21dabb2 on the clone's build folder, not on an
empty one: the stages before it are redone only when their inputs' content
changes, and none changed between 2ecf778 and 21dabb2.

Release bars
------------

The release bars on the derivative's configuration took 20 minutes (1,197 s)
on the clone's build at 2ecf778; of its 34 lines of checks, these and its
verdict::

  PASS  slack        36 of 36 items passed, 248 s
  PASS  lvs          7 of 7 items passed, 289 s
  PASS  clocks       16 of 16 items passed, 1035 s
  PASS  power        4 of 4 items passed, 1049 s
  PASS  gatesim      24 of 24 items passed, 1093 s
  PASS  drc          3 of 3 items passed, 1131 s
  PASS  routing      6 of 6 items passed, 1162 s
  PASS  ir           2 of 2 items passed, 1162 s
  PASS  mutants      2 of 2 items passed, 1187 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tephra_ebuf-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No item was open: there is no pending list, and every check that applies
passed. The configuration, the limits and the layout are the same at
21dabb2. Its figures equal those of run compact-signoff-1, beside release
2.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 2.0 (release-5)
     - Release 3.0 (release-6)
   * - setup at SS, func
     - 0 ps at 800 ps
     - +31.6 ps (lane ready)
     - +33.1 ps (a bank's ``complete_count`` into ``writable``)
   * - hold at FF, func and shift
     - 0 ps (5 ps asked for)
     - +7.6 ps
     - +7.3 ps
   * - hold at SS and TT
     - 0 ps
     - +22.9 ps and +17.9 ps
     - +25.9 ps and +15.6 ps
   * - lane throughput on the bench's workload
     - at least 320 Gb/s
     - 320.00 Gb/s
     - 320.00 Gb/s
   * - static IR drop
     - at most 2% a rail
     - 0.97% (6.78 mV)
     - 0.99% (6.95 mV)
   * - power at TT on the workload run
     -
     - 89.3 mW, 67.8 mW of it in the macros' views
     - 89.5 mW, 67.8 mW of it in the macros' views
   * - mutants caught (all, control)
     - 85%, 70%
     - 93.3%, 100%
     - 93.3%, 100%
   * - lines and branches covered
     - 90%
     - 98.2% and 97.5%
     - 98.2% and 97.5%
   * - synthesized cells; registers
     - 160,000 at most
     - 67,185; 28,257
     - 67,185; 28,257 (the same netlist)
   * - die
     - 61,810 um2 at most; 54,700 um2 at most for the derivative
     - 61,805 um2
     - 54,689 um2 (190.944 x 286.416 um)
   * - utilization at sign-off
     -
     - 66.1%
     - 74.9%
   * - DRC on the default draw
     - no violation outside the stock rules
     - 0
     - 0 (73,195 markers of the stock rules)

Hand-off set
------------

``make signoff`` wrote the derivative's set to ``build/compact/work/handoff``
in the clean clone, with ``files.sha256`` (``make compact-handoff`` builds the
set alone). Sizes in bytes and the first eight digits of each SHA-256:

.. list-table::
   :header-rows: 1
   :widths: 38 16 14 32

   * - File
     - Size
     - SHA-256
     - Against release 2.0
   * - ``tephra_ebuf.def``
     - 115,932,467
     - b2b75d10
     - differs (new base layers and outline)
   * - ``tephra_ebuf.gds``
     - 127,701,104
     - aff1797e
     - differs
   * - ``tephra_ebuf.odb``
     - 193,501,447
     - 6af2f023
     - differs
   * - ``tephra_ebuf.v``
     - 12,692,963
     - a517b591
     - differs (the same synthesized netlist, placed and repaired anew)
   * - ``tephra_ebuf.lef``
     - 1,928,136
     - b886a759
     - differs: 190.944 x 286.416 um, 849 signal pins at their new places,
       on the same edges and in the same order
   * - ``tephra_ebuf_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 2,295,612, 2,253,711, 2,250,860
     - d1930d45, 907598ee, 3914effa
     - differ; each written in a session with its corner alone (a lane
       output's clock-to-output at the smallest load: 359.2 ps at SS,
       261.9 ps at TT, 206.8 ps at FF)
   * - ``tephra_ebuf_SS.spef`` (the same file for TT and FF)
     - 155,208,463
     - 2a4d8529
     - differs
   * - ``tephra_ebuf_func_SS.sdc``, ``_TT``, ``_FF``
     - 44,617, 44,619, 44,604
     - 6135da1f, 4ffd458d, 2e83b2fe
     - differ (the derivative's port wires)
   * - ``tephra_ebuf_shift_SS.sdc``, ``_TT``, ``_FF``
     - 43,946, 43,949, 43,934
     - 9ccd233f, 48929f69, 7252059a
     - differ
   * - ``pin_order.csv``
     - 33,212
     - 9da4c301
     - new in the set: the pin order, the same as release 2.0's
   * - ``pins_west_fec_decoders.csv``
     - 20,393
     - d2dc4c24
     - differs: the same pins and order at the new places
   * - ``pins_east_reassembly_engine.csv``
     - 15,732
     - 35294c07
     - differs, as above
   * - ``pins_north_chip_top.csv``
     - 5,795
     - 5fe0c03a
     - differs, as above
   * - ``kit_manifest.json``
     - 47,981
     - 455cff42
     - differs: generated files hashed with the kit folder written as
       ``$KIT``
   * - ``vt_mix.rst``
     - 383
     - 72e2b768
     - differs (8,749 LVT and 74,401 RVT cells, no SLVT)
   * - ``spare_map.tsv``
     - 214,449
     - f9b8ef52
     - differs: 127 clusters and 1,651 cells on the derivative's grid, none
       used

Against the working build's set, every file but four is byte for byte
equal, the kit manifest among them: the clean clone's folder and the working
build's give the same manifest (sha256 455cff42). The three SPEF files differ
only in their ``*DATE`` line. The GDS files differ in 1,296 bytes; with the
date fields of the library's and its 216 cells' header records blanked, they
are equal (a one-off comparison outside the project's checks).

What changed from 2.0
---------------------

- The outline: 190.944 x 286.416 um with 1,044 rows, against 202.986 x
  304.479 um; 71.7% starting utilization of release 2.0's netlist, on
  purpose, against 63.5% (plan, Compact derivative).
- Pins: the same edges and order, at new places on the shorter edges; the
  chip must place release 3.0 from its own LEF and pin files (integration
  notes, Compact derivative).
- A floorplan, power grid, clock tree and spare grid of its own: 127 spare
  clusters (1,651 cells) on a grid derived for the core, every row position
  within 10 um of a main cluster; the scan enable tree is grouped again
  after placement.
- Setup +33.1 ps at SS and hold +7.3 ps at FF, against +31.6 ps and +7.6 ps.
  Clock insertion and skew at SS are 306.8 ps and 33.0 ps, against 292.8 ps
  and 25.7 ps: below two of the trunk's four taps the tree builder put one
  or two more levels (run compact-clock-1).
- The same RTL, netlist, registers, function and software view as release
  2.0, at 800 ps only (the 1.25 GHz grade).

Layout
------

.. image:: ../doc/images/layout-compact.png
   :width: 300

The picture is the layout of release 3.0 (run compact-signoff-1), drawn by
``make compact-run-picture``: the two bank rows, the band between them, the
rows east of the bank rows, the clock tree, the 127 spare clusters and the
pin edges.
