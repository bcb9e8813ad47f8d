Run r72: sign-off of release 1.6.2 at 100 and 120 MHz
=====================================================

A clean clone of commit 971f28a beside the locked files, with an empty
``build/``, ran ``make -k signoff THREADS=4 SIGNOFF_ARGS="--record -j 6"``.
As in run r71, the 120 MHz configuration was started by hand in the same
clone and build once the layout stood (``signoff run
signoff/rsc_top_120.toml --record -j 6 --out build/signoff-120-hand``),
and the recipe's own run of it was stopped once the 100 MHz configuration
had passed. The final DEF is 49f8d3b7, the same as the ECO trial on run
r71's build. Against run r71's layout, the ECO stage gives the sixth
bilinear reader's read-enable flip-flop a buffer instead of a larger size:

.. code-block:: text

   eco: u_bilinear_resampler.g_fetch\[5\].u_reader.read_enable$_SDFFE_PP0P_ sg13g2_sdfrbpq_1, output net _1285_ buffered with sg13g2_buf_4
   PASS  faults       27 of 27 items passed, 367 s
   figures: ... synth_cells=38068 ... cell_area_um2=7.9173e+05 wire_length_um=3.9722e+06 power_mw=29.956 period_ns=10 setup_slack_ns=1.0709 hold_slack_ns=0.06898 ...
   SIGNOFF PASS rsc_top: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  faults       22 of 22 items passed, 345 s
   SIGNOFF PASS rsc_top_120: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures against release 1.6.1 (run r68)
---------------------------------------

.. table:: Release 1.6.2 against release 1.6.1, sign-off figures

   =======================================  ================  ====================
   Figure                                   Release 1.6.1     Release 1.6.2
   =======================================  ================  ====================
   Setup, memory test, slow                 0.654 ns          1.071 ns
   Setup, func, slow                        1.756 ns          1.885 ns
   Setup, shift, slow                       3.588 ns          3.387 ns
   Setup at 120 MHz, func, slow             0.089 ns          0.218 ns
   Hold, fast                               0.064 ns          0.069 ns
   Power at 100 and 120 MHz                 30.73, 36.86      29.96, 35.93 mW
   Clock tree power at 100 MHz              9.13 mW           8.62 mW
   Static IR drop at 100 and 120 MHz        3.71, 4.45        3.46, 4.15 mV
   Sign-off's clock skew                    0.336 ns          0.378 ns
   Register skew, make clock-report         0.315 ns          0.337 ns
   Routed wire                              4,199,080 um      3,972,210 um
   Placed standard cells                    789,620 um2       791,730 um2
   Cells synthesized, placed                37,995, 48,807    38,068, 49,404
   Hold cells                               234               220
   Memory-test port nets over 0.35 ns       562 of 2,270      533 of 2,381
   Mutants, design's bench alone            27/30, 14/20      28/30, 14/20
   Mutants with the extra bench             29/30, 15/20      29/30, 15/20
   The bench's twelve runs, sign-off        73 s              36.7 s
   =======================================  ================  ====================

The clock tree power, the register skew, the port-net count, the hold cells
and the placed cells come from the project's scripts on this run's build
(``make power-split``, ``make clock-report``, ``make port-slew``, ``make
area-report``). Memory test's worst path now runs from ``mbist_b_addr[7]``
to bank 0's ``B_BIST_ADDR[7]``, and the 120 MHz grade's is bank 4's SRAM
read into its capture register (``B_DOUT[0]`` to ``capture[0]``). Both are
over the aims that ``signoff/pending`` held them to
(0.9 ns and 0.174 ns). The mutants that survive are the same six as in run
r68. The bench's time depends on the load beside it: sign-off gave no note
on it this time (it notes a time over 40 s).

Project scripts
---------------

With the hand run's folder copied to ``build/signoff/rsc_top_120``,
``make -k signoff-scripts THREADS=6`` ran in the same clone. Every script
passed but two, which fail on listed misses:

.. code-block:: text

   check_floorplan: PASS, 0 failures
   clock_report: core_clk registers 5591, arrival least 1.671 mean 1.796 largest 2.008 ns, skew 0.337 ns, at most 9 levels
   clock_report: FAIL skew 0.337 ns over 0.200 ns
   port_slew: 533 of 2381 nets over 0.35 ns, worst 1.253 ns
   route margin: overflow 0 tracks
   final_slack: PASS, all 24 comparisons within 0.05 ns of sign-off
   equiv-final: EQUIVALENT, 2678 compare points, 6169 registers against 6214, 25 s
   gate-equiv: PASS, 4 units

The stream testbench passed its six runs at both periods
(``gyro_pause_queue`` in 68 and 67 s), and the probes, proofs, floorplan,
TopMetal2, scan-shift and four-state checks passed. The power split gives
the clock tree 8.62 mW at 100 MHz and 10.34 mW at 120 MHz.

CI (``.ci/run`` with an empty ``HOME``, from a clean clone) passed at
commit 971f28a in 570 s.

Not run: the release bars (``--release``); the stream testbench on a
netlist.
