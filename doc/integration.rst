tephra-ebuf integration notes
=============================

tephra-ebuf is one hardened block between the eight FEC decoders of a PON
group and the shared reassembly engine. The OLT carries two of them. The
decoders abut the block's west edge, the engine sits across the spine from
its east edge, and APB, clocks, resets and scan enter from the north. These
notes cover what the chip level must do to place and connect the block. The
behaviour at the pins is given in the interface specification.

.. important::

   In release 1.0 the lane link is not a plain valid/ready link in one
   respect. A lane starts a segment only after a cycle in which its
   ``lane<l>_ready`` was high, so the reassembly engine must raise ready from
   its own room alone. An engine that waits for ``lane<l>_valid`` before it
   raises ready deadlocks the link, because the lane never offers the
   segment's first line and the engine never sees valid. Release 1.1 removes
   this restriction (see Lane link).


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
at SS. The Liberty view states the figure of the routed block. ``clk_core``
runs at 900.9 ps in releases 1.0 to 1.3 and at 800 ps in release 2.0 (see
1.25 GHz grade).

``clk_apb`` runs at 100 MHz and is asynchronous to ``clk_core``. In scan shift
both clocks come from the tester at 100 MHz.


Lane link
---------

From release 1.1 the lane link follows the ordinary valid/ready rule. A lane
raises ``lane<l>_valid`` without waiting for ready, and the engine may wait
for valid before it raises ``lane<l>_ready``. Ready is used by the block in
the same cycle, within the 450 ps input budget, so the engine may drop it in
any cycle without losing a line.

One cost remains. A lane whose engine stalls for lack of room holds the
segment that it has started until the stall ends. Only a lane with no line in
flight takes a segment while its engine is stalled, and only when the other
lane offers no slot with its engine ready, so at most one segment per lane is
caught. Its port sends nothing else meanwhile, and a long stall fills that port's queue or
banks until its later bursts are dropped. An engine that waits for valid can
also see gaps between back-to-back segments on a lane. With ready held high
on both lanes the block behaves exactly as release 1.0.

A chip that takes release 1.0 must drive ready from the engine's own room
alone and never wait for valid. A lane of release 1.0 starts a segment only
after a cycle with its ready high, so an engine that holds ready low until it
sees valid deadlocks the link.


Port disable
------------

Software stops a faulty stream, for example an ONU that keeps transmitting or
a decoder that loses a burst's end word, by clearing the port's bit of
``CTRL.port_enable``. From release 1.3 the disable acts as follows:

- The port's open burst is closed before the ``CTRL`` write completes, as if
  its end word had been lost. The engine receives the segments so far, the
  last one with ``eob`` and ``err``, or a marker with ``err`` when the open
  segment is empty, and ``PORT_BURSTS`` and ``PORT_ERRORS`` count the burst.
  If at that moment the port's skid is full or its descriptor queue has only
  the entry kept for a marker left, the burst is dropped and counted in
  ``PORT_DROPS`` instead.
- The close needs no word from the port, so a stream that has gone silent is
  closed as well.
- Every word of the port sampled after the write completes is ignored and not
  counted, until the port is enabled again.
- Enabling the port again takes effect at its next ``sob``. Words of the
  closed burst that still arrive are ignored.

Words sampled while the write is in progress may still belong to the burst.
The engine sees nothing new, because a lost end word already closes a burst
in this way.

In release 1.2 and earlier the disable only refuses the next ``sob``. A burst
in progress runs on to its ``eob``, and one that never gets it is cut into
512-byte segments and sent to the engine until the port's next ``sob``. With
those releases the engine must discard such a burst on its own.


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


Spare cells and metal-only changes
----------------------------------

Release 1.2 is the layout for the chip's base-layer tape-out. It is release
1.1 with clusters of spare cells added, and its function, pins, pin order
and outline are those of release 1.1. Every later change on release 1.2's
base layers is metal-only. It changes only wires and vias, and takes any gate
or flop that it needs from the spare cells. Release 1.4 leaves those base
layers (see 1.11 GHz part on new base layers).

A cluster is 13 cells that abut in one row, always in the same order. The
clusters stand on a grid of about 20 um over the standard-cell rows and of
about 10 um over the paths that keep least setup slack (the register file's
counters and the skid pointers of the ports). The pin channels between the
banks have none.

