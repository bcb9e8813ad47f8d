Run r22: release 1.0.1 under the release bars
=============================================

Commit 6795879, which marks release 1.0.1 in the README (tag ``v1.0.1``),
went through ``make signoff`` once more from a clean clone with an empty
``build/``, with sign-off's release bars, under which nothing may be open
and every recorded figure is compared with ``runs/signoff.csv`` (written by
run r21):

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_ARGS="--release -j 10"

It took 18 min 33 s of wall time on a quiet machine, against 55 min 30 s
for run r21, whose DRC ran beside another sign-off.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 46 s
   PASS  slack        45 of 45 items passed, 143 s
   PASS  rtl          7 of 7 items passed, 509 s
   PASS  drc          3 of 3 items passed, 656 s
   PASS  lvs          10 of 10 items passed, 685 s
   PASS  mutants      2 of 2 items passed, 749 s
   PASS  gatesim      24 of 24 items passed, 798 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pixels_per_cycle=1 bench_cycles=16384 synth_cells=43494 die_area_um2=6.1585e+06 core_area_um2=6.0737e+06 cell_area_um2=8.7189e+05 wire_length_um=4.5616e+06 power_mw=63.364 period_ns=10
   SIGNOFF PASS rsc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF has sha256 a16f2902, as in r21, and every recorded figure
equals r21's. The project's scripts passed as in r21: the floorplan and scan
checks, the TopMetal2 check, the model check (440 figures, worst difference
16.3 ps), the final netlist's equivalence (``EQUIVALENT, 2600 compare
points``), the index-bound proofs, the dead-register check (81 spare
flip-flops counted apart) and the timing report by group. What r21 leaves
unchecked holds here too.
