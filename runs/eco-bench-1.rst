ECO bench 1: the bench and reference model for the lane start change
====================================================================

ECO 1 lets a lane with no line in flight start a granted segment whatever its
ready, and makes the scheduler prefer the lane whose registered ready is high.
The test change is ``eco/tb.patch`` against the frozen bench, applied with the
RTL patch by ``make eco-src``. The reference model takes the lane start rule as
an option and writes two new cases, ``waiting_engine`` and ``stalled_engine``.
No run was added: both new sets of trials run inside existing runs, and
``design.json`` is unchanged.

The case generator still writes the twelve release cases exactly as before.
After ``python3 model/generate_cases.py`` the only change under
``tests/cases`` is the two new folders, and ``git diff --stat tests/cases`` is
empty. ``make model-test`` passes its 30 tests.


Reference model
---------------

The model has two lane start rules. ``ready`` is release 1.0's and stays the
default of every release case. ``empty`` is the ECO's: a lane with nothing in
flight opens a slot and starts, and of two open lanes the one whose ready was
high wins. A cycle model of the scheduler and the lanes (``Replay``) takes the
segments of a case and a ready waveform, and gives each segment's lane and the
cycles of its grant, first line and last line. The port store, the bank pair,
skid and queue that the capacity sweep used, moved from the generator into the
model, and it can now take a segment that a lane took at once.

For the stalled-engine case the generator runs the cycle model over 24
settings of its timing figures (request delay, grant to first line, slot lead
and port release). The segments that wait at the pins must be the same in
every setting, and must be exactly the two planned catches. The held port's
drops then come from its store with nothing replayed, and must agree over bank
sizes of 252 to 260 lines and skids of 6 to 12 lines. The queue is taken at
its 64 entries with the last one kept, because one entry decides a queue fill.
The model gives:

.. list-table::
   :header-rows: 1
   :widths: 15 15 40 15 15

   * - Stall
     - Held port
     - What fills
     - ``PORT_BURSTS``
     - ``PORT_DROPS``
   * - lane 0
     - 5
     - queue: 63 one-word bursts wait behind the held one, the next 17 and
       a 1,000-byte burst drop with nothing queued
     - 72
     - 18
   * - lane 1
     - 2
     - banks: a 1,800-byte burst drops after one segment and ends in a
       marker, three one-word bursts pass through the skid, a 1,200-byte
       burst drops with nothing queued
     - 14
     - 2

Under the ``ready`` rule the stalled lane takes nothing, and the generator
refuses the case (a unit test checks this).


New trials
----------

Waiting-engine trials (``workload`` run, ``run_waiting_engine_trials``).
After the workload's own traffic a core reset clears the counters and the
``waiting_engine`` case is driven with both engines raising ready only once
they have seen valid for 1 to 20 cycles. After a line moves, an engine takes
the next one at once or waits again. The case is the workload's mix at a
lower rate with one-line segments added, then 24 rounds of one-line bursts on
all eight ports. Every port's whole stream fits its banks and queue with
nothing replayed, so no burst can drop however slowly the engines take their
lines. Every line is judged against the case and every counter against its
``counters.hex``. A watchdog fails the run when no line has moved for 2,000
cycles while lines are expected.

The same trials hold review case E4 (design review, Lane start change after
release 1.0). Where a lane shows a one-line segment with ready low since 10
cycles before it appeared, no second grant may reach that lane until the line
has moved. The next segment on that lane then needs the registered ready, the
grant register and 7 cycles to its first line, so a sop less than 9 cycles
after the move is an error. The ECO RTL gives 9 at the least, over 68 judged
segments.

Stalled-engine trials (``ready`` run, ``run_stalled_engine_trials``). The
``stalled_engine`` case holds lane 0's ready low from cycle 400 to 4,400 and
lane 1's from 5,600 to 10,600 of its timeline. In each stall, single bursts
110 cycles apart first meet the other lane idle, and the stalled lane must
show nothing (review case E1). Then a 512-byte segment keeps the other lane
busy while the catch port closes a one-word burst, which the stalled lane must
take and show with ready low. That port's later bursts fill its queue or its
banks and drop as the model gives, and the lines, drops and all counters are
read against the case.


Release 1.0 RTL with the patched bench
--------------------------------------

We ran the patched bench once on the unpatched ``rtl/``, through the ECO
bench target with its RTL list pointed at the release files::

  make eco-bench ECO=build/eco-release-rtl ECO_RTL_FILES="$(echo rtl/*.sv)"

