Placement 2: paths sent back to the RTL
=======================================

The netlist of the first RTL update (75,806 cells, 27,893 registers) placed
with a worst slack of -65.9 ps at SS, beyond the -45 ps that a placed design
may miss by. Placement settings were not changed for it: the paths below are
RTL work.

========================================================  ==============================================  ========
startpoint                                                endpoint                                        slack
========================================================  ==============================================  ========
``u_apb_bridge.held_address[4]`` (clk_apb)                ``u_apb_bridge.result_data[0]`` (clk_core)      -65.9 ps
``u_core_reset.stage2``                                   ``u_apb_bridge.result_data[0]``                 -36.5 ps
``g_port[2].u_port.u_queue.stored[5]``                    ``g_port[2].u_port.u_queue.stored[5]``          -35.4 ps
``lane0_ready`` (input, 450 ps budget)                    ``g_lane[0].u_lane.fifo_count[3]``              -9.3 ps
========================================================  ==============================================  ========

- The first path is the APB crossing, bounded to one clk_core period. The held
  address is decoded through the whole register-file read multiplexer in the
  same cycle (13 gate levels, 934.7 ps against 868.7 ps). Copying the held
  address into clk_core registers when the synchronized request arrives, and
  decoding from the copy one cycle later, leaves only a wire on the crossing.
- The queue count ``stored`` is updated through a seven-stage ripple of full
  adders behind an SDFHx1 whose output slew is 177 ps.
- ``fifo_count`` adds on the pin's ready in the same cycle; the next count can
  be chosen by ready from precomputed values.

The crossing path moves with placement: the same netlist placed with another
scan-enable tree had 123 ps of slack on it and -0.1 ps on ``fifo_count``.

=======================  ==========  ==========  =======
run                      WNS         TNS         hold
=======================  ==========  ==========  =======
place-2                  -65.9 ps    -110.6 ps   +13.0 ps
same, tree fanout 24     -0.1 ps     -0.1 ps     +12.8 ps
=======================  ==========  ==========  =======
