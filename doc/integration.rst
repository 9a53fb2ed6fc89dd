tephra-ebuf integration notes
=============================

tephra-ebuf is one hardened block between the eight FEC decoders of a PON
group and the shared reassembly engine. The OLT carries two of them. The
decoders abut the block's west edge, the engine sits across the spine from
its east edge, and APB, clocks, resets and scan enter from the north. These
notes cover what the chip level must do to place and connect the block. The
behaviour at the pins is given in the interface specification.

.. important::

   The lane link is not a plain valid/ready link in one respect. A lane starts
   a segment only after a cycle in which its ``lane<l>_ready`` was high, so the
   reassembly engine must raise ready from its own room alone. An engine that
   waits for ``lane<l>_valid`` before it raises ready deadlocks the link: the
   lane never offers the segment's first line, and the engine never sees
   valid. The lane link section below gives the details.


Pins
----

The committed file ``floorplan/pin_order.csv`` is the source of the pin
order, and the block's pin placement is generated from it. The routed pins
are checked against that file, and the table below only summarizes it.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Edge
     - Neighbour
     - Order, north to south or west to east
   * - west
     - FEC decoders
     - ports 0 to 7, port 0 at the north. Each port's 52 pins together, in the
       order ``valid``, ``sob``, ``eob``, ``nbytes``, ``err``, ``alloc_id``,
       ``data``
   * - east
     - reassembly engine
     - lanes 0 and 1, lane 0 at the north. Each lane's 157 pins together
   * - north
     - chip top
     - APB, clocks, resets and scan

The port pins lie within the band between the two rows of banks, so a decoder
should place its output registers opposite its own port's pins. The 416 west
pins need about 40 um of edge and the 314 east pins about 30 um.


Clock
-----

The decoders, the engine and our registers are balanced to the same
``clk_core`` tap. The port budgets (360 ps at the port inputs, 450 ps at the
lane outputs and ``ready`` inputs) count from the mean clock arrival at our
registers, so a neighbour's clock must arrive at that same mean. Our insertion
delay from the ``clk_core`` pin is at most 380 ps, with at most 60 ps of skew,
at SS. The Liberty view states the figure of the routed block.

``clk_apb`` runs at 100 MHz and is asynchronous to ``clk_core``. In scan shift
both clocks come from the tester at 100 MHz.


Lane link
---------

The engine must drive ``lane<l>_ready`` from its own room for a line alone,
and never wait for ``lane<l>_valid`` before it raises ready. A lane starts a
segment only after a cycle with its ready high, so an engine that holds ready
low until it sees valid deadlocks the link. Ready is used by the block in the
same cycle, within the 450 ps input budget, so the engine may drop it in any
cycle without losing a line.


Reset
-----

``rst_core_n`` and ``rst_apb_n`` are asynchronous, active low, and
synchronized inside the block. They may be asserted and released in either
order and at any time, and each must be held for at least its minimum length:

- ``rst_core_n`` for 8 ``clk_core`` cycles,
- ``rst_apb_n`` for 4 ``clk_apb`` cycles.

A core reset drops the lane valid outputs at once, also in the middle of a
segment, so the engine must be reset with the block or discard a segment that
stops without its ``eop`` line. While the APB side is in reset ``pready``
stays 0 and no transfer is accepted, so after an APB reset the master must
wait for ``pready`` on its first access as on any other.


Power
-----

The block's supply pins are its VDD and VSS straps on M9. M8 and M9 carry
power only, and no signal crosses the block above M7. The static drop inside
the block is held to 2% of the supply per rail, with 3.5 mW in each bank and
0.6 mW in each descriptor macro. In the chip the drops of the levels add, so
the chip grid must leave room for the block's share.


Hand-off views
--------------

``make`` builds the hand-off views from the routed database:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the block's layout, with the cells of the reduced kit merged
   * - LEF
     - abstract with the pins, the M9 supply straps and the obstructions
   * - Liberty
     - timing views at SS, TT and FF
   * - netlist
     - the routed Verilog netlist, with the scan chains stitched
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - constraints of the func and shift modes

The banks and descriptor macros have only a typical timing view. Every timing
and power figure of these views that rests on the macros is an estimate, and
sign-off derates the macros by 10%. The kit has no SLVT view in the block's
technology set-up, and the netlist and GDS hold no SLVT cell.