The workload run fails at the waiting-engine watchdog, as it must::

  FAIL workload (build/eco-release-rtl/sim/workload.log: BENCH ERROR at 10967468, cycle 12186:
    waiting-engine trials: watchdog: no line moved for 2000 cycles with lines expected)

Before the trial every port's lines had matched, and none of the 2,002 lines
of the case came out. The ready, order and latency runs fail too, because
their rewritten trials expect the new rule (the held grant trials at the
handover's two extra cycles, the stamp order and cut closer trials at lanes
that take nothing while low). The other eight runs pass.


Trials rewritten for the new rule
---------------------------------

On the ECO RTL the cut closer, stamp order, bank choice and workload window
checks failed. The held grant and queued handover trials still passed, but a
probe of the lanes' ``held`` outputs outside the bench showed that no grant
was ever held in them any more, so they no longer reached the handover. The
skid drain, queue reserve and full bank trials passed, but their premise that
nothing is replayed while both lanes are low no longer held, and the first
default mutant draw showed the cost for the skid drain trials (see Mutants and
coverage). None was dropped.

.. list-table::
   :header-rows: 1
   :widths: 18 10 38 34

   * - Trial
     - Run
     - What changed
     - Why
   * - held grant
     - ready
     - A lone segment with lane 0's ready falling 0 to 17 cycles after the
       close must come out on lane 1 (ready low at the grant) or be shown at
       once on lane 0 with ready low. Its first line may come no later than
       that of a segment sent with both lanes ready (16 cycles), and both
       outcomes must be seen.
     - An empty lane starts whatever its ready, so no grant is held and no
       handover delay is allowed.
   * - queued handover
     - ready
     - Lane 0 first takes a one-word segment of port 2 while both lanes are
       empty and low, and holds it. A fourth sweep keeps lane 1 low for 100
       cycles. Where fewer than 15 of the long segment's 24 lines had moved
       at the fall, port 1's segment cannot have started on lane 1 (9 lines
       read ahead at most) and must come out on lane 0.
     - An empty lane 0 took port 1's segment directly, so nothing was
       queued. The long sweep makes a missing handover visible.
   * - cut closer
     - latency
     - After both held lines move and both lanes fall low, lane 0 must show
       port 7's one-word line and lane 1 port 6's, both with ready low.
     - Both lanes are empty, so the older head takes the first grant on
       lane 0 and the other the next one on lane 1, instead of both waiting
       for lane 0.
   * - stamp order
     - order
     - Each lane first holds a one-word segment of a chosen port. Lane 0
       drains in closing order without the port that lane 1 holds, which
       changes every round (1, 3, 7, 6, 2), and that port's segments
       follow once lane 1 rises.
     - Each empty lane took one of the first two segments, and lane 1's
       held the rest of that port back.
   * - bank choice
     - apb
     - Ports 0 to 5 are judged behind one-word segments of ports 6 and 7 on
       the lanes, then after a core reset ports 6 and 7 behind those of
       ports 0 and 1.
     - Each empty lane took the first segment of port 0 or 1, which changed
       their descriptor counts in ``PORT_STATUS``.
   * - both-busy window
     - workload
     - The figure comes from the longest window after the release, not the
       first.
     - Each lane shows the segment it took while low as ready rises, and its
       next grant follows only then, so the first window lasted 6 cycles.
   * - skid drain, queue reserve, full bank
     - shared_lines, queue_full, errors, drop
     - The lanes hold one-word segments of the next two ports while ready is
       low.
     - This restores release 1.0's timing of these trials, where the lanes
       take nothing while low.

The grant rate and close counter hold trials are unchanged. The grant rate
figure is 279 cycles against 272 in release 1.0 (at most 286). The two
segments that the lanes took while low move at the rise and open the
measured window 10 cycles before the first granted lines, and from there the
pattern is the same 8 grants in 11 cycles. In the hold trial lane 1 now takes
port 7's close at once, and the other five closes still meet in the
scheduler.


Results
-------

All twelve runs pass on the ECO RTL in the simulator (``make eco-bench``) and
in Verilator through sign-off::

  signoff run signoff/tephra_ebuf_eco1.toml --only lock,design,bench --out build/signoff/eco-bench-A
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 13 s
  PASS  bench        16 of 16 items passed, 45 s
  figures: bench_lane_gbps=284.16 bench_cycles=19926 bench_close_to_line_cycles=16

The twelve runs took 11.2 s together (``rtl_simulation_s``, 15.1 s on a more
loaded machine), against 40 s. Release 1.0's last record gave 11.4 s.

