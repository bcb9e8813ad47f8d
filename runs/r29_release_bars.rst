Run r29: release 1.2 under the release bars
===========================================

From a clean clone of commit 19d4029, which adds run r28's recorded figures
to c2bb327 and changes no design, constraint or layout file, with an empty
``build/`` and the locked files beside it,

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_ARGS="--release -j 8"

rebuilt every stage, ran sign-off under the release bars and then the
project's scripts in 25 min 46 s. The final DEF came out at sha256
d8dada77, as in r28.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 62 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  power        4 of 4 items passed, 342 s
   PASS  lvs          10 of 10 items passed, 661 s
   PASS  drc          3 of 3 items passed, 744 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 862 s
   PASS  mutants      2 of 2 items passed, 960 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       19 of 19 items passed, 140 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rsc_top: 31 passed; not applicable: frozen, rebuilt, levels

Every recorded figure equals r28's (power 30.533 mW, setup 0.243 ns, hold
0.138 ns). Under the bars the design's own bench covered 99.19% of lines and
98.91% of branches and caught 26 of 30 mutants and 15 of 20 control
mutants (bars 26 and 14), the same draw as r28. Every project script
passed, as in r28: the floorplan, scan, TopMetal2, model, dead-register,
four-state, shift and timing checks, the final equivalence (2,678 compare
points), the index-bound, beat-order, held-word and gate proofs, the five
probes over their runs and the flow's slack against sign-off's.

The bench's twelve runs took 41 s beside the other work of the run, 1 s
over sign-off's guidance; alone they take 39.4 s (r28). Commit 19d4029 is
release 1.2, tag ``v1.2``. DRC ran without the kit's extra rules under the
bars; r28 ran them on the same GDS with no marker. Density was not checked.
