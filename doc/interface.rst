tephra-ebuf interface specification
===================================

tephra-ebuf takes the decoded payload of eight PON ports as word streams that
cannot be stalled, and hands each burst to the reassembly engine as segments
of 128-bit lines on two valid/ready lanes. Segments of one port arrive in the
order in which they closed. An APB slave holds the configuration and the
counters. This document gives what is seen at the pins and registers, and is
the reference for the testbench and the reference model.


Ports
-----

Every output comes straight from a flop. Port p runs from 0 to 7 and lane l
from 0 to 1.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.11 GHz in releases 1.0 to 1.4 and 1.25 GHz in releases
       2.0, 2.1, 3.0 and 3.1
   * - ``clk_apb``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``rst_apb_n``
     - in
     - 1
     - APB reset, active low, asynchronous
   * - ``port<p>_valid``
     - in
     - 1
     - word valid
   * - ``port<p>_sob``
     - in
     - 1
     - first word of a burst
   * - ``port<p>_eob``
     - in
     - 1
     - last word of a burst
   * - ``port<p>_nbytes``
     - in
     - 2
     - valid bytes of the word minus one, read only with ``eob``
   * - ``port<p>_err``
     - in
     - 1
     - FEC error on this word
   * - ``port<p>_alloc_id``
     - in
     - 14
     - Alloc-ID, read only with ``sob``
   * - ``port<p>_data``
     - in
     - 32
     - payload, byte 0 in ``data[7:0]``
   * - ``lane<l>_valid``
     - out
     - 1
     - line valid
   * - ``lane<l>_ready``
     - in
     - 1
     - engine ready. From release 1.1 the engine may wait for valid before
       it raises ready, which release 1.0 does not allow (see Lane link)
   * - ``lane<l>_data``
     - out
     - 128
     - output line j of a segment, byte 16j+i in ``data[8i+7:8i]``
   * - ``lane<l>_sop``
     - out
     - 1
     - first line of a segment
   * - ``lane<l>_eop``
     - out
     - 1
     - last line of a segment
   * - ``lane<l>_nbytes``
     - out
     - 4
     - valid bytes of the line minus one
   * - ``lane<l>_port``
     - out
     - 3
     - source port of the segment
   * - ``lane<l>_alloc_id``
     - out
     - 14
     - Alloc-ID of the segment's burst
   * - ``lane<l>_sob``
     - out
     - 1
     - the segment is the first of its burst
   * - ``lane<l>_eob``
     - out
     - 1
     - the segment is the last of its burst
   * - ``lane<l>_err``
     - out
     - 1
     - the segment carries an error
   * - ``lane<l>_dropped``
     - out
     - 1
     - marker line, the burst is dropped or empty and the line has no data
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - transfer failed
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs

The port and lane signals are synchronous to ``clk_core``, and the APB
signals to ``clk_apb``.


Input word stream
-----------------

A port carries one word in each ``clk_core`` cycle with ``port<p>_valid``
high. Cycles with valid low are idle and are ignored. The stream cannot be
stalled, and the block accepts every valid word or drops the burst that it
belongs to.

- Bytes are numbered in wire order. Byte 0 of a word, the first on the wire,
  is in ``data[7:0]`` and byte 3 in ``data[31:24]``.
- A word with ``sob`` opens a burst, and its ``alloc_id`` names the burst.
  The burst ends with the word that has ``eob``. A word with both is a
  one-word burst.
- Every word carries 4 bytes except the ``eob`` word, which carries
  ``nbytes`` + 1 (1 to 4), in its low bytes. ``nbytes`` is read only with
  ``eob``, and ``alloc_id`` only with ``sob``.
- ``err`` on any word of a segment sets that segment's error flag.
- A valid word outside a burst (no ``sob`` seen since the last ``eob``) is a
  stray word. It is discarded and not counted.
- A burst whose ``sob`` arrives while its port is disabled in ``CTRL`` is
  ignored to its end and not counted. If that ``sob`` finds a burst of the
  port still open, it closes the open burst as a lost end word all the same.
