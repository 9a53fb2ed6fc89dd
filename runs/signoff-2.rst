Sign-off 2: a run that overlapped a rebuild
===========================================

The second whole run started on the layout of sign-off 1 with the scan-enable
tree renamed. While it ran, the final stage was rebuilt with a finer
scan-enable tree (see sign-off 3), so later checks read files of a different
layout than the earlier ones. We take none of its figures. It did show the two
faults that sign-off 3 then measured on a consistent layout::

  FAIL  crossings  unlisted/func: 992 crossings with no [[crossing]] entry:
        u_apb_bridge.acknowledge (clk_core) to u_apb_bridge.u_acknowledge_sync.stage1 ...
  FAIL  electrical slew/func/SS: 185 pins over; worst u_bridge_reset.stage1$_DFF_P_/SE
        0.3957 ns (at most 0.32)
  ERROR power      the workload test=workload fails on the final netlist:
        BENCH ERROR at 46377, cycle 51: scan_out is 27ff in functional mode

- The APB bridge's request and acknowledge synchronizers and its held address,
  data and result registers were not listed as crossings. They are now, as a
  synchroniser pair and two qualified groups.
- With the scan-enable tree's parasitics read, leaves of 48 SE pins and trunk
  nets of 48 leaf buffers were too slow for Liberty's 320 ps slew limit at SS.
- The bench required ``scan_out`` to be 0 in functional mode. The interface
  specification gives it no value there, and after stitching it shows each
  chain's last flop, so every gate-level run failed on it. The check was
  wrong and was removed.
