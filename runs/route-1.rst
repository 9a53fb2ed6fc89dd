Routing 1: first routed pass
============================

The design was routed on M2 to M7 with a quarter of every layer held back at
global route, repaired on global routes, filled with decaps and fillers, and
routed in detail. M8 and M9 carry only the supply mesh. Timing was then read on
extracted wires in both modes at SS and FF.

=======================================  ==================================
global route overflow                    none; 12 gcell edges use part of
                                         the quarter held back
tightest global route area               (127.7, 149.3) um, 106% of what
                                         detailed routing can fill
wire length                              891,000 um, 926,000 vias
detailed route                           20 s on 8 threads
router markers left                      17, all at macro edges (below)
run time, memory                         0.8 minutes, 4.3 GB
=======================================  ==================================

==========================  ==========  ==========  ==========  ==========
slack                       func SS     func FF     shift SS    shift FF
==========================  ==========  ==========  ==========  ==========
setup WNS, global route     +44.0 ps    +209.1 ps   +5486.7 ps  +5734.0 ps
hold WNS, global route      +15.5 ps    +2.3 ps     +15.5 ps    +2.3 ps
setup WNS, routed           +49.6 ps    +233.8 ps   +5485.3 ps  +5735.7 ps
hold WNS, routed            +11.6 ps    +1.3 ps     +11.6 ps    +1.3 ps
==========================  ==========  ==========  ==========  ==========

The first attempts of this pass found four faults of the flow, each fixed
before the run above.

- Extracted parasitics reach the timer only through a SPEF file. A session
  that extracted and timed at once read hold at SS as -40 ps with clock
  stages of 25 ps: no net had any wire load. Every stage now writes the SPEF
  and reads it back for all scenes.
- The kit's clock gates pass no rising edge when ``scan_en`` holds them open,
  so in shift mode every gated register was untimed and its scan path got no
  hold repair. The flow's timers read a copy of the kit's sequential Liberty
  in which that arc's condition is dropped. In shift mode hold before repair
  then read -47 ps at SS, where it had read nothing before.
- Hold repair on global routes, at a margin of 0, padded 2,700 ends that
  already met. The repair now pads only the ends under the margin, which took
  hold buffers from 4,500 to 2,100 at the tree stage.
- Decaps alone could not fill every gap, and an LVT gap takes only LVT fill.
  Both flavours of decaps and fillers now go in together before detailed
  routing, so the router sees the decaps' M1 shapes.

Router markers
--------------

The 17 markers all come from the floorplan and no route can clear them::

  violation type: Metal Spacing
      srcs: inst:g_port\[0\].u_port.g_bank\[1\].u_ram.u_macro inst:g_port\[1\].u_port.g_bank\[0\].u_ram.u_macro
      bbox = (44.6320, 217.3200) - (44.6720, 301.3200) on Layer M4
  violation type: Metal Spacing
      srcs: net:_028016_ inst:g_port\[4\].u_port.g_bank\[0\].u_ram.u_macro
      bbox = (18.8520, 86.1600) - (18.8880, 86.2080) on Layer M4

- Six are between back-to-back bank pairs, whose M4 obstructions stand 40 nm
  apart. Wide M4 needs 72 nm.
- Eight are on the read-data pin ``rd_out[0]`` of each descriptor macro,
  which abuts the edge of its bank: the pin lies 60 nm from the shared edge,
  so its wire cannot keep 72 nm from the bank. On port 7 the same net also
  shorts to the descriptor macro and breaks two rules against VSS.

The fix is in the floorplan: a gap of 88 nm between pairs (the 40 nm now plus
one M5 pitch keeps every pin on its track) and at least 144 nm between each
descriptor macro and its bank.

Other findings
--------------

- ``check_setup`` finds three unconstrained endpoints in functional mode, the
  first stages of the reset synchronizers. The reset ports carry a
  ``set_max_delay`` but no input delay, so no path starts at them.
- On global-route estimates, 30 buffers of the scan-enable tree broke the
  320 ps slew limit (up to 438 ps); on extracted wires none does.
- The kit has no antenna rules, so ``check_antennas`` finds nothing and no
  repair runs.

Not checked in this pass: sign-off's own DRC and LVS on the GDS.
