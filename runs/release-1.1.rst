Release 1.1: tephra-ebuf 1.1
============================

Release 1.1 is release 1.0 with ECO 1, the lane start rule (run eco-1). Its
code, configurations and sign-off record are those of commit 1dff82a. We
cloned that commit into an empty folder beside the locked limits, with an
empty HOME and an empty build folder, and ran ``.ci/run``, then ``make
signoff`` (run signoff-7), then the release bars on the ECO's configuration
(run release-2)::

  signoff run signoff/tephra_ebuf_eco1.toml --release --out build/signoff/release

CI passed in 19 minutes. Its ECO part (the ECO stage, the route check on its
database, the two-step equivalence with the patched RTL, and ``--only
lock,design,bench`` and ``--early`` on the ECO's configuration) took about 8
minutes. The flow rebuilt release 1.0's final DEF byte for byte (sha256
a1f95c42) and the ECO's DEF equal to that of run eco-signoff-1 (sha256
2b2679de).

``make signoff`` took 72 minutes and ended with exit 0. For each layout it
built the hand-off set and read it back, rewrote the layout's path record
(``runs/final-paths.rst`` and ``runs/eco-paths.rst``, both with no change),
ran the own checks and then the sign-off command. No own check failed::

  readback: func SS worst setup slack 38.85 ps, the flow's own 38.85 ps, gap 0.00 ps (at most 2.0)
  compare_handoff: PASS (pins, pin files and outline equal to the release)
  clock_report: PASS
  check_pins: PASS (849 signal pins, 314 on the east, 119 on the north, 416 on the west, 3 pin files in build/eco/handoff, 849 routed)
  check_utilization: PASS
  check_no_slvt: PASS (2 files, no SLVT cell or implant)
  SCAN SHIFT PASS: 16 chains, 28133 flops, 3756 shift cycles
  equivalence: exit 0 on build/eco/synth/tephra_ebuf.v against the patched RTL
  equivalence: exit 0 on build/eco/final/final.v against build/eco/synth/tephra_ebuf.v
  SIGNOFF PASS tephra_ebuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tephra_ebuf-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lines above are those of the ECO's layout; release 1.0's own checks gave
the same lines on its layout, with a single equivalence proof, and no
comparison of hand-off sets. The ECO's sign-off counts 30 checks, one more
than release 1.0's, because its frozen check applies. Its record check held
the figures to those of run eco-signoff-1 and passed.

The release bars on the ECO's configuration took 26 minutes on the same
build and ended::

  PASS  frozen       5 of 5 items passed, 458 s
  PASS  mutants      2 of 2 items passed, 1376 s
  PASS  gatesim      24 of 24 items passed, 1455 s
  PASS  ir           2 of 2 items passed, 1489 s
  PASS  drc          3 of 3 items passed, 1558 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tephra_ebuf-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

No item was open: there is no pending list, and every check that applies
passed, with the figures of the sign-off record.

What changed from 1.0
---------------------

- A lane with no line in flight starts a granted segment and raises valid
  without waiting for ready; an idle lane offers a slot; of two open lanes
  the scheduler takes the one whose engine was ready, then the idle one, then
  lane 0. The engine may wait for valid before it raises ready.
- Eight gates were added in free sites of release 1.0's layout, and 25 nets
  were rerouted. No cell moved or went, and the clock tree, pins, pin order
  and outline are unchanged.
- The timing figures are unchanged: setup +38.1 ps at SS, hold +1.6 ps at
  FF, clock insertion and skew 303.5 ps and 27.9 ps at SS (own check). The
  netlist has 8 more RVT cells (6,118 LVT, 69,244 RVT, no SLVT).

Hand-off set
------------

