Synthesis 1: first netlist of the full design
=============================================

The first synthesis of the complete RTL ran at ``SKID_LINES`` = 8, on the SS
Liberty of the reduced kit (LVT and RVT), with every register kept under its
RTL name and every flop mapped to a type with a scan twin (DFFHQN). It took
9 s and 0.8 GB on 8 threads.

=========================  =========  ==========
Run                        cells      registers
=========================  =========  ==========
first complete RTL         74,640     27,423
after the RTL revision     64,998     27,901
=========================  =========  ==========

The cell counts include the 24 macros and the instantiated clock gates (186,
then 698 after the revision). Synthesis estimated both netlists within 8 ps of
the 900.9 ps clock. In the revision each of the 64 close-stamp entries of a
port has a clock gate of its own (512 gates in all) in place of a hold
multiplexer, which removed about 10,800 logic cells while the register count
stayed.

Registers by unit in the first netlist:

=========================================  =========
unit                                       registers
=========================================  =========
write skids (8 ports)                      9,008
descriptor queues with close stamps        5,592
write assemblers                           3,184
bank control and read registers            2,864
lane output FIFOs                          2,480
slice line registers                       1,024
register file                              936
everything else                            2,335
=========================================  =========

Sizing parameter
----------------

We synthesized the revised RTL at four skid depths to see the cost of one
line (all eight ports):

==============  ======  =========  ====================
``SKID_LINES``  cells   registers  placed, before clock
                                   tree and hold repair
==============  ======  =========  ====================
6               61,458  25,661
8               64,998  27,901     74,925
9               67,701  29,029     77,621
10              69,119  30,141
==============  ======  =========  ====================

One skid line costs about 1,900 synthesized cells and 2,750 placed instances.
Placement adds about 10,000 instances to the netlist (4,447 taps and end caps,
4,392 repair buffers, 757 port buffers, 609 scan-enable buffers), and the clock
tree and hold repair will add more. The placed count at depth 8 (74,925) is
therefore the nearest to 80,000 unless the clock tree and hold repair add less
than about 3,800 instances together, in which case depth 9 is nearer. The
depth should be fixed once the first clock tree has been built.

Open points
-----------

- In the first RTL the top left ``scan_en`` of both ``g_lane[l].u_lane``
  instances open; the revision connected it.
- The realignment select of each slice (``replay_offset``) drove about 300 pins
  in the first netlist, so placement built deep buffer trees on it.
