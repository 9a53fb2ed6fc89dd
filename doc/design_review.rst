tephra-ebuf design review
=========================

The plan was reviewed before design work, from the statement of work and the
plan alone, by working concrete cases through it. A second review of the fixed
plan added the cases C1 to C4, and the protocol models added P1. Each row
gives the failing case, the fix now in the specification, and the test or run
that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A segment that opens inside a line left in the read register by the
       previous replay requests with the old copy and sends stale words.
     - A write to the line held in a read register clears its valid bit, and
       a head line is read only after it has left the skid.
     - ``shared_lines``, bank pipeline model
   * - R2
     - medium
     - With realignment after the crossbar a 512-byte segment at word 3 takes
       33 bus cycles, and the lanes reach only 275.5 Gb/s.
     - Realignment moves to the bank read port in the slice, so only output
       lines cross the crossbar.
     - ``workload`` (``FIGURE lane_gbps``)
   * - R3
     - medium
     - Bank choice by segment parity puts every long segment of 600-byte
       bursts into one bank, which fills while the pair is 41% free.
     - A segment opens in the bank with more free lines, on a tie not the
       previous one. The smallest skid that rides out a replay is derived
       (6 lines).
     - ``order``
   * - R4
     - medium
     - A next grant parked on a lane busy with a 33-line segment waits while
       the other lane idles. So does a grant taken by a lane whose engine
       then holds ready low.
     - A lane offers a slot only with at most 4 steps of its current segment
       left, a free credit and its registered ready high, and starts a
       segment only after a cycle with ready high. An unstarted grant on a
       lane with ready low is granted again to the other lane, first, and the
       port only moves its output lane. The engine must raise ready without
       waiting for valid.
     - ``ready``, ``random`` (seeds 1 to 100 pass)
   * - R5
     - low
     - Age counted from the request grants a later close first when the
       earlier one waits behind its port's segment in flight.
     - Superseded by C4, which ranks by close stamp, with the counter hold
       of P1.
     - ``order``
   * - R6
     - high
     - A lane that advances on a registered ready loses a line when ready
       falls for one cycle and repeats it when ready rises.
     - The output register advances on the pin's ready in the same cycle, and
       the FIFO holds every line in the read pipeline.
     - ``ready``
   * - R7
     - high
     - A drop rolls back the bank pointer but leaves the segment's lines in
       the skid, which later shift every segment of that bank. A lost end
       word makes the port ignore the next good burst.
     - The skid's write pointer steps back by the open segment's lines still
       in the skid, and the bank's allocation pointer returns to the
       segment's first word. A saved skid pointer underflows or aliases, as
       the bank pipeline model found. The ignore state ends at the next
       ``eob`` or ``sob``.
     - ``drop``, bank pipeline model, message model
   * - R8
     - high
     - A 65th one-word burst with all 64 descriptors full has nowhere to go.
     - A burst drops when a segment closes with one entry free, which is kept
       for a closing marker.
     - ``queue_full``
   * - R9
     - medium
     - A synchronous reset misses the flops behind a closed clock gate.
     - The clock gate ORs the synchronized reset into its enable, and the
       minimum reset length covers the gate's latch.
     - ``core_reset``, four-state simulation after reset
   * - R10
     - medium
     - A core reset during an APB write can complete it with PSLVERR while
       the core still performs the write.
     - The outcome is decided in the core domain. The core half of the bridge
       is reset by the APB reset and answers every request.
     - ``apb_reset``, ``core_reset``
   * - R11
     - high
     - Gated clock branches of a hand-built tree and the unbuffered trunk
       over the north row break the 60 ps skew limit.
     - Trunk and first H-tree levels by script, the tree builder balances
       every gated net, strong gates or buffers below them.
     - clock insertion and skew script on the routed design (run final-2:
       303.5 ps and 27.9 ps at SS over 28,073 register and macro clock pins,
       gated branches included)
   * - R12
     - medium
     - A descriptor macro clocked every cycle draws 3.1 mW against its
       0.6 mW budget.
     - Every macro clock is gated by its access enable.
     - sign-off power and ir figures with the per-instance macro power table
       (run signoff-3: a descriptor macro draws 0.15 mW of its own, the
       drop is 0.97% with the specification's macro power added)
   * - R13
     - low
     - The flop estimate left out the lane FIFOs and port input registers,
       about 4,500 placed instances.
     - The estimate includes them. No skid depth below 6 is taken to meet the
       instance count.
     - synthesis cell count
   * - C1
     - high
     - A segment that shares a line with a 33-line segment of the same bank
       needs no head-line read, requests at once and reads its last lines
       before the skid has written them.
     - A bank requests only when every line of its head segment is in the
       bank and its first line is valid in the read register.
     - ``shared_lines`` with its skid drain trials on every bank, and the
       bank pipeline model (which finds stale data with the rule off). The
       rule decides requests at ``SKID_LINES`` = 8: counted from the last
       replay read s of a segment, the bank is free for skid writes in s + 1
       to s + 10, while the skid can hold 8 lines of the next segment at s
       and take two more up to s + 4, so ten lines meet nine free cycles.
       A bench copy with the rule tied true sent one stale line; the mutant
       of the rule's count is now caught (run mutants-1)
   * - C2
     - high
     - A lost end word merges two bursts under one Alloc-ID.
     - A ``sob`` in an open burst closes it with ``eob`` and ``err`` (an empty
       marker if its segment holds no word), then opens the new burst.
     - ``errors``, message model
   * - C3
     - medium
     - An APB reset during a write clears the held address and data while
       the core side still writes a configuration register.
     - Both edges of each reset are synchronized in every domain, and the
       crossing's held flops have no reset.
     - ``apb_reset``
   * - C4
     - high
     - Age from the request lets a port with short bursts fill its queue and
       drop under backlog while younger segments are served.
     - Each descriptor carries a 10-bit close stamp in a flop FIFO, and the
       scheduler ranks heads by it. The close counter holds while a queued
       head is 511 closes old (P1).
     - ``order``
   * - P1
     - medium
     - The argument that 64 entries per port keep every head within 512
       closes is false. A head can wait behind its own segment on a stalled
       lane while the other lane serves any number of closes, and past 511
       the wrapped comparison ranks it behind younger heads.
     - The close counter holds while any queued head is 511 closes old, so
       every queued stamp stays within 511 of every other. Segments that
       close meanwhile share a stamp and go by lower port number.
     - the stamp spread variant of the message model shows the case. The
       hold itself is not covered: the model has no 10-bit comparison, and
       no bench run reaches a head 511 closes old

A review of the signed-off design for hand-off added the cases K1 to K5 and
H1 to H6. They come from reading the landed design, its runs and its scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - medium
     - The floorplan derived the die and core from the synthesized cell area
       on every run, so a few more gates would move the die by a site or a
       row, and with it every pin and the LEF that the chip has placed.
       Nothing would fail.
     - The die (202.986 x 304.479 um) and core (1108 rows) are fixed
       settings. The floorplan reports the start against 63% and stops above
       a ceiling of 65%, and the floorplan and scan check holds the die, core
       and start to the settings.
     - ``make check-floorplan`` in CI; the sign-off goal ``die_area_um2``;
       the floorplan stopped on a netlist at 66.3%, and the check on a DEF
       one site wider
   * - K2
     - low
     - The run records gave WNS and TNS per stage but not which paths limit
       the design or what margin each named risk kept.
     - ``make path-report`` times the final layout at SS and FF and writes
       the worst paths per interface and unit, with depth, wire share and
       the timer's lines.
     - record *Limiting paths of the final layout* and run paths-1: the
       register file's counters fail first, at 862 ps
   * - K3
     - medium
     - DRC ran on 131 of the die's 651 windows, so a marker at a macro
       abutment, in a pin channel or at a row end could go unseen.
     - Eight more draws of the drc group, each with its own seed and output.
     - run drc-1: all nine clean, 359 distinct windows. Most windows in the
       rows of banks (274 of 378) stay unchecked
   * - K4
     - medium
     - Mutants survived in one close-stamp entry and in the complete-segment
       count (default draw), and ``--seed 2`` and ``--seed 3`` missed the
       all-modules bar (22 and 24 of 30) with survivors in the skid, the
       write assembler and the write pointers, which had no directed test.
     - Bench trials from the specification: stamp order drained on one lane
       in exact closing order, skid drain across the end of a replay on every
       bank, drop trials on every port with exact counter reads, a grant-rate
       trial on both lanes, a close-counter hold trial and cut-closer trials.
       The design and the draws are unchanged.
     - run mutants-1: default 30 and 20, seed 2 27 and 17, seed 3 28 and 20.
       The 8 survivors left are listed there, each with a reason read from
       the RTL (none proved). The close-counter hold threshold is tested on
       port 6 only
   * - K5
     - low
     - The scan shift and equivalence checks took the newest netlist file by
       date, so a stale final netlist newer than a rebuilt placement would be
       checked instead of the design just built.
     - Make names the netlist of the stage that the checks follow
       (``CHECK_STAGE``, the final stage), and a missing one fails.
     - ``make scan-shift`` stopped with no final netlist in a scratch build
   * - H1
     - medium
     - The hand-off folder lacked the routed database, the technology set-up
       and the pin files, and nothing read the views back.
     - ``make handoff`` builds the whole set with a kit manifest and a file
       list with checksums, and reads it back in a fresh OpenROAD session:
       LEF and Liberty load, LEF size and pins match the die and pin order.
     - ``make handoff`` in ``make signoff``; the read-back failed on a LEF
       with a wrong size and a missing pin
   * - H2
     - high
     - The delivered SDC sourced a helper of our sign-off installation by
       absolute path and computed the port delays from it, so a chip-level
       timing run elsewhere could not read it.
     - SDC files per mode and corner with every figure resolved, the assumed
       clock arrival in a comment and the reasons of the crossing bounds,
       written from a timing session of the routed layout.
     - read-back at SS: setup +38.85 ps against +38.85 ps under our own
       constraints (tolerance 2 ps); it failed on a misspelt port
   * - H3
     - medium
     - The neighbours had only the pin order, not the routed positions, so
       they could not place their pins opposite ours.
     - One pin file per edge (FEC decoders, reassembly engine, chip top)
       from the routed DEF, with order, layer, width and position.
     - ``make check-pins`` holds the files to the routed layout; it failed
       on a moved pin and a deleted row
   * - H4
     - medium
     - A lane starts a segment only after a cycle with its ready high, so an
       engine that waits for valid before raising ready deadlocks the link,
       and the notes said so only in the lane link section.
     - Stated as a restriction at the top of the integration notes and in
       the interface specification's port table. The RTL is unchanged.
     - documents only. The ``ready`` bench run drives ready low for long
       stretches, in single-cycle pulses and with dips, from an engine that
       never waits for valid; no run models a waiting engine
   * - H5
     - low
     - The README's picture was the placed design of an early run.
     - ``make picture`` draws the final database with its clock tree, macros
       and pin edges.
     - the README picture of the release run
   * - H6
     - low
     - No release had been made from a signed-off commit.
     - Release 1.0 from the commit on which the closure sign-off passed,
       with ``signoff run --release`` and a record of the hand-off set.
     - release record

The first review also checked, and found sound, the utilization of the
192 x 288 um core, the pin counts per edge, the pin channel capacity, the
port budgets, the scheduler's grant loop and the throughput comparison. The
static drop was not computed then, because the plan gave no strap pitch.


Lane start change after release 1.0
------------------------------------

Release 1.1 changes the lane start rule, so that a lane with no line in flight
starts a granted segment without waiting for ready. The change was reviewed
in the same way, from the statement of work, the plan of the change and the
released specification, lane and scheduler. The new rule cannot lose, repeat,
reorder or miscount a line, because every cycle of the changed lane is one
that release 1.0 reaches with some ready waveform. The cases E1 to E5 lie in
what the rule costs and in its verification. Together they supersede H4 from
release 1.1 on.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - Both lanes are empty, lane 0's engine holds ready low for 5,000 cycles
       for lack of room and lane 1's is ready. Port 3 closes a segment. Both
       lanes offer a slot and both are idle, so lane 0 takes the grant,
       starts at once and holds the first line through the stall. Port 3
       replays nothing else, its queue fills in about 1.5 us of short bursts
       and its bursts drop while lane 1 idles. Release 1.0 sent the segment
       to lane 1.
     - Of two open lanes the scheduler takes the one whose registered ready
       is high, then the idle one, then lane 0. This adds one term to the
       grant loop. A stalled empty lane still takes a segment when the other
       lane has no slot, at most one per lane, and the interface
       specification and the integration notes state that cost.
     - ``ready`` with its stalled-engine trials
       (``run_stalled_engine_trials``), the other lane idle and busy. The
       grant loop through the new choice gate keeps +220.5 ps at SS (run
       eco-1), and the loop's worst path its +115.0 ps (record eco-paths)
   * - E2
     - high
     - The held grant and queued handover trials (``ready``), the cut closer
       trials (``latency``) and the stamp order trials (``order``) expect a
       lane with ready low to take no grant, and fail every time on the
       changed RTL. The interface specification states the release 1.0 rule
       at the ``lane<l>_ready`` port, the lane link, the order rules and the
       contention table.
     - Each trial is rewritten to the new rule, by raising a lane's ready
       before the heads request or by expecting the segment on the lane whose
       ready is low. None is dropped. The interface specification and the
       plan give the slot, start and choice rules of release 1.1 with their
       cost, and keep those of release 1.0.
     - ``run_held_grant_trials`` and ``run_queued_handover_trials``
       (``ready``), ``run_cut_closer_trials`` (``latency``) and
       ``run_stamp_order_trials`` (``order``). The whole bench on the
       changed RTL and on its final netlist in the ECO's sign-off. The
       release 1.0 bench is unchanged
   * - E3
     - medium
     - In the message model a lane's next grant becomes current only after
       every line of the previous segment is accepted, so a current segment
       never has lines in flight. Under the new rule its start is always
       allowed, ``held`` never holds for it, and the cover of a handover of a
       current segment is never hit, which fails the model run.
     - Each lane gets a lines-in-flight state. The next grant becomes current
       at the previous segment's last step, and its lines stay outstanding
       until they are accepted. An engine that waits for valid is an option
       of the model.
     - ``make model`` with the waiting engine: a deadlock under the release
       1.0 rule, and a pass with every cover hit under the new rule, within
       five minutes
   * - E4
     - low
     - An empty lane granted a one-line segment steps it in the cycle after
       the grant, with ``outstanding`` still 0. It offers a slot again and
       takes a second segment, which then waits for ready. With an engine
       that waits for valid, the second segment's first line comes out 13
       cycles after its grant.
     - The slot offer takes the empty term only from a lane that holds no
       segment (``idle``). The start rule and ``held`` keep
       ``outstanding`` = 0.
     - ``workload`` with its waiting-engine trials
       (``run_waiting_engine_trials``) on one-line segments, which check
       that no grant goes to a lane that holds a segment while its ready is
       low
   * - E5
     - medium
     - The release's repair round removes all fill, repairs setup and hold,
       and legalizes the whole block with no cell locked. A resized or
       inserted cell moves cells of the release layout, and repair can
       remove their buffers, so the frozen placement check fails.
     - The ECO script locks the cells of the release layout before any
       legalization and takes out only the fill where a new cell goes. The
       frozen check counts no fill, so it needs no exception. Where the touched paths need more than new cells in free
       sites, the script stops and reports instead of repairing.
     - the frozen check of the ECO's sign-off (placement kept), and run
       eco-1 with what the script placed


Spare cells for release 1.2
---------------------------

Release 1.2 adds clusters of spare cells to the routed layout of release 1.1,
so that fixes after the base-layer tape-out can change metal only. The review
of its plan found the cases S1 to S5. Each was worked through against the
project's own figures and fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A fix adds a gate on the counter path from ``error_count[1]`` to
       ``error_count[31]`` of port 0 (+38.8 ps at SS) through a spare 14 um
       away on a 20 um grid. Each 20 um leg is about 3.6 fF, and an x1 cell
       at SS adds 5 to 8 ps per fF, so the two legs cost 35 to 50 ps before
       the spare's own delay.
     - The plan states the cost of a leg at SS, and every spare is x1 or
       stronger, with an LVT inverter and NAND2. A dense grid of 10 um
       covers the cells of every endpoint that keeps less than 80 ps at SS
       in the path record (the register file's counters and the skid
       pointers), so a cluster is within about 7 um of each.
     - the spare map, and run eco-2 with the distance from each limiting
       path group to the nearest cluster
   * - S2
     - high
     - A register-file fix that uses a spare flop on ``clk_apb`` makes an
       unsynchronized crossing into ``clk_core``, which the crossings check
       fails. The plan gave ``clk_apb`` to the spare flops near the register
       file, but the register file and the core half of the bridge are on
       ``clk_core``.
     - Every spare flop takes an ungated ``clk_core`` leaf, except in
       clusters whose nearest functional flops are on ``clk_apb`` (chain
       15), which take a ``clk_apb`` leaf.
     - the clock column of the spare map, and the spare check of the
       floorplan and scan check (``make check-spares``), which fails a spare
       flop whose clock differs from its nearest functional flops'
   * - S3
     - high
     - A spare flop's 0.52 fF clock pin and a 10 um stub on an x4 leaf
       driver add about 1.4 ps at FF to every sink of the leaf. Port 3's
       input register keeps +2.3 ps of hold at FF and the block +1.6 ps. The
       router reroutes the leaf in full and may move neighbours, and the
       goals allowed no cell beyond the spares.
     - The script estimates each candidate leaf's shift and takes only a
       leaf whose sinks keep at least 5 ps of hold at FF and whose launched
       paths keep at least 10 ps of setup at SS after it. The stub is capped
       at 10 um, and a flop with no such leaf is left out. The goals set
       before the run allow 10 delay cells to mend a hold miss that
       remains. The script stops on such a miss instead of mending it, and
       none occurred.
     - run eco-2 with hold at FF before and after on every changed leaf,
       and sign-off's slack check (run eco2-signoff-1)
   * - S4
     - low
     - DRC draws favour windows with many wires. Nine draws on release 1.0
       (run drc-1) never reached 11 windows at the west end of the band or
       several at the east ends of the bank rows, where the grid puts
       clusters, so drawing until every touched window is checked may never
       end.
     - The number of draws is set before the first (about ten), and the
       record lists the touched windows left unchecked. Every cluster has
       the same cells in the same order, so one clean cluster covers the
       inside of the others, though not their neighbours.
     - run eco2-drc-1, with the number of draws set before the first and
       the touched windows left unchecked
   * - S5
     - low
     - Fill put back after detailed routing places decaps whose first-metal
       shapes can break spacing to the new wires, and the route check allows
       no marker.
     - Fill goes back around each cluster before detailed routing, as in
       ECO 1's script.
     - the route check, and sign-off's routing and DRC checks on ECO 2's
       layout (run eco2-signoff-1)


Port disable after release 1.2
------------------------------

Release 1.3 makes a port's disable close its open burst, as a metal-only
change with the spare cells of release 1.2. The change was reviewed in the
same way, from the statement of work, the plan of the change, the released
specification, the RTL of the write assembler, port, skid and descriptor
queue, and the path record. The close through the lost-end-word path held in
every word case worked through: mid-segment, a full line register, the
``eob`` word, one-word bursts, a cut with its closer, ``closed_drop`` and
stray words. The queue reserve suffices, and the 3 to 6 gates per port that
the plan then placed at the assembler's early inputs were judged to fit one
cluster and the assembler's slack. The cases D1 to D3 were then fixed in the
plan.

The slack estimate did not hold. Built at the outputs of the word register,
the change missed the setup floor by far, and it was moved to the register's
D inputs, where a disabled port reads as a valid ``sob`` word and the
assembler stays as it is (see ECO 3 in the specification). The fixes below
hold for that form.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - high
     - A 300-word burst loses its ``eob``. Segments cut at words 128 and 256
       are queued, and 44 words (11 lines) stay open. The stream then goes
       idle. Software disables the port, and ``slice_enable`` falls a cycle
       later, but a close that waits for a word never fires. The last
       segment never leaves, ``PORT_BURSTS`` never counts the burst and
       ``PORT_STATUS`` keeps the 11 lines, as in release 1.2.
     - The close fires on the enable itself. A disabled port reads as a
       valid ``sob`` word in every cycle, so ``forced_close`` fires on
       ``active`` without a word from the stream, ``burst_active`` clears
       while the port is disabled, and no word is taken as a continuing
       word. Words of the burst after the close are ignored, also after the
       port is enabled again.
     - the idle-stream trial, which fails on release 1.2's RTL ("port 2
       sent 64 of its 75 lines in 400 cycles with the port disabled") and
       passes on release 1.3's (run eco3-bench-1)
   * - D2
     - medium
     - ``closed`` is set for one cycle after a segment's 128th word, and a
       ``CTRL`` transfer lasts about 67 core cycles. A bench that pauses the
       stream until ``pready`` lets the cut commit in an idle cycle, so the
       close never meets ``closed``. A patch that takes ``burst_active`` in
       place of ``active`` then sends a lone marker with ``err`` and counts
       the burst in ``PORT_BURSTS``, ``PORT_ERRORS`` and ``PORT_DROPS`` when
       the cut found the skid full, and equivalence proves the netlist
       equal to that wrong RTL.
     - Words keep flowing through the write, whose start is swept over one
       transfer length around a cut, also with the skid full and with the
       queue at its reserve entry. The checker accepts any close cycle within
       the transfer and checks that each burst is counted exactly once. Two
       cover points count the close with ``closed`` set, with the commit
       allowed and with it blocked, and the bench fails if either is never
       hit. Only the idle-stream trial must fail on release 1.2's RTL,
       because release 1.2's outcome is legal in the swept trials where the
       word after the close point is a ``sob``.
     - the swept trials and their two cover points in the ECO's bench run,
       hit 10 and 5 times. A copy of the RTL with ``burst_active`` in place
       of ``active`` fails the ``drop`` run (run eco3-bench-1)
   * - D3
     - low
     - Release 1.2's CI took 24.6 minutes, of which ECO 2's part took about
       7.5. ECO 1's part (ECO stage, route check, two-step equivalence,
       bench and ``--early``) takes about 8, so an ECO 3 part of the same
       kind puts CI at about 32.6 minutes against its 30.
     - ECO 3's bench holds every trial of ECO 1's, so CI runs the bench on
       ECO 3's RTL in place of ECO 1's, and ``make signoff`` still runs all
       of them. CI also runs ECO 3's bench and the early checks of the three
       ECO configurations side by side. The README says what CI leaves out.
     - ``.ci/run`` took 22.6 minutes (1,356 s) on the release clone of
       227b722 (record release-1.3)


