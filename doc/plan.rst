tephra-ebuf specification
=========================

tephra-ebuf is the upstream burst elastic buffer of the OLT. Eight PON ports
deliver decoded burst payload, one 32-bit word per cycle at most, and the block
stores it in a pair of SRAM banks per port. Finished segments are replayed
over two 128-bit valid/ready lanes to the reassembly engine, oldest first
across the ports. The block is built on ASAP7 with every SLVT view removed, at
1.11 GHz (900.9 ps), as one flat level named ``tephra_ebuf`` with about
80,000 placed instances and 24 SRAM macros. Release 2.0 runs the same
function at 1.25 GHz (800 ps) and is described under 1.25 GHz grade.

What the neighbours see at the pins and registers is given in the interface
specification. This document covers the structure behind it, its sizes, and
the floorplan, clocking and power plans.


Levels, clocks, resets and modes
--------------------------------

We keep one level. The design fits the flat flow and the sign-off run on one
machine, and a partition would only add budgets and views. The level, its top
module and its sign-off configuration are all named ``tephra_ebuf``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 54

   * - Clock
     - Mode
     - Period
     - Use
   * - ``clk_core``
     - func
     - 900.9 ps
     - datapath, scheduler, lanes, counters, register file, core half of
       the APB bridge
   * - ``clk_apb``
     - func
     - 10 ns
     - APB side of the bridge, asynchronous to ``clk_core``
   * - both
     - shift
     - 10 ns
     - scan shift, both driven by the tester at 100 MHz

Every flop uses a synchronous reset, so that every functional flop can be a
scan flop (ASAP7 has no scan flop with an asynchronous reset). Each reset pin
enters a two-flop ``ebuf_reset_synchronizer`` in every domain that it resets,
and both its assertion and its release are synchronized there. There are
three instances:

- ``rst_core_n`` into ``clk_core`` resets the datapath, scheduler, lanes and
  register file.
- ``rst_apb_n`` into ``clk_apb`` resets the APB side of the bridge.
- ``rst_apb_n`` into ``clk_core`` resets the core half of the bridge, so that
  the core half answers every request even while the datapath is in reset.

An asynchronously asserted reset would clear the bridge's held address and
data while the core could still be writing with them, so we synchronize
assertion as well as release. The bridge's held address, data and direction
flops have no reset at all. In ``scan_mode`` the synchronizer output is
replaced by the inverted pin, so the tester controls reset directly.

``ebuf_clock_gate`` ORs the synchronized reset into its enable, so every gated
flop sees clock edges while its domain is in reset. The minimum reset lengths
derived below cover the synchronizer, the gate's latch and one edge at the
gated flops.

The modes are ``func`` (``scan_en`` = 0, ``scan_mode`` = 0) and ``shift``
(both 1). Clock gates take ``scan_en`` on their test enable.

The only clock-domain crossing is the APB bridge. An access raises a level
request in ``clk_apb`` with address, write data and direction held stable
until the acknowledge. The core half synchronizes the request, performs the
access on the register file in one core cycle, holds the read data and error
flag, and raises the acknowledge. The APB side completes the transfer when
the synchronized acknowledge rises, and starts no new access until it has
fallen. The outcome of an access is decided in the core domain alone.


Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Module
     - Count
     - Function
   * - ``ebuf_port_input``
     - 8
     - port input registers at the west edge
   * - ``ebuf_port``
     - 8
     - port slice: assembler, skid, bank control, two line banks, descriptor
       queue, realignment and slice register
   * - ``ebuf_write_assembler``
     - 8
     - packs valid words into 128-bit lines and cuts segments
   * - ``ebuf_write_skid``
     - 8
     - FIFO of ``SKID_LINES`` lines in front of the banks
   * - ``ebuf_bank_control``
     - 16
     - single-port arbitration, pointers, open line, head-line read, read
       registers
   * - ``ebuf_descriptor_queue``
     - 8
     - 64 descriptors in a 64x28 macro, head entry and close stamps in flops
   * - ``ebuf_scheduler``
     - 1
     - 8 requests (one head segment per port), oldest close stamp first, one
       grant a cycle
   * - ``ebuf_crossbar``
     - 1
     - AND-OR gather of eight slice lines onto two lane buses, with a register
       at the lane end
   * - ``ebuf_lane``
     - 2
     - read sequencer, output FIFO and output register on the valid/ready link
   * - ``ebuf_register_file``
     - 1
     - configuration, status and counters
   * - ``ebuf_apb_bridge``
     - 1
     - APB slave and request/acknowledge crossing

The wrappers are ``ebuf_line_ram`` (fakeram_256x128), ``ebuf_descriptor_ram``
(fakeram7_64x28), ``ebuf_clock_gate`` (ICGx1), ``ebuf_synchronizer`` and
``ebuf_reset_synchronizer``.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 25 15 60

   * - Name
     - Value
     - Meaning
   * - ``SKID_LINES``
     - 8
     - skid depth per port in lines, range 2 to 12, set after the first
       synthesis
   * - ``SEGMENT_BYTES``
     - 512
     - a segment closes when it reaches this many bytes
   * - ``BANK_LINES``
     - 256
     - lines per bank
   * - ``QUEUE_DEPTH``
     - 64
     - descriptors per port, head entry included
   * - ``STAMP_BITS``
     - 10
     - close stamp width
   * - ``LANE_FIFO_LINES``
     - 8
     - lane output FIFO depth in lines
   * - ``SCAN_CHAINS``
     - 16
     - scan chains

Write side
~~~~~~~~~~

Port inputs are registered at the west edge and then travel to their slice,
where each word is registered once more before the assembler decodes it.
Trial synthesis showed that the wire from the west edge and the decode did not
fit one cycle together. The extra register adds a cycle on the write side
only. A valid word with ``sob`` opens a burst and its Alloc-ID is taken. The
burst runs to the word with ``eob``. Idle cycles and stray words outside a
burst are ignored. A burst that starts on a disabled port is ignored to its
end, and from release 1.3 a disable closes the port's open burst (see Port
disable).

The assembler packs the words of a burst into 128-bit lines. A burst is cut
into segments, and a segment is a contiguous piece of one burst in one bank.
It closes at ``eob``, at 512 bytes, on a drop, or at a lost end word, which is
a ``sob`` that arrives while the burst is still open or, from release 1.3, a
disable of the port. A segment holds at most 128 words and spans at most 33
bank lines.

A new segment opens in the bank of the pair with more free lines, and on a tie
in the bank that did not take the port's previous segment. This is the
ping-pong between the two banks. It also keeps long segments from piling up in
one bank when bursts are cut into a long and a short segment.

Segments of one bank are packed at word granularity, so a segment can start at
any of the four words of a line. The partial last line of a segment stays in
flops as the bank's open line, and the next segment in that bank rewrites the
line with the old words and its own, because the macro has no write mask. The
open line is updated only when a segment closes, and it is loaded into the
assembler's line register when a segment opens in that bank. A drop therefore
needs no saved copy of the shared line.

When a segment closes, its descriptor is pushed into the port's queue:

.. list-table:: Descriptor, 28 bits
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - ``alloc_id``
     - Alloc-ID of the burst
   * - 22:14
     - ``length_minus_one``
     - segment length in bytes, minus one
   * - 23
     - ``bank``
     - bank of the pair that holds the segment
   * - 24
     - ``first``
     - the segment starts the burst
   * - 25
     - ``last``
     - the segment ends the burst
   * - 26
     - ``err``
     - a word of the segment had ``err``, or the burst lost its end word
   * - 27
     - ``dropped``
     - marker with no data, which closes a dropped or empty burst

The start word is not stored, because the segments of a bank are replayed in
order from the bank's read pointer. Two descriptors carry no data:

- a drop marker has ``dropped`` 1, ``err`` 0, ``last`` 1, ``first`` 0 and
  length 0,
- the empty closing descriptor of a lost end word is the same with ``err`` 1.

A ``sob`` while a burst is open closes that burst with ``last`` and ``err``
set, and then opens the new burst in a new segment. If the open segment holds
no word (the burst had just been cut at 512 bytes), the empty closing
descriptor is pushed instead. If the new burst is a single word, its own
descriptor follows in the next cycle with its own close stamp, so the closing
descriptor is always queued first. A cut segment and an empty closing
descriptor can close in the same cycle. They then share a close stamp, and a
second descriptor stage holds the closer for one cycle behind the cut segment.

Skid and bank port
~~~~~~~~~~~~~~~~~~

Every completed line (full, or the partial last line of a segment) enters the
port's skid with its bank and line address. From releases 1.4 and 2.1 the skid holds
``SKID_LINES`` entries, each a bank line waiting for its bank, with the number
of segments that end in it. A line for a bank line that a waiting entry
already holds updates that entry, its data and its end count, so short
segments that share a bank line take one entry between them. The bank's
oldest entry is updated only in a cycle in which a replay read takes the
bank's port, because in any other cycle the bank may write it. Otherwise a
line for it takes a new entry, the two reach the bank in order, and later
lines for that bank line update the younger one. The skid counts as full
when every entry holds a line at the start of a cycle, even if one drains in
that cycle, and a line that meets a full skid drops its burst, also one that
would only update an entry.

A full line enters the skid when the next word of its segment arrives, and a
segment's last line, full or partial, enters in the cycle in which the
segment's descriptor is queued. A segment that drops at its close therefore
pushes no line and adds no end count, and every queued segment's end is
counted in exactly one entry.

Each bank writes its own oldest entry, so the replay of one bank never holds
the lines of the other. A bank's single port serves a replay read first, then
the head-line read, then the skid. At most one line leaves the skid per
cycle. A bank has a line ready when its oldest entry lies in its write window
and no replay read takes its port. Bank 1 writes only when bank 0 has no line
ready, also in a cycle in which bank 0 reads its head line instead of
writing, so that the write data follow from flops. Bank 1's lines can
therefore wait while bank 0 writes a backlog after its replay. The write
window reaches from the line of the oldest unread word, which a shared line
may still hold, to 255 lines past it. A bank counts a segment as complete
when the entry that holds its last line is written, by the entry's end
count, one cycle after the write.

Releases 1.0 to 1.3, 2.0 and 3.0 have a single FIFO of ``SKID_LINES`` lines
for both banks, in which every segment's partial last line takes an entry of
its own and each entry carries a last-of-segment tag. Its head waits while
its bank is read, and the other bank's lines wait behind it. Short bursts
therefore fill it far below the port rate while their bank is replayed (see
Skid depth).

A bank line counts as used while it holds a word not yet read. The used lines
run from the oldest unread word to the assembler's allocation pointer, so they
include the open segment and its lines still in the skid. An empty bank shows
256 free lines even while its open line holds words. The free lines of the two
banks choose the bank of a new segment and are shown in ``PORT_STATUS``.

A write to a line held in a read register clears that register's valid bit,
also in the cycle in which the register loads that line, so a shared line is
never replayed stale. The bank then reads the line again
as long as the segment's reads have not started, which can be after its
grant. Once the reads have started, the replay keeps the copy it holds. That
copy still has the segment's own words, because a rewrite of a shared line
keeps its old words.

Drops
~~~~~

A burst is dropped when a line must enter a full skid, or when a segment
closes while only one descriptor entry is free. That last entry is kept for a
closing marker. The reserve counts every descriptor committed and not yet
granted, including those still in the two descriptor stages in front of the
queue. On a drop the open segment's lines are discarded in two places:

- the skid frees the entries that the open segment took, which are the
  youngest of its bank. An older segment's entry that the open segment
  updated stays, since the words added to it lie past that segment's end and
  a later segment rewrites them. In the FIFO of the earlier releases the
  write pointer steps back by the open segment's lines still in the skid,
- the bank's allocation pointer returns to the segment's first word, which
  covers the lines already written to the bank.

A write pointer saved at the segment's first line would not do for the FIFO.
It underflows when that line has already drained to the bank, and it aliases
once a segment has pushed more than twice the skid depth (33 lines against 16
at a depth of 8). The bank pipeline model found this.

After a drop the port ignores the rest of the burst like words outside a
burst, until its ``eob`` or until the next ``sob``, which opens a new burst
normally. If segments of the burst are already queued, a drop marker is pushed
so that the engine can discard them.

