Compact clock 1: where the derivative's clock tree is deeper
=============================================================

The derivative's clock insertion at SS is 306.8 ps and its skew 33.0 ps,
against 292.8 ps and 25.7 ps for release 2.0 (runs compact-signoff-1 and
grade-signoff-1), where the plan expected a shorter tree from the shorter
band. This run reads the depth of every ``clk_core`` sink in both final
layouts, with the clock check's own arrivals at SS in func::

  make compact-run-clock-depth
  make grade-run-clock-depth

``flow/clock_depth.tcl`` walks the clock from its port through buffers,
inverters and clock gates, as the clock check does, and writes each sink's
branch; ``flow/clock_depth.py`` joins it with the arrivals that
``clock-report`` wrote (``build/final/clock/pins_SS_func.tsv`` of each tree)
and writes ``build/final/clock/depth.txt``. It is a report and judges
nothing; it stops when a pin has no arrival, as it did when the derivative's
branches were given release 2.0's arrivals (``spare_x03_y16_flop_0/CLK`` has
no arrival there). Each run took 7 seconds on one thread. The layouts are
those of final DEFs b2b75d10 (derivative) and 37b8e199 (release 2.0).

Release 2.0::

  depth  sinks  share   late mean  late max (ps)
      5    139    0.5%      270.2     271.3
      6  28151   99.4%      277.1     292.8
      7     33    0.1%      279.9     288.2
  sinks by depth below each tap of the trunk
    clk_core_tap_0/Y: 5389 at 6, 33 at 7
    clk_core_tap_1/Y: 139 at 5, 5903 at 6
    clk_core_tap_2/Y: 8567 at 6
    clk_core_tap_3/Y: 8292 at 6

The derivative::

  depth  sinks  share   late mean  late max (ps)
      6  16595   58.6%      284.3     300.5
      7  11473   40.5%      290.6     306.8
      8    256    0.9%      297.9     301.2
  sinks by depth below each tap of the trunk
    clk_core_tap_0/Y: 2148 at 6, 4234 at 7, 38 at 8
    clk_core_tap_1/Y: 6389 at 6
    clk_core_tap_2/Y: 8058 at 6
    clk_core_tap_3/Y: 7239 at 7, 218 at 8
  latest sink g_port\[2\].u_port.g_bank\[1\].u_ram.u_macro/clk at 306.8 ps, depth 7:
    clk_core_root/Y                                                 76.7 ps  (+76.7)
    clk_core_tap_3/Y                                               134.9 ps  (+58.2)
    clkbuf_1_0__f_clk_core_tap_3_out/Y                             165.7 ps  (+30.8)
    clkbuf_2_1__f_clk_core_tap_3_out/Y                             201.5 ps  (+35.8)
    clkbuf_leaf_12_clk_core_tap_3_out/Y                            235.1 ps  (+33.6)
    clkbuf_leaf_27_clk_core_tap_3_out/Y                            269.4 ps  (+34.3)
    g_port\[2\].u_port.g_bank\[1\].u_ram_gate.u_icg/GCLK           305.0 ps  (+35.6)
    g_port\[2\].u_port.g_bank\[1\].u_ram.u_macro/clk               306.8 ps  (+1.8)

Release 2.0's latest sink, a read register of port 7's bank 0, sits at
depth 6 below tap 2: root 72.9 ps, tap 146.5 ps, two leaf buffers, its
clock gate and one more leaf buffer, 292.8 ps.

What it shows
-------------

- The trunk is shorter, as planned: the derivative's tap is reached
  58.2 ps after the root, against 73.6 ps in release 2.0.
- Below two of the four taps (tap 0 at the band's south-west, 48.5 x
  118.2 um, and tap 3 at its north-east, 141.1 x 168.0 um) the tree builder
  put one or two more levels of branching buffers (``clkbuf_1_*`` and ``clkbuf_2_*``),
  so 11,729 sinks (41.4%) stand one or two cells deeper than the rest. In
  release 2.0, 99.4% of the sinks stand at the same depth below every tap.
- Each extra level costs about 31 to 36 ps, which the builder balances only
  in part: the mean arrival at depth 7 is 6.3 ps later than at depth 6, and
  the latest sink, a bank macro's clock pin below tap 3, arrives 14 ps later
  than release 2.0's latest.

So the higher insertion and skew come from the tree's shape below taps 0
and 3, not from the trunk. Why the builder chose the extra levels there
(the taps' own loads are 1,365 and 1,530 pins, against 1,370 and 1,685 at
the taps that kept depth 6) was not traced. Insertion keeps 73 ps and skew
27 ps to their limits, so the layout stays as signed off.
