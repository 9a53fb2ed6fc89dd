ECO 3 bench 1: the disable close in the model and the bench
===========================================================

From release 1.3 a port disable closes the port's open burst as a lost end
word does, in the core cycle in which the port's copy of the enable falls. The
test change is ``eco/eco3/tb.patch`` against ECO 1's bench, applied after the
RTL patches by ``make eco3-src``. No run was added: the new trials sit in the
``apb`` and ``drop`` runs, and ``design.json`` is unchanged. The RTL is the
ECO 3 patch of commit 9538473, which makes the change at the port's word
register.


Reference model
---------------

``parse_bursts`` and ``PortStore.run`` take the close points of port disables
as word indices, and the disable rule is an option. ``complete`` (the default)
is releases 1.0 to 1.2 and leaves the close points without effect, so every
case file is still written as before. ``close`` is release 1.3. A close point
after the last word stands for a stream that has gone idle. ``close_outcomes``
gives the lines and counters for each close point in a range, with a port
store where the skid or the queue can block the close.

After ``python3 model/generate_cases.py``, ``git status tests/cases`` shows no
change. ``make model-test`` passes its 40 tests, 10 of them new. With the
close points ignored in a copy of the model, 7 of the new tests fail.


Trials
------

The bench cannot know the core cycle in which the enable copy falls. Each
disable trial therefore records the time of the rising edge that samples every
word of its burst, and the start (``psel`` rising) and completion of the
``CTRL`` write. Words sampled before the start must be taken and words sampled
after the completion ignored. The port's lines must equal the reference
model's outcome for one close point in between, and the counters, read at the
end of each group, must equal the sum of the judged outcomes, so every burst
counts once. The bench builds the expected lines with the model's rule.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Trial
     - Run
     - What it does
   * - port enable (rewritten)
     - apb
     - Port 1's 300-word burst meets a ``CTRL`` write about 30 cycles in. It
       must end within the write with ``eob`` and ``err`` on its last segment,
       and the rest of it, the ``eob`` word included, is ignored. A burst
       while the port is disabled is ignored, and one after the enable
       passes, as before.
   * - idle stream (review case D1)
     - apb
     - Ports 2 and 3 send 300 and 256 words without ``eob`` and go idle, so
       11 lines are open on port 2 and none on port 3. The port is then
       disabled for one transfer (two writes back to back) and for 400
       cycles. In the second part the lines must be out before the enable.
       24 more words of the old bursts follow the enable and are ignored,
       then new bursts pass.
   * - close sweep (review case D2)
     - apb
     - All eight ports at once, each at its own offset: the first word after
       a 512-byte cut is sampled from 4 cycles ahead of the transfer's start
       to 72 cycles after it, in 33 rounds. Three kinds of burst: no ``eob``
       around the second cut, ``eob`` three words after the first cut, and
       ``eob`` on the last word of the first segment. Each round starts at
       the last offset of the one before, so a close point that moves by a
       cycle between two writes leaves no gap.
   * - queue reserve closes
     - drop
     - Both lanes hold one-word segments of ports 4 and 5 with ready low.
       Ports 0 and 1 first close 63 one-word segments, so their first cut
       finds only the reserve entry free; ports 2 and 3 close 62, so their
       second cut does. Port p + 4 sends the same words at the same offset
       with nothing blocked. 19 rounds sweep the transfer, and 2 more are
       placed where a pair closed in the cycle after a cut.
   * - full skid closes
     - drop
     - After a core reset, 14 bursts of 128 words and 2 of 36 leave 23 free
       lines in each bank of ports 0 to 3, which ``PORT_STATUS`` must show.
       The next segment fills its bank and the skid, so a close with more
       than 124 words taken drops the burst and an earlier one commits. 3
       rounds, placed like the last queue rounds.

The cover points read outputs only. Sign-off's design check refuses a bench
that reaches inside the design, and the flat netlist has no such names. A
close in the cycle with ``closed`` set and the commit allowed shows at the
lanes: with words in every cycle, only that cycle gives the cut segment
without ``eob`` followed by a marker with ``err``. With the commit blocked the
outcome is the same wherever the close falls near the cut, so the blocked port
is counted when its pair, which takes the same write with the same words in
the same cycles, shows that marker. This rests on one ``CTRL`` write reaching
the enable copies of all ports in the same core cycle, which the specification
does not state.


Release 1.2 RTL with the patched bench
--------------------------------------

We copied ``build/eco/src`` to a scratch folder ``$S`` outside the repository,
applied ``eco/eco3/tb.patch`` there, and ran the bench of ``eco3-bench`` on
it::

  cp -r build/eco/src $S/rel12 && (cd $S/rel12 && patch -p1 < $PWD/eco/eco3/tb.patch)
  make -j4 bench SIM_DIR=$S/rel12-sim SIM_SOURCES="$S/rel12/rtl/*.sv (sorted) tb/models/fakeram_256x128.sv \
    tb/models/fakeram7_64x28.sv .../asap7sc7p5t_SEQ_RVT_TT_220101.v $S/rel12/tb/tephra_ebuf_tb.sv"

The ``apb`` and ``drop`` runs fail and the other ten pass. In ``apb`` the
rewritten port-enable trial fails first, with port 1's burst sent whole. The
idle-stream trial then fails in both parts::

  BENCH ERROR at 23193068, cycle 25770: idle stream close, part 0: port 2 sent 81 lines, which fit no close
    point from 300 to 300 words taken of 300 (75 lines at 300)
    line 64: got sop 1 eop 0 dropped 0 sob 0 eob 1 err 0 nbytes 15 alloc_id 1019 ...
  BENCH ERROR at 23961218, cycle 26623: idle stream close: port 2 sent 64 of its 75 lines in 400 cycles with
    the port disabled
  BENCH ERROR at 23961218, cycle 26623: idle stream close: port 3 sent 64 of its 65 lines in 400 cycles with
    the port disabled

