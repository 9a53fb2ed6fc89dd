Skid bench 1: short bursts through a replay of their own bank
==============================================================

The interface specification says that the skid rides out the longest replay
of a bank at 21.7 Gb/s. Releases 1.3 and 2.0 meet that only for full lines.
The bench run ``short_bursts`` (``grade/skid_tb.patch`` on the bench of ECO 3)
holds both lanes low until ports 6 and 7 each have a one-word burst on a
lane, then sends on port 0 a 128-word burst R, two idle cycles, a 129-word
burst F and, 30 cycles later, 40 short bursts. Twenty cycles after the first
of them the lane that holds port 6's burst raises ready. It moves that line
and replays R (33 bank reads) and then F's first segment while the short
bursts arrive. The run judges that no burst is lost, that ``PORT_DROPS``
reads 0 and ``PORT_BURSTS`` 42, and the lines by the bench's scoreboard. It
also checks that port 0's replay starts while the stream still runs.

Five streams run from a core reset each. At 800 ps the two streams that
would exceed 21.7 Gb/s at 1.11 GHz's spacing are widened to the same rate.

.. list-table:: Bursts lost of 40
   :header-rows: 1

   * - Stream
     - Release 1.3 at 900.9 ps
     - Release 2.0 at 800 ps
     - Release 2.1 at 800 ps and 900.9 ps
   * - 1 word every 2 cycles (17.8 and 20.0 Gb/s)
     - 9
     - 9
     - 0
   * - 1 word every 3 cycles (11.8 and 13.3 Gb/s)
     - 4
     - 4
     - 0
   * - 2 words every 4 cycles (17.8 and 20.0 Gb/s)
     - 2
     - 2
     - 0
   * - 3 words every 5 cycles (21.3 Gb/s), every 6 at 800 ps (20.0 Gb/s)
     - 1
     - 1
     - 0
   * - 4 words every 7 cycles (20.3 Gb/s), every 8 at 800 ps (20.0 Gb/s)
     - 0
     - 0
     - 0

The last stream loses nothing on the unrepaired RTL with this set-up, so it
does not tell the two apart. Moving the ready rise on release 1.3 gave 2
lost bursts at a rise of 7 to 9 cycles and none elsewhere between 0 and 40.
The counts of the first two streams move with the rise time (8 to 10 and 2
to 4 for rises of 18 to 22 cycles).

On release 1.3 and 2.0 the run ends with ``BENCH FAIL: 4 errors in test
short_bursts``, for example::

  BENCH ERROR at 981760, cycle 1091: short bursts, 1-word bursts every 2 cycles (17.8 Gb/s): port 0 dropped 9 of 40 bursts during the replay (PORT_DROPS 9, PORT_BURSTS 33 of 42)

On release 2.1 it passes at both periods::

  short bursts: bursts dropped of 40 in streams 1 to 5: 0 0 0 0 0
  BENCH PASS

``make short-bursts-unrepaired`` repeats the two failing runs in CI and fails
when the run passes on either unrepaired copy. Given release 2.1's RTL as
release 2.0's it stopped with "the run does not fail on release 2.0's RTL".
The twelve runs of the locked bench and the grade's enable-copy checker pass
on release 2.1's RTL at 800 ps, and the four-state run finds no unknown
control output.

The simulator runs the new run in about 2 s on one thread (21,390 cycles at
800 ps). Verilator builds the whole bench with it and gives the same counts.

Random trials and their place in the bench
------------------------------------------

The fixed streams judge one port, one bank layout and one ready rise, and
the last stream does not tell the releases apart. The run therefore adds 24
random trials, each from a core reset, which draw the port under test (each
port three times), two plug ports, the lane, R's length (64 to 128 words),
whether F's first segment lands in R's bank, the lead, the ready rise, the
burst lengths (1 to 4 words, or mixed) and a spacing within 21.7 Gb/s at the
run's period. A miss prints the trial's values and ``+seed=S +short_trial=K``,
which repeats it alone. Sign-off takes at most twelve bench runs and the
bench has twelve, so the whole part also runs inside ``shared_lines`` after
its skid drain trials, with seed 1 unless the run is given ``+seed``.

.. list-table:: Trials that lose bursts, of 24 (seed 1)
   :header-rows: 1

   * - Copy
     - 800 ps
     - 900.9 ps
   * - release 2.0
     - 3 (ports 3 and 4)
     - 5 (ports 3, 4 and 5)
   * - release 2.1
     - 0
     - 0

With 48 trials on port 0 only, the unrepaired copy lost bursts in 6 to 19
trials per seed over seeds 1 to 5, and the repaired copy in none over seeds 1
to 15 at both periods. Release 2.1 passes with seeds 1 to 5 at both periods.
Inside ``shared_lines`` on release 2.0 six of the 24 trials lose bursts and
the run fails; its own traffic and skid drain trials still pass. The run
takes about 100,000 cycles and 9 s, against 44,715 cycles before, under the
bench's watchdog of 150,000. Verilator builds the bench and passes
``shared_lines`` at 900.9 ps in 96,781 cycles.

Hand-made mutations of the repaired skid, in a single port: dropping the
search for the next oldest entry (``& ~|ahead``) was caught on five of seven
ports at seed 1 and on the others with seeds 2 to 5; forcing ``waiting`` to
1 in that search was caught on all seven, where the trials on port 0 alone
caught neither. Writing 1 in place of 0 in the order update was caught by
neither: the wrong order occurred, but the lines it moved were written
before any replay read them, and the skid never held more than 4 entries in
these trials.

Sixteen backlog trials follow (commit a754ced). Each replays bank 0 or bank
1 of a drawn port while three to six one-word bursts and then a 16- to
24-word burst at one word per cycle arrive for that bank, at most 6 of its
lines. They pass on release 2.1 at 800 ps and 900.9 ps with seeds 1 to 3, two
of them lose a burst on release 2.0, and ``shared_lines`` takes 9.7 s. A
stuck term in the search for bank 1's next oldest entry of one port, which
the earlier trials missed, leaves that bank's lines undrained there; the
order-update mutants of one port still pass (run skid-mutants-1).

What the run does not see: how full the skid gets, so a repair with no
margin left passes; a bank's ring wrapping or filling; ready falling during
a replay. It does not check latency or grant order during the stream.
