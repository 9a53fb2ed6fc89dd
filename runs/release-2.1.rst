Release 2.1: tephra-ebuf 2.1, the 1.25 GHz grade with the repaired write skid
=============================================================================

Release 2.1 is release 2.0 with the repaired write skid, laid out anew on the
same outline, pins and pin order (``clk_core`` at 800 ps). Its RTL is release
1.3's with the grade's patch (``grade/rtl.patch``) and the skid repair
(``grade/skid_rtl.patch``), and its bench carries the short-burst trials, the
counter carry trial and the window edge trials (``grade/skid_tb.patch``).
Release 2.1 is commit 79aa9d8. Release 2.0 is rebuilt at its own commit,
9678ffd.

We cloned main into an empty folder with an empty HOME and an empty build
folder. ``make signoff`` ran there (run clean-signoff-1): releases 1.0 to 1.3
at 87291af, then the grade's stage, the derivative's stage and the release
DEF check at 5ab8fd1. The release bars then ran on the same build at
26de881 and passed. The bench then gained the window edge trials (run
edge-bench-1), so the clone was moved to 79aa9d8, where the grade's patched
copy was made again, the four-state check ran again in the grade's and the
derivative's trees, and the release bars ran again::

  signoff run signoff/tephra_ebuf_1g25.toml --release --out build/signoff/bars-2.1

Between 5ab8fd1 and 79aa9d8 the grade's inputs changed only in the bench
patch. The other commits change a CI target's printing, documents and
records. The rest of the two stages of ``make signoff`` (hand-off sets, own
checks on the layouts) was not run again at 79aa9d8, because none of it
reads the bench. Nothing else ran beside the release bars.