Port disable
~~~~~~~~~~~~

The assembler takes the port's enable from ``slice_enable``, a flop in the
slice that copies ``CTRL.port_enable`` one core cycle later. The wire from the
register file then ends at a flop beside the assembler, and the enable is an
early input there.

From release 1.3 the word register takes a disabled port as a valid ``sob``
word in every cycle:

.. code-block:: systemverilog

   slice_valid <= word_valid | ~port_enable;   // reset still clears it
   slice_sob <= word_sob | ~port_enable;

``slice_enable`` takes ``port_enable`` at the same edge, so the assembler sees
``valid | ~slice_enable`` and ``sob | ~slice_enable``, and both are high in
every cycle in which its enable is low. The assembler is that of release 1.2.
Its inputs ``word_valid``, ``word_sob`` and ``port_enable`` are the word
register's ``slice_valid``, ``slice_sob`` and ``slice_enable``, and its own
terms then close the burst:

- ``start_word`` (``word_valid & word_sob``) is set, so ``forced_close``
  (``start_word & active``) closes an open burst as a lost end word. The close
  takes the lost-end-word path with its commit, drop and empty cases, and
  with the closer descriptor when it meets the commit of a segment cut by the
  previous word.
- ``burst_start`` (``start_word & port_enable``) refuses the forced word, so
  no burst opens while the port is disabled.
- ``burst_active`` loads ``port_enable & ~word_eob`` at a start word. It
  clears at the close and stays clear while the port is disabled, so the
  close fires once.
- ``next_word`` needs ``~word_sob``, so no word of the burst is taken as a
  continuing word.

The close needs no word from the port and no new descriptor, counter event or
queue rule. Later words of the burst are stray words, also after the port is
enabled again.

The close must go through ``active`` and not through ``burst_active``. In the
cycle after a cut whose commit is blocked (``closed_drop``), ``active`` is low
and the drop alone ends the burst. A close on ``burst_active`` would send a
closing marker after the drop, and the burst would count as complete and as
dropped. A disabled port that reads as a ``sob`` word reaches the close
through ``forced_close``, which already takes ``active``.

While the port is disabled, the segment fields (``burst_alloc_id``,
``burst_err`` and ``burst_queued``) load in every cycle as at a start word. No
descriptor or counter event reads them before the ``sob`` of the next burst
loads them again.

The change sits in front of the word register and not in the assembler, so
that it can be made with spare cells while the assembler's paths stay as they
are (see ECO 3).

In release 1.2 and earlier the word register took the port's valid and
``sob`` as they came, and the enable was read only in ``burst_start``. A
disable refused the next ``sob`` and let an open burst run to its ``eob``. A
burst that lost its ``eob`` was cut into 512-byte segments, one about every
210 cycles at 21.7 Gb/s, and ended only at the port's next ``sob``.

Read side and scheduler
~~~~~~~~~~~~~~~~~~~~~~~

The bank named by a port's head descriptor requests when three things hold:

- every line of the head segment has been written from the skid into the bank
  (a segment counts as complete one cycle after the write of the skid entry
  that holds its last line, which carries the segment in its end count from
  releases 1.4 and 2.1 and in a last-of-segment tag before),
- the segment's first line is valid in the bank's read register,
- the port has no segment in flight.

A bank reads its head line when its head segment is complete, its read
register holds no valid copy and the bank is not replaying. A marker requests
as soon as it is the head and nothing of its port is in flight. A segment is
in flight from its grant until the cycle after its last line has moved on the
lane pins. One segment of a port is replayed at a time, so the segments of a
port leave in closing order and each bank is read by at most one lane.

The first condition was added because the second alone is not enough. A
segment's last read can leave a shared line in the read register, so the next
segment of that bank needs no head-line read and would request at once. Its
reads would then hold the bank port every cycle and overtake the last one to
three lines still waiting in the skid.

Each descriptor carries a 10-bit close stamp, kept in a 64-entry flop FIFO
beside the queue because the 28-bit macro word has no room. A counter in the
top advances in every cycle in which some port signals ``segment_close``, one
cycle after the close, and each descriptor takes the counter's value in the
cycle that its ``segment_close`` is shown. The counter holds while a queued
head is 511 closes old (see Close stamps and descriptor storage). The
scheduler ranks the 8 requests by stamp, oldest first, lower port first on
equal stamps, and issues one registered grant per cycle. There is one request
per port, not per bank, because a port's segments replay in queue order and
only its head segment can request, from whichever bank holds it. A request's own age
would let a port with short bursts be overtaken by younger segments under
backlog until its queue filled, which the close stamp avoids.

A lane is empty while it has no line in flight, that is while every line it
stepped has been counted as accepted (``outstanding`` is 0). It is idle when
it is empty and holds no segment. A lane offers the scheduler a slot only when all of these hold:

- it holds no queued grant,
- it has a free credit (see Lane FIFO depth),
- its registered copy of ``lane<l>_ready`` was high, or it is idle,
- its current segment has at most 4 steps left, or it has none.

With 4 steps left the grant reaches the lane before its current segment ends,
so a queued segment starts right behind it and is never parked behind a long
replay. A lane may start a segment in a cycle after its registered ready was
high, or while it is empty. The slot takes the idle term rather than the
empty one because a one-line segment is stepped in the cycle after its grant,
before its line counts as outstanding. An empty lane would then offer a slot
again and take a second segment that waits for ready. A lane holds at most
one unstarted segment.

Of two open lanes the scheduler grants to the one whose registered ready is
high, on equal ready to the idle one, and else to lane 0. An idle lane opens
a slot with its engine stalled, and this order keeps it from taking a
segment that a lane with a ready engine could replay at once. A lane's slot
counts as closed while its own grant is in the grant register, so a lane
takes at most one grant every two cycles and one-line segments run at half
rate on a lane.

While a lane may not start, because its registered ready was low and it has
lines in flight, its latest grant, if unstarted, is offered to the other
lane. When that lane opens a slot, the scheduler grants the same port again,
to it, ahead of every waiting request, because that segment was granted
before all of them. The port then only moves its output lane. Its queue does
not pop a second time and its bank does not start a second time. An unstarted
segment therefore leaves a stalled lane as soon as the other lane has a slot.
A started segment stays on its lane to its last line.

Start rule and stalled engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane with no line in flight treats its engine as ready. A segment granted to
an empty lane starts in the cycle after its grant whatever ready does, and its
first line reaches the output register 7 cycles after the grant, because the
register loads whenever it is empty. Valid then stays high until the line
moves, so the engine may wait for valid before it raises ready. While lines
are in flight, no segment starts on a lane whose registered ready was low.

Every cycle of a lane under this rule is one that release 1.0 reaches with
some ready waveform (registered ready high while the pin is low), so the
handover, credit and FIFO logic see no new combination of their inputs. Only
the length of such a stretch is new.

The rule costs something when an engine stalls for lack of room rather than
waiting for valid:

- An idle lane with a stalled engine takes a grant when the other lane offers
  no slot with its registered ready high. Up to 9 lines of the segment wait in the FIFO and the output
  register, and the rest wait for ready. Release 1.0 would have left the
  segment for the other lane.
- The segment's port replays nothing else until the stall ends, because a
  port has one segment in flight. A long stall fills that port's queue or
  banks, and its later bursts are dropped.
- At most one segment per lane is caught this way, because a lane that holds
  a segment opens a slot only with its registered ready high.
- With an engine that waits for valid, a lane starts its next segment only
  after the engine has taken a line, so back-to-back segments on that lane
  can have gaps.

With both engines holding ready high, the block behaves exactly as release
1.0. The first line still comes 7 cycles after the grant against the
specification's 10, and the two lanes still move 284.16 Gb/s. The choice of
lane adds one term to the grant loop, whose worst path kept +115.0 ps at SS
in release 1.0 (run paths-1). Its figure after the change is in run eco-1.

Release 1.1 brings this rule, as an ECO on the routed layout of release 1.0
with the RTL change kept as a patch on the frozen sources (``eco/rtl.patch``).
In release 1.0 a lane offered a slot and started a segment only after a cycle
in which its registered ready was high, whether or not it had lines in
flight, and of two open lanes the idle one took the grant, else lane 0. An
engine that waits for valid deadlocks release 1.0. Neither lane opens a slot,
nothing is granted, valid never rises, and the ports' queues and banks fill
until every burst is dropped.

Realignment and lanes
~~~~~~~~~~~~~~~~~~~~~

Realignment sits at the bank read port, in the slice, under the lane's
control. Output line j holds segment bytes 16j to 16j+15, made from the read
register (bank line j of the segment) and the macro output (line j+1), and it
is captured in the slice register. Only output lines cross the crossbar, so a
segment of W words takes ceil(W/4) line cycles whatever its start word.

Each slice drives its line onto the lane bus chosen by its lane select, and
the crossbar gathers the eight slices as an AND-OR into a register at the
lane end. The lane's output register advances on the pin's
``lane<l>_ready`` in the same cycle. Within a segment the lane steps whenever
it has a credit, so every stepped line finds room in the FIFO and output
register. The registered copy of ready gates only segment starts, slot
offers and the choice of lane. While ready stays high a lane starts a queued
segment with no idle cycle in between. The
lane's done pulse to the port and its counts for ``LANE_SEGMENTS`` and
``LANE_LINES`` are registered pulses one cycle after the accept.


Sizes and margins
-----------------

Skid depth
~~~~~~~~~~

A port at 21.7 Gb/s brings one word every 32 / 21.7 = 1.47 ns, which is 0.61
words per cycle of ``clk_core`` at 1.11 GHz and 0.54 at 1.25 GHz, and a full
128-bit line every 6.55 or 7.37 cycles. The interface specification (Drops)
takes a stream to be at 21.7 Gb/s when no k consecutive cycles carry more
than 0.61 k + 6.24 of its words (0.54 k + 7.36 at 1.25 GHz). The constant is
what a burst of 16 words at one word per cycle needs (16 - 0.61 x 16), so
such a burst keeps the bound, and a burst of any length at the port rate
keeps it too. The rule asks the bound only of the words in the window below,
whatever the port sent before, since the count takes the lines held at an
arrival from the words of that window alone.

The longest replay reads 33 bank lines (a 512-byte segment that starts past
the first word of a line). The bank port is busy for those 33 cycles and for
the head-line read of the bank's next segment right after them, so the bank
writes nothing for at most 34 cycles, and a line pushed in the cycle before
them waits too. The lines that can be held together therefore come from the
words of at most 35 cycles. We size the skid of releases 1.4, 2.1 and 3.1 by
the entries held at the start of a cycle in which a line arrives, since a line
that finds all ``SKID_LINES`` held drops its burst:

- n words of the replayed bank touch at most ceil((n + 3) / 4) bank lines.
  By the bound, a stream at 21.7 Gb/s brings at most 27 words in 35 cycles
  at 1.11 GHz (0.61 x 35 + 6.24 = 27.59) and 26 at 1.25 GHz
  (0.54 x 35 + 7.36 = 26.26). It stays at 29 or fewer up to 38 cycles at
  1.11 GHz and 40 at 1.25 GHz, so three cycles more at either end of the
  window change nothing. 27 is reached: bursts of 1, 1, 3, 3, 3 and 16 words
  at one word per cycle, each followed by the idle cycles that the
  interface specification gives for such bursts, bring 27 words into
  35 cycles, the most that an exhaustive search over those streams finds
  (``model/window_words.py``, which finds 26 at 1.25 GHz). 29 words
  touch at most 8 lines, so a line of the replayed bank that arrives finds
  at most 7 of them held. Short segments that share a line update its entry,
  also the bank's oldest while the replay reads.
- A new segment takes the bank with more free lines. The replayed bank frees
  a line in every cycle of the replay and a port fills at most a quarter of a
  line per cycle, so once the port's segments go to the replayed bank in a
  window they stay there. The other bank's lines leave the skid as they come,
  one per cycle, since the replayed bank writes nothing, so only the last of
  them can still wait, for one cycle, or two when that bank reads its head
  line again after a write to it, and that is before the replayed bank's
  lines of the window arrive. A line of the other bank that waits while the
  replayed bank holds 7 lines would need both banks' words in the same
  35 cycles, which the count above then leaves fewer of.

