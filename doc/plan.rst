tephra-ebuf specification
=========================

tephra-ebuf is the upstream burst elastic buffer of the OLT. Eight PON ports
deliver decoded burst payload, one 32-bit word per cycle at most, and the block
stores it in a pair of SRAM banks per port. Finished segments are replayed
over two 128-bit valid/ready lanes to the reassembly engine, oldest first
across the ports. The block is built on ASAP7 with every SLVT view removed, at
1.11 GHz (900.9 ps), as one flat level named ``tephra_ebuf`` with about
80,000 placed instances and 24 SRAM macros.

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
     - 8 or 16
     - single-port arbitration, pointers, open line, head-line read, read
       registers
   * - ``ebuf_descriptor_queue``
     - 8
     - 64 descriptors in a 64x28 macro, head entry and close stamps in flops
   * - ``ebuf_scheduler``
     - 1
     - 16 requests, oldest close stamp first, one grant a cycle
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

Port inputs are registered at the west edge and then travel to their slice.
A valid word with ``sob`` opens a burst and its Alloc-ID is taken. The burst
runs to the word with ``eob``. Idle cycles and stray words outside a burst are
ignored. ``port_enable`` is sampled at each ``sob``, and a burst that starts
on a disabled port is ignored to its end.

The assembler packs the words of a burst into 128-bit lines. A burst is cut
into segments, and a segment is a contiguous piece of one burst in one bank.
It closes at ``eob``, at 512 bytes, on a drop, or when a ``sob`` arrives while
the burst is still open (a lost end word). A segment holds at most 128 words
and spans at most 33 bank lines.

A new segment opens in the bank of the pair with more free lines, and on a tie
in the bank that did not take the port's previous segment. This is the
ping-pong between the two banks. It also keeps long segments from piling up in
one bank when bursts are cut into a long and a short segment.

Segments of one bank are packed at word granularity, so a segment can start at
any of the four words of a line. The partial last line of a segment stays in
flops as the bank's open line, and the next segment in that bank rewrites the
line with the old words and its own, because the macro has no write mask.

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
order from the bank's read pointer.

A ``sob`` while a burst is open closes that burst with ``last`` and ``err``
set, and then opens the new burst in a new segment. If the open segment holds
no word (the burst had just been cut at 512 bytes), an empty closing
descriptor with ``last``, ``err`` and ``dropped`` set is pushed instead. If the
new burst is a single word, its own descriptor follows in the next cycle.

Skid and bank port
~~~~~~~~~~~~~~~~~~

Every completed line (full, or the partial last line of a segment) enters the
port's skid with its bank, line address and a last-of-segment tag. The bank's
single port serves reads first. The skid head is written to its bank in a
cycle with no read of that bank and only over a line that has been replayed,
at most one line per cycle. A write to a line held in a read register clears
that register's valid bit, so a shared line is never replayed stale.

Drops
~~~~~

A burst is dropped when a line must enter a full skid, or when a segment
closes while only one descriptor entry is free. That last entry is kept for a
closing marker. On a drop, the skid's write pointer and the bank's allocation
pointer both roll back to the open segment's first line, which is safe because
those entries are always the youngest. The rest of the burst is ignored until
its ``eob``, or until the next ``sob``, which opens a new burst normally. If
segments of the burst are already queued, a marker descriptor (``dropped``,
``last``, no data) is pushed so that the engine can discard them.

Read side and scheduler
~~~~~~~~~~~~~~~~~~~~~~~

The bank named by a port's head descriptor requests when three things hold:

- every line of the head segment has been written from the skid into the bank
  (its tagged last line has been written),
- the segment's first line is valid in the bank's read register,
- the port has no segment in flight.

A marker requests as soon as it is the head and nothing of its port is in
flight. A segment is in flight from its grant until its last line has moved on
the lane pins. One segment of a port is replayed at a time, so the segments of
a port leave in closing order and each bank is read by at most one lane.

The first condition was added because the second alone is not enough. A
segment's last read can leave a shared line in the read register, so the next
segment of that bank needs no head-line read and would request at once. Its
reads would then hold the bank port every cycle and overtake the last one to
three lines still waiting in the skid.

Each descriptor carries a 10-bit close stamp, kept in a 64-entry flop FIFO
beside the queue because the 28-bit macro word has no room. A global counter
in the top advances in every cycle in which some port pushes a descriptor,
and each pushed descriptor takes its current value. The scheduler ranks the
16 requests by stamp, oldest first, lower port first on equal stamps, and
issues one registered grant per cycle. A request's own age would let a port
with short bursts be overtaken by younger segments under backlog until its
queue filled, which the close stamp avoids.

