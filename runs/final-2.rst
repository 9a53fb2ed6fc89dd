Final 2: finer scan-enable tree and the final layout
====================================================

The scan-enable tree of place-3 and final-1 (leaves of 48 SE pins, trunk nets
of 48 leaf buffers) broke Liberty's 320 ps slew limit at SS once its
parasitics were read (185 pins, worst 396 ps, seen in sign-off 2). Leaves now
drive 24 pins and trunk buffers 16 leaves: 1,283 buffers in 3 levels, against
609 in 2. The rest of the flow ran unchanged from placement. After routing,
FF hold missed by 2.2 ps (TNS -2.6 ps) on two scan links; the scripted ECO
round on the routed database repaired them and routed the 7 touched nets
again.

==========================  =========  =========  =========  =========
slack                       func SS    func FF    shift SS   shift FF
==========================  =========  =========  =========  =========
setup WNS, routed           +32.8 ps   +238.7 ps  +5483 ps   +5742 ps
hold WNS, routed            +1.3 ps    -2.2 ps    +1.3 ps    -2.2 ps
hold WNS, after the ECO     +4.8 ps    +1.2 ps    +4.8 ps    +1.2 ps
==========================  =========  =========  =========  =========

The layout has 79,825 placed instances (75,354 cells, 4,447 taps and end caps,
24 macros) beside 106,881 fill and decap cells, at 65.2% utilization of a
198.666 x 299.160 um core. There is no router marker and no overflow.

Own clock check on the extracted final layout (times in ps)::

  clock     corner mode    sinks macros  earliest insertion    skew sink slew tree slew
  clk_core  SS     func    28073     24     275.6     303.5    27.9      44.4      81.3
  clk_core  TT     func    28073     24     204.9     228.3    23.4      30.1      76.4
  clk_core  FF     func    28073     24     163.3     186.2    22.9      24.0      75.4
  clk_apb   SS     func       84      0     126.1     127.7     1.6      14.6      66.3
  limits on clk_core at SS: insertion 380 ps, skew 60 ps
  clock_report: PASS

The shift mode gives the same figures. The other own checks on this layout:
pins (849 routed on their edges, layers and order), utilization, the Vt mix
(``runs/vt_mix.rst``: no SLVT cell in the netlist or the GDS), the scan shift
simulation (16 chains, 28,133 flops, no mismatch) and the equivalence of the
final netlist with the RTL (exit 0 in 21 s) all passed.