That is at most 7 entries held at an arrival, one less than ``SKID_LINES`` =
8, at both clocks, so the skid rides out the longest replay of a bank for
every stream at 21.7 Gb/s over the window, whatever the lengths of its
bursts, with ready high on the reading lane through the replay. It closes the corner
that review case S1 found at 1.11 GHz for these streams: six lines of the
replayed bank and two waiting lines of the other bank at one arrival cannot
meet, because the other bank's lines come before the replayed bank's in a
window.

A burst of more than 16 words at one word per cycle is above the bound. From
30 words such a burst touches 9 lines of its bank within the window, so it
can find 8 held and drop even with ready high. A search of the RTL in the
bench (``short_bursts`` with a stream set by the run's arguments, at
900.9 ps and 800 ps, run rate-search-1) dropped bursts of 30 and 32 words at
one word per cycle, each followed by the idle cycles of the rule for bursts
of up to 16 words, at both clocks, and none of 1 to 29 words. The same search
ran 16,000 mixed streams of 1- to 4-word bursts ahead of each burst of 1 to
16 words, with the replay starting at every cycle of a round of the stream,
and lost no burst at either clock. Neither the search nor the bench's
short-burst part sends a burst of more than 16 words at the port rate through
a replay, so the count alone covers such bursts. The bench's short-burst part at
900.9 ps (release 1.4) runs the bursts of 6 to 16 words and the densest mixed
stream above, each at four starts of the replay, in its ``random`` run.

The count rests on facts of the RTL that no proof checks: a bank writes
nothing for at most 34 cycles in a replay, the lines held at an arrival come
from the words of the window alone, and a new segment keeps to the replayed
bank once it has taken it in a window. A line of the replayed bank
pushed twice around the first cycle of a window, once before the replay
reads and once in its first read, would take two entries, and the count
covers that only through the search.

The FIFO of the earlier releases holds the same 8 lines but meets this only
for full lines. Every short segment's partial last line takes an entry, and
lines of the bank that is not read wait behind the replayed bank's head, so
one-word bursts every second cycle fill it in 16 cycles of a replay. The
bench run ``short_bursts`` drops 9 of 40 such bursts on releases 1.3 and 2.0
and none on releases 1.4 and 2.1 (runs skid-bench-1 and rev-signoff-1). No depth in the allowed 2 to 12
covers one-word bursts in that skid.

The depth is set within 2 to 12 to come nearest 80,000 placed instances.
Each line of depth costs about 1,100 flops over the eight ports, and its cost
in cells and instances is given under Cells and flops. A depth below 6 would
drop bursts in normal traffic, so we do not go below it to meet the count and
record the count as off target instead.

Throughput
~~~~~~~~~~

Each lane moves one 128-bit line per cycle, 128 x 1.11 = 142.08 Gb/s, and the
two lanes give 284.16 Gb/s against the 8 x 21.7 = 173.6 Gb/s that the ports
bring. The lanes keep up as long as lines are on average at least
173.6 / 284.16 = 61% full. A segment of B bytes takes ceil(B / 16) lines, so
every burst of 33 bytes or more meets that (33 bytes fill 3 lines to 69%).

A port has only one segment in flight, so short segments are also limited per
port. The lane's done pulse comes one cycle after the last line of a segment
moves, the port leaves the in-flight state a cycle later, and its registered
request and the grant register take two more cycles. The next grant of the
port therefore comes 4 cycles after the last line moved, and its first line 7
cycles after that. A port's segment of n lines takes about 10 + n cycles, and
a port keeps 21.7 Gb/s (2.44 bytes per cycle) when its segments average about
30 bytes or more.

Lane latency
~~~~~~~~~~~~

A slice line appears 3 cycles after the lane's step reaches the slice, and the
crossbar and the lane output register add one cycle each. Counting from the
cycle in which the grant register is valid, with an idle lane (whose ready
must also be high in release 1.0):

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - g
     - grant register, captured by the lane and the port
   * - g + 1
     - first step decided in the lane
   * - g + 2
     - step flop at the slice
   * - g + 3
     - slice step register, macro address and enable
   * - g + 4
     - macro read and realignment
   * - g + 5
     - slice line register
   * - g + 6
     - crossbar register
   * - g + 7
     - lane output register, first line valid at the pins

The first line is out 7 cycles after the grant, against the specification's
10 without contention, which leaves 3 cycles for an added crossbar stage or a
slower macro. The head line is already in the read register at the grant, so
the first step reads line 1. The count assumes that the macro read and the
realignment fit one cycle at SS, which rests on the macro's typical-only
timing model and is an estimate.

Ahead of the grant, the closing word passes the west-edge and slice word
registers, the assembler, the skid and the bank write, the completion count,
the head-line read, the registered request and the grant register. The
testbench's latency run measured 16 cycles from the sampling of the closing
word to the first line at the pins, against the 20 that the interface
specification allows.

Lane FIFO depth
~~~~~~~~~~~~~~~

Each line holds a credit of its lane from the cycle in which its step is
decided until its accept is counted, one cycle after it moves. A step is
decided only while fewer than 9 credits are held, so every line in the
pipeline finds room in the FIFO and the output register, which hold
``LANE_FIFO_LINES`` + 1 = 9 lines. The registered ready does not stop steps
within a segment, and no line can be lost or repeated whatever ready does.

With ready high, a line stepped in cycle s is at the pins in s + 6, moves at
the end of that cycle and is counted in s + 7. Each step decision then sees the
credits of the previous 7 steps held, which is below 9, so a full-rate stream
never waits for a credit. One more crossbar stage would raise that to 8 and
still run at full rate.

Close stamps and descriptor storage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler orders two stamps by the sign of their 10-bit wrapped
difference, which is exact while they lie at most 511 counter steps apart. The
queue depth alone does not bound that spread. A head can wait behind its own
segment started on a lane whose ready stays low, while the other lane serves
any number of closes of other ports. The message model found such a case, with
two heads three stamps apart and only two descriptors queued.

The close counter therefore holds while any queued head is 511 closes old.
Every queued stamp then lies within 511 steps of the counter and of every
other stamp, and the comparison stays exact. Segments that close while the
counter holds share its value and go by lower port number. The hold delays no
data, and the per-port order never depends on the stamps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Store
     - Size
     - Place
   * - descriptors
     - 8 x 64 x 28 bits
     - fakeram7_64x28, one per port
   * - head descriptor and stamp
     - 8 x 38 bits
     - flops
   * - close stamps
     - 8 x 64 x 10 bits
     - flop FIFO beside each queue, each entry behind its own clock gate
   * - close counter
     - 10 bits
     - flops in the top

Reset lengths
~~~~~~~~~~~~~

``rst_core_n`` must be held low for at least 8 ``clk_core`` cycles. The
synchronizer takes 2 edges, the clock gate's latch needs 1 edge to pass the
forced enable, and the gated flops need 1 edge with reset high. That is 4
edges, and the other 4 are margin for a reset pin that changes inside the
synchronizer's setup window and for a reset pulse that must be seen at all.

``rst_apb_n`` must be held low for at least 4 ``clk_apb`` cycles (40 ns). The
handshake sets this length. The APB side clears its request at the third
``clk_apb`` edge after the pin falls, up to 3 T_apb later. The core half
leaves reset two ``clk_core`` edges after the pin rises, and its request
synchronizer samples again at the next edge, which can come 2 T_core after the
rise. The request must be low by then, or the core half would perform a stale
access. With about 0.1 ns for the flop's setup and clock-to-output, a pulse
of length L is long enough when

  L >= 3 T_apb - 2 T_core + 0.1 ns = 30 - 1.8 + 0.1 = 28.3 ns,

which leaves 11.7 ns of margin at 40 ns. The core half's synchronizers and its
acknowledge flop are cleared within the first few core cycles of the pulse.

Port timing budgets
~~~~~~~~~~~~~~~~~~~

Port delays count from the mean clock arrival at our registers. The figures
below assume 60 ps of skew and about 25 ps of setup at SS, and are estimates
before placement.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Path
     - Budget
     - Left in the cycle
   * - port pin to west input register
     - 360 ps
     - about 420 ps for the wire from the pin and the flop's setup
   * - east output register to lane pin
     - 450 ps
     - about 375 ps for clock-to-output and the wire to the pin
   * - ``lane<l>_ready`` to output register
     - 450 ps
     - about 340 ps, of which the FIFO head select needs about 170 ps
   * - APB pins
     - 4 ns
     - several nanoseconds in the 10 ns cycle

The bank's read data is valid 218 ps after its clock in the macro's only
timing view, which is typical. We take about 300 ps at SS, so the macro read
and realignment into the slice register, with about 100 ps of muxing, fits the
cycle with about 400 ps to spare after skew and uncertainty. Every figure that
rests on this model is an estimate, and sign-off derates the macros by 10%.

The slice register to crossbar register path crosses up to about 190 um of
the band. With repeaters on M5 to M7 we expect about 400 ps at SS, which is
the longest path of the design and an estimate until the first placement.

Cells and flops
~~~~~~~~~~~~~~~

.. list-table:: Flops at ``SKID_LINES`` = 8
   :header-rows: 1
   :widths: 55 25 20

   * - Group
     - Count
     - Flops
   * - skid lines
     - 8 x 8 x 128
     - 8,192
   * - skid tags (last, bank, line address)
     - 8 x 8 x 11
     - 704
   * - read registers
     - 16 x 128
     - 2,048
   * - open lines
     - 16 x 96
     - 1,536
   * - assembler line registers
     - 8 x 128
     - 1,024
   * - slice word registers
     - 8 x 53
     - 424
   * - slice line registers
     - 8 x 128
     - 1,024
   * - port input registers
     - 8 x 52
     - 416
   * - close stamps
     - 8 x 64 x 10
     - 5,120
   * - head descriptors and stamps
     - 8 x 38
     - 304
   * - descriptor stages and in-flight descriptor
     - 8 x 94
     - 752
   * - crossbar registers
     - 2 x 129
     - 258
   * - lane FIFOs
     - 2 x 8 x 155
     - 2,480
   * - lane output registers and tag pipelines
     - 2 x 296
     - 592
   * - counters
     - 8 x 3 x 32 + 2 x 2 x 32
     - 896
   * - configuration, bridge, synchronizers
     - 
     - about 200
   * - pointers, scheduler, lane and bank control
     - 
     - about 1,900
   * - total
     - 
     - about 27,900

Synthesis at ``SKID_LINES`` = 8 (run synth-2) gives 64,998 cells: 27,901
flops, 698 clock gates, about 36,400 logic cells and the 24 macros. The flop
count is well above the first estimate of about 18,500, mainly because of the
close stamps (5,120 flops) and the slice's extra word and line registers,
which that estimate did not have. Each stamp entry has a clock gate of its
own, which accounts for 512 of the gates and saved about 10,800 logic cells
against a hold multiplexer.

Placement (run place-3) gives 74,925 instances before the clock tree, with
taps, end caps, repair, port and scan-enable buffers. One skid line costs about
1,900 synthesized cells and 2,750 placed instances over the eight ports.
``SKID_LINES`` stays 8 until the clock tree and hold repair show the final
count. Depth 9 would come nearer 80,000 only if those two add fewer than about
3,800 instances.


Protocol models
---------------

The ordering and replay rules are model-checked in Murphi before the RTL that
implements them, at the smallest size at which requests collide. ``make
model`` runs both.

- The message model covers the segment stream of three ports over two lanes,
  with grants, lane slots, in-flight segments and drop markers. A message
  that a state does not expect is an error. It checks per-port order, that
  every segment leaves exactly once, and that no grant deadlocks.
- The bank pipeline model follows one bank cycle by cycle: skid, single port
  with reads first, open line, read registers with their valid bits, head-line
  read and the request rule. It checks that every replayed line holds the data
  last written to it and that a request never comes before the head segment
  is complete.

The models found two faults in the rules as first written. The spread of
close stamps between two heads is not bounded by the queue depth, which led
to the hold of the close counter (see Close stamps and descriptor storage).
A skid write pointer saved at a segment's first line underflows or aliases,
which led to the step back by a count (see Drops). Their results, the
decisions they took and what they leave out are recorded beside the models
under Protocol models.


Floorplan
---------

