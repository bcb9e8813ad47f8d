Run r31: release bars on the commits after release 1.2
======================================================

From a clean clone of commit f605ec4, which adds to release 1.2 (commit
19d4029, tag ``v1.2``) the shared one-corner loading of the final layout's
timing scripts, the proofs' make macro, the gate placement report, the
records of runs r29 and r30 and two rows of the project's own in
``signoff/pending``, with an empty ``build/`` and the locked files beside it,

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_ARGS="--release -j 8"

rebuilt every stage, ran sign-off under the release bars and then the
project's scripts in 25 min 48 s. The final DEF came out at sha256
d8dada77, as in r28 and r29.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 56 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        4 of 4 items passed, 362 s
   PASS  drc          3 of 3 items passed, 608 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 764 s
   PASS  mutants      2 of 2 items passed, 956 s
   PASS  faults       19 of 19 items passed, 137 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rsc_top: 31 passed; not applicable: frozen, rebuilt, levels

Every recorded figure equals r28's (power 30.533 mW, setup 0.243 ns, hold
0.138 ns, skew 0.222 ns, IR drop 3.51 mV), and the mutant draw is r28's (26
of 30, control 15 of 20). The two rows of the project's own in
``signoff/pending`` (the gates' places and the bench's time) did not stop
the release bars. Every project script passed.

The bench's twelve runs took 49 s beside the other checks of the run, 9 s
over sign-off's guidance and 8 s more than in r29, which ran the same bench
under the same options. The gate placement report is not among the scripts
that ``make signoff`` runs; it was run on this layout by hand and printed
the figures of run r30.
