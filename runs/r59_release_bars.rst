Run r59: release 1.5 under the release bars
===========================================

From a clean clone of the release commit e7fcbc6 with an empty ``build/``
and the locked files beside it, ``make -k signoff THREADS=4
SIGNOFF_ARGS="--release -j 8"`` rebuilt the block and ran sign-off under
the release bars in both configurations, then the project's scripts. The
final DEF is run r57's (sha256 a285716d). The run took 1 h 3 min.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rsc_top: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rsc_top_120: 31 passed; not applicable: frozen, rebuilt, levels

Every recorded figure equals run r57's in both configurations. The
project's scripts gave:

.. code-block:: text

   check_floorplan: PASS, 0 failures                      (placed and final)
   check_topmetal2: PASS, 0 places under 5.0 um beside a wide line over 50 um
   equiv-final: EQUIVALENT, 2678 compare points, 6171 registers against 6212, 26 s
   route margin: overflow 0 tracks
   gate-equiv: PASS, 4 units
   clock_report: FAIL skew 0.267 ns over 0.200 ns
   final_slack: FAIL 4 of 24 comparisons

The four-state reset run, the scan shift through every chain, the probes,
the proofs, the dead-register check, the timing report and the power split
passed. The two failures are release 1.5's listed misses, ``clock_skew``
and ``slack_against_signoff`` in ``signoff/pending``: the registers' skew
of 0.267 ns against 0.20 ns, and setup at the slow corner in func,
func_120 and shift 60 ps under sign-off's. With them ``make -k`` exits 2.
The power split gives the clock tree 9.03 mW at 100 MHz, as run r55
measured.
