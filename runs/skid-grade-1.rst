Skid grade 1 to 3: the repaired skid in the grade's flow
========================================================

Runs skid-grade-1 to skid-grade-3 lay out release 2.1 (release 2.0 with
``grade/skid_rtl.patch``) in the grade's flow at 800 ps, each through the
final repair with the route check (``make grade-run-check-final``, eight
threads). Each took under three minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - skid-grade-1
     - skid-grade-2
     - skid-grade-3
   * - RTL
     - first repair
     - write data select from bank 0's ready line
     - oldest entry updated during replay reads
   * - cells, registers (synthesis)
     - 72,608, 28,697
     - 72,814, 28,697
     - 72,871, 28,697
   * - utilization at the start
     - 64.6%
     - 64.6%
     - 64.6%
   * - WNS at SS after the tree and its repair
     - +3.9 ps
     - +28.9 ps
     - +27.7 ps
   * - WNS at SS, end of the flow
     - +16.7 ps
     - +40.5 ps
     - +24.9 ps
   * - hold at FF, end of the flow
     - +9.6 ps
     - +7.2 ps
     - +9.5 ps
   * - limiting path at the end
     - bank 0's ``complete_count`` to bank 1's macro ``wd_in``
     - a bank's ``complete_count`` to ``wd_in``, then the skid's
       ``head_select`` to ``wd_in``
     - ``lane1_ready`` to the lane's output line

In skid-grade-1 the select of the skid's 128-bit write data multiplexer
followed bank 0's write, which waits on the head-line read and so on the
completion count::

  g_port[2].u_port.g_bank[0].u_control.complete_count[5]$_DFF_P_/QN -> g_port[2].u_port.g_bank[1].u_ram.u_macro/wd_in[103]   16.72

Bank 1 now waits whenever bank 0 has a line ready, so the select follows
flops ahead of the head-line read, and skid-grade-2 gained 23.8 ps. Run
skid-grade-3 adds the rule of review case S1. Its end is limited, as release
2.0's sign-off was, by lane 1's ready input, and the skid's paths to the
macros keep +28.3 ps::

  lane1_ready (input) -> g_lane[1].u_lane.output_line[129]$_DFFE_PP_/D   24.88
  g_port[4].u_port.u_skid.head_select[5]$_DFF_P_/QN -> g_port[4].u_port.g_bank[0].u_ram.u_macro/wd_in[110]   28.31

Release 2.0's flow ended at +32.8 ps, so release 2.1 gives up 7.9 ps at the
end of the flow. Sign-off figures are in run skid-grade-signoff-1.
