ECO 3: the port disable closes the open burst, in metal only
============================================================

Release 1.3 makes a port disable close the port's open burst at once. The
change is made on ECO 2's routed database with ECO 2's spare cells and
changes wires and vias only. ``make eco3`` runs the four sessions of the plan
(ECO 3) on ``build/eco2/final``, which ``make`` rebuilds byte for byte (final
DEF sha256 a7950aba), and writes the layout and the tables quoted here to
``build/eco3/final``. The RTL is ECO 1's with ``eco/eco3/rtl.patch``, which
changes the word register of ``ebuf_port``. The run below is the build of
commit 4a43104 (final DEF sha256 64923373). The build of commit 3ad9eb6, whose
routing session also lists the new wires for the DRC windows, gave the same
DEF byte for byte. The four sessions and the splice
took about three minutes on 8 threads, most of it spent reading the layout
and extracting; the router took 6 s.

Gates before and after
----------------------

The edit session found each port's word register driven as the plan expects
and moved its two D inputs to one cluster's AOI22 and LVT NAND2. The replaced
gates stay in place with their inputs and lose their output nets.

.. list-table::
   :header-rows: 1
   :widths: 8 12 20 20 24 16

   * - Port
     - Cluster
     - ``slice_valid`` D before
     - ``slice_sob`` D before
     - After
     - Cells used
   * - 0
     - x02_y18
     - NOR2 ``_103493_``
     - INV ``_103494_``
     - AOI22, NAND2 (LVT)
     - 2
   * - 1
     - x02_y16
     - NOR2 ``_103544_``
     - INV ``_103545_``
     - AOI22, NAND2 (LVT)
     - 2
   * - 2
     - x08_y16
     - NOR2 ``_103595_``
     - INV ``_103596_``
     - AOI22, NAND2 (LVT)
     - 2
   * - 3
     - x10_y16
     - NOR2 ``_103650_``
     - INV ``_103651_``
     - AOI22, NAND2 (LVT)
     - 2
   * - 4
     - x02_y12
     - NOR2 ``_103703_``
     - INV ``_103704_``
     - AOI22, NAND2 (LVT)
     - 2
   * - 5
     - x04_y12
     - NOR2 ``_103755_``
     - INV ``_103756_``
     - AOI22, NAND2 (LVT)
     - 2
   * - 6
     - x08_y12
     - NOR2 ``_103806_``
     - INV ``_103807_``
     - AOI22, NAND2 (LVT)
     - 2
   * - 7
     - x12_y10
     - NOR2 ``_103859_``
     - INV ``_103860_``
     - AOI22, NAND2 (LVT)
     - 2

Summary lines of the three layout sessions::

  eco3: 85 of 85 clusters have the AOI22 and both NAND2 free
  eco3: 173 endpoints reached, 173 timed for setup and 173 for hold
  eco3: 16 spare cells used, 32 nets routed whole, 32 nets joined to new pins, 16 nets of replaced gates removed
  eco3: 78775 nets held as special shapes, 1882810 shapes in all, 32 nets to route whole and 32 to join to new pins
  splice_routes: 32 nets spliced whole, 32 joined to new pins, 78775 nets kept as they were
  eco3: 173 endpoints after the change: worst setup 61.2 ps at SS, worst hold 19.3 ps at FF, worst shift hold 19.3 ps at FF

Legs
----

From ``legs.tsv``: the way from the input register to the cluster (in) and
on to the word register (out), against the direct way before, and the legs
from the enable and reset nets to the cluster, in um (Manhattan, pin to
cluster).

.. list-table::
   :header-rows: 1
   :widths: 8 18 18 16 18 18

   * - Port
     - valid in / out
     - sob in / out
     - before (valid, sob)
     - enable leg
     - reset leg
   * - 0
     - 10.8 / 3.6
     - 37.8 / 35.6
     - 7.2, 11.9
     - 28.7
     - 4.5
   * - 1
     - 22.5 / 25.3
     - 44.2 / 32.0
     - 6.6, 12.2
     - 64.3
     - 6.3
   * - 2
     - 20.4 / 11.9
     - 20.8 / 12.6
     - 12.9, 8.2
     - 14.8
     - 12.0
   * - 3
     - 66.1 / 26.6
     - 30.1 / 24.8
     - 48.1, 11.5
     - 11.5
     - 20.7
   * - 4
     - 7.1 / 1.3
     - 32.6 / 18.1
     - 5.9, 15.5
     - 12.1
     - 1.7
   * - 5
     - 9.1 / 5.8
     - 13.0 / 6.9
     - 3.8, 6.1
     - 33.8
     - 2.2
   * - 6
     - 7.7 / 11.8
     - 36.0 / 8.7
     - 12.0, 27.4
     - 13.5
     - 7.5
   * - 7
     - 16.9 / 17.3
     - 9.3 / 18.7
     - 7.2, 9.5
     - 12.8
     - 2.7

The long legs are all on paths from registers with several hundred ps to
spare. The enable leg of port 1 (64 um) is the longest: no cluster near the
port's word register is also near the wire of its enable, which runs from the
register file. The router joined each gained pin to the nearest old pin of
its net (the log lists each), at 1.1 to 64.9 um.

Timing of the reached endpoints
-------------------------------

