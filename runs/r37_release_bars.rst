Run r37: release 1.3 under the release bars at both grades
==========================================================

From a clean clone of commit 28895a6 (tag ``v1.3``), which adds to run r36's
commit r36's records, the documents of release 1.3 and the power split of
both grades, with an empty ``build/`` and the locked files beside it,

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_ARGS="--release -j 8"

rebuilt every stage, ran both sign-offs under the release bars and then the
project's scripts in 52 min 42 s. The final DEF came out at sha256
5f44011e, as in r36.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 59 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 121 s
   PASS  slack        45 of 45 items passed, 185 s
   PASS  power        4 of 4 items passed, 323 s
   PASS  drc          3 of 3 items passed, 680 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 708 s
   PASS  gatesim      24 of 24 items passed, 820 s
   PASS  mutants      2 of 2 items passed, 938 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       22 of 22 items passed, 278 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rsc_top: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  bench        16 of 16 items passed, 46 s
           note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  slack        45 of 45 items passed, 143 s
   PASS  power        4 of 4 items passed, 321 s
   PASS  lvs          10 of 10 items passed, 605 s
   PASS  drc          3 of 3 items passed, 714 s
   PASS  gatesim      24 of 24 items passed, 782 s
   PASS  mutants      2 of 2 items passed, 892 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       22 of 22 items passed, 264 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rsc_top_120: 31 passed; not applicable: frozen, rebuilt, levels

Every recorded figure of both configurations equals r36's (``record``, 17
of 17 each): power 31.31 and 37.55 mW, setup 0.967 and 0.169 ns, hold
0.064 ns. The release bars count the design's own bench alone: lines
99.2%, branches 98.9%, 27 of 30 mutants and 15 of 20 control mutants, with
r36's survivors. The two rows of ``signoff/pending`` did not stop the
release bars. Every project script passed, among them the route margin,
the flow's slack against both sign-offs, the final netlist's equivalence
(2,678 compare points) and the power split of both grades (31.31 and
37.55 mW, as in r36).

In release runs sign-off leaves out the kit's extra DRC rules for a block
of over 10,000 cells; run r36 ran them with 0 markers on the same DEF.

CI (``make ci`` through ``.ci/run``, from a clean clone with an empty home
folder) passed on the same commit in 638 s, beside this run.