- A burst still open when its port is disabled is closed at once as a lost
  end word (see Drops), whether or not the port is sending words. Words of
  that burst after the close, with or without ``eob``, are ignored like words
  outside a burst, also once the port is enabled again. Enabling a port takes
  effect at its next ``sob``.
- One ``CTRL`` write reaches every port in the same core cycle. All eight
  ports take the new enable at the same clock edge, so a write that disables
  several ports closes their open bursts in the same cycle, and words sampled
  on different ports in one cycle meet the same enable.

The last rule follows from the RTL, in which each port copies the one
``CTRL`` register into a flop of its own on the ungated core clock, and an
assertion in the testbench of the split-counter releases (1.4, 2.0, 2.1, 3.0
and 3.1) checks it in every cycle.

Release 1.3 brings the close at the disable. In release 1.2 and earlier a
burst in progress when its port was disabled completed normally, and the
disable only refused the next ``sob``. A burst that never got its ``eob`` was
then cut into 512-byte segments for as long as its words came, and ended only
at the port's next ``sob``.


Segments at the lanes
---------------------

A burst is cut into segments of 512 bytes, and the last segment holds the
rest. A burst of B bytes therefore gives ceil(B / 512) segments. A segment
is sent as ceil(L / 16) lines, where L is its length in bytes, and output
line j carries segment bytes 16j to 16j+15 whatever the segment's position in
the bank.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Output
     - Value on every line of a segment
   * - ``sop``, ``eop``
     - 1 on the first and on the last line (both on a one-line segment)
   * - ``nbytes``
     - 15, except on the ``eop`` line, where it is (L - 1) mod 16
   * - ``port``, ``alloc_id``
     - source port and Alloc-ID of the burst
   * - ``sob``
     - 1 if the segment starts the burst
   * - ``eob``
     - 1 if the segment ends the burst
   * - ``err``
     - 1 if a word of the segment had ``err``, or the segment was closed by a
       lost end word
   * - ``dropped``
     - 0 on data lines, 1 on a marker

The bytes above ``nbytes`` on the ``eop`` line carry no data. Their value is
undefined, and a checker masks them.

A marker is a single line with ``sop``, ``eop``, ``eob`` and ``dropped`` at
1, ``sob`` at 0, ``data`` and ``nbytes`` at 0, and the port and Alloc-ID of
its burst. It tells the engine to discard the segments of that burst that it
has already received. A marker for a dropped burst has ``err`` at 0. The
marker that closes a burst whose end word was lost right after a 512-byte cut
has ``err`` at 1.


Lane link
---------

A line moves in a cycle in which ``lane<l>_valid`` and ``lane<l>_ready`` are
both 1 at the rising edge of ``clk_core``.

- Once valid is 1, the line and its sideband hold until the line moves. No
  line is withdrawn or changed before it moves, except by a core reset.
- The lane uses ready in the same cycle, so ready may change in any cycle.
- A lane raises valid without waiting for ready. A lane with no line in
  flight starts a granted segment whatever its ready does, and the engine may
  wait for ``lane<l>_valid`` before it raises ready.
- A lane with lines in flight starts a new segment only in a cycle after one
  in which its ready was high. While its ready was low in the previous cycle,
  a lane offers a slot for a new segment only if it holds no segment and has
  no line in flight.
- A line is in flight from the cycle after the lane steps it until the cycle
  after it moves.
- The lines of one segment are sent on one lane, in order, and no other line
  is sent on that lane between its ``sop`` and ``eop`` lines.
- While ready stays high, a lane moves a line in every cycle from a segment's
  first line to its last, and from one segment to a next one that is already
  granted.
- When ``lane<l>_valid`` is 0, the other outputs of the lane carry no line and
  must be ignored. After reset, and while the lane has no segment, they are 0.

A lane whose engine stalls for lack of room while the lane is empty can still
take a segment, which then waits on that lane until the stall ends (see
Contention and ordering). With an engine that waits for valid, back-to-back
segments on a lane can have gaps. With both lanes' ready held high the block
behaves exactly as release 1.0.

Release 1.1 brings this start rule. In release 1.0 a lane starts a segment
only in a cycle after one in which its ready was high, and offers no slot
while its ready was low, whether or not it has lines in flight. A chip that
takes release 1.0 must therefore drive ready from the engine's own room only,
because an engine that waits for ``lane<l>_valid`` before it raises ready
deadlocks the link.

