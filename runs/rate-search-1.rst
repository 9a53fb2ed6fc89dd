Rate search 1: streams at the port rate through a replay of their bank
======================================================================

The plan's Skid depth counted at most 21 words of a stream at 21.7 Gb/s in a
replay window at 1.11 GHz, but streams of longer bursts at one word per cycle
bring more (13 words every 22 cycles bring 24 in 33 cycles). We searched the
repaired skid (release 2.1's RTL, which release 1.4 lays out) on the bench's
short-burst run at 900.9 ps and 800 ps, to learn from which burst length a
stream spaced to the port rate can drop, and counted the words in a window
with ``model/window_words.py``.

Set-up
------

The short-burst run's set-up (both lanes plugged, R of 128 words and F of 129
queued, 40 bursts, the replay lane's ready rising during the stream) with one
stream given by the run's arguments (``rev/rate_search_tb.patch``): bursts of
``+sweep_words`` words at one word per cycle, each spaced to 21.7 Gb/s by the
bench's ``port_spacing``, optionally ``+sweep_count`` bursts of
``+sweep_short`` words ahead of each, and the rise, lead, R and the burst
ahead of R. The bench was built once in Verilator on a scratch copy of the
grade's patched RTL and bench with that patch, outside the repository, and
run over the lists below with 10 to 14 runs side by side. The lists are the
ones that ``tools/rate_search.py`` writes (the mixed and front lists were
compared with it entry by entry). ``make rate-search`` itself was not run on
release 1.4's copy in this run; it ran on release 1.3's copy as the bad input
below.

Results
-------

A run counts a lost burst when ``PORT_DROPS`` or the bench's own count of
dropped bursts rises. Runs whose ready rose after the stream had ended fail
the bench's check that the replay starts during the stream and are not
judged.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - List
     - Runs at each clock
     - Runs with a lost burst, by burst length
   * - single: 1 to 32 words, rise -40 to 159
     - 6,400
     - 900.9 ps: 30 words (6 runs), 32 words (10 runs); 800 ps: 32 words
       (6 runs)
   * - drawn: 1 to 32 words, drawn rise, lead, R, a burst ahead of R in half,
       replay lane
     - 6,000
     - 900.9 ps: 30 and 32 words (1 run each); 800 ps: 30 words (1), 32
       words (2)
   * - mixed: 1 to 5 bursts of 1 to 4 words ahead of each burst of 1 to 16
       words
     - 16,000
     - none at either clock
   * - front: drawn streams of bursts of at most 16 words with F in R's bank
     - 8,000
     - none at either clock

No stream whose bursts were at most 29 words lost a burst. Every unjudged
run had ready rising after the stream: 98 of the single list and 100 of the
drawn list at each clock, and 141 (900.9 ps) and 126 (800 ps) of the front
list. The single list's were judged by their rise, which lies after the
stream's last burst in all of them; the bench's message was read for every
unjudged run of the drawn list at 900.9 ps and of the front list at 800 ps,
and for a seventh of the front list's at 900.9 ps.

Count
-----

``python3 model/window_words.py`` gives the most words that a stream with
bursts of at most 16 words brings in a window:

====================  ===========  ===========
window                1.11 GHz     1.25 GHz
====================  ===========  ===========
33 cycles             26           25
35 cycles             27           26
38 cycles             29           27
40 cycles             30           29
====================  ===========  ===========

The densest 35-cycle stream at 1.11 GHz is bursts of 1, 1, 3, 3, 3 and 16
words starting at cycles 0, 2, 4, 9, 14 and 19. 29 words touch at most 8 bank
lines, so a line that arrives finds at most 7 of the window's lines held.

Decision
--------

After this run the interface specification (Drops) covered streams whose
bursts are at most 16 words, with the stream's rate defined burst by burst.
It now defines the rate by the words in any k consecutive cycles of the
replay's window (at most 0.61 k + 6.24 at 1.11 GHz), which every stream of
this search with bursts of at most 16 words keeps, and says that a burst of
30 words or more at one word per cycle can drop. The plan's Skid depth gives
the count. Release 1.4's bench runs the streams of 6 to 16 words
and the densest mixed stream at four rises each.

The search's tool was tried on a bad input and a good one, with every
twentieth stream of each list (``--every 20``):

- On release 1.3's RTL (``make rate-search RATE_SEARCH_COPY=build/grade/unrepaired/1.3``,
  mixed list) it first gave ``rate_search: PASS`` with all 16,000 runs
  unjudged: it took a run as passed only when ``BENCH PASS`` was the last
  line, which Verilator's closing report follows, and it took a failed run
  with no bench error as unjudged. Both are mended. Run again, it lost bursts
  in 219 of the 800 mixed streams at 900.9 ps and 131 at 800 ps, of every
  length from 1 to 16 words, and ended ``rate_search: FAIL (2 lists)``.
- On the scratch build of release 2.1's RTL that the table above used, all
  three lists at both clocks gave ``rate_search: PASS``, with one lost burst
  of a 32-word stream at 800 ps.

The full lists were not run through ``make rate-search`` on release 1.4's
copy; the table above comes from the scratch build, whose RTL is release
1.4's and whose bench differs from release 1.4's only in the streams of
longer bursts, which these runs do not use.

Not done: no proof; the search does not try ready falling during the
replay, more than one port at a time, or bursts of 17 to 29 words with short
bursts ahead of them.