The changed nets reach 173 endpoints. Worst slack per port before (ECO 2's
extraction) and after (the new extraction), in ps:

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - Port
     - Endpoints
     - Setup at SS
     - Hold at FF
     - Shift hold at FF
     - ``slice_sob`` D setup
   * - 0
     - 49
     - +81.9 to +81.7
     - +11.8 to +19.3
     - +11.8 to +19.3
     - +713.8 to +535.3
   * - 1
     - 37
     - +61.2 to +61.2
     - +9.1 to +21.0
     - +9.1 to +21.0
     - +710.9 to +503.8
   * - 2
     - 4
     - +374.2 to +344.3
     - +11.5 to +22.3
     - +11.5 to +22.3
     - +713.4 to +572.5
   * - 3
     - 5
     - +475.8 to +414.0
     - +21.5 to +47.2
     - +21.5 to +47.2
     - +706.0 to +532.3
   * - 4
     - 23
     - +61.8 to +61.8
     - +19.2 to +28.3
     - +19.2 to +28.3
     - +695.6 to +563.0
   * - 5
     - 9
     - +110.5 to +110.5
     - +22.3 to +35.4
     - +22.3 to +35.4
     - +701.0 to +576.9
   * - 6
     - 18
     - +119.4 to +119.3
     - +11.7 to +20.5
     - +11.7 to +20.5
     - +658.4 to +561.8
   * - 7
     - 21
     - +85.7 to +85.7
     - +20.5 to +24.4
     - +20.5 to +24.4
     - +698.3 to +511.4
   * - other
     - 7
     - +187.1 to +186.9
     - +59.7 to +59.6
     - +59.7 to +59.6
     -

The largest setup losses are on the ``slice_sob`` D inputs themselves (141 to
207 ps), which keep more than 500 ps. Hold rose on every port, because the
gates and legs now lie on the short paths that set hold. The worst hold loss
over all 173 endpoints is 0.3 ps (``count_burst`` of port 7, +20.5 ps). The
endpoints that set the per-port worst setup (port 1 and port 4 at +61 ps) are
reached through the reset or enable nets and kept their slack. The design's
worst setup slack stays at +32.8 ps at SS, and the script's own worst hold at
FF (+2.4 ps, on a path the change does not reach) is unchanged.

The first builds
----------------

Two builds at the assembler side of the word register came first, both at
the flop outputs, and both stopped on the setup floor:

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Build
     - Worst setup at SS
     - Below the floors
     - Cause
   * - inverter and NOR2 per flag, the NOR2 driving the loads
     - -32.0 ps
     - 164 endpoints
     - NOR2x1 rise of 93 ps into 8.8 fF
   * - NAND2 and inverter per flag, the enable inverted by a NOR2
     - -80.9 ps
     - 543 endpoints
     - three stages from the enable copy, 140 to 175 ps
   * - AOI22 and NAND2 at the D inputs (this run)
     - +61.2 ps
     - 0
     -

The flags feed about 600 ps of assembler logic (the path through the
``slot_word`` registers of the line register), with 100 to 130 ps to spare.
The first build also lowered one scan input's hold at FF from +8.6 to +1.0 ps,
because the flop output lost its loads. At the D inputs none of this arises.

Layers that changed
-------------------

``make eco3-layers`` compares the top cells of release 1.2's and release
1.3's GDS files (``flow/compare_layers.py``)::

  via VIA_VIA12 (M1, M2, V1): 162 gone, 186 added
  via VIA_VIA23 (M2, V2, M3): 65 gone, 185 added
  via VIA_VIA34 (M3, V3, M4): 17 gone, 167 added
  via VIA_VIA45 (M4, V4, M5): 4 gone, 80 added
  cell instances other than vias: 187543 before, 0 gone, 0 added or moved
  compare_layers: 9 layers changed: M1, V1, M2, V2, M3, V3, M4, V4, M5; cells unchanged

M6 to M9 and their vias have the same shapes in both files. The shapes that
went are those of the tie nets, whose old wires reached the spare inputs now
in use, and the output nets of the 16 replaced gates.

Checks on the layout
--------------------

- ``make check-eco3-route``: 0 router markers in the final database's own
  check, no unrouted net, ``check_route: PASS``. The scratch session's last
  report (``route_drc.rpt``) lists 295 markers between the held special
  shapes and the pins that the joined nets leave unconnected there, which
  exist only in that session. The final database is checked on its own.
- ``signoff run signoff/tephra_ebuf_eco3.toml --only frozen`` on this layout:
  PASS, 15 of 15 items (cells, placement, base layers, pins, pin order,
  outline, clock tree and the nine layers from V5 up). An earlier build
  that rerouted the gained nets whole failed it on M6, V6 and M7 (six nets
  lost vias there), which is why those nets keep their wires.
- ``make CHECK_STAGE=eco3 equivalence``: both steps exit 0, the patched RTL
  against its resynthesized netlist, and that netlist against ECO 3's.
- ``make CHECK_STAGE=eco3 check-spares``: PASS, 16 used and the rest tied. A
  copy of the list without ``spare_x02_y18_aoi22_0`` fails with six problems,
  among them ``spare_x02_y18_aoi22_0 has the use 'port 0 slice_valid D' in the
  map but is not on the list of used spares``.

Open
----

- The change leaves 16 unused gates (the replaced NOR2 and inverters) with
  their inputs on live nets. They load those nets as before and drive nothing.
- The legs are Manhattan estimates from pin to cluster; the routed lengths are
  in the extraction and not listed here.
