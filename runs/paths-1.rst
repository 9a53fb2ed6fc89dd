Paths 1: the paths that limit the final layout
==============================================

The specification names three timing risks: the read-register-to-crossbar path
over long wire, the scheduler's grant loop, and a clock tree split by the
sixteen line banks. The run table gives WNS and TNS per stage but not which
paths they come from, so we timed the signed-off layout (final 2) again in
openroad and grouped its paths by unit. The figures per group, the ten worst
setup paths, the worst hold paths and the timer's own lines are in the
generated record *Limiting paths of the final layout*. This note reads them.

The layout was extracted once in openroad with the kit's rules and timed in
three sessions, SS for setup in func and FF for hold in func and in shift.
Each session reads the mode's constraints with the 5% derates (10% on the
macros) and the uncertainties of 27 ps and 8 ps, with propagated clocks.

Setup margin by group
---------------------

Every group meets setup at SS. Because the uncertainty, the derates and the
port budgets are fixed in ps, a core-clock path reaches zero slack at the
period minus its slack. The period at which each group's worst path fails
follows directly:

==============================  =======  =====  ==========  ===========  =========
group                           slack    depth  wire share  zero slack   frequency
==============================  =======  =====  ==========  ===========  =========
APB crossings and registers     +38.8    18     0%          862.1 ps     1.160 GHz
other core paths                +58.1    17     0%          842.8 ps     1.187 GHz
lane outputs and ready          +88.5    8      2%          812.4 ps     1.231 GHz
scheduler (grant loop)          +115.0   13     2%          785.9 ps     1.272 GHz
bank read to crossbar and lane  +128.8   7      5%          772.1 ps     1.295 GHz
port inputs                     +186.2   3      7%          714.7 ps     1.399 GHz
==============================  =======  =====  ==========  ===========  =========

The register file's 32-bit event counters fail first. Eight of the ten worst
setup paths are their increments (``error_count``, ``burst_count``,
``drop_count`` and ``line_count``), with 14 to 18 cells from bit 0 or 1 to bit
30 or 31 and almost no wire. Synthesis built the carry as a chain of OR gates,
which met the 900.9 ps clock, so the fix at a faster clock is a faster
carry. A parallel-prefix increment needs about 5 levels for
31 bits. If synthesis does not give that, each counter can be split into two
16-bit halves with a registered carry, and the APB read must then allow for a
carry still in flight. The next group is the skid's pointer logic in a port
(``u_skid.read_pointer`` to ``write_pointer``, 17 cells), where the head entry
chosen by the read pointer reaches the write pointer's drop rewind. It holds
the other two of the ten worst paths. The lane ready input comes third, with the
engine's 450 ps budget held fixed.

Wire shares are small because the timer counts as net delay only the RC delay
from a driver to its load. A long net's capacitance shows in its driver's
delay, and repeaters count as cells.

The three named risks
---------------------

**Read register to crossbar.** The worst path of the read pipeline runs from
a slice's lane select to the crossbar register, with +128.8 ps::

       2    3.6   51.2   85.3  379.8 v g_port[7].u_port.line_lane$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      54   35.6   96.1   80.4  677.4 ^ rebuffer2868/Y (BUFx5_ASAP7_75t_L)
       1   19.3  163.8  133.5  814.9 ^ _087349_/Y (OA332x2_ASAP7_75t_R)
                               128.8   slack (MET)

The select fans out through an OR gate and two buffers, the last with 54
loads, and the gate that drives the long 19.3 fF gather net takes 133.5 ps.
The data path is 676 ps, against the plan's estimate of about 400 ps, but it
is not the design's longest path (the counters' is 800 ps). The bank macro to
slice register stage has +267.5 ps, which rests on the macro's typical-only
view and is an estimate, and the crossbar register to lane stage +217.5 ps.
Past about 1.29 GHz this path would need the added crossbar stage that the
plan allows for, which keeps full rate and makes the lane latency 8 of the 10
cycles.

**Scheduler grant loop.** The loop from the grant register through the mask
of the port just granted, the oldest-first matrix and the handover choice
back to the grant and latest-port registers has 13 cells and +115.0 ps
(``u_scheduler.grant_port[1]`` to ``latest_port[1]``). The stamp comparisons
are registered, so they stay out of the loop. It would limit near 786 ps.

**Clock tree.** The own clock check on this layout (see the record of final 2)
measured 303.5 ps of insertion and 27.9 ps of skew for ``clk_core`` at SS, and
the sign-off command 276 ps of mean arrival and 28.2 ps of skew (sign-off 3).
That leaves 76.5 ps under the 380 ps cap and 32.1 ps under the 60 ps skew
limit. In these sessions the worst setup path launches 289.4 ps after the
clock edge and captures at 247.4 ps with the early derate.

Hold
----

The worst hold path at FF is a skid line into a bank's write data, +0.9 ps in
both modes (``g_port[4]``, ``entry_bits[46]`` to ``wd_in[46]`` of bank 0).
Shift mode gives the same paths as func, because the scan links and the macro
pins are timed in both. The bank's hold time comes from its typical-only view,
so this margin is an estimate. Hold does not change with the period.

Agreement with sign-off
-----------------------

==========================  ============  ========  ==========
worst slack                 our sessions  sign-off  difference
==========================  ============  ========  ==========
setup, func SS              +38.8 ps      +38.1 ps  +0.7 ps
hold, func FF               +0.9 ps       +1.6 ps   -0.7 ps
hold, shift FF              +0.9 ps       +1.6 ps   -0.7 ps
==========================  ============  ========  ==========

The worst setup path is the same in both (``error_count[1]`` to
``error_count[31]`` of port 0). Our sessions read setup 0.7 to 2.9 ps better
on the worst paths (+58.1 against +55.2 ps on the skid pointer path). The
worst hold paths differ: sign-off's worst, a scan link in port 1's skid at
+1.6 ps, reads +3.0 ps here, and our worst, at +0.9 ps, reads +2.1 ps in
sign-off. Sign-off extracts the layout in its own session, and we did not
trace the cause. The spread stays within 3 ps either way.

What was run and what was not
-----------------------------

``make -n path-report`` lists every stage of the flow, because each stage's
input stamp depends on a forced target. We therefore did not run the target in
the main build folder. Its recipe ran as ``make -n`` prints it with the build
folder moved to a scratch folder that links the final DEF and the timing views
(and ``-o`` on both), so nothing was written to the build folder. The run took
5 minutes and at most 1.9 GB a session.

A truncated group report (``SS_func/group_scheduler.rpt`` cut after 40 lines),
a group query that found nothing (``No paths found.`` for port inputs in
shift), a garbled line in a worst-path report and a session given a missing
constraints file each made the report fail.

We timed setup only at SS and hold only at FF. TT, SS hold and FF setup were
left to the sign-off command, which passed them (hold at SS +12.3 ps).
