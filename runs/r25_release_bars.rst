Run r25: release 1.1 under the release bars
===========================================

Commit 051a838, which the README names as release 1.1 (tag ``v1.1``), went
through ``make signoff`` from a clean clone with an empty ``build/``, with
sign-off's release bars for both configurations, under which nothing may be
open and every recorded figure is compared with ``runs/signoff.csv``
(``rsc_top`` from run r21, ``rsc_top_eco`` from run r24):

.. code-block:: text

   make -j2 signoff THREADS=4 SIGNOFF_ARGS="--release -j 6" ECO_SIGNOFF_ARGS="--release -j 6"

It took 30 min 49 s of wall time, with the two configurations side by side,
and every script of the project passed on both layouts.

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  mutants      2 of 2 items passed, 1396 s
   PASS  gatesim      24 of 24 items passed, 1412 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 26 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rsc_top_eco: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS rsc_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Both final DEFs equal those of run r24 (release 1.0.1's at sha256
a16f2902, release 1.1's at c42fa178), and every recorded figure equals r24's for release 1.1 and
r21's for release 1.0.1. Coverage of release 1.1 is 99.18% of lines and
98.91% of branches by the design's own bench, which is what binds at a
release, and the coverage report names no line or branch of the change
among the uncovered (the two that it names in ``frame_control`` and
``gyro_integrator`` were uncovered in r21 too).

Under the release bars the extra bench of the lag runs does not count, so
the mutant of the lag wait's clear (``'!wait_over' inverted``) survives
there: 27 of 30 caught (the bar is 26), all 20 control mutants caught. The
lag runs catch it outside the release bars (28 of 30, after run r24), and
its fault is caught by the lag runs' own make target. The main bench
cannot take the lag runs, since it holds sign-off's twelve runs already.

Run alone on a quiet machine afterwards, the bench check's twelve runs took
30.8 s of simulation for release 1.1 and 31.3 s for release 1.0.1
(``rtl_simulation_s``), against sign-off's guidance of 40 s.

CI (``.ci/run``) passed on the same commit from a clean clone with an empty
home folder in 420 s, with the ECO configuration's lock, design and bench
checks on the patched copy.
