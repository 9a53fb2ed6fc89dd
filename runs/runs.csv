run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances,note
synth-1,synthesis,,,,,,35370.9,74640,first complete RTL; SKID_LINES 8; slack only estimated
synth-2,synthesis,,,,,,34798.9,64998,revised RTL; SKID_LINES 8
place-1,placement,25.7,0.0,11.6,,,38705,86257,first RTL; scan-enable tree fanout 24 (2184 buffers)
place-2,placement,-65.9,-110.6,13.0,,,38742,86149,first RTL update; tree fanout 48; crossing path to RTL
place-3,placement,15.45,0.0,12.92,0,,37976,74925,revised RTL; second repair; overflow from a global route probe
cts-1,clock tree,49.96,0.0,5.07,,,38700,79562,trunk and one H to four taps; builder in LVT; clk_core 342 ps insertion and 30 ps skew estimated
route-1,routing,49.59,0.0,1.28,0,17,38708,79657,17 router markers at macro abutments; 3 unconstrained reset synchronizer inputs
final-1,ECO and final,49.59,0.0,1.28,0,17,38708,79657,no timing repair needed; clk_core 310.5 ps insertion and 33.1 ps skew at SS
route-2,routing,38.77,0.0,0.68,0,0,38633,,pair gap 88 nm and descriptor macros 192 nm off their banks; reset pins given an input delay; route check passes
final-2,ECO and final,32.79,0.0,1.19,0,0,38737,79825,scan-enable tree of 24-pin leaves and 16-leaf trunks (1283 buffers); ECO repaired 2.6 ps of FF hold
signoff-1,sign-off,39.4,0.0,0.3,,,38708,,"FAIL: scan-enable nets named like their buffers stopped the netlist reader (8 checks), record"
signoff-2,sign-off,,,,,,,,"void: the layout was rebuilt during the run; showed unlisted APB crossings, SE slew and the bench's scan_out check"
signoff-3,sign-off,38.1,0.0,1.6,0,0,38737,79825,SIGNOFF PASS on commit 24d08a7; own clock check 303.5 ps insertion and 27.9 ps skew at SS; IR drop 0.97%
signoff-4,sign-off,38.1,0.0,1.6,0,0,38737,79825,make signoff from a clean clone of db2eb8d: own checks pass and SIGNOFF PASS (29 checks); figures equal signoff-3
drc-1,sign-off drc draws,,,,,0,,,seeds 2 to 9 of the drc group on the final-2 layout: all clean; 359 of 651 windows checked over nine draws
mutants-1,sign-off mutants,,,,,,,,default 30/30 and 20/20; seed 2 27/30 and 17/20; seed 3 28/30 and 20/20 after the new bench trials (seeds 2 and 3 missed the bar before)
paths-1,timing record,38.8,0.0,0.9,,,,,openroad timing of the final-2 layout by group; register file counters limit setup (zero slack at 862 ps)
signoff-5,sign-off,38.1,0.0,1.6,0,0,38737,79825,clean clone of f0703f8 updated to 94e296b: same final DEF as final-2; make signoff SIGNOFF PASS (29 checks)
signoff-6,sign-off,38.1,0.0,1.6,0,0,38737,79825,release 1.0: make signoff from a clean clone of 498e062 after CI passed; same final DEF as final-2; SIGNOFF PASS (29 checks); every own check passes
release-1,sign-off release,38.1,0.0,1.6,0,0,38737,79825,signoff run --release on the signoff-6 build: SIGNOFF PASS (29 checks)
eco-bench-1,ECO bench,,,,,,,,patched bench: all twelve runs pass on the ECO RTL; waiting-engine trial times out on release 1.0 RTL; mutants default 30/30 and 20/20; seed 2 28/30 and 17/20; seed 3 28/30 and 20/20
eco-1,ECO on release 1.0 layout,32.8,0.0,1.2,0,0,38738,79833,8 gates added in freed fill sites; 0 start cells moved; 24 nets rerouted by the script (25 in sign-off); flow timer figures; equivalence in two steps passes
eco-drc-1,ECO DRC draws,,,,,0,,,six clean draws (default and seeds 2 4 5 8 10) hold every new cell and rerouted wire; 323 of 651 windows
eco-signoff-1,ECO sign-off,38.1,0.0,1.6,0,0,38738,79833,signoff run --record on tephra_ebuf_eco1.toml: SIGNOFF PASS (29 checks); power 86.5 mW with the ECO bench's workload
signoff-7,sign-off,38.1,0.0,1.6,0,0,38738,79833,release 1.1: .ci/run (19 min) then make signoff from a clean clone of 1dff82a; release 1.0 DEF equal to final-2's and ECO DEF equal to eco-signoff-1's; SIGNOFF PASS for both configurations (29 and 30 checks); every own check passes on both layouts
release-2,sign-off release,38.1,0.0,1.6,0,0,38738,79833,signoff run --release on tephra_ebuf_eco1.toml on the signoff-7 build: SIGNOFF PASS (30 checks)
eco-2,ECO 2 on release 1.1 layout,32.8,0.0,1.2,0,0,38857,80919,85 spare clusters (67 of 86 main and 18 of 40 dense grid points) and 66 spare flops on ungated leaves; 1086 cells added; 0 start cells moved; 226 nets routed by the script (247 in sign-off); flow timer figures
eco2-signoff-1,ECO 2 sign-off,38.1,0.0,1.6,0,0,38857,80919,signoff run --record on tephra_ebuf_eco2.toml: SIGNOFF PASS (29 checks); frozen keeps pins pin order outline placement and clock tree but for the 66 spare flops
eco2-drc-1,ECO 2 DRC draws,,,,,0,,,ten clean draws set before the first (default and seeds 2 to 10); 367 of 651 windows; 953 of 1086 spare cells and 189 of 226 nets wholly in checked windows; 25 touched windows unchecked
signoff-8,sign-off,38.1,0.0,1.6,0,0,38857,80919,release 1.2: .ci/run (25 min) then make signoff (116 min) from a clean clone of 8b51803; all three final DEFs equal to the working build's; SIGNOFF PASS for all three configurations (29 30 and 30 checks); every own check passes on each layout
release-3,sign-off release,38.1,0.0,1.6,0,0,38857,80919,signoff run --release on tephra_ebuf_eco2.toml on the signoff-8 build: SIGNOFF PASS (30 checks)
eco3-bench-1,ECO 3 bench,,,,,,,,disable rule in the model (option close); port-enable trial rewritten; idle-stream trial (D1) and the close swept over a CTRL write around a cut with queue reserve and full skid (D2); cover points for the close in the closed cycle; 12 of 12 runs pass on the patched RTL; apb and drop fail on release 1.2's RTL; sign-off function groups pass (30/30 and 20/20 mutants)
eco-3,ECO 3 on release 1.2 layout,32.8,0.0,2.4,0,0,38857,80919,metal-only: per port the AOI22 and LVT NAND2 of one spare cluster drive the word register's valid and sob D inputs; 16 spares used; 0 cells added moved removed or resized; 64 nets routed in a scratch session with every other net held; M1 to M5 and V1 to V4 changed; 173 reached endpoints keep at least +61.2 ps setup at SS and +19.3 ps hold at FF; flow timer figures
eco3-signoff-1,ECO 3 sign-off,38.1,0.0,1.6,0,0,38857,80919,signoff run --record on tephra_ebuf_eco3.toml: SIGNOFF PASS (29 checks); frozen keeps base layers placement pins pin order outline clock tree and V5 to V9 and M6 to M9; 80 nets rerouted (goal at most 88)
eco3-drc-1,ECO 3 DRC draws,,,,,0,,,six clean draws set before the first (default and seeds 2 to 6); 324 of 651 windows; 42 of the 53 touched windows checked; 12 of 16 used spares and 1127 of 1392 new wire and via shapes wholly in checked windows; 11 touched windows unchecked at the band's west end
signoff-9,sign-off,38.1,0.0,1.6,0,0,38857,80919,release 1.3: .ci/run (22.6 min) then make signoff (144 min) from a clean clone of 227b722; all four final DEFs equal to the working build's; SIGNOFF PASS for all four configurations (29 30 30 and 30 checks); every own check passes on each layout
release-4,sign-off release,38.1,0.0,1.6,0,0,38857,80919,signoff run --release on tephra_ebuf_eco3.toml on the signoff-9 build: SIGNOFF PASS (30 checks)
eco3-drc-2,ECO 3 DRC draws,,,,,0,,,eight more clean draws set before the first (seeds 7 to 14); 390 of 651 windows over fourteen; 48 of the 53 touched windows checked; 14 of 16 used spares and 1226 of 1392 new wire and via shapes wholly in checked windows; 5 touched windows unchecked at the band's west end
grade-place-1,grade placement,-11.2,-20.3,,,,38275,77288,release 1.3's RTL at 800 ps placed with release 1.0's script; 66290 cells after synthesis; failing: lane ready select and a bank's free line count
grade-place-2,grade placement,-43.6,-216.2,,,,,,grade RTL as first written (split counters and registered skid head); +48.5 ps after the spares and the setup repair on placement wires; worst before the repair: writable through the push bypass
grade-place-3,grade placement,39.7,0.0,20.8,,,38654,,frozen grade RTL; -92.7 ps before the repair (weak drivers on a queue stamp select); 67209 cells after synthesis; 126 spare clusters
grade-bench-1,grade benches,,,,,,,,locked bench 12 of 12 at 0.8 ns (320.00 Gb/s) with the enable checker; unit bench and skid proof pass; each fails on its wrong copies
grade-signoff-1,grade sign-off,31.6,0.0,7.6,0,0,39312,86004,signoff run --record on tephra_ebuf_1g25.toml: SIGNOFF PASS (28 checks); own checks pass: insertion 292.8 ps skew 25.7 ps; LEF pins equal release 1.0's; 66.1% routed; 0 SLVT
grade-mutants-1,grade mutants,,,,,,,,"default draw 28/30 (one equivalent) and 20/20, seed 2 28/30 and 17/20, seed 3 27/30 and 20/20; lines 98.2% branches 97.5%; default survivors killed by the unit bench and by the proof; seed 2's survivors in the changed skid and bank control proved (101 through release 1.2's proof and the pair miter; 96 by the grade's bank miter)"
grade-signoff-2,grade sign-off,31.6,0.0,7.6,0,0,39312,86004,make signoff-grade in the working build (60 min): own checks pass; SIGNOFF PASS (29 checks) with the record check against grade-signoff-1
grade-drc-1,grade DRC draws,,,,,0,,,eight clean draws set before the first (default and seeds 2 to 8); 351 of 651 windows; 98 of the 378 bank-row windows checked (16 after the default draw)
signoff-10,sign-off,31.6,0.0,7.6,0,0,39312,86004,release 2.0: .ci/run (21.6 min) then make signoff (183 min) from a clean clone of 9678ffd; all five final DEFs equal to the working build's; SIGNOFF PASS for all five configurations (29 30 30 30 and 29 checks); every own check passes on each layout
release-5,sign-off release,31.6,0.0,7.6,0,0,39312,86004,signoff run --release on tephra_ebuf_1g25.toml on the signoff-10 build: SIGNOFF PASS (29 checks)
compact-place-1,compact placement,27.7,0.0,,0,,38563,,derivative's first floorplan (1044 rows; 71.7% at the start; 64.2% of the rows) on a first spare lattice; +1.2 ps before the placement repair; +24.5 ps after the tree; 20 gcell edges one track over the derated capacity with free tracks; trial of rows in the channels of ports 3 and 7 not kept (95 edges; -12 ps routed)
compact-place-2,compact placement,27.8,0.0,,0,,38640,,derivative's own spare grid (84 main and 43 dense clusters) and the scan enable tree grouped again after placement; +28.4 ps after the tree; gate passed; flow's final +25.7 ps setup and +9.4 ps hold at FF
compact-signoff-1,compact sign-off,33.1,0.0,7.3,0,0,39399,86929,signoff run --record on tephra_ebuf_compact.toml: SIGNOFF PASS (28 checks); die 54689 um2; IR 0.99%; own checks pass: insertion 306.8 ps skew 33.0 ps; 849 pins at the new places; 74.9% routed; 0 SLVT; spare grid rules largest 10.00 um
compact-drc-1,compact DRC draws,,,,,0,,,four clean draws set before the first (default and seeds 2 to 4); 255 of 580 windows; 57 of the 360 bank-row windows and 17 of the 18 windows east of the bank rows checked
compact-ci-1,CI timing,,,,,,,,.ci/run with the derivative's part on four clean clones with nothing beside: 21.2 min (8f9cac4); 19.2 min (b431d85); 21.3 min (5466cd2) and 18.0 min (d608a47); all six final DEFs equal to the working build's; netlist and release DEF checks pass; one earlier try stopped on a full disk
compact-signoff-2,compact sign-off,33.1,0.0,7.3,0,0,39399,86929,make signoff-compact in the working build (27.5 min): hand-off set; picture; path record unchanged; the spare and four-state checks pass (the other own checks were left out by a fault in its list; mended in 21dabb2); SIGNOFF PASS (29 checks) with the record check against compact-signoff-1
compact-clock-1,clock tree depth,,,,,,,,make compact-run-clock-depth and grade-run-clock-depth: 41.4% of the derivative's clk_core sinks stand one or two cells deeper (below taps 0 and 3); release 2.0 has 99.4% at one depth; trunk to tap 58.2 ps against 73.6 ps
signoff-11,make signoff (release 3.0),33.1,0.0,7.3,0,0,39399,86929,clean clone of 2ecf778 with an empty HOME and build: .ci/run passed in 18.9 min with all six final DEFs equal; make signoff exit 0 in 258 min; SIGNOFF PASS on all six layouts; the first five layouts' own-check and sign-off lines equal signoff-10's; the derivative's stage ran only the spare check of its own checks (list mended in 21dabb2)
signoff-12,make signoff-compact (release 3.0),33.1,0.0,7.3,0,0,39399,86929,the derivative's stage of make signoff again at 21dabb2 in the release clone (34 min; exit 0): every own check passes (insertion 306.8 ps skew 33.0 ps; 849 pins; 74.9%; 86929 instances; 0 SLVT; scan shift 16 chains; equivalence exit 0; spares); xcheck clean; SIGNOFF PASS (29 checks) with the record check against compact-signoff-1
release-6,release bars (release 3.0),33.1,0.0,7.3,0,0,39399,86929,signoff run signoff/tephra_ebuf_compact.toml --release on the clean clone of 2ecf778 (20 min): SIGNOFF PASS (29 checks) and nothing open; figures equal compact-signoff-1; hand-off set equal to the working build's but for SPEF and GDS dates; kit manifest equal (455cff42)
skid-bench-1,bench (short_bursts),,,,,,,,bench run short_bursts: 9 4 2 1 0 of 40 bursts lost on releases 1.3 (900.9 ps) and 2.0 (800 ps); none on release 2.1 at both periods; short-bursts-unrepaired fails when the run passes on an unrepaired copy
skid-grade-1,"grade flow, final repair (release 2.1)",16.7,0.0,9.6,,0,,,"first repaired skid; limited by complete_count through the head-line read into the write data select (wd_in); 72,608 cells at synthesis; route check 0 router markers"
skid-grade-2,"grade flow, final repair (release 2.1)",40.5,0.0,7.2,,0,,,"write data select from bank 0's ready line; 72,814 cells at synthesis; route check 0 router markers"
skid-grade-3,"grade flow, final repair (release 2.1)",24.9,0.0,9.5,,0,,,"oldest entry updated during replay reads (review case S1); limited by lane1_ready as in release 2.0; 72,871 cells at synthesis; route check 0 router markers"
skid-compact-1,"derivative flow, final repair (release 3.1)",19.8,0.0,9.8,,0,,,"ceiling 73.5% for the 73.0% start; spare grids derived alone swung (39 27 22 dense); with every earlier point kept 58 then 59 dense, stable; 72,814 cells at synthesis; route check 0 router markers"
skid-compact-2,"derivative flow, final repair (release 3.1)",24.1,0.0,9.8,,0,,,"final RTL: spare grid 59 70 79 83 95 dense with every point kept; 179 clusters and 2327 spare cells, stable; one tree gate miss at +9.0 ps on the first grid"
xcheck-1,four-state check of each stage,,,,,,,,stage-xcheck on release 1.0's RTL and the ECO 1 and ECO 3 copies: no unknown control output; fails on a copy whose line_valid keeps its value in reset
skid-grade-signoff-1,make signoff-grade steps with --record (release 2.1),26.9,0.0,7.1,,0,,87887,"working build; every own check passes (insertion 298.2 ps skew 25.4 ps; 849 pins; 67.3%; scan shift; equivalence; spares; xcheck); SIGNOFF FAIL: 27 passed, mutants 80% (24 of 30) against 85%; IR 0.97%; 89.7 mW; record renewed"
skid-compact-signoff-1,make signoff-compact (release 3.1),35.5,0.0,7.4,,0,,89475,"working build; every own check passes (insertion 304.6 ps skew 37.8 ps; 76.3%; 179 spare clusters); the whole run failed design (13 bench runs), mutants and record; design, bench, coverage and gatesim pass again on the bench with the short-burst part in shared_lines; mutants 80% (24 of 30)"
skid-mutants-1,"signoff --only bench,mutants (release 2.1)",,,,,,,,"bench of a754ced with 16 backlog trials: mutants 83.3% (25 of 30) against 85%; survivors 22 28 (order update, port 4), 24 29 99 (write window candidates), 1 (drop counter high half)"
skid-ci-1,CI on a clean clone (bec831f),,,,,,,,.ci/run with an empty HOME and the lock beside it: exit 0 in 1404 s (23.4 min); final DEFs of releases 1.0 to 1.3 equal their records; release 2.1 10be418c and release 3.1 66a30c80 equal the working build; short-bursts-unrepaired fails on releases 1.3 and 2.0 as it must; xcheck on three copies
carry-bench-1,bench drop run with the counter carry trial (release 2.1),,,,,,,,"every port drops 65,600 one-word bursts with its queue full: PORT_DROPS 65607 on every port; passes at 0.8 and 0.9009 ns (166,002 and 162,580 cycles, 11.4 s and 12.9 s); fails on a copy whose port 0 drop_high never sets bit 0 (71 read against 65607)"
carry-mutants-1,"signoff --only bench,mutants (release 2.1)",,,,,,,,"bench of b8aba10: mutants 86.7% (26 of 30) against 85%, control 95%; survivor 1 caught by the drop run; SIGNOFF FAIL only for the pending row with nothing under it, removed at 5ab8fd1; survivors 22 28 24 29 and 99 (control)"
clean-signoff-1,make signoff on a clean clone (releases 1.0 to 1.3 at 87291af; 2.1 and 3.1 at 5ab8fd1),,,,,,,,"empty build folder; own checks and xcheck in every stage; SIGNOFF PASS on all six layouts (28 or 29 groups); setup +38.1 ps on 1.0 to 1.3, +26.9 ps on 2.1, +35.5 ps on 3.1; mutants 100% on 1.0 to 1.3, 86.7% on 2.1 and 3.1; check-release-defs 4 of 4; DEFs of 2.1 and 3.1 10be418c and 66a30c80; 171 + 98 minutes"
edge-bench-1,bench shared_lines with the window edge trials (release 2.1),,,,,,,,"trial with seven bank 0 lines outside the write window in the skid and a burst resumed behind them, two resume cycles a port: passes at 0.8 and 0.9009 ns (138,977 and 133,713 cycles); kills mutants 99 22 28 on the sign-off's mutated netlist and as hand-made mutations; 24 and 29 only move an internal write by a cycle and no pin shows them"
release-2.1,release bars (release 2.1),26.9,0.0,7.1,0,0,40011,92358,"signoff run signoff/tephra_ebuf_1g25.toml --release on the clean clone of clean-signoff-1: at 26de881 SIGNOFF PASS (28 checks; lock N/A, no limits beside the clone; mutants 86.7%); at 79aa9d8 with the window edge trials and the limits beside it SIGNOFF PASS (29 checks), mutants 93.3% and 100%, nothing open (29 min); signoff lock LOCK PASS; final DEF 10be418c"
release-3.1,release bars (release 3.1),35.5,0.0,7.4,0,0,40146,93254,"signoff run signoff/tephra_ebuf_compact.toml --release on the same clone: at 26de881 SIGNOFF PASS (28 checks; lock N/A; mutants 86.7%); at 79aa9d8 SIGNOFF PASS (29 checks), mutants 93.3% and 100%, nothing open (31 min); final DEF 66a30c80; pin files equal to release 3.0's"
release-ci-2.1,CI on a clean clone (429ca30),,,,,,,,".ci/run with an empty HOME: exit 0 in 1847 s (30.8 min); final DEFs of releases 1.0 to 1.3, 2.1 (10be418c) and 3.1 (66a30c80) equal their records, 6 of 6; derivative's netlist equal to the grade's (cbde71e2); short-bursts-unrepaired fails on 1.3 and 2.0 as it must"
rev-flow-1,flow through the final repair (release 1.4 at 900.9 ps),69.57,0.0,9.63,0,0,40024,,"release 2.1's RTL synthesized at 900.9 ps (72,721 cells, 28,697 registers), starting utilization 64.6%; placement +16.8 ps, after its repair +31.5 ps, tree +31.95 ps; route check PASS with 0 router markers"
rate-search-1,short-burst search at 900.9 and 800 ps (release 2.1's RTL),,,,,,,,"36,400 streams at each clock; no lost burst with bursts of at most 29 words; 30- and 32-word bursts at one word per cycle within the port rate drop at both clocks; model/window_words.py: at most 27 words in 35 cycles at 1.11 GHz and 26 at 1.25 GHz with bursts of at most 16 words; the tool fails on release 1.3's RTL"
rev-signoff-1,make signoff-rev (release 1.4),74.1,0.0,5.4,0,0,,92071,"own checks, read-back and four-state check pass; sign-off FAIL: shared_lines stopped by the 150,000-cycle watchdog after the new streams, and no record row"
rev-signoff-2,signoff run signoff/tephra_ebuf_rev.toml --record (release 1.4),74.1,0.0,5.4,0,0,,92071,"SIGNOFF PASS tephra_ebuf-1g11, 28 groups; IR 0.95%; 87.5 mW; 284.16 Gb/s; lines 98.6%, branches 97.8%; mutants 93.3% (24 and 29 survive) and 100%; final DEF 54a328b9; 32 min"
clean-signoff-2,make signoff on a clean clone (ebe8e78),,,,,,,,"empty build folder and HOME, limits beside the clone; releases 1.0 to 1.2 SIGNOFF PASS (29 and 30 groups, lock passed) with own checks and xcheck, 170 minutes; the disk filled in release 1.3's stage (older 49 GB clone and a CI clone beside it) and make signoff failed from there, exit 2 after 11,776 s; release 1.3's, the grade's and the derivative's stages not run again; check-release-defs 7 of 7 in the clone"
clean-signoff-2-rev,make signoff-rev on the same clone (release 1.4),74.1,0.0,5.4,0,0,,92071,"hand-off read-back +79.56 / +9.84 ps, LEF pins 851 of 851; own checks and xcheck pass; sign-off command failed on an empty build/rev/design.json left by the full disk; file made again by make rev-src, then signoff run: SIGNOFF PASS tephra_ebuf-1g11, 29 groups with lock, figures equal rev-signoff-2's"
release-ci-1.4,CI on a clean clone (ad8631e),,,,,,,,".ci/run with an empty HOME: exit 0 in 2066 s (34.4 min); rev-same-rtl 17 files; the revision's flow, bench, spares, --early and function groups pass; check_release_defs 7 of 7; short-bursts-unrepaired fails on 1.3 and 2.0 as it must. A first run on the same commit failed when the disk filled; on 61bcd46, which holds these records, exit 0 in 1876 s (31.3 min) with check_release_defs 7 of 7"
release-1.4-bars,release bars (release 1.4) on the clone of clean-signoff-2 (ebe8e78),74.1,0.0,5.4,0,0,,92071,"signoff run signoff/tephra_ebuf_rev.toml --release: SIGNOFF PASS tephra_ebuf-1g11, 29 groups with lock, nothing open; IR 0.95%; 87.5 mW; mutants 93.3% and 100%; 32 min"
clean-signoff-3,make signoff on a clean clone (6355c1c),,,,,,,,"empty build folder and HOME, limits beside the clone, disk to itself; releases 1.0 to 1.3 SIGNOFF PASS (29, 30, 30, 30 groups, lock passed) with every own check and xcheck, 54.0, 53.6, 53.6 and 59.2 minutes; stopped in the grade's stage because the whole run and release 1.4's bars would have outlasted the time available for it; the grade's, the derivative's and release 1.4's stages and check-release-defs not run within it"
clean-signoff-3-rev,make signoff-rev on the same clone at 722af82 (release 1.4),74.1,0.0,5.4,0,0,,92071,"hand-off sessions and path sessions side by side: set in about 4.5 min, path record in 3 min, files equal the sequential set's but GDS and SPEF (dated), rev-paths.rst unchanged; own checks and xcheck pass; signoff run --release: SIGNOFF PASS tephra_ebuf-1g11, 29 groups with lock, nothing open, figures equal rev-signoff-2's; 2504 s"
release-ci-1.4-722af82,CI on a clean clone (722af82),,,,,,,,".ci/run with an empty HOME: exit 0 in 1769 s (29.5 min); rev-same-rtl 17 files; check_release_defs 7 of 7; short-bursts-unrepaired fails on 1.3 and 2.0 as it must"
release-ci-1.4-a0fcf1f,CI on a clean clone (a0fcf1f),,,,,,,,".ci/run with an empty HOME: exit 0 in 1795 s (29.9 min); rev-same-rtl 17 files; check_release_defs 7 of 7; short-bursts-unrepaired fails on 1.3 and 2.0 as it must"
