Release 1.2: tephra-ebuf 1.2
============================

Release 1.2 is release 1.1 with ECO 2, the spare cell clusters (run eco-2),
and is the layout for the chip's base-layer tape-out. Its code,
configurations and sign-off record are those of commit 8b51803. We cloned
that commit into an empty folder beside the locked limits, with an empty
HOME and an empty build folder, and ran ``.ci/run``, then ``make signoff``
(run signoff-8), then the release bars on ECO 2's configuration (run
release-3)::

  signoff run signoff/tephra_ebuf_eco2.toml --release --out build/signoff/release

CI passed in 24.6 minutes (1,477 s). Its ECO 2 part (the ECO 2 stage, the
route check on its database, the mutant proofs, the two-step equivalence
with the patched RTL, the spare check and ``--early`` on ECO 2's
configuration) took about 7.5 minutes. The flow rebuilt the final DEFs of
release 1.0 (sha256 a1f95c42), ECO 1 (2b2679de) and ECO 2 (a7950aba) byte
for byte against the working build.

``make signoff`` took 116 minutes (6,954 s) and ended with exit 0. For each
of the three layouts it built the hand-off set and read it back, rewrote the
layout's path record (``runs/final-paths.rst``, ``runs/eco-paths.rst`` and
``runs/eco2-paths.rst``, all with no change), ran the own checks and then
the sign-off command. No own check failed. The lines of ECO 2's layout::

  readback: func SS worst setup slack 38.85 ps, the flow's own 38.85 ps, gap 0.00 ps (at most 2.0)
  readback: func SS worst hold slack 5.90 ps, the flow's own 5.90 ps, gap 0.01 ps (at most 2.0)
  compare_handoff: PASS (pins, pin files and outline equal to the release)
  clock_report: PASS
  check_pins: PASS (849 signal pins, 314 on the east, 119 on the north, 416 on the west, 3 pin files in build/eco2/handoff, 849 routed)
  check_utilization: PASS
  check_no_slvt: PASS (2 files, no SLVT cell or implant)
  SCAN SHIFT PASS: 16 chains, 28133 flops, 3756 shift cycles, 66 spare flops on no chain
  equivalence: exit 0 on build/eco/synth/tephra_ebuf.v against the patched RTL
  equivalence: exit 0 on build/eco2/final/final.v against build/eco/synth/tephra_ebuf.v
  check_spares: PASS (85 clusters, 67 main and 18 dense, 1086 cells, 66 flops (65 on clk_core, 1 on clk_apb), ...)
  SIGNOFF PASS tephra_ebuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tephra_ebuf-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tephra_ebuf-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Releases 1.0 and 1.1 gave the same lines as in run signoff-7 on their
layouts. ECO 2's sign-off counts 30 checks: its record check held the
figures to those of run eco2-signoff-1 and passed.

The release bars on ECO 2's configuration took 22 minutes (1,290 s) on the
same build and ended::

  PASS  frozen       6 of 6 items passed, 334 s
  PASS  mutants      2 of 2 items passed, 346 s
  PASS  gatesim      24 of 24 items passed, 1188 s
  PASS  ir           2 of 2 items passed, 1258 s
  PASS  drc          3 of 3 items passed, 1277 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tephra_ebuf-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

No item was open: there is no pending list, and every check that applies
passed, with the figures of the sign-off record.

What changed from 1.1
---------------------

- 85 clusters of 13 spare cells stand in free sites of release 1.1's
  layout, on a 20 um grid with a 10 um grid over the paths that keep less
  than 80 ps, 1,086 cells in all: 1,020 gates and tie cells and 66 scan
  flops. Every spare input is tied within its cluster, and no spare output
  has a net. 19 clusters have no flop, because no qualifying clock leaf was
  in reach.
- The spare flops are on ungated clock leaves (65 on ``clk_core``, one on
  ``clk_apb``) and on no scan chain. 56 leaves gained a sink.
- No cell moved or went, and the pins, pin order, outline and the clock
  tree's own cells are unchanged. 247 nets were rerouted, the 170 tie nets
  and 56 leaves among them.
- Setup +38.1 ps at SS and hold +1.6 ps at FF are unchanged, and so are
  clock insertion and skew (303.4 ps and 27.9 ps at SS, own check). The
  netlist has 6,288 LVT and 70,160 RVT cells, no SLVT. Power on the bench
  workload is 86.6 mW (86.5 in 1.1).
- The hand-off set carries the spare map, ``spare_map.tsv``.

Hand-off set
------------

