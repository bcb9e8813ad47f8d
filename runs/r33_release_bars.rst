Run r33: release bars with the new bench cases
==============================================

From a clean clone of commit e02cdb1, which adds to run r31's commit the
extra bench's cases ``frame_period_long`` (run r32) and ``gyro_lag_return``,
``gyro_lag_stop`` and ``gyro_lag_breaks`` (review items DR-36 to DR-38),
their three faults, the lag probe's corrections and ``make extra-bench``,
with an empty ``build/`` and the locked files beside it,

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_ARGS="--release -j 8"

rebuilt every stage, ran sign-off under the release bars and then the
project's scripts in 26 min 37 s. The final DEF came out at sha256
d8dada77, as in r28.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 53 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 127 s
   PASS  power        4 of 4 items passed, 378 s
   PASS  lvs          10 of 10 items passed, 682 s
   PASS  drc          3 of 3 items passed, 727 s
   PASS  gatesim      24 of 24 items passed, 869 s
   PASS  mutants      2 of 2 items passed, 974 s
   PASS  faults       22 of 22 items passed, 163 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rsc_top: 31 passed; not applicable: frozen, rebuilt, levels

Every recorded figure equals r28's (power 30.533 mW, setup 0.243 ns, hold
0.138 ns, skew 0.222 ns, IR drop 3.51 mV). The release bars count the
design's own bench alone: lines 99.19%, branches 98.91%, 26 of 30 mutants
and 15 of 20 control mutants, with the survivors of r31. The extra bench,
which the bars leave out, catches two of them (run r32). Every project
script passed, the lag probe over its six runs and the held-word probe over
its eighteen among them.

The bench's twelve runs took 43 s beside the other checks. Run one after
another on the idle machine at this commit, with the bench compiled by the
faults group of run r32, they took 42.1 s (``counter_wrap`` 34.8 s,
``full_frame`` 4.0 s) and the extra bench's seven runs 1.0 s.
