Placement 3: revised RTL
========================

The revised RTL (64,998 cells, 27,901 registers, 698 clock gates) placed with
positive setup and hold slack at SS, ideal clocks, 5% derates and the
uncertainties in. The crossing and the counter paths of place-2 are gone from
the worst list.

::

  Startpoint                                            Endpoint                                             Slack
  g_port[0].u_port.u_assembler.alloc_word[11]$_DFFE_PP_ g_port[0].u_port.g_bank[1].u_control.free_lines[8]$_DFF_P_ 15.45
  g_port[1].u_port.u_assembler.alloc_word[0]$_DFFE_PP_  g_port[1].u_port.g_bank[0].u_control.free_lines[8]$_DFF_P_ 18.26
  g_port[7].u_port.u_assembler.alloc_word[11]$_DFFE_PP_ g_port[7].u_port.g_bank[1].u_control.free_lines[8]$_DFF_P_ 21.24

The worst paths now run from the assembler's bank allocation to the free-line
count of the bank control, in every port; they are the next RTL candidates if
the clock tree eats the 15 ps.

One slew violation was left after legalization: the port buffer of
``scan_out[1]`` (327.9 ps against 320 ps). The north-edge pins sit above the
bank row, so their port buffers are legalized 85 um or more from where repair
first placed them. A second repair and legalization after the first fixed it,
for 54 more buffers.

=========================  ============  ============
                           one repair    two repairs
=========================  ============  ============
slew violations            1             0
WNS at SS                  +15.45 ps     +15.45 ps
placed instances           74,871        74,925
=========================  ============  ============

Figures of the placed design:

====================================  ===============================
die                                   202.554 x 303.831 um
core                                  198.234 x 299.160 um
utilization at the start              63.0%
utilization placed (with taps)        64.0%
placed instances                      74,925 (4,447 taps and end caps)
global route probe                    15.6% of the tracks, no overflow
run time, memory                      12 s, 0.9 GB on 8 threads
====================================  ===============================

The global route was a probe outside the flow, to read the congestion: its
tightest spot (118.6, 149.3) um is 113% full and 0.2% of the die is above 100%.
The placement repeats byte for byte at 8 threads.

Not checked at this stage: the clock tree, hold at FF, shift-mode timing and
routing.
