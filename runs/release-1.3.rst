Release 1.3: tephra-ebuf 1.3
============================

Release 1.3 is release 1.2 with ECO 3, the port disable that closes an open
burst (run eco-3). It is a metal-only change on release 1.2's base layers.
Its code, configurations and sign-off record are those of commit 227b722. We
cloned that commit into an empty folder beside the locked limits, with an
empty HOME and an empty build folder, and ran ``.ci/run``, then ``make
signoff`` (run signoff-9), then the release bars on ECO 3's configuration
(run release-4)::

  signoff run signoff/tephra_ebuf_eco3.toml --release --out build/signoff/release

CI passed in 22.6 minutes (1,356 s), against 24.6 for release 1.2. Its ECO 3
part adds the ECO 3 stage, the route check, the count of changed layers, the
two-step equivalence and the spare check, and runs ECO 3's bench and the
early checks of the three ECO configurations side by side, with ECO 3's bench
in place of ECO 1's. One DRC draw of run eco3-drc-1 ran beside it on 3
threads. The flow rebuilt the final DEFs of release 1.0 (sha256 a1f95c42),
ECO 1 (2b2679de), ECO 2 (a7950aba) and ECO 3 (64923373) byte for byte against
the working build.

``make signoff`` took 144 minutes (8,633 s) and ended with exit 0. Two DRC
draws of run eco3-drc-1 ran beside its first half hour. For each of the four
layouts it built the hand-off set and read it back, rewrote the layout's
path record (``runs/final-paths.rst``, ``eco-paths.rst``, ``eco2-paths.rst``
and ``eco3-paths.rst``, all with no change), ran the own checks and then the
sign-off command. No own check failed. The lines of ECO 3's layout::

  readback: func SS worst setup slack 38.85 ps, the flow's own 38.84 ps, gap 0.00 ps (at most 2.0)
  readback: func SS worst hold slack 5.91 ps, the flow's own 5.90 ps, gap 0.00 ps (at most 2.0)
  LEF pins: 851 of 851, 0 differ
  compare_handoff: PASS (pins, pin files and outline equal to the release)
  clock_report: PASS
  check_pins: PASS (849 signal pins, 314 on the east, 119 on the north, 416 on the west, 3 pin files in build/eco3/handoff, 849 routed)
  check_utilization: PASS
  check_no_slvt: PASS (2 files, no SLVT cell or implant)
  SCAN SHIFT PASS: 16 chains, 28133 flops, 3756 shift cycles, 66 spare flops on no chain
  equivalence: exit 0 on build/eco3/synth/tephra_ebuf.v against the patched RTL
  equivalence: exit 0 on build/eco3/final/final.v against build/eco3/synth/tephra_ebuf.v
  check_spares: PASS (85 clusters, 67 main and 18 dense, 1086 cells, 66 flops (65 on clk_core, 1 on clk_apb), ..., 16 used and the rest tied)
  SIGNOFF PASS tephra_ebuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tephra_ebuf-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tephra_ebuf-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tephra_ebuf-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The earlier layouts gave the same lines as in run signoff-8. ECO 3's sign-off
counts 30 checks: its record check held the figures to those of run
eco3-signoff-1 and passed.

The release bars on ECO 3's configuration took 21 minutes (1,270 s) on the
same build and ended::

  PASS  frozen       15 of 15 items passed, 291 s
  PASS  mutants      2 of 2 items passed, 345 s
  PASS  gatesim      24 of 24 items passed, 1188 s
  PASS  ir           2 of 2 items passed, 1260 s
  PASS  drc          3 of 3 items passed, 1260 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tephra_ebuf-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

No item was open: there is no pending list, and every check that applies
passed, with the figures of the sign-off record.

Hand-off set
------------

``make handoff CHECK_STAGE=eco3`` wrote the set to ``build/eco3/handoff`` in
the clean clone, with ``files.sha256``. Sizes in bytes and the first eight
digits of each SHA-256:

