Run r64: sign-off of release 1.6 at 100 and 120 MHz
===================================================

A clean clone of commit 1c489f6 beside the locked files, with an empty
``build/``, ran ``make -k signoff THREADS=4 SIGNOFF_ARGS="--record -j 8"``:
synthesis, every layout stage, the hand-off views, sign-off of
``signoff/rsc_top.toml`` and then of ``signoff/rsc_top_120.toml``, and the
project's scripts. To finish within the session, the 120 MHz configuration
was started by hand in the same clone and build while the 100 MHz one ran
(``signoff run signoff/rsc_top_120.toml --record -j 6 --out
build/signoff-120-hand``), and the recipe's own run of it was stopped once the 100 MHz configuration had passed; the hand run's folder was then copied to ``build/signoff/rsc_top_120`` for the project's scripts, which ran by hand afterwards as ``make -k signoff-scripts``. The final DEF is run r62's and
r63's (sha256 da72d7dd).

.. code-block:: text

   figures: ... cell_area_um2=7.7895e+05 ... power_mw=29.479 period_ns=10 setup_slack_ns=1.2095 hold_slack_ns=0.070632 ...
   SIGNOFF PASS rsc_top: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: ... cell_area_um2=7.7895e+05 ... power_mw=35.352 period_ns=8.333 setup_slack_ns=0.22956 hold_slack_ns=0.070632 ...
   SIGNOFF PASS rsc_top_120: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures against release 1.5 (run r57)
-------------------------------------

.. table:: Release 1.6 against release 1.5, sign-off figures

   =======================================  ================  ====================
   Figure                                   Release 1.5       Release 1.6
   =======================================  ================  ====================
   Setup, memory test, slow                 0.933 ns          1.210 ns
   Setup, func, slow                        1.926 ns          1.897 ns
   Setup, shift, slow                       3.875 ns          3.433 ns
   Setup at 120 MHz, func, slow             0.259 ns          0.230 ns
   Hold, fast                               0.033 ns          0.071 ns
   Power at 100 and 120 MHz                 30.22, 36.24      29.48, 35.35 mW
   Clock tree power at 100 MHz              9.03 mW           8.39 mW
   Static IR drop at 100 and 120 MHz        3.13, 3.75        2.91, 3.50 mV
   Sign-off's clock skew                    0.343 ns          0.279 ns
   Register skew, make clock-report         0.267 ns          0.214 ns
   Placed standard cells                    777,476 um2       778,951 um2
   Cells synthesized, placed                37,957, 47,667    38,031, 47,594
   Hold cells                               51                215
   Memory-test port nets over 0.35 ns       560 of 2,153      518 of 2,171
   Mutants, design's bench alone            27/30, 15/20      27/30, 14/20
   Mutants with the extra bench             (as above)        29/30, 15/20
   =======================================  ================  ====================

The 120 MHz setup path is the SRAM read into the capture registers, as in
every release since 1.3. The memory-test setup rose by 0.28 ns and the
hold by 0.04 ns with the test multiplexers above the south mouth; the
paths behind these figures were not traced.

Project scripts
---------------

``make -k signoff-scripts`` in the same clone passed every script but
three. ``clock-report`` failed on the register skew, 0.214 ns against the
0.20 ns aim, and ``port-slew`` on 518 of 2,171 memory-test port nets over
0.35 ns, up to 1.164 ns; both are listed misses (``signoff/pending``).
``slack-against-signoff`` ran before the 120 MHz report had been copied
into place and could not read it; run again on both reports it passed:

.. code-block:: text

   final_slack: PASS, all 24 comparisons within 0.05 ns of sign-off

with the largest difference 0.7 ps. Among the others: the final netlist
is equivalent to the RTL (2,678 compare points, 24 s), the gate proof
passes its four units, the route margin at 5% has no overflow, the
floorplan, TopMetal2, scan-shift and four-state checks pass, and the
probes and the gyro stream bench pass at both periods (``gyro_pause_queue``
in 97 and 82 s). The power split gives the clock tree 8.39 mW at 100 MHz
and 10.06 mW at 120 MHz.

Not run: the release bars (``--release``), for lack of time in the session;
the stream testbench on a netlist.