The outline was locked at RTL freeze and is a fixed setting of the floorplan,
because the chip floorplan places the block by its LEF and pins. The die is
exactly 1 by 1.5, and the core keeps a margin of 2.16 um at the west, east and
south edges. Its 1108 rows put the pins of the north banks, which are flush
with the top of the core, on M4 tracks.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - die
     - 202.986 x 304.479 um (61,805 um2)
   * - core
     - (2.16, 2.16) to (200.826, 301.32), 1108 rows (59,433 um2)
   * - macros
     - 23,174 um2
   * - standard cells with scan flops (RTL freeze)
     - 14,379 um2
   * - utilization at the start
     - 63.2% (specification 63%)

The floorplan counts every flop of the synthesized netlist as its scan twin
and reports the starting utilization, cells and macros over the core, against
the specification's target. It stops when the start is over 65%, and the
floorplan check in CI holds the placed design to the same die, core and
ceiling.

We set the ceiling from what the design adds after the start. The routed
design reached 65.2% from 63.2% (taps, clock tree and repair, about 8% of the
cell area), so a netlist at the ceiling would route near 67%, with the
standard cells filling about 57% of the 29,470 um2 of rows against 53% today.
The pin channels hold no cells at any start and keep their tracks for the bank
wiring. A netlist over the ceiling needs a new outline, which changes the LEF
that the chip floorplan has placed.

.. list-table:: Macros
   :header-rows: 1
   :widths: 35 20 10 15

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x128 (line bank)
     - 16.72 x 84.0
     - 16
     - 22,472
   * - fakeram7_64x28 (descriptors)
     - 14.63 x 6.0
     - 8
     - 702

The bank's pins are all on one long edge on M4, with read data at one end,
write data in the middle and address, enables and clock at the other. Its
obstruction covers M1 to M4 only, so M5 to M7 route over every macro.

- The sixteen banks stand in two rows of eight, flush with the north and south
  core edges. Ports 0 to 3 form the north row and ports 4 to 7 the south row,
  west to east.
- Each port's two banks are a mirrored pair whose pin edges face a pin channel
  of 8 to 10 um between them, and pairs abut back to back. A row holds
  8 x 16.72 + 4 x 10 = 174 um, and the rest of its width stays at one end as
  a single region, because two short ends would hold rows with no tap.
- The north row is oriented R180 and MX (west and east bank of a pair), the
  south row MY and R0, so that every bank's address, enable and clock pins are
  at the end of its pin edge that faces the band.
- The band between the rows, about 120 um tall, holds the logic. Each port
  slice sits next to its pair with its descriptor macro, north slices above
  the centre line and south slices below it.
- The two lane buses run west to east along the centre line. The lanes and
  their pins are at the east end, and the scheduler sits at the middle of the
  centre line. The APB bridge and register file are placed under the north
  row near the middle.
- Port pins are on the west edge of the band in port order, port 0 at the
  north. Lane pins are on the east edge, lane 0 at the north. APB, clock,
  reset and scan pins are on the north edge, and their wires cross the north
  row over the macros. The pin order is the committed file
  ``floorplan/pin_order.csv``, and pin placement is generated from it.
- A row beside a macro is at least 14 um long or blocked, so every cell lies
  within 30 um of a tap.


Clock tree
----------

``clk_core`` enters at the north edge above the middle of the north row and
runs as a trunk on M7 over the row to the centre of the band. No buffer can
stand over a macro, so those 84 um are unbuffered and cost about 40 ps. The
trunk and the first levels of an H-tree over the band are placed by script.
Below them the tree builder balances every leaf net, gated ones included,
because a hand-built tree with a list of nets leaves the gated branches
unbalanced. The SRAM clock pins face the band and hang on the register tree.

An ICGx1 drives at most about 46 fF, and one skid entry's 128 flop clock pins
are about 59 fF. Such groups get a stronger gate or buffers below the gate,
and the gate stage's 30 to 45 ps is balanced by the tree builder against the
free-running sinks.

.. list-table:: Insertion budget at SS (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Delay
   * - trunk over the north row, unbuffered
     - about 40 ps
   * - H-tree levels over the band
     - about 120 ps
   * - leaf levels of the tree builder
     - about 90 ps
   * - clock gate and buffers below it
     - about 45 ps
   * - total against the 380 ps limit
     - about 295 ps

The targets are insertion at most 380 ps and skew at most 60 ps at SS. Our
own script measures both on the routed design over every register and macro
clock pin, at every corner. ``clk_apb`` holds fewer than 200 flops and gets a
small tree of its own.


Power
-----

The grid uses rails on M1 and M2, straps on M5 and M6 in the band and over
the macros (whose supply rails are on M4), straps on M7, and a mesh on M8 and
M9. The block's supply pins are its M9 straps, VDD and VSS.

Static drop must stay within 2% of the supply on each rail, with 3.5 mW in
each bank and 0.6 mW in each descriptor macro. The macros alone then draw
16 x 3.5 + 8 x 0.6 = 60.8 mW, about 5 mA per bank into its M4 rails.

Each macro's timing view charges 1.345 pJ on both clock edges whatever its
enable, so a macro clocked every cycle draws about 3.1 mW with its leakage.
This figure comes from the same typical-only view and is an estimate.
The descriptor macros would draw about 20 mW more than their 0.6 mW budget,
so every macro clock is gated by its access enable. Sign-off adds the
specification's macro power to what each macro's own view draws in the
workload, which makes its drop figure stricter than the specification.


Layers
------

Signals route on M1 to M7. M8 and M9 carry power only. The bank read and write
data leave the pin channels and cross the macros on M5 to M7.


Scan
----

Every functional flop becomes a scan flop after the floorplan, and the flops
are stitched into 16 chains by location after the first global placement.

- Chains 0 to 14 hold the ``clk_core`` flops, balanced in length to within
  one flop.
- Chain 15 holds the ``clk_apb`` flops.
- No chain mixes clocks. The two stages of a synchronizer stay together, so
  no chain ends on a first stage.

``scan_en`` gets a buffer tree of its own, built by location with at most 48
scan-enable pins per buffer, because timing repair does not buffer a net held
constant in both modes. Run place-3 has 27,903 scan flops and a ``scan_en``
tree of 609 buffers in 2 levels. A core chain of 1,855 flops shifts in
18.6 us at 100 MHz. The chain lengths are given in the interface
specification.


Spare cells
-----------

Release 1.2 is the layout for the chip's base-layer tape-out. After that
tape-out a fix can change only metal and vias, so it needs gates and flops
that already stand in the layout. Release 1.2 is therefore release 1.1 with
spare cells added by a second ECO, ``flow/eco_spares.tcl``, which ``make
eco2`` runs on ECO 1's routed database. No cell of release 1.1 moves, is
resized or is removed, and the pins, pin order, outline and clock tree cells
stay as they are. Fill is taken out only where a spare goes, and it is put
back around the cluster before detailed routing, because the kit's decaps
carry first-metal shapes. The spares are in no functional cone, so the RTL and
the function are those of release 1.1, and the ECO's netlist is proved equal
to the patched RTL as for ECO 1.

Cluster
~~~~~~~

Spares stand in clusters of 13 cells that abut in one row. A cluster holds
the functions that small fixes need most, in the drive strengths that
synthesis used most, and every cell is x1 or stronger. The order from west
to east is the same in every cluster, and each cell takes the orientation of
its row (``R0`` or ``MX``).

.. list-table:: Cells of a cluster, west to east
   :header-rows: 1
   :widths: 24 28 8 40

   * - Function
     - Cell
     - Count
     - Note
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 1
     - 
   * - inverter, LVT
     - ``INVx2_ASAP7_75t_L``
     - 1
     - fast cell for a path near its limit
   * - buffer
     - ``BUFx4f_ASAP7_75t_R``
     - 1
     - drives a fix across a cluster pitch
   * - 2-input NAND
     - ``NAND2x1_ASAP7_75t_R``
     - 1
     - 
   * - 2-input NAND, LVT
     - ``NAND2x1_ASAP7_75t_L``
     - 1
     - fast cell for a path near its limit
   * - tie-high
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - holds 10 inputs of the cluster
   * - 2-input NOR
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 
   * - AND-OR-invert 2-2
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - also a 2:1 mux with an inverter
   * - tie-low
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds 14 inputs of the cluster
   * - OR-AND-invert 2-2
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 
   * - 2-input XOR
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - counters and compares. Smaller and stronger than XOR2x1, and the XOR
       that synthesis used
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - the block's most common flop (27,458 of the routed netlist's flops)

A cluster is 101 sites of 0.054 um, 5.454 um wide, and covers 1.47 um2. The
kit has no SLVT, so the two LVT cells are the fastest that a fix can use.

Every spare input is tied within its cluster. The tie-high cell drives the A
pins of both inverters, the A and B pins of both NAND2 cells and the four
inputs of the OAI22. The tie-low cell drives the buffer's A, the A and B pins
of both NOR2 cells, the four inputs of the AOI22, the XOR2's A and B, and the
flop's D, SI and SE. Every spare output is then static, and no output has a
net. The tie nets are ``spare_<cluster>_tie_high`` and
``spare_<cluster>_tie_low``.

Grid
~~~~

Clusters are planned on a lattice of 10 um over the core. Its points lie at
(12.16 + 10k, 12.16 + 10l) um for whole k and l, starting 10 um in from the
core's lower-left corner at (2.16, 2.16).

The main grid takes the points with even k and l, a pitch of 20 um. Every
cell is then within about 14 um of a main point (half the diagonal of a
20 um square), which is 20 um of routing. A main point counts if a
standard-cell row lies within 10 um of it. That keeps 86 of the 150 main
points over the core: the band between the bank rows and the rows beside the
macros at the east ends of the bank rows. The pin channels have no rows and
get no cluster.

Reaching a spare is not free. Routed wire is about 0.18 fF/um and an x1
cell at SS adds 5 to 8 ps per fF, so a 20 um leg is about 3.6 fF and 20 to
25 ps. A fix through a spare 14 um away needs a leg each way, 35 to 50 ps
before the spare's own delay. The register file's counters keep +38.8 ps at
SS (record eco-paths), so a fix there could not use the main grid.

The dense grid covers the paths that limit the block, the worst setup paths
at SS in func of every endpoint that keeps less than 80 ps. A path with 80 ps
or more absorbs the two legs of a main-grid fix and keeps about 30 ps for the
spare itself. On ECO 1's layout there are 73 such endpoints, mostly in two
groups:

- the register file's counters, worst +38.8 ps
  (``u_register_file.g_port[0].error_count[1]`` to ``error_count[31]``),
- the skid pointers of the ports, worst +58.1 ps
  (``g_port[2].u_port.u_skid.read_pointer[1]`` to ``write_pointer[2]``),

and five enables of the banks' clock gates.

Their cells lie in 58 squares of 10 um around lattice points. 18 of those
points are main points, and the other 40 form the dense grid. A cell of a
limiting path is then within about 7 um of a cluster, one leg of about 10 um
(1.8 fF, 9 to 14 ps) each way.

Each grid point takes the nearest row position within half its pitch (10 um
on the main grid, 5 um on the dense grid) where 101 sites of one row hold no
logic cell. Fill does not count, because it is taken out. A point with no
such place is dropped, and the script prints it. On ECO 1's layout 67 of the
86 main points have room within 10 um, with a median move of 4.3 um.

Clock of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~