A lane offers its next slot when it has no next grant and its current segment
has at most its read pipeline's lead (4 lines) left to read, or when it is
idle. If both lanes offer, the grant goes to an idle lane, else to lane 0.
A granted segment never waits behind a long or stalled replay while the other
lane is free.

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
``lane<l>_ready`` in the same cycle. A registered copy of ready only stops new
bank reads, and the output FIFO holds every line that is still in the read
pipeline when it does. A lane starts a granted next segment with no idle
cycle in between.


Sizes and margins
-----------------

Skid depth
~~~~~~~~~~

A port at 21.7 Gb/s brings one 128-bit line every 128 / 21.7 = 5.90 ns, which
is 6.55 cycles of ``clk_core``. The longest replay reads 33 bank lines (a
512-byte segment that starts past the first word of a line), and the bank port
is busy for those 33 cycles. In a 33-cycle window, up to floor(33 / 6.55) + 1
= 6 lines can arrive, so 6 lines is the smallest skid that rides out one
replay at the port rate.

``SKID_LINES`` is planned at 8, which rides out 8 x 6.55 = 52 cycles at the
port rate. At the interface's peak of one word per cycle a line comes every
4 cycles, so 8 lines last 32 cycles, one short of the longest replay. A port
that sends at that peak through a whole replay of the bank it is writing
drops the burst. The skid only stalls while its own bank is read, and the
replay and the open segment are usually in different banks of the pair.

The depth is set after the first synthesis, within 2 to 12, to come nearest
80,000 placed instances. Each line of depth costs about 1,100 flops and
1,400 cells over the eight ports. A depth below 6 would drop bursts in normal
traffic, so we do not go below it to meet the count and record the count as
off target instead.

Throughput
~~~~~~~~~~

Each lane moves one 128-bit line per cycle, 128 x 1.11 = 142.08 Gb/s, and the
two lanes give 284.16 Gb/s against the 8 x 21.7 = 173.6 Gb/s that the ports
bring. The lanes keep up as long as lines are on average at least
173.6 / 284.16 = 61% full. A segment of B bytes takes ceil(B / 16) lines, so
every burst of 33 bytes or more meets that (33 bytes fill 3 lines to 69%).

A port has only one segment in flight, so short segments are also limited per
port. The next segment of a port is granted after its previous one has left
the pins and starts about 8 cycles later, so a port's segment of n lines
takes about 8 + n cycles. A port keeps 21.7 Gb/s (2.44 bytes per cycle) when
its segments average about 25 bytes or more. This figure is an estimate from
the latency count below.

Lane latency
~~~~~~~~~~~~

The contract between the units is that a slice line appears 3 cycles after
the lane's step and the crossbar adds one cycle. Counting from the cycle in
which the grant register is valid:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - grant register
   * - 1
     - lane capture and first step flop
   * - 2
     - slice step register, macro address and enable
   * - 3
     - macro read
   * - 4
     - realignment into the slice register
   * - 5
     - crossbar register
   * - 6
     - lane FIFO and output register, first line valid at the pins

The first line is out 6 cycles after the grant, against the specification's
10 without contention, which leaves 4 cycles for an added crossbar stage or a
slower macro. The head line is already in the read register at the grant, so
the first step reads line 1. The count assumes that the macro read and the
realignment fit one cycle at SS, which rests on the macro's typical-only
timing model and is an estimate.

Lane FIFO depth
~~~~~~~~~~~~~~~

A step issued in cycle s puts its line at the pins in cycle s + 5. When
ready falls in cycle t, the lane still issues the step of cycle t, because it
acts on the registered copy of ready, and stops from t + 1. The lines of steps
t - 4 to t are then in the pipeline behind the line shown at the pins, so the
FIFO with its output register must hold 6 lines. When ready returns in cycle
u, the first new step is issued in u + 1 and its line reaches the pins in
u + 6, so the 6 lines held cover cycles u to u + 5 and the lane moves a line
in every cycle in which ready is high. ``LANE_FIFO_LINES`` is 8, which leaves
two lines for an extra crossbar stage if the layout needs one.