1.25 GHz grade
--------------

Release 2.0 runs the function of release 1.3 at 800 ps on the same outline
and pins, laid out anew. Its plan was reviewed in the same way, from the
statement of work, the plan of the grade, the specification, the path record
of release 1.3's layout, the RTL with both ECO patches, the constraints and
the locked limits. The cases G1 to G5 were each checked against the RTL or the
run records and fixed in the plan (see 1.25 GHz grade in the specification).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - Port 2's path from the skid's ``read_pointer[1]`` to
       ``write_pointer[2]`` (17 cells) falls to -41.0 ps at 800 ps. It runs
       through the head entry's bank and line into both bank controls, the
       ``writable`` compare against ``head_word``, ``write_accept``, the pop
       and the rewound write pointer and count, and the same cone drives
       ``ram_access`` into the bank's clock gate. ``full`` and
       ``queue_reserve`` are registers already, so the plan's registered
       full and free-entry flags remove no cell of it.
     - The skid holds its head's bank and line in flops, loaded with the
       entry that the read pointer moves to, or with the line pushed into
       that entry in the same cycle. Each bank control holds ``writable`` in
       a flop. Every candidate head line is compared with both candidate head
       words from flops, and the replay end, pop and push only select among
       the results. 12 flops per port.
     - ``make grade-skid-proof``, a sequential miter against release 1.3's
       skid and both bank controls at their pins, which assumes only
       ``scan_en`` at 0 and no push into a full skid, resets included in the
       free inputs. The k-induction proof and the bounded check pass. Three
       wrong copies fail it: the bypass removed (step 3), ``writable`` from
       current values (step 3) and the head reset to 0 (step 1, which the
       locked bench alone cannot see). The proof takes the pair as the port
       wires it, and ``ebuf_port.sv`` itself is run only by the locked bench.
       The new cone at placement is in runs grade-place-2 and grade-place-3
   * - G2
     - medium
     - ``PORT_DROPS`` of port 3 is split at bit 16 and holds 0x0000FFFF. One
       drop opens the group's clock gate, the low half wraps and the carry is
       set. The port then stays quiet, the gate never opens again, and every
       read returns 0x00000000 in place of 0x00010000. The locked bench never
       brings a counter near 2^16.
     - Every gate enable includes its group's carries, so the high half
       rises in the next cycle. A read ORs the carry into the low half, so in
       the single carry cycle it returns the value before the wrapping
       increment, which the counter held during the read's transfer. 28 flops.
     - ``make grade-unit-bench`` on the register file: each of the 28
       counters counted to 0xFFF0, wrapped on its last event with its group
       quiet and read 2, 3 and 1,001 cycles after the wrapping event for
       exactly 0x00010000. Three rounds of wraps under random traffic, with
       reads in the wrapping cycle, the carry cycle and the cycle after, a
       reset in the carry cycle and 32-bit wraps of five counters. It passes
       with seeds 1 and 7 (119 wraps, 117 lagging reads) and on release
       1.3's unsplit RTL. It fails on a copy without the carries in the gate
       enable ("PORT_BURSTS[0] read 0x0000ffff, expected 0x00010000") and on
       one without the read mask
   * - G3
     - medium
     - The plan computed the lane's counts ahead of ready, but ``ebuf_lane``
       already forms ``count_after_load`` and ``count_after_hold`` from flops
       and ready only selects. The 8 cells from ``lane0_ready`` are the input
       buffer, a buffer tree and the select, loading about 180 flops along
       the east edge, so the path stays near -7.8 ps at 800 ps.
     - No RTL change. The lane's output registers already stand beside its
       pins (x 175 to 199 um of the 203 um die). At the first placement the
       path failed by 11.2 ps because an INVx1 drove the select's buffer
       tree (10.2 fF, 130 ps slew). The setup repair on placement wires in
       the grade's placement stage sizes it.
     - the lane group of runs grade-place-1 to grade-place-3, and the grade's
       sign-off record (run grade-signoff-1)
   * - G4
     - medium
     - A line holds its credit for 8 cycles, from its step decision to
       ``count_line``, against ``CREDITS`` = ``LANE_FIFO_LINES`` + 1 = 9. Two
       register stages added on the read path give a latency of 9 cycles,
       which passes, but each line then holds a credit for 10 cycles, and a
       lane issues at most 9 lines in 10 cycles, 288 Gb/s for two lanes
       against 320.
     - No stage is added on the lane path, so ``CREDITS``,
       ``LANE_FIFO_LINES``, ``LINE_LATENCY``, ``TAG_STAGES`` and ``LEAD`` are
       unchanged and lane latency stays 7 cycles. A stage added later must
       bring a FIFO line and a credit, and move ``LINE_LATENCY``,
       ``TAG_STAGES`` and ``LEAD`` with it.
     - ``workload`` of the locked bench on the grade's configuration
       (``FIGURE lane_gbps`` 320.00 at 0.8 ns against the goal of 320), and
       ``latency``
   * - G5
     - medium
     - Release 1.0 gained about 23 ps from its last placement (+15.5 ps) to
       sign-off (+38.1 ps). A grade whose RTL work stops at a placed WNS of
       -40 ps would end near -17 ps with its RTL frozen.
     - RTL work goes on until WNS at SS at the end of the grade's placement
       stage, with the spare clusters and the setup repair on placement wires
       in, is at least 0 ps. The RTL was frozen at +39.7 ps, and a later
       change needs a reason from a report, a review or a failing test.
     - the placement records, runs grade-place-1 to grade-place-3 (-11.2 ps
       for release 1.3's RTL, then +48.5 ps and +39.7 ps after the repair),
       and the grade's sign-off record (run grade-signoff-1)


Compact derivative
------------------

Release 3.0 lays out release 2.0's netlist in a smaller outline of the same
shape, with its own floorplan, pins, power grid, clock tree and spare grid.
Its plan was reviewed in the same way, from the statement of work, the plan
of the derivative, the specification's floorplan, clock, power, scan and
spare sections, the integration notes on pins, release 2.0's path and
sign-off records, the floorplan and spare scripts and the locked limits of
the grade. The cases C1 to C5 below belong to this review and are not the C
cases of the second review above. Each was checked against the scripts or
the run records and fixed in the plan (see Compact derivative in the
specification).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - The plan judged the derivative by a placed WNS of 0 ps, as for the
       grade (review case G5). That rule rested on release 1.0's gain of about 23 ps
       after a placement without repair, but release 2.0's placement
       already includes its setup repair and lost 8.1 ps from there
       (+39.7 ps) to sign-off (+31.6 ps). A derivative placed at +5 ps would
       end near -3 ps, and fuller rows lose more.
     - A gate before detailed routing (``flow/stage_gate.py``): WNS at SS
       after the placement repair at least +20 ps, and at least +10 ps after
       the clock tree and its repair with propagated clocks, with a global
       route of the placement that routes.
     - the gate in run compact-place-1 (+27.7 ps and +24.5 ps, and the
       placement routes), which ended its flow at +25.2 ps of setup at SS
       and +9.2 ps of hold at FF, and the sign-off run compact-signoff-1
   * - C2
     - medium
     - With 1040 rows the core top is at 282.96 um and an R180 north bank's
       first pin at 282.90 um, 5,893.5 M4 tracks from the offset, so every
       north bank pin is 24 nm off its track. The row budget also left out
       the keep-outs and counted about 23,200 um2 of rows, where the
       blockages leave about 22,600 um2.
     - 1044 rows, a count equal to 1108 modulo 8, because eight rows are
       45 M4 tracks. Core 186.624 x 281.880 um, die 190.944 x 286.416 um
       (54,689 um2), 71.7% at the start. The row figures come from the
       floorplan's own rows and blockages.
     - the floorplan's own track check in run compact-place-1, which stops
       at 1040 rows ("at y 198.96 has its pins off the M4 tracks") and
       passes at 1044, and its report of 22,645 um2 of rows, 64.2% of them
       filled at the start
   * - C3
     - high
     - The plan offered the die for the 1.11 GHz bin as well. With
       ``PORT_BURSTS`` at 0x0000FFFF and a burst counted in cycle c, a read
       in c + 1 returns 0x0000FFFF on the grade's split counters, where the
       specification of releases 1.0 to 1.3 gives 0x00010000. No timing run shows
       this, and the hand-off set carries only the 800 ps constraints.
     - The bin claim is dropped. The derivative is the 1.25 GHz grade only,
       signed off at 800 ps, with the grade's counter figures.
     - documents only. The integration notes (Compact derivative) give the
       grade's counter figures and say that the die must not be used in the
       1.11 GHz bin. No run is needed
   * - C4
     - medium
     - Release 1.2's spare lattice starts 10 um in from the core's lower-left
       corner, so on a core whose east edge is at 188.784 um the last main
       column is at x = 172.16 um. A lane cell at (188.5, 102.2) um is
       26.3 um of routing from a main point against the 20 um reach, and two
       legs of 4.7 fF cost 47 to 76 ps where lane ready keeps +31.6 ps.
     - A lattice derived for the derivative's core, with main points 20 um
       apart whose first and last column and row lie within half a pitch of
       the core's edges, and dense points at the derivative's own endpoints
       under 80 ps. Clusters as ECO 2's.
     - the spare check on the derivative's layout in run compact-signoff-1,
       which holds both rules and prints the largest distance from a row
       position to a main point
   * - C5
     - medium
     - CI took 1,768 s of its 1,800 s on a clean clone of release 2.0. The
       plan's fallback dropped release 2.0's flow from CI, which saves only
       its placement and routing, because the derivative starts from the
       same synthesized netlist. It also leaves a change of the floorplan
       constants that the derivative's script has in common with releases
       1.0 to 2.0, and that their floorplan check reads, unseen until
       ``make signoff``.
     - The derivative's outline in a settings file of its own
       (``floorplan/compact.toml``), with the releases' constants untouched.
       No flow leaves CI, which runs the derivative's flow beside release
       2.0's and the ECO chain. The final DEFs of releases 1.0 to 2.0 are
       compared with the checksums in their release records
       (``make check-release-defs``) before release 3.0.
     - CI on every landing, and ``make check-release-defs`` with the CI time
       in the record of release 3.0 (run release-3.0)

Repaired write skid
-------------------

Releases 2.1 and 3.1 change the write skid, so the plan's skid sections were
reviewed again from the statement of work, the plan and the interface
specification alone. The reviewer worked the cases through the plan's rules
and searched them with small models of those rules. Each row gives the fix
now in the specification (see Skid and bank port, Drops, Skid depth and
Repaired write skid).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high at 1.11 GHz, medium at 1.25 GHz
     - The depth was counted as entries held, but a line that finds all 8
       held drops. At 1.11 GHz a stream of 21 words in 33 cycles (21.5 Gb/s)
       during a replay of its bank doubles the shared line of the bank's
       oldest entry, fills six more lines and puts one line in the other
       bank, and the next line finds 8 held.
     - The bank's oldest entry takes updates while a replay read holds its
       port, and a younger copy of the line wins. The interface
       specification defines a stream at 21.7 Gb/s by its words in any k
       consecutive cycles (at most 0.61 k + 6.24 at 1.11 GHz), over the
       window of the replay. For those streams the plan counts at most
       29 words in the window at either clock, so at most 7 entries held at
       an arrival, and the other bank's lines come before the replayed
       bank's, which closes the corner at 1.11 GHz (release 1.4).
     - ``short_bursts``, with 24 random trials (run skid-bench-1) and, in
       release 1.4's bench, streams of 6 to 16 words and the densest mixed
       stream at 900.9 ps; ``make rate-search`` at both clocks (run
       rate-search-1). A line pushed twice around a window's first cycle
       is covered by the search only
   * - S2
     - high
     - A one-word segment that updates an older entry and then drops on the
       queue's reserve would leave its end count in the entry, so a later
       segment counts as complete before its lines are written.
     - No fault in the design: a segment's last line enters the skid only in
       the cycle in which its descriptor is queued, so a segment that drops
       at its close pushes nothing. The plan now says so.
     - ``drop`` and ``queue_full``, and the reference model's test that a
       drop keeps an updated entry with its end count
   * - S3
     - high
     - A segment whose last line is full and already written would carry its
       end in no entry when a lost end word or a disable closes it, and its
       bank would never request.
     - No fault in the design: a full line enters the skid only when the next
       word of its segment arrives, so every segment's last line enters at
       its close. The plan now says so.
     - no run singles out a lost end word or a disable exactly at a line
       boundary; the bank pipeline model ends segments at and inside a line
       at every length of its size
   * - S4
     - medium
     - "The lines of one bank never wait behind those of the other" is false
       while bank 0 writes a backlog after its replay, and the interface's
       "bank 0 takes it" disagreed with the plan's wait of bank 1 in a cycle
       of bank 0's head-line read.
     - Both documents say when bank 1 waits, and define a line ready.
     - ``short_bursts``, whose random trials replay either bank
   * - S5
     - medium
     - The raised ceiling of the derivative was said to keep the same margin
       as before, but 72.5% kept 0.8 points over release 2.0's start, not
       half a point.
     - The sentence gives both margins.
     - the floorplan's own check (run skid-compact-1)
   * - S6
     - low
     - Unclear wording: a line ready, the write window (a shared line is
       rewritten while it holds unread words), a skid write on the edge at
       which the read register loads that line, the read side's tagged last
       line, the interface's oldest-entry exception, "8 lines ride out 59
       cycles" at 800 ps, and where the spare clusters stand.
     - Each sentence says what holds, in the plan or the interface.
     - no test; wording only