``make handoff CHECK_STAGE=eco`` wrote the set below into
``build/eco/handoff``, read it back in a fresh OpenROAD session and compared
it with release 1.0's set. The list is the set's own ``files.sha256``, with
sizes in bytes::

  112cbb53ccb94ce27a37f14efe33ad2e45fa24db79cd4ef3dbfe7902cc50b15a         47,790  kit_manifest.json
  597c0bbdfb7add38be0043c66c4cd684aed18ed6ffd433847cf27776f7c40985         15,737  pins_east_reassembly_engine.csv
  6e28a6b994024be145072f1fa1aa96179f993303d5b94c1bdf8ece13a4f4c1fb          5,809  pins_north_chip_top.csv
  e302d7b1ba63d1209e2ad8f282957a9dc9a10490158907f559e9799080744c95         20,400  pins_west_fec_decoders.csv
  2b2679de57ff03ad95eef56b904b7c3d6293c5adac746183d81281754b685a55    114,986,887  tephra_ebuf.def
  d90c55f9500090743ef3086b84b5b04c7f4c153e5b8bb0c7498fbdc062b2c367    125,487,992  tephra_ebuf.gds
  50048ac9e9c942753eae3550b77e8f6c76c827f8ae2353345c67cd3649044e32      1,834,269  tephra_ebuf.lef
  5aa4ab14c46194b9d0bef5d4c35885710f63b91ecca2d7eb6f4ac3958a450b77    190,948,330  tephra_ebuf.odb
  512825d6dbbe66876ded061a24a41052a2aa4bc10383f951c160b1b9f2086c77     11,934,929  tephra_ebuf.v
  5e959b5956a114215144c2225a846146e1d2a236711e7d15804b50e1c6cb43e9      2,123,731  tephra_ebuf_FF.lib
  bfc2cd315dcbf1756025ba22530ad677fed9e3c04dafac863868f8a8697b2541    148,524,965  tephra_ebuf_FF.spef
  6c75d0d6eff801f5b2f95a177feb8ffc56d34010f0d5cdf5d7797e0d43e64f16      2,176,347  tephra_ebuf_SS.lib
  bfc2cd315dcbf1756025ba22530ad677fed9e3c04dafac863868f8a8697b2541    148,524,965  tephra_ebuf_SS.spef
  36f24117cccef6ca878b8cfddb3ac174fc8f952a56205d305bf29ee1876023aa      2,142,523  tephra_ebuf_TT.lib
  bfc2cd315dcbf1756025ba22530ad677fed9e3c04dafac863868f8a8697b2541    148,524,965  tephra_ebuf_TT.spef
  3171660e3b67d945f9ee1981db5155bd5aba0c20e16f3231c5be14c967bb1d6d         44,608  tephra_ebuf_func_FF.sdc
  840ba666219b323b77798186488773c7214578174d42e97110668ba53660a012         44,618  tephra_ebuf_func_SS.sdc
  ab6290fe74c66e04efb1505b2c8e8992d98fd602d7c3a31145d27ab216a7be12         44,615  tephra_ebuf_func_TT.sdc
  e3b483e1d0178bc9d4434dcab1c23d145eb17d2a017b4a9fa6c3927ba23f4be9         43,940  tephra_ebuf_shift_FF.sdc
  671dd2c3e7076ab63a98d6797df1b218dfccf3d515f35103250d184ea8f06f62         43,947  tephra_ebuf_shift_SS.sdc
  692252da7584da130e6cf9e235e73a4278a5a428aac816134c7ca862f0654b02         43,945  tephra_ebuf_shift_TT.sdc
  11a613091e8fae342d18b10780b480236c7f234f0b3e316f2ea6c4d8edd59822            383  vt_mix.rst

Against release 1.0's set from the same clone:

- The three pin files are byte-equal to release 1.0's, and so are the
  resolved SDC files at FF and TT and the kit manifest.
- The LEF has the same size, class and 851 pins. Its obstructions differ over
  the rerouted wires (54 lines taken out and 37 new, within x 77.4 to 162.7
  um and y 149.8 to 169.1 um), so the file is not byte-equal.
- The resolved SDC files at SS differ in one input delay of the scan inputs
  by 0.01 ps (464.43 against 464.42 ps), from the mean clock arrival that the
  ECO's extraction gives.
- The DEF, GDS, database, netlist, SPEF, Liberty models and Vt report carry
  the change.

The GDS checksum changes from build to build in the time stamps of its
headers, as in release 1.0. The routed database is in the place-and-route
tool's schema, which the installed OpenROAD cannot read, so the routed DEF is
part of the set. Timing and power through the SRAM macros rest on their
typical-only views and are estimates.