A flop with a tied clock would be a register with no clock for the timer, and
a fix that uses it would have to route and balance a clock in metal alone.
Each spare flop's clock pin is therefore on an ungated leaf net of
``clk_core``, one driven by a clock buffer with no clock gate between it and
the clock port. Clusters whose nearest functional flops are on ``clk_apb``
(chain 15, the APB side's fewer than 200 flops) take a ``clk_apb`` leaf
instead. The register file and the core half of the APB bridge are on
``clk_core``, so a spare flop among them is on ``clk_core`` too, and a fix
there adds no crossing.

A clock pin and its stub slow every sink of the leaf. A spare flop's clock
pin (0.52 fF) and a 10 um stub (1.8 fF) on an x4 leaf driver add about 1.4 ps
at FF, while release 1.1 keeps +1.6 ps of hold at FF. The script chooses
each flop's leaf as follows:

- The candidates are the ungated leaf nets of the cluster's clock with a sink
  within 10 um (Manhattan) of the flop's clock pin, so the stub is at most
  10 um.
- For each candidate it estimates the added load, the clock pin plus
  0.18 fF/um of stub, and the shift that it gives at FF and at SS from the
  driver's delay per fF.
- It takes the nearest leaf whose sinks keep at least 5 ps of hold at FF and
  whose paths launched from its sinks keep at least 10 ps of setup at SS
  after the shift.
- A flop with no such leaf is left out, and the script prints it. The other
  12 cells of its cluster stay.

The router reroutes every changed leaf in full and may move neighbours, so
the routed shift can differ from the estimate, which the two margins allow
for. The goals allow up to 10 delay cells in free sites to mend a hold miss
that remains. None is expected, and the script has no repair step: it times
every changed leaf after routing and stops the stage on a miss, so that a
mend is a decision and not a side effect.

Spare flops are on no scan chain. Their SI and SE are tied low, their outputs
have no net, and they hold no state that the function reads. Full scan of the
function is unchanged, and the scan check lists the spare flops by name as its
one exception.

Names and spare map
~~~~~~~~~~~~~~~~~~~

A cluster is named ``x<KK>_y<LL>`` after the indices k and l of its grid
point, two digits each, even when the cluster moved to find room. Its cells
are ``spare_<cluster>_<function>_<n>`` with the functions ``inv``, ``buf``,
``nand2``, ``tiehi``, ``nor2``, ``aoi22``, ``tielo``, ``oai22``, ``xor2`` and
``flop`` (for example ``spare_x07_y03_nand2_1``), so a later script finds
them by name pattern.

The script writes the spare map, ``build/eco2/final/spare_map.tsv``, beside
the database, with one line per spare cell: its cluster, instance, cell,
function, place, orientation, output net, tie connections and clock net. The
hand-off set carries it, and the integration notes give its columns.

Count and area
~~~~~~~~~~~~~~

The grid has 86 main and 40 dense points, so at most 126 clusters of 13
cells can be placed: 1,638 cells and about 185 um2, about 1.2% of the
15,500 um2 of standard cells. The rows hold 29,470 um2 and the standard cells
fill about 53% of them, so the count is limited by free runs of 101 sites near
each point rather than by area. With the room measured on ECO 1's layout we
expect about 67 main clusters and a few tens of dense ones, some 1,100 to
1,300 cells. Release 1.2 will then hold about 81,000 placed instances (fill
and decaps aside), against 79,833 in release 1.1.

The goals of the ECO's sign-off configuration
(``signoff/tephra_ebuf_eco2.toml``) are set from these counts before the
first run:

- no cell moved, removed or resized,
- at most 1,648 cells added, 126 clusters of 13 and 10 hold cells,
- at most 418 nets rerouted, a tie-high net, a tie-low net and a clock leaf
  for each of the 126 clusters (378) and 40 for neighbours that the router
  moves.

The spare check of the floorplan and scan check (``make check-spares``) holds
the clusters to this plan. It fails a cluster in a pin channel or over a
keep-out, an untied spare input, and a spare flop whose clock differs from
that of its nearest functional flops.


ECO 3
-----

Release 1.3 makes the port disable close an open burst (see Port disable) as
a metal-only change on the routed database of release 1.2, whose base layers
are on the chip's masks. The change adds, removes, moves and resizes no cell,
leaves fill as it is and uses no spare flop, so the clock tree and every leaf
stay as they are. It takes its gates from ECO 2's spare clusters and changes
only wires and vias. The RTL change is ``eco/eco3/rtl.patch``, which changes
the word register of ``ebuf_port`` and is applied after ECO 1's patches to a
copy of the frozen sources. That copy, synthesized with the frozen script, is
the reference of the ECO's equivalence check, proved in two steps as for the
earlier ECOs.

``make eco3`` runs the change in four sessions on ECO 2's routed database:

- ``flow/eco_port_disable.tcl`` finds the objects, chooses the clusters,
  rewires the spares and times the reached endpoints before the change,
- ``flow/eco_route_changed.tcl`` routes the changed nets alone in a scratch
  session,
- ``flow/splice_routes.py`` puts their wiring into the edited DEF, which is
  then read back into a database,
- ``flow/eco_port_disable_final.tcl`` checks the layout, writes the final
  database, netlists and spare map, and times the reached endpoints again.

Netlist change
~~~~~~~~~~~~~~

In release 1.2 each port's word register gets its valid and ``sob`` from the
port's input register (``u_input.word_valid`` and ``word_sob``) through one
gate each. The D input of ``slice_valid`` is a NOR2 of the input register's
inverted valid and the reset, and the D input of ``slice_sob`` is an inverter
of its inverted ``sob``. The change moves the two D inputs to the AOI22 and
the LVT NAND2 of one cluster:

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Spare
     - Inputs
     - Output
   * - AOI22 (``aoi22_0``)
     - A1 inverted valid of the input register, A2 enable, B1 the reset net
       of the replaced NOR2, B2 the cluster's tie-high net
     - D of ``slice_valid``, ~((~valid & enable) | reset), which is
       (valid | ~enable) & ~reset
   * - NAND2, LVT (``nand2_1``)
     - A inverted ``sob`` of the input register, B enable
     - D of ``slice_sob``, ~(~sob & enable), which is sob | ~enable

The enable is the net into the D input of ``slice_enable``, the port's bit of
``CTRL.port_enable``. Both outputs are new nets. The replaced NOR2 and
inverter keep their inputs and lose their outputs, whose nets are removed, and
they stay in place as unused gates. The change uses 16 spare cells in all. No
scan connection changes, so the chains are those of release 1.2.

The script finds the five flops of each port by name and checks by query that
the two D inputs are driven as described above. It stops if either driver has
another cell type or other inputs. The pins that the change uses are untied
from the cluster's tie nets, and the other spares of the cluster stay tied.

The first build
~~~~~~~~~~~~~~~

We first built the change on the other side of the word register. Inverters
and NOR2 of a cluster formed valid | ~enable and ``sob`` | ~enable from the
flops' outputs and took over their loads in the assembler. The function
is the same, but the build missed the setup floor (see Choice of spares and
cost) by far:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Build
     - Worst setup at SS
     - Endpoints below 10 ps
   * - at the flop outputs, dropped
     - -80.9 ps
     - 543
   * - at the D inputs, run eco-3
     - +61.2 ps
     - 0

The valid and ``sob`` flags feed about 600 ps of assembler logic and keep only
100 to 130 ps of the cycle, while two or three spare gates and their legs cost
140 to 175 ps. At the D inputs the gate and its legs fall on the paths from
the input register, which are mostly wire and keep most of the cycle, and the
assembler's paths stay as they are.

Choice of spares and cost
~~~~~~~~~~~~~~~~~~~~~~~~~

Each port takes one cluster from the spare map, the one that adds the least
wire. The added wire is the detour of valid and of ``sob`` through the
cluster, from the input register to the cluster and on to the word register
less the direct way, plus the legs from the enable and reset nets to the
cluster. A cluster qualifies while its AOI22 and both NAND2 are tied, and no
two ports share one. The cheapest pairs of port and cluster are taken first.

A 20 um leg costs 20 to 25 ps at SS (see Grid). The script prints the legs of
each port and writes them to ``legs.tsv`` beside the database.

The script times every endpoint that the changed nets reach, with setup at SS
and hold at FF in func and hold at FF in shift, before the change on ECO 2's
extraction and after it on the new one. It stops where an endpoint falls below 10 ps of setup at SS or
5 ps of hold at FF. An endpoint that was already below a floor and keeps its
slack is listed and does not stop it. The change may add no cell, so the script
has no repair step. In run eco-3 the changed nets reach 173 endpoints. After
the change their worst hold slack is +19.3 ps at FF (worst setup in the table
above), and the design's worst setup slack stays at +32.8 ps at SS.

Routing and changed layers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Per port the two new nets and the cluster's two tie nets lose their wires and
are routed whole. The four nets that only gained spare inputs (the inverted
valid and ``sob`` of the input register, the enable and the reset) keep their
wires. The router joins the new pins of such a net to the one old pin nearest
to them. That pin is taken only on an instance with no other pin on the net,
because the router would use the other pin's metal as a free connection.

The router does not hold other nets' wiring as it stands, so the routing runs
in a scratch session read from the DEF. There every other net is made special
and its wires are copied as special shapes, which the router treats as fixed
metal. A joined net keeps only its new pins and the chosen old pin there, with
its old wires as special shapes of its own. The changed nets are routed on M2
to M5, with pin access on M1. Their new wiring is then spliced into the edited
DEF, and every other net's entry is kept as it was. The splice fails if the
router wired a net that did not change or connected a net to other pins.

V0 connects the cells to M1 and lies inside the cells, which do not move. The
masks that can change are therefore M1 to M5 and V1 to V4. V5 to V9 and M6 to
M9 stay exactly as in release 1.2, and the ``[frozen]`` table of the ECO's
sign-off configuration (``signoff/tephra_ebuf_eco3.toml``) lists them as the
layers that must not change. The run record gives the layers that did change,
counted from the two GDS files by ``make eco3-layers``.

The goals of that configuration are set before the first run:

- no cell added, removed, moved or resized,
- at most 88 nets rerouted. Per port the change routes two new nets and two
  tie nets whole, joins four nets to new pins and removes the output nets of
  the two replaced gates, 80 in all. Eight more allow for a net that routing
  touches beyond these.

Spare map
~~~~~~~~~

The final session writes release 1.2's spare map again with the connections
as they now stand and a ``use`` column, which gives the port and pin that a
used spare drives (for example ``port 0 slice_valid D``) and ``-`` for every
other spare. The hand-off set carries this map. The list of used spares,
``eco/eco3/spares_used.tsv``, is written by the edit session and committed.
``make check-spares CHECK_STAGE=eco3`` holds the layout to it. A spare on the
list must drive a net and be marked in the map, a spare marked in the map must
be on the list, and every other spare must stay tied. The final session also
lists the used spares and the extent of each changed net, for choosing the DRC
windows.


1.25 GHz grade
--------------

Release 2.0 is a faster grade of the block for the same chip slot. It runs
``clk_core`` at 800 ps (1.25 GHz) with the function of release 1.3 and keeps
its outline, pins and pin order, so the decoders, the reassembly engine and
software see the same block with a faster clock. It is a new set of base
layers, laid out from RTL with the flow of release 1.0. Releases 1.0 to 1.3
stay as released, and make still rebuilds each of them.

The grade's RTL is release 1.3's patched copy with ``grade/rtl.patch``
applied last. The flow of release 1.0 runs unchanged in a tree of its own,
whose RTL and testbench are the grade's copy and whose functional
constraints are ``grade/constraints/func.sdc``. Two steps are added to the
placement stage (see Placement stage and freeze). The sign-off configuration
``signoff/tephra_ebuf_1g25.toml`` takes the limits of release 1.x with
``clk_core`` at 0.8 ns and the lane throughput goal at 320 Gb/s. Every other
requirement of the statement of work stands as it is.

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

Every register-to-register path loses 100.9 ps. The port budgets keep their
figures in picoseconds, so the time left inside the block at a port loses
the same 100.9 ps. Setup takes 27 ps of uncertainty and the derates of 5%
(10% on the macros) in both grades.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Path or limit
     - At 900.9 ps
     - At 800 ps
   * - register to register, less setup
     - 873.9 ps
     - 773 ps
   * - port pin to input register (360 ps outside), less setup
     - 513.9 ps
     - 413 ps
   * - ``lane<l>_ready`` to register (450 ps outside), less setup
     - 423.9 ps
     - 323 ps
   * - register to lane output pin (450 ps outside)
     - 423.9 ps
     - 323 ps
   * - APB pins
     - 4 ns outside
     - unchanged
   * - ``clk_apb`` to ``clk_core`` crossings and reset inputs
     - 900.9 ps bound
     - 800 ps bound
   * - core scan ports in func, a fifth of the period outside
     - 180 ps
     - 160 ps
   * - shift mode
     - 10 ns cycle
     - unchanged
   * - ``clk_core`` insertion and skew at SS
     - 380 ps and 60 ps
     - unchanged

Projected from the limiting paths of release 1.3's layout (record
eco3-paths), the register file's counters would fall to -62.1 ps, the skid's
read pointer to write pointer path to -41.0 ps and the lane ready path to
-7.8 ps. The scheduler's grant loop would keep +12.6 ps.

