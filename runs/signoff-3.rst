Sign-off 3: SIGNOFF PASS
========================

The third whole run, on commit 24d08a7 and the layout of final 2 (see that record), passed every
check that applies::

  SIGNOFF PASS tephra_ebuf: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

It took 19 minutes. Its figures are in ``runs/signoff.csv`` (``--record``).

=============================  ============================  ===============
figure                         value                         limit
=============================  ============================  ===============
setup slack, worst             +38.1 ps (func SS)            0
hold slack, worst              +1.6 ps (func and shift FF)   0
clock latency, clk_core SS     276 ps (mean arrival)         380 ps
clock skew                     28.2 ps                       60 ps
clock slew at registers, TT    32.1 ps                       60 ps
static IR drop                 0.97% (6.8 mV)                2%
power, workload                90.4 mW                       none
synthesized cells              65,526                        240,000 (1.5 x)
placed cells                   75,354 (no fill or taps)      none
utilization                    65.2%                         none
lane throughput (bench)        284.16 Gb/s                   284 Gb/s
=============================  ============================  ===============

Notes from the run, kept as printed::

  PASS  slack        36 of 36 items passed
        note: paths that touch fakeram7_64x28, fakeram_256x128 are estimates: the timing views are typical only
  PASS  power        4 of 4 items passed
        note: the power of fakeram_256x128, fakeram7_64x28 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 10 pin shapes on M9
  PASS  drc          3 of 3 items passed
        note: the deck ran on 131 of the die's 651 windows; --seed draws others
  PASS  mutants      2 of 2 items passed

Every figure that rests on the macros' typical-only timing and power views is
an estimate. The IR drop is fed over the block's own M9 pins; the chip's bumps
were not modelled. DRC ran on a fifth of the die's windows, as the command
does by default. Four mutants survived within the bars (the complete-segment
count of one bank, one close-stamp entry, and two handover terms); they are
listed for better tests.

Macro power
-----------

The per-instance table of the workload (power/instances.tsv) gives each
macro's own view; the specification's 3.5 mW and 0.6 mW are added to these
for the IR check. Because every macro clock is gated by its access enable,
a descriptor macro draws about 0.15 mW of its own, against 3.1 mW when clocked
every cycle.

===========================  =====  =============  ==============
macro                        count  own, each      with the added
===========================  =====  =============  ==============
fakeram_256x128 (line bank)  16     0.44-0.49 mW   3.94-3.99 mW
fakeram7_64x28 (descriptor)  8      0.15 mW        0.75 mW
===========================  =====  =============  ==============