.. list-table:: Cells of a cluster, west to east
   :header-rows: 1
   :widths: 20 36 44

   * - Name ending
     - Cell
     - Function
   * - ``inv_0``
     - ``INVx1_ASAP7_75t_R``
     - inverter
   * - ``inv_1``
     - ``INVx2_ASAP7_75t_L``
     - inverter, LVT
   * - ``buf_0``
     - ``BUFx4f_ASAP7_75t_R``
     - buffer
   * - ``nand2_0``
     - ``NAND2x1_ASAP7_75t_R``
     - 2-input NAND
   * - ``nand2_1``
     - ``NAND2x1_ASAP7_75t_L``
     - 2-input NAND, LVT
   * - ``tiehi_0``
     - ``TIEHIx1_ASAP7_75t_R``
     - tie-high
   * - ``nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 2-input NOR
   * - ``nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 2-input NOR
   * - ``aoi22_0``
     - ``AOI22x1_ASAP7_75t_R``
     - AND-OR-invert 2-2
   * - ``tielo_0``
     - ``TIELOx1_ASAP7_75t_R``
     - tie-low
   * - ``oai22_0``
     - ``OAI22x1_ASAP7_75t_R``
     - OR-AND-invert 2-2
   * - ``xor2_0``
     - ``XOR2x2_ASAP7_75t_R``
     - 2-input XOR
   * - ``flop_0``
     - ``SDFHx1_ASAP7_75t_R``
     - scan flop

Every spare instance is named ``spare_<cluster>_`` and the name ending of the
table, for example ``spare_x07_y03_nand2_1``. The cluster name
``x<KK>_y<LL>`` gives the indices of its grid point, which lies at
(12.16 + 10 KK, 12.16 + 10 LL) um from the die's origin, and the cluster
stands within 10 um of it (5 um where KK or LL is odd). A query by the name pattern ``spare_*`` finds
every spare in the netlist or the database, and ``spare_x07_y03_*`` one
cluster. The spare map, ``spare_map.tsv`` in the
hand-off set of release 1.2, lists every spare cell. Its first line is a
comment that says that it is generated, and the second is the header:

.. list-table:: Columns of the spare map (tab-separated)
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Content
   * - ``cluster``
     - cluster name, ``x<KK>_y<LL>``
   * - ``instance``
     - instance name
   * - ``cell``
     - library cell
   * - ``function``
     - the cell's function
   * - ``x``, ``y``
     - lower-left corner in um, three decimals
   * - ``orient``
     - ``R0`` or ``MX``, the orientation of the row
   * - ``net``
     - output net, or ``-``. Only the tie cells and the spares that a change
       uses have one
   * - ``ties``
     - the connected input pins as ``PIN=NET`` pairs separated by commas, or
       ``-``. On an unused spare these are its tie nets
   * - ``clock``
     - the flop's clock net, or ``-``
   * - ``use``
     - from release 1.3, the port and pin that a used spare drives (for
       example ``port 0 slice_valid D``), or ``-``

A metal-only change uses a spare as follows:

- Every spare input is tied to its cluster's ``spare_<cluster>_tie_high`` or
  ``spare_<cluster>_tie_low`` net, which keeps every output static. The
  change disconnects the tie pins that it needs from their tie net and
  routes new metal to them and from the output. Unused inputs stay tied.