Order
~~~~~

- The segments of one port leave in the order in which they closed, which is
  the input order of their bursts. A port's next segment starts on either lane
  only after the last line of its previous segment has moved.
- Among the segments ready to be replayed, the block grants the one that
  closed first (see Contention and ordering). When a segment becomes ready
  depends on the write side's timing, so a checker compares each port's line
  stream on its own. The lane that a segment takes follows Contention and
  ordering.
- A segment granted to a lane that may not start it (ready low in the
  previous cycle, with lines in flight), and not yet started there, can move
  to the other lane. It is still sent exactly once. A started segment stays
  on its lane to its last line.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Without contention, the first line of a granted segment is valid at the lane
pins at most 10 ``clk_core`` cycles after its grant (7 by design, in both
grades). The grant is internal. At the pins, in a block with no other
traffic, the first line of a segment is valid at most 20 cycles after the
port pins sample the word that closes it. From release 1.1 both bounds hold
whatever ready does on a lane with no line in flight. Release 1.0 needs both
lanes' ready high from the closing word on.

With backlog on every port and ready high, each lane moves one line per cycle.
The two lanes then move 284.16 Gb/s at 1.11 GHz and 320 Gb/s at 1.25 GHz. A
lane takes at most one new segment every two cycles, so one-line segments and
markers move at most every other cycle on a lane.

A port has one segment in flight at a time. The first line of its next
segment moves at the earliest 11 cycles after the last line of the one
before, so a port sends a segment of n lines at most every 10 + n cycles, one
every 11 cycles for one-line segments. Segments that close faster wait in the
port's descriptor queue, and a sustained stream of them fills it, after which
bursts are dropped (Drops). A port keeps up with 21.7 Gb/s when its segments
carry about 30 bytes or more on average.


Drops
-----

A burst is dropped when one of its lines finds the port's skid full, or when
one of its segments closes while only one descriptor entry of the port is
free. Every descriptor closed and not yet granted holds an entry. The skid
holds ``SKID_LINES`` = 8 bank lines. Lines for a bank line that is already
waiting share its entry, except the bank's oldest entry outside a replay read
of that bank, and the replay of one bank does not hold the other bank's
lines.

A port's stream is at 21.7 Gb/s when no k consecutive core cycles carry
more than 0.61 k + 6.24 of its words (0.54 k + 7.36 at 1.25 GHz). A burst of
any length whose words come evenly at 0.61 per cycle or fewer (0.54 at
1.25 GHz) keeps this bound, and so does a burst of up to 16 words at one word
per cycle. Bursts of up to 16 words at one word per cycle keep it when each
burst of n words is followed by at least n / 0.61 - n idle cycles
(n / 0.54 - n at 1.25 GHz). The skid rides out the longest replay of a bank
for every stream whose words keep the bound over the cycles from the one
before the replay's first read to the one after its last read, whatever the
port sent before, with ready high on the lane that reads the replay from its
first read to its last (plan, Skid depth). Ready may be low before the
replay, as it is while a segment waits for its replay. A burst of more than
16 words at one word per cycle is above the bound, and from 30 words such a
burst can fill the skid while its bank replays a 512-byte segment, so it may
drop even with ready high.
The outcome at the lanes depends on what of the burst is already queued.

In releases 1.0 to 1.3, 2.0 and 3.0 every segment's partial last line takes
an entry of its own, and the skid drains in one order for both banks. Short
bursts can then fill it well below 21.7 Gb/s while their bank is replayed:
one-word bursts every second cycle lose about one burst in four.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - At the lanes
   * - no segment of the burst queued yet
     - nothing of the burst
   * - earlier segments queued
     - those segments, then a marker
   * - lost end word, open segment holds words
     - the segments so far, the last one with ``eob`` and ``err``
   * - lost end word, open segment empty
     - the segments so far, then a marker with ``err``

After a drop the rest of the burst is ignored like words outside a burst,
until its ``eob`` or until the next ``sob``, which opens a new burst normally.
Other bursts of the port and every other port are not affected. A drop can
happen at any word of a burst, so a checker that cannot predict the skid or
queue state accepts, for a burst that may be dropped, either the whole burst
or one of its drop outcomes.