.. list-table::
   :header-rows: 1
   :widths: 38 16 14 32

   * - File
     - Size
     - SHA-256
     - Against release 1.2
   * - ``tephra_ebuf.def``
     - 115,401,214
     - 64923373
     - differs (ECO 3's wiring)
   * - ``tephra_ebuf.gds``
     - 125,984,864
     - 9e6af4a0
     - differs
   * - ``tephra_ebuf.odb``
     - 123,302,164
     - 9e1628a3
     - differs
   * - ``tephra_ebuf.v``
     - 12,054,554
     - 4808d874
     - differs (D inputs of 16 flops)
   * - ``tephra_ebuf.lef``
     - 1,869,129
     - a79d003f
     - differs in obstructions; pins, size, class and origin equal
   * - ``tephra_ebuf_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 2,176,334, 2,141,787, 2,123,676
     - b9d60229, 6f9f4993, 0357eb08
     - differ
   * - ``tephra_ebuf_SS.spef`` (the same file for TT and FF)
     - 149,126,985
     - a9e5b16c
     - differs
   * - ``tephra_ebuf_func_SS.sdc``, ``_TT``, ``_FF``
     - 44,591, 44,625, 44,617
     - 45c353ce, 5c484782, 079c998c
     - equal
   * - ``tephra_ebuf_shift_SS.sdc``, ``_TT``, ``_FF``
     - 43,920, 43,955, 43,949
     - b11193f3, 17d97048, 502de8b6
     - equal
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
     - aa1d37cd
     - equal, and equal to release 1.0's
   * - ``vt_mix.rst``
     - 383
     - 19d0a170
     - equal (6,288 LVT and 70,160 RVT cells, no SLVT)
   * - ``spare_map.tsv``
     - 142,218
     - d6bcadc2
     - differs: the ``use`` column, and the connections of the 16 used spares

The GDS of the working build (a56a363c) and of the clean clone differ only
in the stream's dates; the DEFs are equal.

What changed from 1.2
---------------------

- A port disable closes the port's open burst at once, as a lost end word,
  also when the port sends no more words. Words of the burst after the close
  are ignored, also once the port is enabled again. Release 1.2 let the
  burst run to its ``eob`` (interface specification, Input word stream).
- Per port, the AOI22 and LVT NAND2 of one spare cluster now drive the D
  inputs of the word register's valid and ``sob`` flops, 16 spares in all.
  The NOR2 and inverter that drove them stay in place with open outputs.
- No cell was added, removed, moved or resized, and fill is unchanged. 80
  nets were rerouted. The masks of M1 to M5 and V1 to V4 changed; those of
  V5 to V9, M6 to M9 and every base layer are release 1.2's (run eco-3).
- Setup +38.1 ps at SS and hold +1.6 ps at FF are unchanged, and so are clock
  insertion and skew (303.5 ps and 27.9 ps at SS, own check). Power on the
  bench workload is 86.7 mW (86.6 in 1.2).
- The spare map marks the used spares in a new ``use`` column.
- No register gives the metal revision (integration notes).

The targets of the change were set from the plan before the first run. Its
results are those of runs eco-3 and eco3-signoff-1:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Goal
     - Limit
     - Release 1.3
   * - cells added, removed, moved, resized
     - at most 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 88
     - 80
   * - layers that a metal-only change may alter
     - M6 and above unchanged, M8, M9 and their vias at least
     - M1 to M5 and V1 to V4 changed, V5 to V9 and M6 to M9 unchanged

Layout
------

.. image:: ../doc/images/layout.png
   :width: 300

The picture is the layout of release 1.3 (run eco3-signoff-1), drawn by
``make picture CHECK_STAGE=eco3``. It shows sixteen line banks in two rows of
mirrored pairs, the descriptor macros at the mouths of the pin channels, the
clock tree (signal wires left out), the 85 clusters of spare cells (violet
bars 2 um tall), the eight clusters whose spares release 1.3 uses (olive bars
4 um tall), and the pin edges, with ports on the west, lanes on the east, and
APB, clocks and scan on the north.