The open segment stayed in the port while it was disabled, and the 24 words
after the enable joined it, up to their ``eob``. The run stopped at 20 errors
in the first round of the close sweep, where every port failed: no burst
there has a ``sob`` after the close point, so release 1.2 never ends it and
its last segment is missing. In ``drop`` the unblocked pairs of the queue
reserve rounds fail the same way.


Results on release 1.3 RTL
--------------------------

``make -j4 eco3-bench`` passes all twelve runs in the simulator. The apb run
prints::

  close sweep: 33 rounds, closes in mid-segment 197, in the cycle after a cut 4, on the end word 2, after it 61

and the drop run::

  blocked closes, queue reserve: 21 rounds, 2 closes in the cycle after a cut with the commit blocked
  blocked closes, full skid: 3 rounds at offsets from 27, 3 closes in the cycle after a cut with the commit blocked
  closes in the cycle after a cut: 6 with the commit allowed, 5 with it blocked

.. list-table:: Cover points
   :header-rows: 1
   :widths: 40 20 20 20

   * - Close in the cycle after a cut
     - apb
     - drop
     - required
   * - commit allowed
     - 4
     - 6
     - 1 in each run
   * - commit blocked, queue reserve
     - 0
     - 2
     - 1
   * - commit blocked, full skid
     - 0
     - 3
     - 1

The counts were the same with ``+seed=2`` and ``+seed=5``, which move both
clocks' phases, apart from one more close on the end word with seed 2.

.. list-table:: Cycles per run in the simulator
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - ECO 1 bench, ECO 1 RTL
     - ECO 3 bench, ECO 3 RTL
   * - apb
     - 32,102
     - 54,802
   * - drop
     - 38,491
     - 92,346
   * - other ten runs
     - 312,355
     - 312,355
   * - total
     - 382,948
     - 459,503


Sign-off function groups
------------------------

::

  signoff run signoff/tephra_ebuf_eco3.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/eco3-function
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 14 s
  PASS  bench        16 of 16 items passed, 165 s
  PASS  coverage     3 of 3 items passed, 166 s
  PASS  mutants      2 of 2 items passed, 311 s
  figures: bench_lane_gbps=284.16 bench_cycles=19926 bench_close_to_line_cycles=16

The twelve runs took 14.7 s together (``rtl_simulation_s``) against 40 s, the
longest being ``drop`` at 92,370 cycles and 3.1 s. Coverage is 100% of lines
and 99.2% of branches. The default mutant draw is caught in full: 30 of 30
over all modules, with one more proved equivalent, and 20 of 20 in control
logic. Mutant 20, the enable copy of port 0 stuck at 1, is caught by the apb
run.

The draw of ``--seed 2`` (out folder ``build/signoff/eco3-function-2``) passes
both bars with 28 of 30 and 17 of 20 in 414 s. Its survivors 13, 15, 95, 98
and 100 are those that ECO 1's bench left in the same draw (run eco-bench-1),
none of them in the logic that ECO 3 changes. The draw of ``--seed 3``
(``build/signoff/eco3-function-3``, run after the record was first written)
passes with 28 of 30 and 20 of 20 in 339 s. Its survivors 0 and 14 are again
those of ECO 1's draw. The units of all seven survivors (bank control, write
skid, descriptor queue and its RAM, clock gate, reset synchronizer and write
assembler) are byte for byte the same in ECO 3's copy as in ECO 1's, on
which run eco2-mutants-1 proved six of them equal and left seed 2's 98 listed.
ECO 3 changes only ``ebuf_port.sv``.


Checks seen to fail
-------------------

- The close checker and the idle-stream checks: release 1.2's RTL, above.
- Review case D2: a copy of ECO 1's RTL with the change made in the write
  assembler and ``burst_active`` in place of ``active`` in the close term.
  The drop run fails where a blocked pair closes in the cycle after a cut::

    BENCH ERROR at 45652568, cycle 50725: queue reserve close, offset 28: port 0 sent 1 lines, which fit no
      close point from 105 to 171 words taken of 197 (0 lines at 105)
      line 0: got sop 1 eop 1 dropped 1 sob 0 eob 1 err 1 nbytes 0 alloc_id 3544 ...
    BENCH ERROR at 63111760, cycle 70124: after the queue reserve closes: port 0 PORT_DROPS reads 21 (pslverr 0),
      the bench counted 20

  The same copy with ``active`` passes both runs with the cover counts above.
- Cover points: a bench copy whose sweep covers 8 offsets instead of 76
  fails with ``close sweep: no close fell in the cycle after a cut`` and
  ``blocked closes: no close met a cut blocked by the queue reserve``, and
  the full-skid check fails the same way.
- Model tests: 7 of the 10 new tests fail with the close points ignored.


Open points
-----------

- The gate-level runs and the other sign-off groups were not run.
- The full-skid rounds are not swept over the whole transfer. Each needs
  about 1,900 cycles of fill, so they are placed at the offsets where a
  queue-reserve round closed in the cycle after a cut.
- The blocked cover points infer the close cycle from the paired port (see
  Trials). A design that disabled ports in different cycles would show
  there as a missed cover point, not as a wrong outcome.
- The bench builds its expected lines from the model's rule rather than
  reading files that the model writes. The model tests hold the trials'
  shapes (the close in the cycle after a cut, on the end word, the idle
  stream, the skid at 23 free lines and the queue at 62 and 63 entries).
- The drop run grew from 38,491 to 92,346 cycles, against the watchdog's
  150,000.
