Run r10: sign-off of the final design
=====================================

The design of commit 1dd93e0 (RTL frozen at 74fb2ad, the layout of run r08,
shift mode timing ``scan_en``) went through every check of
``signoff run signoff/rsc_top.toml --record`` in 46 minutes on 12 cores:

.. code-block:: text

   PASS  crossings    11 of 11 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   28 of 28 items passed
   PASS  lvs          10 of 10 items passed, 674 s
   PASS  drc          3 of 3 items passed, 2426 s
   figures: bench_pixels_per_cycle=1 synth_cells=43491 cell_area_um2=8.4278e+05 power_mw=59.452
            setup_slack_ns=1.1111 hold_slack_ns=0.1265 timed_endpoints=50221 exceptions=19
   SIGNOFF PASS rsc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Figures of the run

   ====================================  ==============================
   Figure                                Value
   ====================================  ==============================
   Setup slack, slow corner, func        1.111 ns
   Setup slack, slow corner, shift       3.577 ns
   Hold slack, fast corner, every mode   0.126 ns
   Clock latency, core_clk, slow         1.580 ns
   Clock skew at the registers           0.127 ns
   Skew at port registers                0.074 ns
   Clock pin slew, typical               52 ps
   Power of the workload                 59.45 mW (SRAMs 18.59, clock 12.27)
   Static IR drop                        0.045% (0.54 mV), TopMetal1 pins ideal
   Line and branch coverage              97.9% and 97.4%
   Mutants caught                        90% (control logic 100%)
   ====================================  ==============================

The figures equal run r08's except the shift mode's setup slack and the
counts of timed endpoints and exceptions, which follow from timing
``scan_en``. ``runs/signoff.csv`` holds this run's recorded figures.

Not checked by this run: the kit's density rules (the chip adds fill), the
SRAMs' insides (the kit's black boxes), and the drop of the chip's own grid,
which adds to the block's. 383 of 22,588 equivalence compare points, the
resampler's filtered pixels, rest on 20,000 random cycles rather than a
proof. Three mutants survive within the bar, as in run r08.
