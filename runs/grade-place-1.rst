Grade placement 1: release 1.3's RTL at 800 ps
================================================

Release 1.3's RTL, unchanged, was synthesized with the grade's constraints
(``clk_core`` at 800 ps, crossings and reset bounds at 800 ps, core scan
ports at 160 ps) and placed on release 1.0's floorplan with the flow of
release 1.0: scan flops swapped in after the floorplan, chains stitched after
the first placement, the RTL's clock gates, 5% derates and 27 ps of setup
uncertainty, ideal clocks. The command was ``make grade-place
GRADE_RTL_PATCH=`` (the grade's copy with no change of its own), 34 s on 8
threads. Endpoints were listed by ``flow/endpoint_slack.tcl`` on the placed
database and grouped by ``flow/slack_groups.py``.

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 at 900.9 ps
     - Grade at 800 ps
   * - cells after synthesis
     - 65,550
     - 66,290
   * - registers
     - 28,133
     - 28,133
   * - cell area after synthesis
     - 34,945 um2
     - 34,997 um2
   * - starting utilization (cells after scan over free core)
     - 63.2%
     - 63.3%
   * - placed instances (with taps, endcaps, port and scan-enable buffers)
     - 76,500
     - 77,288
   * - placed utilization
     - 64%
     - 64%
   * - worst setup slack at placement
     - +4.2 ps
     - -11.2 ps

Synthesis reported the 800 ps clock met by its own layout estimate, with
the register file's ``line_count`` increment as its latest path. The die
stays 202.986 x 304.479 um.

Endpoints by group
------------------

Setup at SS after placement, in ps. The bins count endpoints by slack.

.. list-table::
   :header-rows: 1

   * - Group
     - WNS
     - TNS
     - failing
     - 0 to 20
     - 20 to 50
     - 50 to 101
   * - Register file counters
     - +48.5
     - 0
     - 0
     - 0
     - 2
     - 71
   * - Other core paths
     - -9.1
     - -9.1
     - 1
     - 8
     - 25
     - 487
   * - Lane outputs and ready
     - -11.2
     - -11.2
     - 1
     - 2
     - 54
     - 272
   * - Scheduler (grant loop)
     - +71.2
     - 0
     - 0
     - 0
     - 0
     - 25
   * - Bank read to crossbar and lane
     - +98.6
     - 0
     - 0
     - 0
     - 0
     - 1
   * - Port inputs
     - over +101
     - 0
     - 0
     - 0
     - 0
     - 0
   * - APB crossings and registers
     - +77.3
     - 0
     - 0
     - 0
     - 0
     - 5
   * - Clock gate enables
     - +92.0
     - 0
     - 0
     - 0
     - 0
     - 1

955 endpoints lie under +101 ps, the margin that the grade loses against
release 1.3. Two fail, by 11.2 and 9.1 ps.

The worst paths
---------------

``lane0_ready`` to ``g_lane[0].u_lane.fifo_count[3]`` (-11.2 ps). After the
port buffer and the OR that forms the load select, an ``INVx1`` drives
10.2 fF at fan-out 4 (the buffer tree of the select) with a 130 ps slew and
61 ps of delay. A full adder of the count and an AND3 follow. The logic
depth is eight cells, as the review's case G3 says: the path is the select's
fan-out, not its logic::

  452.1  v lane0_ready (in)
  477.2  v input7896/Y (BUFx3_ASAP7_75t_L)
  508.0  v _098800_/Y (OR2x2_ASAP7_75t_L)
  568.9  ^ _101608_/Y (INVx1_ASAP7_75t_L)       fan-out 4, 10.2 fF, slew 129.9
  627.7  ^ _101609_/Y (OR2x2_ASAP7_75t_L)
  ...
  755.4  ^ g_lane[0].u_lane.fifo_count[3]$_DFFE_PP_/D    required 744.2

``g_port[1].u_port.u_assembler.alloc_word[11]`` to
``g_port[1].u_port.g_bank[1].u_control.free_lines[8]`` (-9.1 ps). The free
line count subtracts the head line from the allocated lines, which is
itself the word pointer's line plus a partial-line bit. Synthesis built the
two as one ripple chain of nine ``FAx1`` carries (about 60 ps each), so the
path is 17 cells deep though it starts and ends at registers of the same
bank control.

The counters, which the plan projected to -62 ps from release 1.3's layout,
keep +48.5 ps here: synthesis at 800 ps built the 32-bit increments with a
faster carry than at 900.9 ps. The skid's read pointer to write pointer
path, projected to -41 ps, is not among the failing endpoints; its worst
endpoint in port 7 keeps +92 ps at the bank's clock gate.

What follows
------------

- The lane ready select: a placement job first (review case G3).
- The free line count: its adders are shallow in the RTL but built as a
  ripple chain; a change that keeps the count's cycle behaviour is needed
  at the bank control.
- The changes of review cases G1 and G2 are made regardless, since G2 is a
  functional hazard of any split counter and G1 removes the skid's limiting
  cone, which loses its margin after the tree.