- A spare flop's clock pin is already on an ungated leaf of the clock of the
  functional flops nearest to it (``clk_core``, or ``clk_apb`` among the APB
  side's flops), so the change routes no clock. Its D, SI and SE are tied
  low, and it is on no scan chain.
- The LVT inverter and NAND2 are the fast cells for a fix on a path near its
  limit. The kit has no SLVT cell.
- Wire to a spare costs time at SS. Routed wire is about 0.18 fF/um and an
  x1 cell adds 5 to 8 ps per fF, so a 20 um leg costs about 20 to 25 ps. A
  fix through a cluster of the 20 um grid needs a leg each way, 35 to 50 ps,
  more than the register file's counters keep (+38.8 ps). Every path that
  keeps less than 80 ps has a cell within 14 um of a cluster, and half of
  them within 7 um, one short leg each way (run eco-2).

Release 1.3 is a metal-only change on the base layers of release 1.2. It
changes the function only in the port disable. How the change is built is not
visible to software, which sees the rule given in Port disable. Its pins, pin
order, outline and cell placement are those of release 1.2. Per port an AOI22
and an LVT NAND2 of one spare cluster now drive the D inputs of the port's word
valid and ``sob`` flops, 16 spares in all. The two gates that drove those
inputs before stay in place unused, and every other spare stays tied. The masks
that change are those of M1 to M5 and V1 to V4, the wiring and via layers up to
M5. Every base layer and every mask from V5 up is that of release 1.2.

No register gives the metal revision. ``ID`` reads the same value in every
release, so software that relies on the disable closing an open burst must
learn the chip's revision in some other way.


1.11 GHz part on new base layers
--------------------------------

Release 1.4 is the 1.11 GHz part with the repaired write skid, which release
1.3 cannot take in metal. It runs ``clk_core`` at 900.9 ps with release
1.3's port budgets, insertion and skew limits, ``clk_apb``, APB budget and
scan shift. Its pins, pin order, LEF pins and outline (202.986 x 304.479 um)
are those of release 1.0, so the chip floorplan places it as before.

Release 1.4 is a new set of base layers with a full mask set of its own, laid
out from release 2.1's RTL, and is not a change on the masks of releases 1.0
to 1.3. Its timing views are made from its own routed layout at 900.9 ps, and
a chip-level run must take them and not those of release 1.3 or 2.1.
Software sees release 1.3's registers, and ``ID`` reads the same value. Two
things differ from release 1.3: short bursts no longer drop while their bank
is replayed (interface specification, Drops), and the counters are the
grade's split counters. If ``PORT_BURSTS`` holds 0x0000FFFF and a burst is
counted in core cycle c, a read performed in cycle c + 1 returns 0x0000FFFF,
where release 1.3 returns 0x00010000, and a read from c + 2 on returns
0x00010000 (see Counters in the interface specification).

Release 1.4 holds 126 spare clusters on release 1.2's grid, placed with its
logic as in release 2.1, so only its own spare map describes them. Its
hand-off set is built into ``build/rev/work/handoff`` and held to release
1.0's pins and outline.


1.25 GHz grade
--------------

Release 2.0 is a faster grade of the block for the same slot. It has the
function of release 1.3 and runs ``clk_core`` at 800 ps (1.25 GHz). Its pins,
pin order, LEF pins and outline (202.986 x 304.479 um) are those of release
1.0, so the chip floorplan places it as before and the neighbours connect to
the same pins.

- The decoders and the engine must meet the same port budgets at 800 ps,
  counted as before from the mean clock arrival at our registers: 360 ps at
  the port inputs, and 450 ps at the lane outputs and the ``lane<l>_ready``
  inputs. The time at the boundary stays the same, so each neighbour has
  100.9 ps less of its cycle for the logic behind it.
- The insertion and skew limits, ``clk_apb``, the APB budget of 4 ns and scan
  shift at 100 MHz are unchanged.
- Software sees the same registers and rules, and ``ID`` reads the same
  value. A counter read can return the previous value in one cycle at a carry
  out of bit 15 (see Counters in the interface specification), and the lanes
  move up to 320 Gb/s.

Release 2.0 is a new set of base layers, laid out again from RTL. It takes a
full mask set of its own, every mask included, and is not a change on the
masks of releases 1.0 to 1.3. Its timing views (Liberty, SPEF and SDC) are
made from its own routed layout at 800 ps, and a chip-level run must take
them and not those of a 1.x release.

Release 2.0 holds 126 spare clusters, one on every point of release 1.2's
grid, with the cells, order and names given above. Every spare flop is on an
ungated ``clk_core`` leaf. Its cells, spares included, stand where its own
layout put them, so only the spare map of release 2.0 describes its
clusters, and a metal-only change to release 2.0 is planned from that map.
The map has the columns of release 1.2's, without ``use``.


Compact derivative
------------------

The compact derivative, release 3.0, is the block for the
chip's cost-down revision, whose slot has the same shape as before and 11.5%
less area. It has the function, netlist
and timing of release 2.0 and runs ``clk_core`` at 800 ps. Its pin sides and
pin order are those of release 2.0 (``floorplan/pin_order.csv``), so each
neighbour keeps its edge and its order. Every pin moves with the outline,
though, and the chip floorplan must place release 3.0 from its own LEF and
pin files.

Pins are spread evenly over the band between the two rows of banks on the
west and east edges, and the north pins stand 0.432 um apart around
``clk_core`` at the middle of the north edge. Positions below are pin
centres along the edge from the die's origin.

.. list-table:: Outline and pins
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 2.0
     - Release 3.0
   * - die
     - 202.986 x 304.479 um (61,805 um2)
     - 190.944 x 286.416 um (54,689 um2)
   * - core
     - (2.16, 2.16) to (200.826, 301.32) um
     - (2.16, 2.16) to (188.784, 284.04) um
   * - west edge, 416 pins on M4
     - ``port0_valid`` at y = 216.156 um to ``port7_data[31]`` at
       87.276 um, 0.288 or 0.336 um apart
     - ``port0_valid`` at y = 198.876 um to ``port7_data[31]`` at
       87.276 um, 0.240 or 0.288 um apart
   * - east edge, 314 pins on M4
     - ``lane0_valid`` at y = 216.108 um to ``lane1_dropped`` at
       87.324 um, 0.384 or 0.432 um apart
     - ``lane0_valid`` at y = 198.828 um to ``lane1_dropped`` at
       87.324 um, 0.336 or 0.384 um apart
   * - north edge, 119 pins on M5
     - ``scan_in[0]`` at x = 72.540 um to ``scan_out[15]`` at 123.516 um,
       0.432 um apart, ``clk_core`` at 101.484 um
     - ``scan_in[0]`` at x = 66.492 um to ``scan_out[15]`` at 117.468 um,
       0.432 um apart, ``clk_core`` at 95.436 um
   * - supply pins on M9
     - 9 VDD and 10 VSS straps, 1.6 um wide at a pitch of 21.6 um
     - 9 VDD and 9 VSS straps, 1.6 um wide at a pitch of 21.6 um

The port pins now span 111.6 um of the west edge instead of 128.9 um, and
the lane pins 111.5 um of the east edge instead of 128.8 um. A decoder or the
engine that was laid out against release 2.0's pins must move its own pins
opposite the new positions.

Release 3.0 is the 1.25 GHz grade only. It is signed off at 800 ps, its
timing views are made at 800 ps, and it must not be used as a die of the
1.11 GHz bin. The port budgets, the insertion and skew limits, ``clk_apb``,
the APB budget and scan shift are those of release 2.0 (see 1.25 GHz grade).

Software sees release 2.0's registers, and ``ID`` reads the same value. The
counters are the grade's split counters. If ``PORT_BURSTS`` holds 0x0000FFFF
and a burst is counted in core cycle c, a read performed in cycle c + 1
returns 0x0000FFFF, where releases 1.0 to 1.3 return 0x00010000, and a read
from c + 2 on returns 0x00010000 (see Counters in the interface
specification). The same holds for every counter at a carry out of bit 15.

Release 3.0 is a new set of base layers with a full mask set of its own. Its
spare clusters stand on a grid derived for its own core, so only the spare
map of release 3.0 describes them, with the columns of release 2.0's map.


Hand-off views
--------------

``make handoff CHECK_STAGE=eco3`` builds the hand-off set of release 1.3 from
ECO 3's routed database into ``build/eco3/handoff``, and ``make handoff
CHECK_STAGE=eco2`` builds release 1.2's from ECO 2's into
``build/eco2/handoff``. ``make handoff CHECK_STAGE=eco`` builds release 1.1's
from ECO 1's routed database into ``build/eco/handoff``, and ``make handoff``
builds release 1.0's from its final routed database into ``build/handoff``.
``make signoff`` also builds release 2.1's set from the grade's final
database into ``build/grade/work/handoff`` and release 1.4's from its own into
``build/rev/work/handoff``.
Every file of a set lies in one folder, and ``files.sha256`` there lists each
file with its SHA-256 in the format that ``sha256sum -c`` reads. No ECO moves a
pin, so the pin files and the pins and size of the LEF of releases 1.1, 1.2 and
1.3 must equal release 1.0's, which the set's build checks against release
1.0's set. The LEF's obstructions differ over the cells and wires that the ECOs
added or rerouted. Release 2.0's set is held to release 1.0's in the same way,
and its obstructions are those of its own layout. Only the sets of releases
1.2, 1.3 and 2.0 carry the spare map, and release 1.3's has the ``use``
column.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files
     - How it is made
   * - routed database
     - ``tephra_ebuf.odb``, ``tephra_ebuf.def``
     - copies of the final database and its DEF. The database is in the
       schema of the place-and-route tool (revision 0.139), which OpenROAD
       26Q2 cannot read, so other tools take the DEF
   * - GDS
     - ``tephra_ebuf.gds``
     - copy of the final GDS, merged with the cells of the reduced kit only
   * - LEF
     - ``tephra_ebuf.lef``
     - abstract of the routed database with the pins, the M9 supply straps
       and the obstructions
   * - Liberty
     - ``tephra_ebuf_SS.lib``, ``_TT``, ``_FF``
     - timing model of the routed block, one session per corner, with the
       hand-off SPEF and the func constraints without their driving cell
   * - netlist
     - ``tephra_ebuf.v``
     - routed netlist with the scan chains stitched, without taps, fill and
       decaps
   * - SPEF
     - ``tephra_ebuf_SS.spef``, ``_TT``, ``_FF``
     - extracted by OpenROAD with the kit's rules, as the sign-off timing
       extracts. The kit has one set of rules, so the three files are equal
   * - SDC
     - ``tephra_ebuf_func_SS.sdc`` and the other five of func, shift and
       SS, TT, FF
     - resolved constraints, described below
   * - pin files
     - ``pins_west_fec_decoders.csv``, ``pins_east_reassembly_engine.csv``,
       ``pins_north_chip_top.csv``
     - pins of each edge from the routed DEF, in the order of
       ``floorplan/pin_order.csv``
   * - kit manifest
     - ``kit_manifest.json``
     - the generated technology set-up against the installed ASAP7 kit
   * - Vt mix
     - ``vt_mix.rst``
     - cell count by threshold flavour in the netlist and the GDS of the set
   * - spare map
     - ``spare_map.tsv``
     - copy of the spare map that ECO 2's script, or ECO 3's for release
       1.3, writes beside its database (releases 1.2 and 1.3), or that is
       written from the final layout of release 2.0

The banks and descriptor macros have only a typical timing view. The Liberty
models, and every figure that a timing run on the netlist gives for a path
through a macro, rest on that view and are estimates. The constraints derate
the macros by 10% instead of 5% for it. The GDS, LEF, netlist, SPEF and pin
files do not depend on it.

Our own constraints count the port budgets from the mean clock arrival at our
registers, which a helper of the sign-off installation finds on the built
tree, so they cannot be read elsewhere. The resolved SDC files state the
figures instead: clocks, uncertainty, case analysis, derates, drivers and
loads, and every port delay as a number against the clock edge at the block's
own clock pin. Each file gives once, in a comment, the clock arrival that its
port delays include (late for ``-max``, early for ``-min``, at the register
nearest the mean), and it keeps the written reason of each crossing bound,
reset bound and case analysis. The insertion differs by corner, so there is
one file for each mode and corner: setup is judged with the SS files and hold
with the FF files. They are written by ``write_sdc`` in an OpenROAD session on
the routed layout and completed by ``flow/resolve_sdc.py``. In shift mode
OpenSTA passes no rising edge through the kit's clock gate while SE is held at
1, so registers behind a gate go untimed with the kit's own Liberty. Our flow
times shift mode with a copy of the sequential Liberty whose gate arc has no
condition (``flow/timing_views.py``).

Each pin file lists the pins of one edge in order, with direction (seen from
the block), layer, the position of the pin centre along the edge from the
die's origin, the width along the edge and the depth into the die, all in um.
A neighbour places its pins opposite these positions. ``make check-pins``
holds the files to the routed layout as well as the pins to the committed
order.

The kit manifest lists every file of the installed ASAP7 platform. The views
that the reduced kit keeps come with the checksum of the installed file and
of the generated copy and the way the copy was made (copied, unpacked, the
SLVT implant layers removed from the technology LEF, or the LEF paths set in
the KLayout technology). The SLVT views that it removes come with their
checksums, and every other file with the reason that it is left out.
``flow/kit_manifest.py`` fails on a file that no rule accounts for and on an
installed view that changed after the kit was built. Generated files that
name the kit folder, such as the KLayout technology with its LEF paths, are
hashed with that folder's path written as ``$KIT``, so the manifest is the
same whichever folder the set was built in. The netlist and the GDS hold no
SLVT cell.

The target ends by reading the set back in a new OpenROAD session
(``flow/handoff_readback.tcl``), and any miss fails it:

- the LEF and the three Liberty files load without an error,
- the LEF's SIZE equals the die of the routed DEF, and its pins equal the pin
  order in name, layer, edge and order,
- the func SDC at SS and the SS SPEF read on the routed netlist without a
  warning,
- the worst setup and hold slack at SS in func are within 2 ps of the flow's
  own timing of the routed layout under ``constraints/func.sdc``.

On the signed-off layout the read-back gave +38.85 ps of setup and +8.01 ps
of hold slack, within 0.01 ps of the flow's own figures. Sign-off's setup
figure is +38.1 ps. The other five SDC files were read back the same way once,
outside the target, and agreed to 0.01 ps.