``make handoff CHECK_STAGE=eco2`` wrote the set below into
``build/eco2/handoff``, read it back in a fresh OpenROAD session and compared
it with release 1.0's set. The list is the set's own ``files.sha256``, with
sizes in bytes::

  161cb66e1802e76901e39b9ec00032777a9b4528f980bcbec23bc66abb3d07f7          47790  kit_manifest.json
  597c0bbdfb7add38be0043c66c4cd684aed18ed6ffd433847cf27776f7c40985          15737  pins_east_reassembly_engine.csv
  6e28a6b994024be145072f1fa1aa96179f993303d5b94c1bdf8ece13a4f4c1fb           5809  pins_north_chip_top.csv
  e302d7b1ba63d1209e2ad8f282957a9dc9a10490158907f559e9799080744c95          20400  pins_west_fec_decoders.csv
  339b2c25632443f95b028fe23fb82c5788decfbd033e4f90863479a83f69e489         139932  spare_map.tsv
  a7950aba1127d5424769f025acd65d9b12d266c2dd31a8dfdfb37d56d878bbee      115370254  tephra_ebuf.def
  b5f0233e3ec303c29b5ef1031021cb7b5dcd1c665bb48c7e106e9ccaf1924b29      125941732  tephra_ebuf.gds
  52b83fdfc27328353312497b87cb8c8bc245ef95eb4018e836e32139a61a4bb8        1868230  tephra_ebuf.lef
  d50ee8642de2894d5d8e19e21e97c42bc8df1995094336283428957db42c0dc2      191657883  tephra_ebuf.odb
  56ca2012c1db74f8c1bf29f0f3f91d58d4c6094c309ed1ff446a0b3b381e8237       12054376  tephra_ebuf.v
  358a0674d45852b20e4402d276c85fc4d9af7dafe9bd9f50ac1d4761d79ce2be        2123671  tephra_ebuf_FF.lib
  024b32768018a54d411a8edfb14539535cf3d965a5cb7bbb221a478dbfa3e251      149053277  tephra_ebuf_FF.spef
  9450855ab5320281b9a2d0da5575b662a34ce59403e3d1d54066eb849416b520        2176457  tephra_ebuf_SS.lib
  024b32768018a54d411a8edfb14539535cf3d965a5cb7bbb221a478dbfa3e251      149053277  tephra_ebuf_SS.spef
  880668fbcef59f651902fd1b4ea68cbb3ecf3a0dcb4b57a308aaad0596fba340        2141667  tephra_ebuf_TT.lib
  024b32768018a54d411a8edfb14539535cf3d965a5cb7bbb221a478dbfa3e251      149053277  tephra_ebuf_TT.spef
  079c998c9420062dc405e2bc8e6414c747504d3e9abb6c0d7f9f5ad6644f7e90          44617  tephra_ebuf_func_FF.sdc
  45c353ce6c02eb4276750e466411894b74ac2165ff8ce33619d3e225245fe8cf          44591  tephra_ebuf_func_SS.sdc
  5c484782e7f769326564904d064263ed241bc9b3350416e37cea1172cc40aed3          44625  tephra_ebuf_func_TT.sdc
  502de8b6a78fe84870ff2d2a859e932ce4336d411354a90c92226e70a39ed1e4          43949  tephra_ebuf_shift_FF.sdc
  b11193f318fcaf4eef03b9f94be6a12e79a81a84f1a67e947d530b931e488d4d          43920  tephra_ebuf_shift_SS.sdc
  17d97048a8328b7408be5235391d74d9a84a12a34ba3cfa6555e2f9b6299953b          43955  tephra_ebuf_shift_TT.sdc
  19d0a17008458ad6f5222b489b9000da2a259a7ce7e397504b3de2a01e5daa5f            383  vt_mix.rst

Against the sets of releases 1.0 and 1.1 from the same clone:

- The three pin files and the kit manifest are byte-equal to both.
- The LEF has release 1.0's size, class, origin and 851 pins
  (``compare_handoff: PASS``). Its obstructions differ over the clusters
  and the rerouted wires.
- The resolved SDC files differ from release 1.1's in the delays of the
  scan ports only. Those follow the clock arrival at the register nearest
  the mean, which the 66 new sinks moved to another register, so the
  delays moved by 3.3 to 5.8 ps.
- The DEF, GDS, database, netlist, SPEF, Liberty models and Vt report carry
  the change, and the spare map is new.

The GDS checksum changes from build to build in the time stamps of its
headers, as in the earlier releases. The routed database is in the
place-and-route tool's schema, which the installed OpenROAD cannot read, so
the routed DEF is part of the set. Timing and power through the SRAM macros
rest on their typical-only views and are estimates.
