Run r51: release 1.4.1 under the release bars at both grades
============================================================

From a clean clone of commit 121b154 (tag ``v1.4.1``), which adds to run
r49's commit 3613df2 r49's records and the documents of release 1.4.1, with
an empty ``build/`` and the locked files beside it,

.. code-block:: text

   make -k signoff THREADS=4 SIGNOFF_ARGS="--release -j 8"

rebuilt every stage, ran both sign-offs under the release bars and then the
project's scripts in 63 min 53 s, exit status 0. The final DEF came out at
sha256 bfdb2382, as in r49.

Run r50, the same command on its own clean clone of 121b154, was ended by a
restart of the machine during the second configuration's checks. Its first
configuration had given SIGNOFF PASS with record 17 of 17; the second had
passed 23 of its checks when it stopped. Nothing of r50 is counted here.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 59 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        45 of 45 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 139 s
   PASS  power        4 of 4 items passed, 294 s
   PASS  drc          3 of 3 items passed, 714 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 726 s
   PASS  gatesim      24 of 24 items passed, 768 s
   PASS  mutants      2 of 2 items passed, 886 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       22 of 22 items passed, 407 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rsc_top: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  bench        16 of 16 items passed, 54 s
   PASS  slack        45 of 45 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  power        4 of 4 items passed, 332 s
   PASS  lvs          10 of 10 items passed, 598 s
   PASS  drc          3 of 3 items passed, 748 s
   PASS  gatesim      24 of 24 items passed, 824 s
   PASS  mutants      2 of 2 items passed, 888 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       22 of 22 items passed, 470 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rsc_top_120: 31 passed; not applicable: frozen, rebuilt, levels

Every recorded figure of both configurations equals r49's (``record``, 17
of 17 each): power 28.96 and 34.73 mW, setup 0.614 and 0.174 ns, hold
0.087 ns. The release bars count the design's own bench alone: lines
99.2%, branches 98.7%, 27 of 30 mutants and 15 of 20 control mutants, with
r49's survivors (21 and 23 of the draw in ``rtl/config_decoder.sv``). The
two rows of ``signoff/pending`` did not stop the release bars.

Every script of ``make signoff-scripts`` passed:

.. code-block:: text

   route margin: overflow 0 tracks
   final_slack: setup_slack_ns: flow 0.5990, sign-off 0.6139, difference -0.0149 ns
   final_slack: hold_slack_ns: flow 0.0872, sign-off 0.0872, difference -0.0000 ns
   final_slack: setup_slack_ns: flow 0.1810, sign-off 0.1735, difference +0.0075 ns
   final_slack: hold_slack_ns: flow 0.0872, sign-off 0.0872, difference -0.0000 ns
   equiv-final: EQUIVALENT, 2678 compare points, 6171 registers against 6212, 21 s
   gate-equiv: PASS, 4 units

among them the route margin with every cut 5% deeper, the model check, the
floorplan and TopMetal2 checks, the index-bound, beat-order, held-word and
pose-file proofs, the probes, and the power split of both grades (28.963
and 34.727 mW, as in r49).

The bench's runs took 44 s at 100 MHz, over sign-off's guidance of 40 s;
at 120 MHz sign-off gave no note. ``signoff/pending`` (``bench_time``)
holds the item.

CI (``make ci`` through ``.ci/run``, from a clean clone with an empty home
folder) passed on commit 121b154 in 634 s.
