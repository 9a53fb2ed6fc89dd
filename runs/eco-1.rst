ECO 1: the lane start rule on the release 1.0 layout
====================================================

The change lets a lane with no line in flight start a granted segment whatever
its ready, offers a slot from an idle lane, and makes the scheduler prefer the
lane whose registered ready is high. We made it as a script
(``flow/eco_lane.tcl``, target ``make eco``) on the routed database of release
1.0, which ``make`` rebuilds byte for byte (final DEF sha256 a1f95c42). The
patched RTL was synthesized again with the frozen script for the equivalence
reference (``make eco-synth``: 66,127 cells, 3,568 LVT, 62,559 RVT, no SLVT).

What the script found
---------------------

Each lane's ``ready_q`` register drives an inverter for its true value, one
scan link that stays, and three functional gates. The script sorts those
gates by the registers that they reach and read: a gate that reaches only the
lane's own registers is a start term, a gate that reaches only the
scheduler's registers and reads the lane's ``credit`` is the slot offer, and
one that reads the lane's ``current_start`` is the handover offer. No
duplicate register and no buffer on the ready nets were found::

  eco: lane 0 ready register g_lane\[0\].u_lane.ready_q$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R), QN on _027968_
  eco:   inverted output through _093010_ (INVx1_ASAP7_75t_R) to _056077_
  eco:   scan path to g_lane\[0\].u_lane.tag_marker\[3\]$_DFF_P_/SI, kept
  eco:   _098381_/A3 (AO32x1_ASAP7_75t_L) reads the true ready as start, reaching 45 registers
  eco:   _093050_/C (OA211x2_ASAP7_75t_R) reads the true ready as slot, reaching 11 registers
  eco:   _093013_/D (OR4x1_ASAP7_75t_R) reads the true ready as held, reaching 10 registers
  eco: lane 1 ready register g_lane\[1\].u_lane.ready_q$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R), QN on _027933_
  eco:   inverted output through _092558_ (INVx1_ASAP7_75t_R) to _055625_
  eco:   scan path to g_lane\[1\].u_lane.tag\[2\]$_DFF_P_/SI, kept
  eco:   _093009_/D (OR5x1_ASAP7_75t_R) reads the inverted ready as slot, reaching 11 registers
  eco:   _093052_/D (OR4x1_ASAP7_75t_R) reads the true ready as held, reaching 10 registers
  eco:   _092559_/A3 (AO32x1_ASAP7_75t_L) reads the true ready as start, reaching 45 registers
  eco: lane choice on _057983_ from _094916_ (AO221x1_ASAP7_75t_R), inverted with respect to lane 1, 3 loads

Synthesis merged the lane choice into the grant register's lane bit. Because
a handover always goes to the only open lane, the lane bit equals the choice
once the reset is masked, and the choice gate reads both slot gates. The
script walks back from the lane bit to that gate and stops if it finds
another structure or polarity.

Cells added
-----------

================================  ===========  ===================  =============================================
cell                              type         place (um)           function
================================  ===========  ===================  =============================================
``eco1_lane0_empty``              AND4x1       141.966, 160.110     lane 0 has no line outstanding
``eco1_lane0_may_start``          OR2x2        144.180, 160.110     lane 0 start and handover terms
``eco1_lane0_slot``               AO21x1       143.478, 159.570     lane 0 slot offer: ready, or idle
``eco1_lane1_empty``              AND4x1       139.320, 149.850     lane 1 has no line outstanding
``eco1_lane1_may_start``          OR2x2        141.696, 149.850     lane 1 start and handover terms
``eco1_lane1_slot_n``             AOI21x1      142.290, 149.580     lane 1 slot offer, inverted as its load reads it
``eco1_choice_ready_equal``       XNOR2x1      144.180, 156.060     both engines' ready equal
``eco1_choice``                   AO322x2      145.692, 152.820     lane choice with the ready lane first
================================  ===========  ===================  =============================================

Nine loads moved to the new nets: both lanes' start and handover gates, both
slot gates, and the three loads of the old choice net. The old choice gate
stays as an input of the new one. The script took out the 102 fill cells
within 2 um and one row of each new cell's start point, locked every other
cell, legalized, and checked that no start cell had moved (0). The gaps were
filled again, and the wires of the 24 nets that gained or lost a pin were
taken out and routed again; the detailed router ended with 0 violations. The
stage takes 20 seconds and 2.8 GB. The nets are the eight new outputs, the
``outstanding`` register outputs of both lanes (``_022258_`` to
``_022265_``), both lanes' ``current_valid`` outputs (``_027930_``,
``_027967_``), both true ready nets (``_055625_``, ``_056077_``), lane 1's
inverted ready (``_027933_``), the two slot gates' outputs (``_056076_``,
``_056117_``) and the old choice net (``_057983_``). Sign-off counts 25
rerouted nets. A comparison of the two DEFs' routing shows the 25th: the
detailed router also rerouted ``_055652_``, a neighbour whose pins did not
change.

Paths through the new cells
---------------------------

From the script's timing of the extracted layout, worst path through each new
cell at each corner (ps):

==========================  ==========  ========  ==========  ========
cell                        SS setup    SS hold   FF setup    FF hold
==========================  ==========  ========  ==========  ========
eco1_lane0_empty            224.1       209.6     545.8       96.5
eco1_lane0_may_start        183.0       209.6     525.6       96.5
eco1_lane0_slot             227.8       211.7     562.8       90.6
eco1_lane1_empty            204.8       201.3     526.0       91.5
eco1_lane1_may_start        180.6       201.3     514.3       91.5
eco1_lane1_slot_n           237.4       223.9     570.6       100.4
eco1_choice_ready_equal     384.9       190.6     633.5       79.7
eco1_choice                 220.5       147.1     546.1       63.5
==========================  ==========  ========  ==========  ========

The worst setup path through a new cell runs from lane 1's ``ready_q`` through
its start term to ``current_left[2]`` (+180.6 ps at SS). The grant loop
through the new choice gate keeps +220.5 ps at SS, from the grant register's
lane bit to ``latest_port[2]``. The worst hold through a new cell is +63.5 ps
at FF, into ``latest_port[5]``. None of these limits the block.

Before and after
----------------

====================================  ===================  ===================
figure                                release 1.0          ECO 1
====================================  ===================  ===================
setup WNS at SS, func (flow timer)    +32.79 ps            +32.79 ps
hold WNS at SS and FF (flow timer)    +4.77, +1.19 ps      +4.76, +1.19 ps
cells moved, removed, resized         none                 0, 0, 0
cells added                           none                 8
nets rerouted                         none                 24 (25 in sign-off)
router markers, unrouted nets         0, 0                 0, 0
design area                           38,737 um2           38,738 um2
====================================  ===================  ===================

Equivalence
-----------

A single proof of the ECO's netlist against the patched RTL, with the hints of
the patched copy's synthesis, ended with no answer after 8 minutes 19 seconds
("no relation between the registers was found"). The same job with the
release's hints also had no answer. The hints describe the stages of a
synthesis run, and the ECO's netlist comes from another run's layout. The
check is therefore made in two steps, each of which must end with exit 0: the
patched RTL against the resynthesized netlist (18 s), and the resynthesized
netlist against the ECO's netlist, gate for gate (42 s). Both passed. The
second step found the difference when the script's OR2 for lane 0's start
term was replaced by an AND2 in a copy of the netlist (exit 1, first at a bank
write enable). The sign-off command's own equivalence check proves the ECO's
netlist equal to the resynthesized one, register by register.
