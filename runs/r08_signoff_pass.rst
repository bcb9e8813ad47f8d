Run r08: first passing sign-off
===============================

The layout of commit 8167ed6 went through every check of
``signoff run signoff/rsc_top.toml --record`` in 51 minutes on 10 cores, and
the command gave its verdict:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  electrical   28 of 28 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 42 pin shapes on TopMetal1
   PASS  lvs          10 of 10 items passed, 732 s
   PASS  drc          3 of 3 items passed, 2536 s
         note: density was not checked
   figures: bench_pixels_per_cycle=1 synth_cells=43491 cell_area_um2=8.4278e+05 power_mw=59.452
            setup_slack_ns=1.1111 hold_slack_ns=0.1265
   SIGNOFF PASS rsc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the kit's main rules and its extra rules. The layout of a clean clone
at every later commit has the same DEF, by SHA-256, so the later commits
change documents and comments only.

.. table:: Figures of the run

   ====================================  ==============================
   Figure                                Value
   ====================================  ==============================
   Setup slack, slow corner, func        1.111 ns
   Setup slack, slow corner, shift       5.881 ns
   Hold slack, fast corner, every mode   0.126 ns
   Clock latency, core_clk, slow         1.580 ns
   Clock skew at the registers           0.127 ns
   Skew at port registers                0.069 ns
   Clock pin slew, typical               52 ps
   Power of the workload                 59.45 mW (SRAMs 18.59, clock 12.27)
   Static IR drop                        0.045% (0.54 mV), TopMetal1 pins ideal
   Line and branch coverage              97.9% and 97.4%
   Mutants caught                        90% (control logic 100%)
   ====================================  ==============================

Not checked by this run: the kit's density rules (the block carries no metal
fill, which the chip adds), the SRAMs' insides (the kit's black boxes), and
the drop of the chip's own grid, which adds to the block's. The equivalence
check of the final netlist with the RTL rests for 383 of 22,588 compare
points, the resampler's filtered pixels, on 20,000 random cycles rather than
a proof.

Three mutants survive, within the bar of 26 caught of 30. Each was given a
better test, and each is argued unreachable from the ports in the README.
The raw resets are timed by their ``set_max_delay`` alone, with no port
budget, since the specification calls them asynchronous.