Hold is set by the same corners and tree. Release 1.3 keeps +1.6 ps at FF,
and that figure rests on the banks' typical-only view. The grade's final
repair therefore takes hold at FF up to a floor above zero
(``FINAL_HOLD_FLOOR``), and we ask for at least 5 ps. Releases 1.0 to 1.3
keep a floor of 0, so their final databases do not change.

The sizes derived earlier hold with more room. At 800 ps a port's 21.7 Gb/s
brings one full line every 7.37 cycles, so a replay of 33 cycles meets at
most 5 full lines (Skid depth gives the count for short bursts). The lanes move
2 x 128 x 1.25 = 320 Gb/s against 173.6 Gb/s, so they keep up while lines
are on average at least 54% full. The reset lengths are counted in edges and
stay as they are. For ``rst_apb_n`` the bound becomes
30 - 1.6 + 0.1 = 28.5 ns, against the 40 ns minimum.

RTL changes
~~~~~~~~~~~

The grade makes two changes, the split counters of the register file and
the registered skid head and write window of the write skid and bank
control. The port slice wires the new signals between the skid and its bank
controls. Both changes keep the cycle behaviour at every pin and register,
except a counter read in a carry cycle, which the interface specification
gives per grade. They add 124
flops, 28 in the register file and 12 in each port. Synthesis at 800 ps gives
66,290 cells for release 1.3's RTL and 67,209 with the changes (28,257
registers).

Counters. Each 32-bit counter (per port ``PORT_BURSTS``, ``PORT_DROPS`` and
``PORT_ERRORS``, per lane ``LANE_SEGMENTS`` and ``LANE_LINES``) is a 16-bit
low half, a 16-bit high half and a carry flop. An event that finds the low
half at 0xFFFF sets the carry, and the carry raises the high half one cycle
later. A counter takes at most one event a cycle, and its low half is 0 in
the carry cycle, so the next carry is at least 65,536 events away. Two
hazards come with the split:

- The counters of a group share a clock gate that opens on their events. A
  counter that wraps on its last event would keep its high half stale for as
  long as its port stays quiet (review case G2). Every gate enable therefore
  includes its group's carries, and the high half rises in the next cycle.
- In the carry cycle the halves hold {high, 0}, a torn value. A read ORs the
  carry into every bit of the low half, so in that single cycle it returns
  the value before the wrapping increment (0x0000FFFF in place of
  0x00010000). The counter held that value in the previous core cycle, which
  lies inside the read's transfer, because the bridge's request passes two
  core flops before the access cycle.

The first placement at 800 ps kept +48.5 ps on the counters against the
projected -62.1 ps, because synthesis at this period built the 32-bit
increment with a faster carry (run grade-place-1). We split them all the
same, so that their margin no longer rests on the carry that synthesis
picks.

Skid and bank control. The skid's limiting path runs from its read pointer
through the entry that it selects, the entry's bank and line into both bank
controls, the 9-bit ``writable`` compare against ``head_word``,
``write_accept``, the pop and the rewound write pointer and count. The same
cone drives ``ram_access`` into the bank's clock gate. ``full`` and
``queue_reserve`` are registers already and are not on it (review case G1).

- The skid holds its head's bank and line in 10 flops. In every cycle they
  load the entry that the read pointer moves to, or the line pushed into
  that entry in the same cycle. This bypass covers a push into an empty skid
  and a pop with a push into a skid that holds one line, the only cases in
  which that entry is written in the cycle that it becomes the head.
- In reset the entry gates are forced on, so every entry and the head flops
  take the push inputs, and the head agrees with the entry under the read
  pointer from the first cycle.
- Each bank control holds ``writable`` in a flop. Every candidate head line
  (the head, the entry behind it and the pushed line) is compared with both
  candidate head words from flops, the head word as it is and after the
  replay (``head_word`` + ``replay_words`` + 1). The late replay end, pop
  and push only select among the six results.
- ``head_last`` and the 128-bit ``head_data`` stay a multiplexer on the read
  pointer. They feed only ``last_written`` and the macro's write data, which
  are off the cone.

As first written, the ``writable`` flop took its input after the late push
bypass, and that cone was the worst path of the placement before the repair
(-43.6 ps, run grade-place-2). With the compare moved ahead of the late selects its worst
path keeps -7.2 ps before the repair (run grade-place-3). The change is
proved equal to release 1.3's skid and both bank controls at their pins by a
sequential miter (``make grade-skid-proof``), for the pair as the port wires
it.

Three items of the grade's plan needed no RTL change:

- Lane ready (review case G3). The lane already forms ``count_after_load``
  and ``count_after_hold`` from flops, and ready only selects between them.
  At the first placement ``lane0_ready`` to ``fifo_count[3]`` failed by
  11.2 ps because an INVx1 drove the select's buffer tree (10.2 fF, 130 ps
  slew). The lane's output registers already stand beside its pins, at x 175
  to 199 um of the 203 um die, so the fix is the driver's size, which the
  setup repair of the placement stage sets. No registered-ready stage is
  added.
- Lane stages and credits (review case G4). No stage is added on the lane
  path, so ``CREDITS``, ``LANE_FIFO_LINES``, ``LINE_LATENCY``,
  ``TAG_STAGES`` and ``LEAD`` are unchanged. Lane latency stays 7 cycles, and
  the locked bench measures 320.00 Gb/s at 0.8 ns.
- Scheduler. The grant loop is unchanged and still grants every cycle,
  oldest first. It kept +71.2 ps at the first placement.

What is kept
~~~~~~~~~~~~

The floorplan, macro placement, pin placement, power grid and clock tree plan
are release 1.0's, unchanged. The die stays 202.986 x 304.479 um, because the
chip's slot is fixed, and the outline is not derived again from the grade's
cell area. Release 1.3's RTL starts at 63.3% utilization at 800 ps against
the 63.2% of the 1.11 GHz part (run grade-place-1), and the frozen RTL at
63.5% (run grade-place-3). The grade's netlist is held to the floorplan's
ceiling of 65% as before.

Spare clusters at placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is a base-layer tape-out of its own, so it needs spare cells for
later metal-only fixes as release 1.2 did. The grade places them in the flow,
after placement and before the clock tree (``flow/grade_spares.tcl``), and not
as an ECO on a routed database.

- The grid is release 1.2's, 126 points (86 main and 40 dense). Release 1.2
  dropped 41 of them for want of room among its fill.
  ``flow/spare_grid.py`` writes the grid from release 1.2's spare map and
  log, and the kept copy ``grade/spare_grid.tsv`` is held to it.
- All 126 clusters go in, 1,638 cells. Each is a row of the same 13
  cells as in release 1.2, placed FIRM so that the legalizer moves the logic
  off it, and every cluster has its flop, where release 1.2 left 19 clusters
  without one.
- Spare flops are clocked from ``clk_core`` before the tree, so the tree
  builder takes them as sinks and they land on ungated leaves. They stay off
  the scan chains, and the floorplan check counts them apart.
- The dense points lie over the limiting paths of ECO 1's layout. The grade's
  own limiting paths did not place them.

The spare map of the final layout (``flow/spare_map.py``) has the columns of
release 1.2's map without ``use``, and the spare check holds the layout to
it.

Placement stage and freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's placement stage is release 1.0's placement followed by the spare
clusters and a setup repair on placement wires (``flow/place_repair.tcl``,
with 10 ps of margin). Synthesis leaves single weak drivers on a few wide
selects, and placement alone never sizes them. The clock tree starts from the
repaired placement, and routing and the final repair follow as in release
1.0.

We judged the RTL at the end of this stage, with scan flops, clock gates,
spares, OCV and uncertainty in and ideal clocks. RTL work was to go on until
WNS at SS there was at least 0 ps (review case G5), because release 1.0
gained about 23 ps from its last placement to sign-off, and a grade placed at
-40 ps would end near -17 ps.

.. list-table:: Placements at 800 ps, WNS at SS
   :header-rows: 1
   :widths: 18 34 14 14 20

   * - Run
     - RTL
     - Before the repair
     - After the repair
     - Failing before the repair
   * - grade-place-1
     - release 1.3, release 1.0's placement alone
     - -11.2 ps
     - no repair
     - lane ready, a bank's free line count
   * - grade-place-2
     - G1 and G2 as first written
     - -43.6 ps
     - +48.5 ps
     - ``writable`` through the push bypass
   * - grade-place-3
     - compare ahead of the late selects, frozen
     - -92.7 ps
     - +39.7 ps
     - a queue stamp select

The worst path of run grade-place-3 before the repair, ``head_stamp[8]`` to
``close_stamp[9]``, has weak drivers on a queue stamp select that the change
does not touch. The repair takes it up with the rest, and the RTL was frozen
at +39.7 ps. A later RTL change of the grade needs a reason from a report, a
review or a failing test.

On the frozen RTL the flow ends at +32.8 ps of setup at SS and +9.3 ps of hold
at FF by its own timing, with the final repair's hold floor at 10 ps. Sign-off
times the same layout at +31.6 ps of setup at SS and +7.6 ps of hold at FF
(run grade-signoff-1), so the floor leaves the 5 ps that we ask for.

Verification of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench of release 1.3 is locked and runs unchanged on the grade's RTL
at 0.8 ns. Trials that it cannot reach go into new files under ``grade/``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - What it covers
   * - ``make grade-bench``
     - the 12 runs of the locked bench at 0.8 ns (``lane_gbps`` 320.00), with
       an assertion that every port's copy of ``CTRL.port_enable`` takes a
       write at the same core clock edge
   * - ``make grade-unit-bench``
     - the register file alone, every counter wrapped at bit 16 and read
       around the carry, with and without traffic
   * - ``make grade-skid-proof``
     - the grade's skid and bank controls against release 1.3's at their pins
       (k-induction and a bounded check)

The enable assertion catches what the locked bench misses. On a copy in which
port 3's enable comes one flop later it fails the ``apb`` and ``drop`` runs,
while the locked bench alone passes all 12 on that copy.


Compact derivative
------------------

The chip's cost-down revision gives the block a smaller slot of the same
shape. Release 3.0 fills it with the compact derivative, release 2.0's RTL,
netlist and timing in an outline of 190.944 x 286.416 um, 11.5% less die area
than release 2.0's 202.986 x 304.479 um. The floorplan, pin placement, power
grid, clock tree and spare grid are laid out again for that outline. It is a
new set of base layers and a new LEF. Releases 1.0 to 2.0 stay as released,
and make still rebuilds each of them byte for byte.

The derivative keeps the following from release 2.0:

- The RTL and the synthesized netlist. Synthesis in the derivative's flow tree
  gives release 2.0's netlist byte for byte (sha256 2c6b7e5c for both), so
  the function is proved by the same equivalence. An RTL change would need a
  reason from a report and a sequential miter against release 2.0's unit.
- Every limit of the 1.25 GHz grade, with ``clk_core`` at 800 ps. The
  sign-off configuration ``signoff/tephra_ebuf_compact.toml`` takes the
  grade's limits and holds the die to at most 54,700 um2.
- The shape, 1 wide by 1.5 tall, the pin edges and the pin order
  (``floorplan/pin_order.csv``). Only the pin positions change.

The derivative is the 1.25 GHz grade only and is signed off at 800 ps alone.
It is not offered for the 1.11 GHz bin, because its split counters return
the previous value in a carry cycle where the 1.11 GHz part of releases 1.0
to 1.3 returns the new one (review case C3 of the derivative). Its flow is the grade's, run in a
tree of its own, and its outline comes from ``floorplan/compact.toml``, which
``flow/floorplan.py`` and the floorplan check read through ``--settings``.
Without that option every script keeps the constants of releases 1.0 to 2.0,
whose floorplan check reads them (review case C5 of the derivative).