.. list-table:: Cycles per run in the simulator
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - release 1.0 bench, RTL
     - ECO bench, RTL
   * - workload
     - 10,157
     - 19,924
   * - drop
     - 38,135
     - 38,491
   * - queue_full
     - 34,902
     - 35,613
   * - errors
     - 49,280
     - 50,346
   * - shared_lines
     - 41,302
     - 44,013
   * - ready
     - 31,103
     - 58,091
   * - apb
     - 31,635
     - 32,102
   * - core_reset
     - 31,935
     - 31,935
   * - apb_reset
     - 10,902
     - 10,902
   * - order
     - 40,180
     - 43,391
   * - latency
     - 10,758
     - 10,716
   * - random
     - 7,424
     - 7,424
   * - total
     - 337,713
     - 382,948


Checks seen to fail
-------------------

Each new check was run once on an input that must fail it, with bench or
model copies outside the repository:

- Waiting-engine watchdog: release 1.0 RTL, above.
- E4 check: the ECO RTL with the slot offer's empty term taken from
  ``outstanding == 0`` alone. 16 errors, each a next segment 7 cycles after
  the held line moved.
- E1: the ECO RTL without the ready terms in the lane choice. The
  stalled-engine trials report lane 0 showing port 0 while lane 1 was idle,
  and port 5's later bursts sent whole. The rewritten held grant trials also
  fail (no segment went to lane 1).
- Queued handover long sweep: the scheduler's ``move_any`` tied to 0. Two
  trials (13 and 14 lines moved at the fall) send port 1's segment on lane
  1.
- Stamp order: equal stamps given to the higher port. 1,440 segments out of
  order.
- Model tests: with the lane choice's ready preference and the empty start
  removed, three tests fail.


Mutants and coverage
--------------------

Coverage of the ECO RTL is 100% of lines (509) and 99.2% of branches (252 of
254), as in release 1.0.

Each draw was run on its own::

  signoff run signoff/tephra_ebuf_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/eco-mutants-d
  signoff run signoff/tephra_ebuf_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --seed 2 --out build/signoff/eco-mutants-2
  signoff run signoff/tephra_ebuf_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --seed 3 --out build/signoff/eco-mutants-3

The first default draw ran before the lanes were given one-word segments in
the skid drain, queue reserve and full bank trials, and before the long
handover sweep. It passed the bars with two survivors, both caught by release
1.0's bench:

- survivor 2 (all): bit 0 of the complete-segment count inverted (port 6,
  bank 0), caught in release 1.0 by the skid drain trials. An empty lane took
  the long segment while ready was low and read it early, so the replay no
  longer ended with the next segment's lines in the skid.
- survivor 108 (control): the scheduler's ``move_any`` stuck at 0. The short
  handover sweep only sends a held segment on lane 1 a few cycles later, and
  the held grant trials no longer hold a grant.

With the changes above the three draws give:

.. list-table::
   :header-rows: 1
   :widths: 15 30 15 40

   * - Draw
     - Bar
     - Caught
     - Survivors
   * - default
     - all modules, 26 of 30
     - 30
     - none (1 more proved equivalent)
   * - default
     - control logic, 14 of 20
     - 20
     - none
   * - seed 2
     - all modules, 26 of 30
     - 28
     - 13, 15
   * - seed 2
     - control logic, 14 of 20
     - 17
     - 95, 98, 100
   * - seed 3
     - all modules, 26 of 30
     - 28
     - 0, 14
   * - seed 3
     - control logic, 14 of 20
     - 20
     - none

The survivors of seeds 2 and 3 are the ones that run Mutants 1 left in
release 1.0, with the reasons given there, which come from reading the RTL
and were not proved. Seed 2's survivor 7 of release 1.0 is caught now. The
mutant checks took 255 s, 419 s and 307 s.


Open points
-----------

- The gate-level runs of the patched bench on the ECO netlist were not run
  here. The ECO's final netlist did not exist yet.
- The E4 check is a timing bound at the pins: it sees a wrong grant only
  where the lane later sends that segment itself. A wrong grant that the
  other lane takes over gives the same lines.
- The stalled-engine drops rest on the queue's exact 64 entries. The model's
  sweep covers bank and skid sizes but not the queue depth there.
- The model's README still says that the model has no clock, and its table of
  cases has no row for the two new ones.
- The review table names the ``ready`` run for review case E4. The
  waiting-engine trials run in ``workload``, where the workload's mix is.