A ``sob`` while a burst is open is a lost end word. The open burst is closed
as described above, and counts as complete with an error. If the new burst is
a single word, its descriptor is pushed in the next cycle.

From release 1.3 a disable of the port while a burst is open is a lost end
word too. The close falls in a single core cycle (see Contention and
ordering). Like the close at a ``sob``, it can find the skid full or only
the queue's reserve entry free, and the burst is then dropped (first two rows
of the table).

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Counter
     - Increments by one
   * - ``PORT_BURSTS``
     - when the last segment of a burst is queued, after ``eob`` or a lost
       end word
   * - ``PORT_DROPS``
     - when a burst is dropped
   * - ``PORT_ERRORS``
     - with ``PORT_BURSTS``, for a burst with ``err`` on a word or a lost end
       word
   * - ``LANE_SEGMENTS``
     - when the ``eop`` line of a segment or marker moves on the lane
   * - ``LANE_LINES``
     - for every line that moves on the lane

Every burst that is not ignored is counted once, in ``PORT_BURSTS`` or in
``PORT_DROPS``. A dropped burst counts only as a drop, even if it carried
``err``.

In releases 1.4, 2.0, 2.1, 3.0 and 3.1, whose counters are split at bit 16, a
counter carries into bit 16 one core cycle after the increment
that takes bits 15:0 from 0xFFFF to 0x0000. A read performed in that cycle
(the carry cycle) returns the value before the increment, for example
0x0000FFFF in place of 0x00010000, and a read from the next cycle on returns
the new value. The value returned in the carry cycle is one that the counter
held during the read's transfer, and no read returns a value made of two
different counts. In releases 1.0 to 1.3, and in the others outside a carry
cycle, an increment shows in a read performed in the next core cycle. Release
1.4 is the 1.11 GHz part with the split counters, so its carry cycle differs
from release 1.3's reads.


Resets
------

Each reset is synchronized in every domain that it resets, in assertion as in
release, through two flops. Counting as edge 1 the first rising edge of the
receiving clock that samples the pin at its new level, the domain is in reset
from edge 3 after the pin falls and leaves it at edge 3 after the pin rises.
Outputs change at edge 3, so edge 3 after the pin falls still samples the
values of the cycle before. A pin that changes within a flop's setup and hold
window may be seen one edge later.

.. list-table::
   :header-rows: 1
   :widths: 15 22 63

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - datapath, skids, queues, scheduler, lanes, configuration registers
       and counters
   * - ``rst_apb_n``
     - 4 ``clk_apb`` cycles
     - APB side of the bridge, and the core half of the bridge through its
       own synchronizer

A shorter pulse is outside this specification.

Core reset alone
~~~~~~~~~~~~~~~~

- No word is accepted while the core is in reset. A word sampled at edge 3
  after ``rst_core_n`` rises, or later, is accepted. Everything accepted
  before the reset and not yet moved on a lane is discarded.
- The lane valid outputs fall to 0, also in the middle of a segment, so the
  engine must discard a segment that a core reset cuts.
- After the reset every queue and skid is empty, every counter reads 0,
  ``CTRL`` reads 0x000000FF and ``SCRATCH`` reads 0.
- The APB side keeps running. An access performed while the core is in reset
  completes with ``pslverr`` at 1 and no effect, and a read returns 0.

APB reset alone
~~~~~~~~~~~~~~~

- ``apb_pready`` and ``apb_pslverr`` are 0 after edge 3 after ``rst_apb_n``
  falls until the APB side leaves reset, and no transfer is accepted in that
  time. In the two cycles before edge 3 a transfer whose result has already
  crossed back can still complete, with ``pslverr`` as the core half decided.
- The datapath keeps running, and the configuration registers and counters
  keep their values, because only the core reset clears them.
- An access that the reset cuts before it completes is never completed on the
  APB. It has taken effect entirely or not at all, and never in part.
- An access phase that the master holds through the reset is taken as a new
  access at edge 3 after ``rst_apb_n`` rises, or later.

Both resets
~~~~~~~~~~~

