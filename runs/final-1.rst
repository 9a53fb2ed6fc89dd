Final 1: ECO round, final database and GDS
==========================================

The routed design met setup and hold in both modes at SS and FF on extracted
wires, and no slew, capacitance or fanout limit was broken. The ECO round
therefore repaired no timing. It took out and routed again only the eight
nets on router markers, which left the markers as they were, since all of them
come from the macro abutments of the floorplan (see the record of routing 1).
The final database, DEF, netlist and GDS were then written.

==========================  ==========  ==========  ==========  ==========
slack                       func SS     func FF     shift SS    shift FF
==========================  ==========  ==========  ==========  ==========
setup WNS                   +49.6 ps    +233.8 ps   +5485.3 ps  +5735.7 ps
setup TNS                   0           0           0           0
hold WNS                    +11.6 ps    +1.3 ps     +11.6 ps    +1.3 ps
==========================  ==========  ==========  ==========  ==========

The worst setup path runs from a skid read pointer to its fill count in port 2.
The worst hold path is a scan link into a read register, at FF in shift mode::

  g_port[2].u_port.u_skid.read_pointer[0]$_DFFE_PP_/QN  g_port[2].u_port.u_skid.count[2]$_DFFE_PP_/D   49.59
  g_port[1].u_port.u_assembler.g_slot[1].slot_word[16]$_DFF_P_/QN  g_port[1].u_port.g_bank[0].u_control.read_register[22]$_DFF_P_/SI   1.28

Clock tree on the final layout
------------------------------

The clock check extracts the final DEF and times it once for each corner and
mode. Insertion is the latest rising arrival at a register or macro clock pin
with the late derate in, and skew is the spread of those arrivals. The limits
of 380 ps and 60 ps hold for ``clk_core`` at SS.

=========  ======  =====  ======  ========  =========  ======  =========  =========
clock      corner  mode   sinks   earliest  insertion  skew    sink slew  tree slew
=========  ======  =====  ======  ========  =========  ======  =========  =========
clk_core   SS      func   28,073  277.4     310.5      33.1    44.0       82.1
clk_core   SS      shift  28,073  277.4     310.5      33.1    44.0       82.1
clk_core   TT      func   28,073  205.1     236.3      31.2    30.0       77.1
clk_core   TT      shift  28,073  205.1     236.3      31.2    30.0       77.1
clk_core   FF      func   28,073  163.8     194.4      30.6    24.6       76.1
clk_core   FF      shift  28,073  163.8     194.4      30.6    24.6       76.1
clk_apb    SS      func   84      125.1     127.7      2.5     15.8       57.7
=========  ======  =====  ======  ========  =========  ======  =========  =========

Times are in ps. The 24 macro clock pins are among the sinks. The constraints
set no clock-path slew limit, so the slews are listed only. The largest tree
slew is at the inputs of the four H taps, at the far ends of the H.

Against the insertion budget of the specification's clock section, at SS:

======================================  ========  ========
stage                                   budget    measured
======================================  ========  ========
trunk over the north row, unbuffered    40 ps     29 ps
root and H to the four taps             120 ps    116 ps
builder's levels, clock gates included  135 ps    165 ps
total                                   295 ps    310 ps
======================================  ========  ========

Layout figures
--------------

=====================================  =====================================
placed instances (fill and decaps      79,657: 75,186 cells, 4,447 taps,
aside)                                 24 macros
fill and decap cells                   106,458
utilization (cells, taps, macros)      65.1% of the 198.666 x 299.160 um core
router markers                         17, from the floorplan
pins against the pin order             849 routed, edge, order and layer as
                                       listed
=====================================  =====================================

============================  =======  =======  =======  =======
view                              LVT      RVT     SLVT    other
============================  =======  =======  =======  =======
final netlist                    6935    68251        0       24
final GDS                       13757   172334        0       24
============================  =======  =======  =======  =======

The GDS counts the taps, fillers and decaps, which the netlist leaves out; the
other column holds the 24 memory macros. The GDS takes each standard cell's
layout from the reduced kit as an instance. The memory macros have no layout
in the kit and keep their LEF pins.

Stage times
-----------

On 8 threads, with the flow rebuilt from synthesis:

=========  ======  =======
stage      wall    memory
=========  ======  =======
synthesis  0.2 m   0.7 GB
floorplan  0.0 m   0.3 GB
placement  0.2 m   0.8 GB
tree       0.7 m   3.8 GB
routing    0.8 m   4.3 GB
ECO        0.5 m   3.5 GB
=========  ======  =======

The GDS merge takes about one minute, the clock check about two and the
hand-off views half a minute. A second run from synthesis gave the same
figures to the last digit.

Open and not checked
--------------------

- The 17 router markers and the three unconstrained reset synchronizer inputs
  of routing 1 are still there.
- The flow's own drop analysis, with its default sources and activity at SS,
  reads 26 mV (4.1%) on VDD and 25 mV on VSS. That is not the specification's
  figure, which sign-off computes from the block's pins with the workload's
  power; it has not been run on this layout.
- Sign-off was not run on this layout: DRC and LVS of the GDS, timing with
  its own extraction and the power checks are all still to come.