Close stamps and descriptor storage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At most 8 x 64 = 512 descriptors are queued, so two heads whose closes lie
fewer than 512 counter steps apart are ordered exactly by a 10-bit
wrap-around comparison. The counter advances only in cycles with a close.
While both lanes run, a head is granted within a few segment times of its
close, and while both lanes stop, at most 512 closes can happen before every
queue is full. A head can only fall further behind when its port's previous
segment is held on a lane whose ready stays low while the other lane serves
512 closes of other ports. The order between ports is then free until that
head is granted. It never affects data or per-port order.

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
     - flop FIFO beside each queue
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

``rst_apb_n`` must be held low for at least 4 ``clk_apb`` cycles (40 ns). This
covers the 2 synchronizer stages and the reset edge in ``clk_apb``, and in the
same time the core half's synchronizer, its request synchronizer and its
acknowledge flop are cleared many times over (40 ns is 44 core cycles).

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
cycle with about 400 ps to spare after skew and uncertainty. Every figure that rests on this model is an
estimate, and sign-off derates the macros by 10%.

The slice register to crossbar register path crosses up to about 190 um of
the band. With repeaters on M5 to M7 we expect about 400 ps at SS, which is
the longest path of the design and an estimate until the first placement.

Cells and flops
~~~~~~~~~~~~~~~

.. list-table:: Flop estimate at ``SKID_LINES`` = 8
   :header-rows: 1
   :widths: 55 25 20

   * - Group
     - Count
     - Flops
   * - skid lines
     - 8 x 8 x 128
     - 8,192
   * - skid tags (bank, address, last)
     - 8 x 8 x 10
     - 640
   * - read registers and open lines
     - 16 x 2 x 128
     - 4,096
   * - assembler line registers
     - 8 x 128
     - 1,024
   * - slice registers
     - 8 x 130
     - 1,040
   * - port input registers
     - 8 x 52
     - 416
   * - close stamps
     - 8 x 64 x 10
     - 5,120
   * - head descriptors and stamps
     - 8 x 38
     - 304
   * - crossbar registers
     - 2 x 129
     - 258
   * - lane FIFOs
     - 2 x 8 x 155
     - 2,480
   * - counters
     - 8 x 3 x 32 + 2 x 2 x 32
     - 896
   * - configuration, bridge, synchronizers
     -
     - about 200
   * - pointers, scheduler, lane and bank control
     -
     - about 1,000
   * - total
     -
     - about 25,700

With the skid, stamp and FIFO read muxes, the realignment muxes, the crossbar
and about 200 clock gates, we expect 50,000 to 60,000 synthesized cells and
70,000 to 85,000 placed instances after scan, clock tree, taps and repair.
The cell area comes to about 13,000 um2 (25,700 scan flops at 0.36 um2 and
about 3,300 um2 of logic). All of these are estimates until the first
synthesis.


Protocol models
---------------

The ordering and replay rules are model-checked in Murphi before the RTL that
implements them, at the smallest size at which requests collide. ``make
model`` runs both.

- The message model covers the segment stream of two ports over two lanes,
  with grants, lane slots, in-flight segments and drop markers. A message
  that a state does not expect is an error. It checks per-port order, that
  every segment leaves exactly once, and that no grant deadlocks.
- The bank pipeline model follows one bank cycle by cycle: skid, single port
  with reads first, open line, read registers with their valid bits, head-line
  read and the request rule. It checks that every replayed line holds the data
  last written to it and that a request never comes before the head segment
  is complete.

Their results, and what they leave out, are recorded with the runs.


Floorplan
---------

The core is sized from the utilization. The plan's 11,600 um2 of cells and
23,174 um2 of macros at 63% give about 55,000 um2, and at the 1 by 1.5 aspect
ratio a core near 192 um wide and 288 um tall. Our flop count above, with the
close stamps and slice registers, suggests about 13,000 um2 of cells, which
would need about 196 x 294 um at 63%. The core is sized from the first
synthesis's cell area before the outline is locked.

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

Every functional flop becomes a scan flop, and the flops are stitched into
16 chains after the first global placement, by location.

- Chains 0 to 14 hold the ``clk_core`` flops, balanced in length to within
  one flop.
- Chain 15 holds the ``clk_apb`` flops.
- No chain mixes clocks, and no chain ends on the first stage of a
  synchronizer.

``scan_en`` gets a buffer tree of its own. The chain lengths are stated here
after stitching. At about 25,700 core flops a core chain is about 1,700 flops
long, or 17 us of shift at 100 MHz.


RTL freeze
----------

The RTL is not frozen yet. The outline, the ``SKID_LINES`` value and the
chain lengths are set from the first synthesis and placement, and the outline
then joins the locked limits.