The two resets may assert and release in either order, at any time, and
overlap in any way. After both have ended the block is in the same state as
after a core reset followed by an APB reset.


APB
---

The slave follows AMBA 3 APB with ``pready`` and ``pslverr``, without
``pstrb`` or ``pprot``. Registers are 32 bits wide, at byte addresses, and
``paddr[1:0]`` must be 0.

Every access crosses into ``clk_core`` and back, so every transfer has wait
states. At the nominal clocks an access takes 6 ``clk_apb`` cycles: the setup
cycle, 4 wait states and the cycle with ``pready`` high, also when it follows
the previous transfer at once. The count depends on the clock ratio, so a
master must wait for ``pready``. ``pready`` is high for exactly one cycle,
which completes the transfer.

In the completing cycle of a read, ``apb_prdata`` carries the read value. In
that of a write it carries the addressed register's value before the write,
which is what a read in the same core cycle would return (0 where such a read
returns 0). Between transfers it holds the last value, and the APB reset
clears it.

A transfer completes with ``pslverr`` at 1 and no effect in these cases:

- a write to a read-only register,
- an access to an unmapped address, where a read returns 0,
- a read or write with ``paddr[1:0]`` other than 0, where a read returns 0,
- an access performed while the core is in reset, where a read returns 0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x45425546
     - constant, "EBUF" in ASCII
   * - 0x004
     - ``CTRL``
     - RW
     - 0x000000FF
     - [7:0] ``port_enable``, one bit per port. A port whose bit is 0
       takes no new burst and, from release 1.3, closes its open burst (see
       Input word stream). Other bits read 0 and ignore writes
   * - 0x008
     - ``SCRATCH``
     - RW
     - 0
     - [31:0] free for software
   * - 0x100 + 0x10 p
     - ``PORT_BURSTS``
     - RO
     - 0
     - [31:0] bursts queued complete
   * - 0x104 + 0x10 p
     - ``PORT_DROPS``
     - RO
     - 0
     - [31:0] bursts dropped
   * - 0x108 + 0x10 p
     - ``PORT_ERRORS``
     - RO
     - 0
     - [31:0] complete bursts with an error or a lost end word
   * - 0x10C + 0x10 p
     - ``PORT_STATUS``
     - RO
     - 0x02010000
     - [6:0] descriptors closed and not yet granted (0 to 64), [16:8] free
       lines of bank 0 (0 to 256), [25:17] free lines of bank 1. Other bits
       read 0
   * - 0x200 + 0x10 l
     - ``LANE_SEGMENTS``
     - RO
     - 0
     - [31:0] segments and markers sent
   * - 0x204 + 0x10 l
     - ``LANE_LINES``
     - RO
     - 0
     - [31:0] lines sent

Every other address is unmapped. The counters are 32 bits, wrap around and
are cleared only by the core reset. A bank line counts as used while it holds
a word not yet replayed, and a bank's used lines run from its oldest such word
to the place of the port's next word, so they include the open segment's
lines still in the skid. An empty bank shows 256 free lines, also while its
partly written last line is kept for the next segment. ``PORT_STATUS`` is a
live view. It reads 0x02010000 after reset and whenever the port holds no
descriptor and no unread word.

A read returns the value held at the start of the core cycle that performs
it, except for a counter read in a carry cycle of the split counters (see
Counters). A
write takes effect at the end of that cycle, and the transfer completes
after it.


