Run r47: release 1.4 under the release bars at both grades
==========================================================

From a clean clone of commit 6149921 (tag ``v1.4``), which adds to run r46's
commit 86a4447 r46's records and the documents of release 1.4, with an
empty ``build/`` and the locked files beside it,

.. code-block:: text

   make -k signoff THREADS=4 SIGNOFF_ARGS="--release -j 8"

rebuilt every stage, ran both sign-offs under the release bars and then the
project's scripts in 70 min 13 s. ``-k`` let the scripts go on past the
route margin, which run r46 had seen fail. The final DEF came out at sha256
21b09efa, as in r46.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 82 s
           note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  slack        45 of 45 items passed, 192 s
   PASS  power        4 of 4 items passed, 410 s
   PASS  drc          3 of 3 items passed, 672 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 876 s
   PASS  gatesim      24 of 24 items passed, 926 s
   PASS  mutants      2 of 2 items passed, 1022 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       22 of 22 items passed, 441 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rsc_top: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  bench        16 of 16 items passed, 59 s
           note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 117 s
   PASS  slack        45 of 45 items passed, 206 s
   PASS  power        4 of 4 items passed, 372 s
   PASS  drc          3 of 3 items passed, 764 s
   PASS  gatesim      24 of 24 items passed, 870 s
   PASS  lvs          10 of 10 items passed, 984 s
   PASS  mutants      2 of 2 items passed, 1028 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       22 of 22 items passed, 489 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rsc_top_120: 31 passed; not applicable: frozen, rebuilt, levels

Every recorded figure of both configurations equals r46's (``record``, 17
of 17 each): power 28.75 and 34.47 mW, setup 0.683 and 0.164 ns, hold
0.087 ns. The release bars count the design's own bench alone: lines
99.2%, branches 98.7%, 27 of 30 mutants and 15 of 20 control mutants, with
r46's survivors. The three rows of ``signoff/pending`` did not stop the
release bars.

Of the project's scripts, the route margin failed as in r46, on the same
database:

.. code-block:: text

   route margin: overflow 1 tracks
   Error: route_margin.tcl, 25 route margin: 1 tracks over capacity with cuts 5.0% deeper, listed in build/rsc_top/layout/route_margin.congestion

Every other script of ``make signoff-scripts`` passed, among them the
flow's slack against both sign-offs (setup +0.036 and -0.002 ns, hold
+0.002 ns), the final netlist's equivalence (2,678 compare points, 27 s),
the index-bound, beat-order, held-word and pose-file proofs and the power
split of both grades (28.75 and 34.47 mW, as in r46).

The bench's runs took 61 s and 51 s, over sign-off's guidance of 40 s, as
``signoff/pending`` (``bench_time``) holds.

CI (``make ci`` through ``.ci/run``, from a clean clone with an empty home
folder) passed on the same commit in 763 s, beside this run.
