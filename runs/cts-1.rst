Clock tree 1: trunk, one H and the tree builder
================================================

The tree that the flow now builds has four parts. The ``clk_core`` pin stands
above the north bank row, where no buffer can be placed, so an unbuffered
trunk runs over the bank to a root buffer (BUFx24, LVT) at the band's north
edge. The root drives one H over the band, whose four taps (BUFx24) stand at
the centres of the band's quadrants. Every register clock pin and clock gate
goes to its nearest tap. The trunk, root and taps are kept as placed, and the
tree builder balances everything below them, gated branches included, with
LVT buffers from BUFx4f to BUFx24. The trunk and the H get double spacing.

We tried the other shapes first, all on one placement of the netlist before
the last RTL changes and on estimated wires (clock wires on M5), at SS with the
late derate in. Insertion is the latest rising arrival at a register or macro
clock pin, and skew is its spread over all 27,843 of them.

=====================================================  =========  ======  =============
Tree                                                   insertion  skew    note
=====================================================  =========  ======  =============
builder alone, its own RVT buffers                     463 ps     9 ps    9 levels
builder alone, LVT buffers                             390 ps     21 ps   9 levels
root, binary H to 4 taps, builder in RVT               392 ps     27 ps
root, two H levels to 16 taps, builder in LVT          340 ps     66 ps
tap nets and gated nets listed to the builder          470 ps     203 ps
root, one H to 4 taps, builder in LVT (kept)           322 ps     26 ps
=====================================================  =========  ======  =============

- RVT clock buffers cost about 45 ps a stage at SS against about 35 ps in
  LVT. The builder's own tree went nine levels deep, so it missed the 380 ps
  limit in RVT and stood on the limit in LVT.
- With sixteen taps the builder made a tree under each tap whose depth
  follows its load (180 to 3,400 flops), and it did not balance the taps
  against each other: tap subtrees ended between 317 and 343 ps, and the
  registers under the smallest tap came 66 ps before the latest.
- Listing the tap and gated nets to the builder leaves every listed net
  balanced on its own, which gave 203 ps of skew.
- With four taps of 5,500 to 8,600 flops each the subtrees came out equally
  deep, and the taps themselves arrive within 7 ps of each other.

On the current netlist (28,073 register and macro clock pins) the kept tree
estimates 342 ps of insertion and 30 ps of skew at this stage. Routed and
extracted it gives 310.5 ps and 33.1 ps (final 1): the M5 estimate of the
clock wires is pessimistic by about 30 ps.

Below the gates
---------------

Every clock gate's net was balanced by the builder, with buffers under the
large groups: after the tree no gate drives more than 10 pins, against up to
150 flop clock pins before.

Macro clock pins
----------------

We also built the tree with the 24 macro clock pins taken off their nets and
hung back on afterwards. Here each macro is clocked through a clock gate of its
own, so the builder then saw 24 gates with no load and balanced them as
leaves; back on, each ICGx1 drove its macro pin directly. Routed and extracted,
that tree gave:

===========================  ===============  =============
                             pins left on     pins taken off
===========================  ===============  =============
insertion at SS              310.5 ps         532.1 ps
skew at SS                   33.1 ps          263.2 ps
slew at a macro clock pin    44 ps or less    372 ps
hold buffers                 2,200            23,200
===========================  ===============  =============

The macros keep their pins on their gates' nets, where the builder sizes the
gate and balances the branch like any other. Our clock check failed the
second tree, as it should::

  FAIL: SS func: insertion 532.1 ps over 380 ps at g_port\[5\].u_port.g_bank\[0\].u_ram.u_macro/clk
  FAIL: SS func: skew 263.2 ps over 60 ps (g_port\[1\].u_port.u_queue.g_stamp\[33\].stamp\[6\]$_DFF_P_/CLK to g_port\[5\].u_port.g_bank\[0\].u_ram.u_macro/clk)

Repair after the tree
---------------------

The constraints are read again with the tree built, and setup and hold are
repaired in both modes at SS and FF (four scenes). Before repair, SS setup
missed by 35 ps and hold by 43 ps; after it, setup had +50 ps and hold +5 ps
at FF. The tree and its repair take 0.7 minutes and 3.8 GB on 8 threads.

Not settled here: the double-width rule that the plan names for the trunk. The
width tables of M4 to M7 hold no double width, so the router would draw it at
the least width; the rule keeps double spacing only.