Contention and ordering
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - two or more ports close segments in one cycle
     - they take the same close stamp, and among equal stamps the lower port
       is granted first. A segment ended by its ``eob`` word or cut at 512
       bytes closes in the core cycle after the port pins sample that word,
       and one ended by a lost end word in the cycle in which they sample it
   * - heads of different ports
     - the earlier close stamp is granted first. The close counter advances
       once per cycle in which any port closes a segment, and it holds while
       some queued head is 511 steps old. Segments that close meanwhile share
       one stamp and go by lower port number, so the order stays exact at any
       age
   * - a read and a skid write on one bank
     - the read goes first, and the line waits in the skid. The skid drains at
       most one line per cycle. From releases 1.4 and 2.1 the other bank's lines keep
       draining meanwhile. Bank 1 takes a line only in a cycle in which bank
       0 has none ready (its oldest line in its write window and no replay
       read), also when bank 0 reads its head line in that cycle instead
   * - a skid write to the line held in a read register
     - the write goes to the bank and clears the register's valid bit. The
       line is read again if the segment's reads have not started, also after
       its grant. A started replay keeps its copy, which holds the segment's
       own words
   * - a segment's request and its own last lines still in the skid
     - the bank does not request until every line of the segment is in the
       bank
   * - both lanes offer a slot to one grant
     - the grant goes to the lane whose ready was high in the previous cycle,
       on equal ready to an idle lane, else to lane 0. In release 1.0 it goes
       to an idle lane, else to lane 0
   * - an unstarted segment on a lane with ready low and lines in flight, and
       a slot on the other lane
     - the segment is granted again to the other lane, ahead of every waiting
       request, and is sent there once
   * - a segment to grant and a slot only on a lane with no line in flight
       whose ready is low
     - the lane takes the segment and starts it. Up to 9 lines wait in the
       lane and the rest wait for ready. The port sends nothing else until
       the segment ends, so a long stall fills that port's queue or banks and
       its later bursts are dropped. At most one segment per lane waits this
       way. Release 1.0 grants nothing to that lane
   * - two segments of one port
     - never in flight together. The second is granted after the last line of
       the first has moved
   * - new segment, both banks of the pair with equal free lines
     - the segment opens in the bank that did not take the port's previous
       segment
   * - a full skid and a full descriptor queue in one cycle
     - the burst is dropped once and counted once
   * - a lost end word followed by a one-word burst
     - two descriptors in successive cycles, the closing one first, each
       with its own close stamp. If only two entries are free, the one-word
       burst is dropped and nothing of it is sent
   * - a drop while earlier segments of the burst are queued
     - those segments are sent, then a marker. The queue's last entry is
       always kept for that marker
   * - an APB read of a counter in the cycle it increments
     - the old value is returned, and the increment is kept and shows in the
       next read
   * - an APB write of ``CTRL`` and a ``sob``
     - a ``sob`` sampled after the transfer completes sees the new enable. One
       sampled during the transfer may see either value
   * - an APB write of ``CTRL`` that disables a port, and the words of its
       open burst
     - the burst is closed in one core cycle between the start of the
       transfer and its completion, the same cycle for every port that the
       write disables. Of its words sampled during the transfer, those
       before the close belong to it and the rest are ignored. Every word
       sampled after the transfer completes is ignored while the port stays
       disabled. In release 1.2 and earlier the burst runs on to its ``eob``
   * - a disable's close in the cycle after a 512-byte cut, while the cut
       segment commits or drops
     - as for a ``sob`` in that cycle. If the cut segment commits, a marker
       with ``err`` closes the burst in the same cycle, behind the segment.
       If the cut finds the skid full or only the reserve entry free, the
       whole burst is dropped once, as in Drops, and counted once in
       ``PORT_DROPS``
   * - an APB access during a core reset
     - ``pslverr`` at 1 and no effect, decided in the core cycle that performs
       it. An access performed after the reset ends acts normally
   * - an APB access during an APB reset
     - a transfer can complete in the two cycles before the APB side enters
       reset, with ``pslverr`` as the core half decided. Otherwise either the
       core half has performed it with full effect, or it never starts, and
       it is not completed on the APB


Scan
----

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Use
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - both clocks at 100 MHz from the tester, every clock gate open, resets
       taken straight from their pins

The block has 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
14 hold the ``clk_core`` flops and chain 15 the ``clk_apb`` flops, so that no
chain mixes clocks. In shift mode each ``clk_core`` chain shifts on
``clk_core`` and chain 15 on ``clk_apb``, one bit per rising edge. In func
mode ``scan_in`` is ignored and ``scan_out`` carries no meaning.

The chains are stitched by location, so their lengths follow the netlist.
Those of run place-3 are:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops each
     - Total
   * - 0 to 14
     - ``clk_core``
     - 1,854 or 1,855
     - 27,819
   * - 15
     - ``clk_apb``
     - 84
     - 84

That is 27,903 scan flops in all.
