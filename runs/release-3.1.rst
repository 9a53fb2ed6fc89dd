Release 3.1: tephra-ebuf 3.1, the compact derivative with the repaired write skid
=================================================================================

Release 3.1 is the compact derivative with the repaired write skid: release
2.1's netlist laid out anew in release 3.0's outline, 190.944 x 286.416 um,
with release 3.0's pin places, floorplan, power grid and clock tree, and a
spare grid of its own. Release 3.1 is commit 79aa9d8, the same commit as
release 2.1, whose record gives the clone, the CI run and the lock
comparison. Release 3.0 is rebuilt at its own commit, 21dabb2.

make signoff
------------

The derivative's stage of ``make signoff`` (``signoff-compact``) ran at
5ab8fd1 in the clean clone in 53.6 minutes (run clean-signoff-1). It wrote
the hand-off set and read it back, drew the picture, rewrote the path record
(``runs/compact-paths.rst``, no change), ran every own check of its list and
the four-state check, then the sign-off command::

  own checks of the derivative: clock-report check-pins check-utilization vt-mix scan-shift equivalence check-compact-spares
  readback: LEF tephra_ebuf 190.944 x 286.416 um, 849 signal pins against 849 in the pin order
  readback: PASS
  clk_core  SS     func    28816     24     266.7     304.6    37.8      43.5      73.1
  check_pins: PASS (849 signal pins, 314 on the east, 119 on the north, 416 on the west, 3 pin files in build/handoff, 849 routed)
  utilization 76.3% (cells, taps and macros over the core); 87.1% with fill and decaps
  placed instances 93254 (fill and decaps aside)
  check_no_slvt: PASS (2 files, no SLVT cell or implant)
  SCAN SHIFT PASS: 16 chains, 28697 flops, 3832 shift cycles, 179 spare flops on no chain
  equivalence: exit 0 on build/final/final.v
  GRID: every row position within 10.00 um in x and y of a main cluster, largest at (57.483, 93.555)
  check_spares: PASS (179 clusters, 84 main and 95 dense, 2327 cells, 179 flops (179 on clk_core, 0 on clk_apb), ...)
  xcheck: no unknown control output after reset in +test=latency
  SIGNOFF PASS tephra_ebuf-compact: 28 passed

``compact-same-netlist`` held the derivative's synthesized netlist to the
grade's, byte for byte (sha256 cbde71e2 in CI).

Release bars
------------

At 26de881 the release bars passed in 32 minutes (1,923 s), with 28 groups
(``lock`` N/A, since the locked limits were not beside the clone) and the
mutant check at 86.7% (26 of 30) and 95% (19 of 20). At 79aa9d8, after the
four-state check in the derivative's tree had passed again, with the window
edge trials and the limits beside the clone, they took 31 minutes (1,862 s)
and ended::

  signoff run signoff/tephra_ebuf_compact.toml --release --out build/signoff/bars-3.1

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 318 s
  PASS  drc          3 of 3 items passed, 1437 s
  PASS  mutants      2 of 2 items passed, 1548 s
  PASS  clocks       16 of 16 items passed, 1610 s
  PASS  power        4 of 4 items passed, 1668 s
  PASS  gatesim      24 of 24 items passed, 1676 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tephra_ebuf-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No item was open. Every figure but the mutant check's and the bench's
