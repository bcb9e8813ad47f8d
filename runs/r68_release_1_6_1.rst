Run r68: sign-off of release 1.6.1 at 100 and 120 MHz
=====================================================

A clean clone of commit 9f6aad5 beside the locked files, with an empty
``build/``, ran ``make -k signoff THREADS=4 SIGNOFF_ARGS="--record -j 6"``.
As in run r64, the 120 MHz configuration was started by hand in the same
clone and build once the layout stood (``signoff run
signoff/rsc_top_120.toml --record -j 6 --out build/signoff-120-hand``),
and the recipe's own run of it was stopped once the 100 MHz configuration
had passed. The final DEF is 6a9420af, the same as run r67's, so the
commit after r67's changes only the stream testbench and a comment of the
sign-off configuration.

.. code-block:: text

   PASS  faults       25 of 25 items passed, 360 s
   figures: ... cell_area_um2=7.8962e+05 ... power_mw=30.735 period_ns=10 setup_slack_ns=0.65384 hold_slack_ns=0.063992 ...
   SIGNOFF PASS rsc_top: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  faults       22 of 22 items passed, 420 s
   figures: ... cell_area_um2=7.8962e+05 ... power_mw=36.861 period_ns=8.333 setup_slack_ns=0.089165 hold_slack_ns=0.063992 ...
   SIGNOFF PASS rsc_top_120: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures against release 1.6 (run r64)
-------------------------------------

.. table:: Release 1.6.1 against release 1.6, sign-off figures

   =======================================  ================  ====================
   Figure                                   Release 1.6       Release 1.6.1
   =======================================  ================  ====================
   Setup, memory test, slow                 1.210 ns          0.654 ns
   Setup, func, slow                        1.897 ns          1.756 ns
   Setup, shift, slow                       3.433 ns          3.588 ns
   Setup at 120 MHz, func, slow             0.230 ns          0.089 ns
   Hold, fast                               0.071 ns          0.064 ns
   Power at 100 and 120 MHz                 29.48, 35.35      30.73, 36.86 mW
   Clock tree power at 100 MHz              8.39 mW           9.13 mW
   Static IR drop at 100 and 120 MHz        2.91, 3.50        3.71, 4.45 mV
   Sign-off's clock skew                    0.279 ns          0.336 ns
   Register skew, make clock-report         0.214 ns          0.315 ns
   Placed standard cells                    778,951 um2       789,620 um2
   Cells synthesized, placed                38,031, 47,594    37,995, 48,807
   Hold cells                               215               234
   Memory-test port nets over 0.35 ns       518 of 2,171      562 of 2,270
   Mutants, design's bench alone            27/30, 14/20      27/30, 14/20
   Mutants with the extra bench             29/30, 15/20      29/30, 15/20
   =======================================  ================  ====================

The clock tree power, the register skew, the port-net count, the hold cells
and the placed cells come from the project's scripts on run r67's build of
the same layout (``make power-split``, ``make clock-report``, ``make
port-slew``, ``make area-report``). The 120 MHz setup path is bank 2's
SRAM read into its capture registers, as in every release since 1.3, and
memory test's runs from ``mbist_sel`` to the read capture flip-flops in the
south band (``signoff/pending``, ``mbist_setup`` and ``setup_120``).

Project scripts
---------------

With the hand run's folder copied to ``build/signoff/rsc_top_120``,
``make -k signoff-scripts THREADS=6`` ran in the same clone. Every script
passed but two, which fail on listed misses, with the same figures as on
run r67's build:

.. code-block:: text

   clock_report: core_clk registers 5588, arrival least 1.648 mean 1.779 largest 1.963 ns, skew 0.315 ns, at most 9 levels
   clock_report: FAIL skew 0.315 ns over 0.200 ns
   port_slew: 562 of 2270 nets over 0.35 ns, worst 1.394 ns
   route margin: overflow 0 tracks
   final_slack: PASS, all 24 comparisons within 0.05 ns of sign-off
   equiv-final: EQUIVALENT, 2678 compare points, 6168 registers against 6213, 29 s
   gate-equiv: PASS, 4 units

The stream testbench passed its four runs at both periods
(``gyro_pause_queue`` in 69 and 67 s), and the probes, proofs, floorplan,
TopMetal2, scan-shift and four-state checks passed. The power split gives
the clock tree 9.13 mW at 100 MHz and 10.94 mW at 120 MHz.

Not run: the release bars (``--release``); the stream testbench on a
netlist.
