Run r15: release 1.0 under the release bars
===========================================

Commit d2cca15, which marks release 1.0 in the README (tag ``v1.0``), went
through ``make signoff`` once more from a clean clone with an empty
``build/``, this time with sign-off's release bars, under which nothing may
be open and every recorded figure is compared with ``runs/signoff.csv``
(written by run r14):

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_ARGS="--release -j 10"

It took 17 minutes 33 seconds of wall time, on a quieter machine than run
r14, whose DRC alone took 36 minutes.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 39 s
   PASS  placement    3 of 3 items passed, 41 s
   PASS  slack        45 of 45 items passed, 128 s
   PASS  rtl          7 of 7 items passed, 478 s
   PASS  gatesim      24 of 24 items passed, 716 s
   PASS  lvs          10 of 10 items passed, 725 s
   PASS  drc          3 of 3 items passed, 741 s
   PASS  mutants      2 of 2 items passed, 822 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pixels_per_cycle=1 synth_cells=43494 power_mw=63.047
            setup_slack_ns=0.94119 hold_slack_ns=0.10235 timed_endpoints=50242
   SIGNOFF PASS rsc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run r14's, as the design files equal those of commit
c4cab04. The project's scripts passed as in r14: the floorplan and scan
checks, the TopMetal2 check, the timing models' check (408 figures), the
final netlist's equivalence (``EQUIVALENT, 2600 compare points``), the
index-bound proofs and the register check. What r14 leaves unchecked holds
here too.
