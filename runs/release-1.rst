Release 1: tephra-ebuf 1.0
==========================

Release 1.0 is commit 498e062. It was built from a clean checkout and signed
off twice on the same build: ``make signoff`` (run signoff-6, SIGNOFF PASS,
29 checks, every own check passed) and then the release bars::

  signoff run signoff/tephra_ebuf.toml --release --out build/signoff/release

which took 18 minutes and ended::

  PASS  mutants      2 of 2 items passed, 722 s
  PASS  gatesim      24 of 24 items passed, 942 s
  PASS  drc          3 of 3 items passed, 1009 s
  PASS  ir           2 of 2 items passed, 1055 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tephra_ebuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No item was open: there is no pending list, and every check that applies
passed, with the figures of the sign-off record.

Hand-off set
------------

``make handoff`` in run signoff-6 wrote the set below into
``build/handoff`` and ended with the read-back in a fresh OpenROAD session
(``readback: PASS``, setup at SS +38.85 ps against +38.85 ps under our own
constraints). The list is the set's own ``files.sha256``, with sizes in
bytes. The GDS checksum changes from build to build: compared with the GDS
of the main checkout's build, only 1,592 bytes differ, all in the time stamps
of the library and structure headers. The three SPEF files are one
extraction, because the kit has a single set of extraction rules::

  8ef5455762d48ec741c2716f8ae1aeaee72f07f2cd0ce98d01adf2c01d3d0897       47,790  kit_manifest.json
  597c0bbdfb7add38be0043c66c4cd684aed18ed6ffd433847cf27776f7c40985       15,737  pins_east_reassembly_engine.csv
  6e28a6b994024be145072f1fa1aa96179f993303d5b94c1bdf8ece13a4f4c1fb        5,809  pins_north_chip_top.csv
  e302d7b1ba63d1209e2ad8f282957a9dc9a10490158907f559e9799080744c95       20,400  pins_west_fec_decoders.csv
  a1f95c42e954e88663a1d382f1d6481b4c5e7463a0e75f2f6d2e432c95216286  114,975,750  tephra_ebuf.def
  69dfed53565fb66256c25b890808061265bae9d32ba3b2c116d907182893f96e  125,463,318  tephra_ebuf.gds
  b31b6dcef2a42893432e824a60b65a2cc52f01d7397624a87d54696fb9fb5d97    1,835,027  tephra_ebuf.lef
  07273edae34fb092405cb08e0cd8b536aae97e16f432c4e5e4f5c6c46690c979  192,859,142  tephra_ebuf.odb
  bd5990f547b6c42ef01647fb9f69471185f54f2d4a8a94478e9910467d875c11   11,933,541  tephra_ebuf.v
  f68db0e7b3fa3b408f665acbf3495085c5d0afc9a934cd1d669f355bc762ed60    2,123,599  tephra_ebuf_FF.lib
  8254a97a2468e803ebe11d7481687c2e45c34aa4371a69d69227fe9225eb3d00  148,506,621  tephra_ebuf_FF.spef
  a6fcf2e1952b72c1b017320a8ffb184a33e63b0115249a08b5ab2caa476a1c4e    2,176,247  tephra_ebuf_SS.lib
  8254a97a2468e803ebe11d7481687c2e45c34aa4371a69d69227fe9225eb3d00  148,506,621  tephra_ebuf_SS.spef
  e9346989fa5a99cd91d66a3fa65f36bacdc6e94626f9ec53911332e9f9fcd7af    2,142,474  tephra_ebuf_TT.lib
  8254a97a2468e803ebe11d7481687c2e45c34aa4371a69d69227fe9225eb3d00  148,506,621  tephra_ebuf_TT.spef
  3171660e3b67d945f9ee1981db5155bd5aba0c20e16f3231c5be14c967bb1d6d       44,608  tephra_ebuf_func_FF.sdc
  95117ba2eb1e40e0f21ed570fd0407824eaf241a7196ed28fe3fa490db8c2230       44,618  tephra_ebuf_func_SS.sdc
  ab6290fe74c66e04efb1505b2c8e8992d98fd602d7c3a31145d27ab216a7be12       44,615  tephra_ebuf_func_TT.sdc
  e3b483e1d0178bc9d4434dcab1c23d145eb17d2a017b4a9fa6c3927ba23f4be9       43,940  tephra_ebuf_shift_FF.sdc
  e819f682a1e088b2993a7ab2121d68002c8f9b15cd48c746c24f7992e20769b4       43,947  tephra_ebuf_shift_SS.sdc
  692252da7584da130e6cf9e235e73a4278a5a428aac816134c7ca862f0654b02       43,945  tephra_ebuf_shift_TT.sdc
  ab11263339f2e35b1e9b0a64bf03986b95b35f5a64d647499397ab0af9131053          383  vt_mix.rst

The routed database ``tephra_ebuf.odb`` is in the place-and-route tool's
schema, which the installed OpenROAD cannot read, so the routed DEF is part of
the set. Timing and power through the SRAM macros rest on their typical-only
views and are estimates.