The locked limits were not beside the clone during ``make signoff`` and the
release bars at 26de881, so their ``lock`` group read N/A ("there is no
../shared/lock"). With the limits put beside the clone afterwards, at
26de881, ``signoff lock`` passed (270 locked files, none missing or changed)
and so did ``--only lock`` on the grade's and the derivative's
configurations (3 of 3 each), as did the ``lock`` group of the release bars
at 79aa9d8. No locked file changed after 87291af.

CI
--

``.ci/run`` on a clean clone of 429ca30, the commit that adds this record,
with an empty HOME, passed in 30.8 minutes (1,847 s). It rebuilt the final
DEFs of releases 1.0 to 1.3, 2.1 and 3.1 and held them to their records::

  PASS  build/grade/work/final/final.def sha256 10be418c3ef8f68b, runs/release-2.1.rst gives 10be418c
  PASS  build/compact/work/final/final.def sha256 66a30c80d61a93ad, runs/release-3.1.rst gives 66a30c80
  check_release_defs: PASS (6 of 6 equal)

It also held the derivative's synthesized netlist to the grade's (both
cbde71e2), ran the grade's bench with the window edge trials, and showed
the short-burst run fail on the RTL of releases 1.3 and 2.0. On b0c91e0,
before the bench change, it had passed in 24.8 minutes.

make signoff
------------

The grade's stage of ``make signoff`` (``signoff-grade``) first ran at
b8aba10 and was stopped before its sign-off command, once the pending row of
the mutant bar was known to fail with nothing under it (run
clean-signoff-1). In that run it wrote the hand-off set, read it back against
release 1.0's set and drew the picture::

  readback: LEF tephra_ebuf 202.986 x 304.479 um, 849 signal pins against 849 in the pin order
  readback: func SS worst setup slack 36.48 ps, the flow's own 36.48 ps, gap 0.00 ps (at most 2.0)
  readback: func SS worst hold slack 24.97 ps, the flow's own 24.97 ps, gap 0.00 ps (at most 2.0)
  readback: PASS
  LEF pins: 851 of 851, 0 differ
  compare_handoff: PASS (pins, pin files and outline equal to the release)

At 5ab8fd1 the stage ran again in 44.8 minutes. It found the set and the
picture up to date, rewrote the path record (``runs/grade-paths.rst``, no
change), ran every own check and the four-state check, then the sign-off
command::

  clk_core  SS     func    28763     24     272.8     298.2    25.4      44.6      80.5
  check_pins: PASS (849 signal pins, 314 on the east, 119 on the north, 416 on the west, 3 pin files in build/handoff, 849 routed)
  utilization 67.3% (cells, taps and macros over the core); 88.6% with fill and decaps
  placed instances 92358 (fill and decaps aside)
  check_no_slvt: PASS (2 files, no SLVT cell or implant)
  SCAN SHIFT PASS: 16 chains, 28697 flops, 3832 shift cycles, 126 spare flops on no chain
  equivalence: exit 0 on build/final/final.v
  check_spares: PASS (126 clusters, 86 main and 40 dense, 1638 cells, 126 flops (126 on clk_core, 0 on clk_apb), ...)
  xcheck: no unknown control output after reset in +test=latency

The readback's setup slack (36.48 ps) is the layout tool's own timing of the
set; the sign-off command's +26.9 ps below comes from its own extraction and
timing with 5% OCV.

The sign-off command ended with SIGNOFF PASS, 28 groups passed.

Release bars
------------

At 26de881 the release bars passed in 30 minutes (1,803 s), with 28 groups
(``lock`` N/A) and the mutant check at 86.7% (26 of 30) and 95% (19 of 20).
At 79aa9d8, with the window edge trials and the limits beside the clone,
they took 29 minutes (1,754 s) and ended::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 394 s
  PASS  power        4 of 4 items passed, 1422 s
  PASS  gatesim      24 of 24 items passed, 1514 s
  PASS  drc          3 of 3 items passed, 1546 s
  PASS  mutants      2 of 2 items passed, 1607 s
  PASS  clocks       16 of 16 items passed, 1742 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tephra_ebuf-1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No item was open: there is no pending list, and every check that applies
passed. Every figure but the mutant check's and the bench's simulation time
equals that of the run at 26de881. The window edge trials catch mutants 22,
28 and 99 in the run ``shared_lines``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 2.0 (release-5)
     - Release 2.1 (release bars)
   * - setup at SS, func
     - 0 ps at 800 ps
     - +31.6 ps (lane ready)
     - +26.9 ps (lane ready)
   * - hold at FF, func and shift
     - 0 ps (5 ps asked for)
     - +7.6 ps
     - +7.1 ps (a skid entry into a bank's write data)
   * - hold at SS and TT
     - 0 ps
     - +22.9 ps and +17.9 ps
     - +24.4 ps and +17.7 ps
   * - clock skew at SS, port register skew, clock slew at TT
     - 40 ps port skew, 60 ps slew
     -
     - 26.6 ps, 8.2 ps, 32.3 ps
   * - lane throughput on the bench's workload
     - at least 320 Gb/s
     - 320.00 Gb/s
     - 320.00 Gb/s
   * - static IR drop
     - at most 2% a rail
     - 0.97% (6.78 mV)
     - 0.97% (6.78 mV)
   * - power at TT on the workload run
     -
     - 89.3 mW, 67.8 mW of it in the macros' views
     - 89.7 mW, 67.8 mW of it in the macros' views
   * - mutants caught (all, control)
     - 85%, 70%
     - 93.3%, 100%
     - 93.3% (28 of 30), 100% (20 of 20)
   * - lines and branches covered
     - 90%
     - 98.2% and 97.5%
     - 98.6% and 97.8%
   * - synthesized cells; registers; die
     - 160,000 at most; 61,810 um2 at most
     - 67,185; 28,257; 61,805 um2
     - 72,847; 28,697; 61,805 um2
   * - utilization at sign-off
     -
     - 66.1%
     - 67.3%
   * - DRC on the default draw
     - no violation outside the stock rules
     - 0
     - 0 (78,811 markers of the stock rules)

The surviving mutants are 24 and 29 (the write window's candidates, ports 0
and 3), which only move an internal write by a cycle (run edge-bench-1).
Power and IR drop rest on the SRAM macros' typical-only views and are
estimates.

Hand-off set
------------

``make signoff`` wrote the grade's set to ``build/grade/work/handoff`` in the
clean clone, with ``files.sha256`` (``make grade-handoff`` builds the set
alone). Sizes in bytes and the first eight digits of each SHA-256:

.. list-table::
   :header-rows: 1
   :widths: 38 16 14 32

   * - File
     - Size
     - SHA-256
     - Against release 2.0
   * - ``tephra_ebuf.def``
     - 126,680,287
     - 10be418c
     - differs (new base layers)
   * - ``tephra_ebuf.gds``
     - 139,154,580
     - f85a31f2
     - differs
   * - ``tephra_ebuf.odb``
     - 212,827,826
     - 1a3d6b88
     - differs
   * - ``tephra_ebuf.v``
     - 13,368,132
     - 60f1a1bd
     - differs (the repaired skid)
   * - ``tephra_ebuf.lef``
     - 2,532,795
     - 6e9e2427
     - differs; outline and 851 LEF pins equal to release 1.0's
       (``compare_handoff``)
   * - ``tephra_ebuf_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 2,225,718, 2,169,639, 2,168,158
     - 2f20fb47, 2b2c2de0, b8be2c8a
     - differ; each written in a session with its corner alone
   * - ``tephra_ebuf_SS.spef`` (the same file for TT and FF)
     - 166,644,492
     - 5db981f1
     - differs
   * - ``tephra_ebuf_func_SS.sdc``, ``_TT``, ``_FF``
     - 44,615, 44,613, 44,585
     - f194585e, 15cf2422, 7d901ad3
     - differ
   * - ``tephra_ebuf_shift_SS.sdc``, ``_TT``, ``_FF``
     - 43,944, 43,943, 43,915
     - f00ee1a1, 909eaa33, 82304720
     - differ
   * - ``pins_west_fec_decoders.csv``
     - 20,400
     - e302d7b1
     -
   * - ``pins_east_reassembly_engine.csv``
     - 15,737
     - 597c0bbd
     -
   * - ``pins_north_chip_top.csv``
     - 5,809
     - 6e28a6b9
     -
   * - ``kit_manifest.json``
     - 47,981
     - 455cff42
     -
   * - ``vt_mix.rst``
     - 383
     - 44c0b610
     - 14,023 LVT and 73,864 RVT cells, no SLVT
   * - ``spare_map.tsv``
     - 212,707
     - e76a925d
     - 126 clusters and 1,638 cells on release 1.2's grid, none used

The release 2.0 column compares with the set of record release-2.0; the pin
files and the kit manifest were not compared with it here. Against the
working build's set every file is byte for byte equal but the GDS and the
three SPEF files, which carry the date of their writing.

What changed from 2.0
---------------------

- A line for a bank line that a waiting skid entry already holds updates
  that entry, except the bank's oldest entry outside a replay read of that
  bank, and each bank drains its own lines, so the replay of one bank holds
  only its own (plan, Repaired write skid). Short bursts no longer drop
  while their bank is replayed: the short-burst trials that lose 9, 4, 2 and
  1 of 40 bursts on release 2.0 lose none (run skid-bench-1).
- 440 more flops in the skid (28,697 registers against 28,257), and setup at
  SS +26.9 ps against +31.6 ps, on the same lane ready path.
- Software sees the same registers and ``ID`` value.

Layout
------

.. image:: ../doc/images/layout-grade-2.1.png
   :width: 300

The picture is the layout of release 2.1, drawn by the grade's stage of
``make signoff`` in the clean clone (run clean-signoff-1) with the script of
release 1.3's picture (``flow/layout_picture.tcl``). It shows release 1.0's
floorplan and pin edges and the 126 spare clusters (violet bars).