simulation time equals that of the run at 26de881. The surviving mutants
are 24 and 29, as in release 2.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 3.0 (release-6)
     - Release 3.1 (release bars)
   * - setup at SS, func
     - 0 ps at 800 ps
     - +33.1 ps (a bank's ``complete_count`` into ``writable``)
     - +35.5 ps (port 6's skid head select into a bank's write data)
   * - hold at FF, func and shift
     - 0 ps (5 ps asked for)
     - +7.3 ps
     - +7.4 ps (a skid entry into a bank's write data)
   * - hold at SS and TT
     - 0 ps
     - +25.9 ps and +15.6 ps
     - +16.2 ps and +11.4 ps (lane 0 ready)
   * - port register skew at SS, clock slew at TT
     - 40 ps, 60 ps
     -
     - 16.9 ps, 32.9 ps
   * - lane throughput on the bench's workload
     - at least 320 Gb/s
     - 320.00 Gb/s
     - 320.00 Gb/s
   * - static IR drop
     - at most 2% a rail
     - 0.99% (6.95 mV)
     - 1.00% (7.00 mV)
   * - power at TT on the workload run
     -
     - 89.5 mW, 67.8 mW of it in the macros' views
     - 90.2 mW, 67.8 mW of it in the macros' views
   * - mutants caught (all, control)
     - 85%, 70%
     - 93.3%, 100%
     - 93.3% (28 of 30), 100% (20 of 20)
   * - lines and branches covered
     - 90%
     - 98.2% and 97.5%
     - 98.6% and 97.8%
   * - synthesized cells; registers
     - 160,000 at most
     - 67,185; 28,257
     - 72,847; 28,697 (release 2.1's netlist)
   * - die
     - 54,700 um2 at most
     - 54,689 um2
     - 54,689 um2
   * - utilization at sign-off
     -
     - 74.9%
     - 76.3%
   * - DRC on the default draw
     - no violation outside the stock rules
     - 0 (73,195 markers of the stock rules)
     - 0 (73,895 markers of the stock rules)

Power and IR drop rest on the SRAM macros' typical-only views and are
estimates.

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
     - Against release 3.0
   * - ``tephra_ebuf.def``
     - 122,279,902
     - 66a30c80
     - differs (new base layers)
   * - ``tephra_ebuf.gds``
     - 135,339,082
     - 55b11d7a
     - differs
   * - ``tephra_ebuf.odb``
     - 203,483,551
     - c3eed819
     - differs
   * - ``tephra_ebuf.v``
     - 13,508,446
     - 2a6e1764
     - differs (release 2.1's netlist, placed and repaired anew)
   * - ``tephra_ebuf.lef``
     - 2,361,731
     - 16a35d87
     - differs; outline and 849 signal pins as in the pin order
   * - ``tephra_ebuf_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 2,266,945, 2,282,929, 2,264,189
     - 10e36575, 5b64fa77, 92d9f63a
     - differ; each written in a session with its corner alone
   * - ``tephra_ebuf_SS.spef`` (the same file for TT and FF)
     - 166,636,035
     - 98f1df06
     - differs
   * - ``tephra_ebuf_func_SS.sdc``, ``_TT``, ``_FF``
     - 44,600, 44,609, 44,598
     - 77297d6a, 6942453f, 102b6340
     - differ
   * - ``tephra_ebuf_shift_SS.sdc``, ``_TT``, ``_FF``
     - 43,929, 43,939, 43,928
     - 0d6a0a90, 9fa56784, 4a178097
     - differ
   * - ``pin_order.csv``
     - 33,212
     - 9da4c301
     - equal
   * - ``pins_west_fec_decoders.csv``
     - 20,393
     - d2dc4c24
     - equal
   * - ``pins_east_reassembly_engine.csv``
     - 15,732
     - 35294c07
     - equal
   * - ``pins_north_chip_top.csv``
     - 5,795
     - 5fe0c03a
     - equal
   * - ``kit_manifest.json``
     - 47,981
     - 455cff42
     - equal
   * - ``vt_mix.rst``
     - 383
     - 5ca9c86a
     - differs (14,735 LVT and 74,740 RVT cells, no SLVT)
   * - ``spare_map.tsv``
     - 302,142
     - 953a1662
     - differs: 179 clusters and 2,327 cells, none used

The pin files, the pin order and the kit manifest have the checksums of
release 3.0's set, so the chip places release 3.1 from the same pin files.
Against the working build's set every file is byte for byte equal but the
GDS and the three SPEF files, which carry the date of their writing.

What changed from 3.0
---------------------

- The repaired write skid of release 2.1: short bursts no longer drop while
  their bank is replayed.
- The starting utilization is 73.0% against 71.7%, and the floorplan's
  ceiling for it 73.5% against 72.5% (run skid-compact-1).
- 179 spare clusters (2,327 cells) against 127: the grid keeps every dense
  point of the earlier runs, since grids derived from one run alone swung.
- Setup +35.5 ps at SS and hold +7.4 ps at FF, against +33.1 ps and +7.3 ps.
  Clock insertion and skew at SS are 304.6 ps and 37.8 ps, against 306.8 ps
  and 33.0 ps.

Layout
------

.. image:: ../doc/images/layout-compact-3.1.png
   :width: 300

The picture is the layout of release 3.1, drawn by the derivative's stage of
``make signoff`` in the clean clone (run clean-signoff-1). It shows the 179
spare clusters as violet bars.