The derivative departs from the statement of work's 63% starting utilization
on purpose. Its outline is the target, and the starting utilization follows
from it.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is set from release 2.0's netlist as the floorplan counts it.
The standard cells, with each of the 28,257 flops counted as its scan twin,
cover 14,542 um2 and the 24 macros 23,174 um2, so 37,716 um2 stand on the
core at the start. The slot allows a die of at most 54,700 um2, and the
floorplan stops above 72.5%.

- The die is exactly 1 by 1.5. Both sides are whole multiples of the site
  width (0.054 um) and of the M4 and M5 pitch (0.048 um), that is of
  0.432 um, so the width steps by 0.864 um.
- The core keeps release 1.0's margin of 2.16 um at the west, east and south
  edges.
- The north banks stand flush with the core top, and the row count sets the
  track phase of their pins. An R180 bank's first pin lies 0.060 um below the
  core top, at 2.16 + 0.27 n - 0.060 um for n rows, and the M4 tracks lie at
  0.012 + 0.048 k um. Eight rows are 2.16 um, exactly 45 M4 tracks, so the
  phase repeats every eight rows, and only a count equal to 1108 modulo 8
  (that is, 4 modulo 8) puts the pins on tracks. With 1040 rows the first pin
  is at 282.90 um, 5,893.5 tracks from the offset, and the floorplan stops
  (review case C2 of the derivative).
- The core takes as many such rows as the die holds with a north margin of
  at least 2.16 um.

.. list-table:: Outlines near the target
   :header-rows: 1
   :widths: 26 14 18 14 14 14

   * - Die
     - Die area
     - Core
     - Rows
     - At the start
     - Result
   * - 190.080 x 285.120 um
     - 54,196 um2
     - 185.760 x 279.720 um
     - 1036
     - 72.6%
     - over the ceiling
   * - 190.944 x 286.416 um
     - 54,689 um2
     - 186.624 x 281.880 um
     - 1044
     - 71.7%
     - chosen
   * - 191.808 x 287.712 um
     - 55,185 um2
     - 187.488 x 281.880 um
     - 1044
     - 71.4%
     - over the die limit

The chosen core spans (2.16, 2.16) to (188.784, 284.04) um, 3456 sites by
1044 rows (52,606 um2), and leaves a north margin of 2.376 um. The
floorplan's own track check passes on it (run compact-place-1).

Floorplan budget
~~~~~~~~~~~~~~~~

The banks and descriptor macros keep release 2.0's places in x and their
orientations. The north row moves down with the core top, and the band
between the rows becomes 17.3 um shorter. The macros, their keep-outs, the
pin channels and the row pieces under 14 um block the same 29,960 um2 in both
layouts, so the whole cut of the core falls on the rows. The figures below
are the floorplan's own report on the repaired placements
(``flow/floorplan_report.py``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Derivative
   * - core
     - 198.666 x 299.160 um, 59,433 um2, 1108 rows
     - 186.624 x 281.880 um, 52,606 um2, 1044 rows
   * - macros
     - 23,174 um2
     - 23,174 um2
   * - keep-outs, pin channels and short row pieces
     - 6,786 um2
     - 6,786 um2
   * - rows
     - 29,473 um2 (49.6% of the core)
     - 22,645 um2 (43.0%), 1,182 pieces of 15.44 to 186.62 um
   * - band between the bank rows
     - 129.2 um tall, 24,805 um2 of rows
     - 111.9 um tall, 20,023 um2 of rows
   * - rows at the east ends of the bank rows
     - 4,668 um2, 27.49 um wide
     - 2,623 um2, 15.44 um wide
   * - taps and end caps
     - 4,447 cells, 130 um2
     - 3,755 cells, 109 um2
   * - start, cells with scan twins and macros over the core
     - 63.5%
     - 71.7%
   * - start, cells over the rows
     - 49.3%
     - 64.2%
   * - placed and repaired, standard cells with taps and spares over the rows
     - 15,480 um2, 52.5%
     - 15,389 um2, 68.0%

The bank rows are 170.12 um long in both layouts, so the region east of the
last pair shrinks from 28.54 um to 16.50 um. Its rows start after the 1 um
keep-out and are 15.44 um wide. A row piece under 14 um gets no tap and is
removed, so these regions are close to their limit.

The band loses 13% of its height, and so 13% of the horizontal tracks that
the lane buses, the port slices' read and write data and the scheduler's
request lines use. The first global route decided whether release
1.0's arrangement of banks still holds (run compact-place-1):

- No gcell edge was short of tracks. 20 edges on M6 ended one track over the
  derated capacity, all with free tracks (release 2.0: 6 edges).
- The tightest area, (175.6, 258.8) to (177.8, 261.1) um, asks for 103% of
  what detailed routing fills. It lies east of port 3's east bank, where the
  read registers of ports 3 and 7 stand in the east rows and their bank read
  data cross the bank on M6.
- A trial that moved the east banks of ports 3 and 7 to the core's east edge,
  with rows inside their 25.5 um channels, drew the APB and scan logic into
  those rows and its wires along the north margin. It raised the edges over
  capacity to 95 (101 tracks) and ended 12 ps worse after routing, +18.9 ps
  against +30.9 ps.

We keep release 1.0's arrangement.

Pin channels
~~~~~~~~~~~~

The channel between the two banks of a port stays 9.024 um, 188 tracks of
M4 and M5, as in release 1.0. We check that width against one bank's pins and
the tracks.

A bank (``fakeram_256x128``) has 267 signal pins on one long edge: 128 read
data, 128 write data, eight address bits, two enables and the clock. Each pin
is a 0.024 um square on M4 with its centre on an M4 track. The pins stand
0.288 um apart, on every sixth track, in four groups with gaps of 2.592 um,
and span 83.5 um of the 84 um edge. The macro blocks M1 to M4 over its whole
area. The two banks of a pair are mirrored, so their pins face each other on
the same M4 tracks.

No wire can leave the channel on M4, because M4 runs across it into the
banks. Every wire of a pair therefore turns inside the channel onto a
vertical track, M5 above the pins or M3 below them, and the two stubs of a
pin track turn on different tracks so that they never meet. After the turn a
wire runs along the channel to the band, or climbs to M6, crosses a bank and
comes down on M5 or M7 over it. The densest cut is the channel's mouth at
the band.

.. list-table:: One pin channel of 9.024 um
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Count
   * - wires that turn in the channel (two banks of 267 pins)
     - 534, two every 0.288 um
   * - M4 positions on a pin track, for its two stubs
     - 188
   * - M5 tracks along the channel
     - 188, of which the straps block 7 to 14
   * - M3 tracks along the channel
     - 251
   * - M7 tracks over the channel
     - 141, of which one strap pair blocks about 20
   * - address, enable, clock and write data wires of both banks
     - 278

The 278 control and write data wires come from the port slice beside the
mouth. On M3 and M5 the mouth offers at least 425 free tracks, so these wires
leave 147 or more for read data, and the other read data bits cross the banks
on M6, which the macros leave free. The control and write data alone would
need a channel of about 6 um. A channel of 9.024 um therefore carries both
pin edges and all their turns, with room in the mouth for more than half of
the 256 read data bits. In the routed layout of run compact-place-1 the
fullest mouth, port 4's, is crossed by 205 wires (85 on M5, 79 on M3 and 41 on
M7), as many as at release 2.0's fullest.

The channel cannot grow much. The east regions are 16.496 um wide, and 15.496
um of that lies beyond the keep-out, so the four channels together can widen by
at most 1.496 um, about 0.37 um each, before those rows fall under 14 um and
lose their taps. In whole tracks that is seven (0.336 um). A channel narrower
by one track gives the east rows 0.192 um, about 33 um2 over their 170 um of
height, which is not worth a change to the pin access that release 2.0 has
proven.

Pin positions
~~~~~~~~~~~~~

The pin order and the pin sides are release 2.0's. ``flow/floorplan.py``
places them on the new edges by the same rule:

- West and east pins are spread evenly over the band, north to south in the
  order of the file, each on the nearest M4 track below its even position.
  The 416 west pins get 0.269 um each on average, so their steps are 0.240 or
  0.288 um (five or six tracks). The 314 east pins get 0.356 um, in steps of
  0.336 or 0.384 um.
- The 119 north pins stand 0.432 um apart (nine M5 tracks) around
  ``clk_core``, which is placed on the M5 track nearest below the middle of
  the north edge, at x = 95.436 um.

Every pin therefore moves. The first and last pin of each edge in both
layouts are given in the integration notes (Compact derivative), and the pin
files of release 3.0's hand-off set give every routed position.

Power grid and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is ``flow/pdn.tcl`` unchanged, with the same straps, pitches
and M9 pins. Fitted to the new core it gives 9 VDD and 9 VSS straps on M9
over 281.9 um, against release 2.0's 9 VDD and 10 VSS over 299.2 um, and 13
pairs of M8 straps against 14. The block draws the same
power (89.3 mW at TT in release 2.0) over 11.5% less core area, so the static
drop is measured by the derivative's sign-off run and not carried over from
release 2.0's 0.97% on VDD. It came to 0.99% (6.95 mV) at 89.5 mW (run
compact-signoff-1).

The clock tree is ``flow/cts.tcl`` unchanged. ``clk_core`` enters at the
north edge and runs as an unbuffered trunk over the north row to the root,
which stands at the band's north edge below the descriptor macros. The trunk
is 93.6 um long, against 94.4 um in release 2.0. The root drives one H
whose four taps stand at the centres of the band's quadrants, and the tree
builder balances every leaf net below them. The H shrinks with the band,
from 98.6 x 58.4 um to 92.6 x 49.8 um between its taps.

.. list-table:: Tree of ``clk_core`` at the tree stage, SS
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Derivative (run compact-place-1)
   * - latency
     - 284.2 to 305.6 ps
     - 292.8 to 317.9 ps
   * - skew
     - 21.4 ps
     - 25.1 ps
   * - levels
     - 7
     - 8

The smaller band does not shorten the tree. The derivative's tree has one
more level and 8 to 12 ps more latency at this stage, still 62 ps and
35 ps inside the limits of 380 ps and 60 ps. Release 2.0's routed tree
measured 292.8 ps of insertion and 25.7 ps of skew at sign-off. Our own
clock script measures the derivative's on its routed layout over every
register and macro clock pin: 306.8 ps and 33.0 ps at SS (run
compact-signoff-1). The trunk itself is shorter: a tap is reached 58.2 ps
after the root, against 73.6 ps. Below two of the four taps, though, the
tree builder put one or two more levels of buffers, so 41% of the sinks
stand deeper than the rest, where in release 2.0 99.4% stand at one depth
(run compact-clock-1, ``make clock-depth``). Why the builder chose the extra
levels there was not traced, since both figures keep more than 25 ps to
their limits.

Spare grid
~~~~~~~~~~

Release 3.0 is a base-layer tape-out and carries spare clusters for later
metal-only fixes, placed before the tree as in release 2.0. Each cluster is
ECO 2's row of 13 cells. The lattice is derived for the derivative's core
and is not release 1.2's:

- Main points stand 20 um apart in x and y and span the core. The first and
  last column and row lie within half a main pitch (10 um) of the core's
  edges, so every row position is within 10 um of a main point in x and in y.
- Dense points sit at the derivative's own endpoints with less than 80 ps of
  setup slack at SS, on a 10 um lattice as in release 1.2.

Release 1.2's lattice starts 10 um in from the core's lower-left corner. On
this core its last main column would stand at x = 172.16 um, and a lane cell
at the east edge would be 26 um of routing from a spare (review case C4 of
the derivative). The spare check holds the derivative's layout to both rules
and prints the largest distance from a row position to a main point.

``flow/derive_spare_grid.py`` writes the grid from the floorplan and the
endpoint listing after the placement repair. Over the bank rows the only
rows are the 15.4 um wide ones at the east end, so a lattice centred on the
core leaves a row start there 12.1 um from a main point with room. The
generator takes the middle of the longest range of origins that reaches every
row position, (7.48, 3.1) um, which gives 84 main points with room and 64 on
the banks and 2 beside queue macros without. Each lattice point nearest an
endpoint under 80 ps becomes a dense point, and a dense point of the previous
grid stays while an endpoint there is under 100 ps, because without that
rule four points near 80 ps moved with their own clusters and successive
runs swung between two grids. The grid of run compact-place-2 has 84 main
and 43 dense points, and derived again from that run it gives the same
points. On its final layout the largest distance from a row position to a
main cluster is 10.00 um, at the rule's limit.

Scan enable tree
~~~~~~~~~~~~~~~~

The flow groups the scan enable tree by the first placement, before the
timing-driven placement. In the derivative's fuller rows one leaf's 24 SE
pins then spread over 137 x 61 um and missed the 320 ps slew limit at SS by
up to 94 ps. The derivative's flow takes the tree down after the spares and
groups it again by where the sinks stand, with the same fanouts, before the
placement repair (``flow/scan_enable_rebuild.tcl``). Its widest leaf then
spans 104.6 um of half-perimeter (run compact-place-2).

Hold floor
~~~~~~~~~~

The final repair takes hold at FF up to a floor of 10 ps
(``FINAL_HOLD_FLOOR``), as in release 2.0, so that sign-off keeps the 5 ps
that we ask for. The floor is set from both layouts' gaps between the flow's
own hold figure and sign-off's. Release 2.0 ended its flow at +9.3 ps and
signed off at +7.6 ps, a gap of 1.7 ps. The derivative's flow ends at
+9.2 ps, so a gap of up to 4.2 ps keeps the floor at 10 ps. A larger gap at
the derivative's sign-off raises the floor by the difference. The first
layout went from +9.2 ps to +5.9 ps at sign-off, a gap of 3.3 ps, and the
final layout from +9.4 ps to +7.3 ps, a gap of 2.1 ps (runs compact-place-1
and compact-signoff-1). The floor stays at 10 ps.

A higher floor costs setup. In the first run the final repair took hold at FF
from -1.9 ps to +9.2 ps and setup at SS from +30.9 ps to +25.2 ps, where
release 2.0 went from -5.4 ps to +9.3 ps at no cost in setup.

Gates before detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's placement stage includes the setup repair, and the layout lost
8.1 ps from there (+39.7 ps) to sign-off (+31.6 ps). The 23 ps that release
1.0 gained after placement came from a placement without repair, so a
derivative placed at +5 ps would end near -3 ps, and fuller rows lose more
(review case C1 of the derivative). The flow therefore stops before detailed
routing unless the tree stage's gate passes (``flow/stage_gate.py``, written
to ``build/cts/gate.txt``):

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Figure
     - Gate
     - Release 2.0
     - Derivative (run compact-place-1)
   * - WNS at SS after the placement repair
     - at least +20 ps
     - +39.7 ps
     - +27.7 ps
   * - WNS at SS after the tree and its repair, propagated clocks
     - at least +10 ps
     - +24.5 ps
     - +24.5 ps
   * - global route of the repaired placement
     - routes
     - not run (the layout routed)
     - routes

The first gate covers more than twice release 2.0's loss to sign-off. The
second leaves 10 ps at a stage that has no routed wire yet. The first run of
the derivative passed both and ended its flow at +25.2 ps of setup at SS and
+9.2 ps of hold at FF. The final layout (run compact-place-2) passed the gate
with +27.8 ps and +28.4 ps, and signed off with +33.1 ps of setup at SS and
+7.3 ps of hold at FF (run compact-signoff-1).


Repaired write skid
-------------------

Releases 2.1 and 3.1 are releases 2.0 and 3.0 with the write skid of Skid and
bank port, whose lines for one bank line share an entry and whose banks
drain on their own. The patch ``grade/skid_rtl.patch`` on the grade's copy
changes the skid, the bank control, the port slice that wires them and the
assembler, which no longer marks a segment's first line. Nothing else of the
function changes. Both layouts are laid out anew from the patched RTL, on
release 2.0's flow and on the derivative's, with the same outlines, pins and
pin order.

Skid structure
~~~~~~~~~~~~~~

- Each entry has a valid flop, an open flop (taken by the open segment), and
  gated flops for its bank, line address, end count and data. A new line
  takes the free entry with the lowest index.
- The order of the entries is kept in one flop for each pair, 28 at a depth
  of 8, set when the pair's first entry entered first. Each bank's oldest
  entry is a one-hot set of flops. From these flops alone the skid finds the
  entry behind each bank's oldest, so the late write only selects the next
  oldest, as release 2.0's registered head does.
- A pushed line is compared with every entry of its bank. The bank's oldest
  counts only while the bank's replay read takes the port (a flop and the
  lane's registered step), and a younger copy of the same line wins over it.
  Bank lines of one bank only move forward, so at most one entry behind the
  oldest matches, which an assertion checks in every cycle.
- A rollback frees every open entry. The open segment's entries are the
  youngest of its bank, so a bank whose oldest goes with them is left empty.
- Each bank control keeps ``writable`` in a flop, from the three candidate
  lines of its next oldest entry (its oldest, the entry behind it and the
  pushed line), as in release 2.0. It counts completion by the end count of
  the entry written.

The write data to both macros come from one 8-to-1 multiplexer of entries.
In the first layout its select followed bank 0's write, and the limiting
path ran from bank 0's completion count through the head-line read and the
write into the select of 128 bits, at +16.7 ps at the end of the flow (run
skid-grade-1). Bank 1 now waits whenever bank 0 has a line ready, also in a
cycle in which bank 0 reads its head line and writes nothing, so the select
follows flops that come before the head-line read. The flow then ended at
+40.5 ps (run skid-grade-2). A cycle lost that way comes only with a
head-line read of bank 0. With the update of the oldest entry during replay
reads the flow ended at +24.9 ps, limited by lane 1's ready input as in
release 2.0 (run skid-grade-3).

Cells and utilization
~~~~~~~~~~~~~~~~~~~~~

Synthesis at 800 ps gives 72,871 cells with 28,697 registers, against
67,209 and 28,257 for release 2.0. Each port gains 55 flops and about 650
other cells. The standard cells with their scan flops grow from 14,542 to
15,221 um2. A synthesis of the skid alone puts 34 um2 of a port's 75 um2 into
the order flops and the search for each bank's next oldest entry, and 23 um2
into the comparison of the pushed line.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Utilization at the start
     - Release 2.0 and 3.0
     - Release 2.1 and 3.1
   * - grade, ceiling 65%
     - 63.5%
     - 64.6%
   * - derivative
     - 71.7%, ceiling 72.5%
     - 73.0%, ceiling 73.5%

The derivative's outline is the chip's slot, and the next outline that the
rows and the track phase allow (191.808 x 287.712 um, 55,185 um2) is over the
slot's 54,700 um2. We raise its ceiling to 73.5% instead. That keeps half a
point over the repaired netlist, where 72.5% kept 0.8 points over release
2.0's, and the half point still covers a netlist change of 260 um2. The
repaired derivative passed the gates before detailed routing with +27.9 ps
after the placement repair and +27.1 ps after the tree, and its global route
routed (run skid-compact-2).

Spare grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's grid left 32 endpoints under 80 ps more than 5 um from a
cluster on the repaired netlist. Grids derived from one run alone then swung
from run to run, to 39, 27 and 22 dense points, and one of those runs failed
the gate after the tree at +6.8 ps (run skid-compact-1). ``make
compact-spare-grid`` now keeps every dense point of the grid that the run was
made on, so the grid only grows until a run adds no point. On the final RTL
it grew from 59 to 70, 79, 83 and 95 dense points, the runs leaving 41, 26,
65 and 0 endpoints out of reach, and the last run gives the same points
again: 179 clusters, 84 main and 95 dense, with 2,327 cells against release
3.0's 1,651 (run skid-compact-2). The number of endpoints under 80 ps moved
between 131 and 426 from run to run, where release 3.0 had 206.

Release 1.3
~~~~~~~~~~~

Release 1.3 stands on release 1.2's base layers, so its repair would have to
be a metal-only change on release 1.2's spare cells. It does not fit. Per
port the repaired skid needs 55 more flops and about 650 more gates, that is
440 flops and about 5,200 gates over the eight ports, against the 66 spare
flops and 834 free spare gates of release 1.2's 85 clusters (ECO 3 took 16 of
its 850 gates). The clusters also stand on a 20 um grid across the die, with
at most a few of them near each port's skid, while the repair's logic sits
with the skid's flops and their 128-bit multiplexer.

The 1.11 GHz part's repair therefore comes on new base layers, as release 1.4.

Release 1.4
~~~~~~~~~~~

Release 1.4 is the 1.11 GHz part with the repaired skid. It lays out release
2.1's RTL, file for file (``make rev-same-rtl``), synthesized at 900.9 ps, on
release 2.1's outline, pins, pin order, floorplan, power grid and spare grid
(release 1.2's grid), with release 1.0's flow in a tree of its own
(``tools/rev.mk``). It is signed off against the 1.11 GHz limits and
set-up of releases 1.0 to 1.3. We took release 2.1's RTL rather than release
1.3's RTL with the repaired skid, because release 2.1's RTL is the repaired
function that the grade's benches, mutants and layouts have already tried,
and a third copy of the function would need its own. Its function is
therefore release 2.1's: release 1.3's with the repaired skid, the registered
skid head and the split counters. A counter read in the carry cycle returns
the value before the increment, where release 1.3 returns the new one
(interface specification, Counters). No other difference shows at the pins.

Synthesis at 900.9 ps gives 72,721 cells with 28,697 registers, against
72,871 at 800 ps, and the same starting utilization of 64.6%. The flow's
placement ended at +16.8 ps at SS before its repair and +31.5 ps after it,
and the final repair at +69.6 ps of setup at SS and +9.6 ps of hold at FF
(run rev-flow-1). Its bench (``rev/skid_tb.patch``) adds the streams of
longer bursts and the densest mixed stream of Skid depth to the short-burst
run and to the ``random`` run.

Verification of the repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The short-burst part of the bench (``grade/skid_tb.patch``) sends short
  bursts from one port through a replay of its own bank, five fixed streams
  and 24 random trials that test each port three times, at or below
  21.7 Gb/s, and fails on any lost burst. Sign-off takes at most twelve bench
  runs, so the part runs inside ``shared_lines``, with seed 1 unless the run
  is given another, and alone as ``+test=short_bursts``. CI holds the
  standalone run to fail on release 1.3's and release 2.0's RTL
  (``short-bursts-unrepaired``), and sign-off runs ``shared_lines`` on
  release 2.1's.
- Release 1.4's bench adds ``rev/skid_tb.patch`` at 900.9 ps: bursts of 6, 8,
  12, 13 and 16 words at one word per cycle, each spaced to the port rate, and
  the densest mixed stream of Skid depth (1, 1, 3, 3, 3 and 16 words), each at
  four rises of ready spread over a round of the stream. They take about
  38,000 cycles, which ``shared_lines`` (133,713 cycles at 900.9 ps) has no
  room for under the locked bench's 150,000-cycle watchdog, so the ``random``
  run carries them in sign-off, and the standalone ``+test=short_bursts``
  runs them after the fixed streams. CI's run on release 1.3's RTL carries
  them, at 900.9 ps.
- ``make rate-search`` (outside CI) runs the short-burst run over 30,400
  streams at each clock with ``rev/rate_search_tb.patch`` and
  ``tools/rate_search.py``, and fails on a lost burst of a stream whose bursts
  are at most 16 words (run rate-search-1).
- The locked bench's twelve runs and the grade's enable-copy checker pass on
  the repaired RTL unchanged, and the reference model and the bank pipeline
  model follow the repaired skid.
- Release 2.0's proof that its skid and bank controls equal release 1.3's,
  and the proof of its mutant survivor 96, hold for release 2.0 only. They
  run at its commit, 21dabb2, and not on release 2.1.

RTL freeze
----------

The RTL is frozen at commit 4225b1c. Routed timing met every mode and corner,
the scan chains shift, coverage reached 100% of lines and 99.2% of branches,
and the mutant check met its bars, so none of them called for an RTL change.
A later RTL change needs a reason from a report, a review or a failing test,
named in its commit message.

``SKID_LINES`` stays 8. The routed layout has 79,825 placed instances (fill
and decaps aside) against the specification's 80,000, and one more line would
add about 2,750. The outline that 63% starting utilization gave at this RTL
is the one locked in the floorplan:

================  =======================
die               202.986 x 304.479 um
die area          61,805 um2
core              198.666 x 299.160 um
core area         59,433 um2
================  =======================
