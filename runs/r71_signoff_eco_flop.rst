Run r71: sign-off of the held count's clear, stopped by one flip-flop size
=========================================================================

A clean clone of commit 7c835a2 beside the locked files, with an empty
``build/``, ran ``make -k signoff THREADS=4 SIGNOFF_ARGS="--record -j 6"``.
The 120 MHz configuration was started by hand in the same clone once the
layout stood (``signoff run signoff/rsc_top_120.toml --record -j 6 --out
build/signoff-120-hand``), and the recipe's own run of it was stopped once
the 100 MHz configuration had passed. The final DEF is 9fb4af86, the same
as the last trial of run r69.

.. code-block:: text

   PASS  faults       27 of 27 items passed, 360 s
   figures: ... synth_cells=38068 ... cell_area_um2=7.9172e+05 wire_length_um=3.9722e+06 power_mw=29.955 period_ns=10 setup_slack_ns=1.0709 hold_slack_ns=0.06898 ...
   SIGNOFF PASS rsc_top: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  faults       22 of 22 items passed, 369 s
   figures: ... power_mw=35.925 period_ns=8.333 setup_slack_ns=0.21793 hold_slack_ns=0.06898 ...
   SIGNOFF PASS rsc_top_120: 30 passed; not applicable: frozen, rebuilt, levels, record

The faults check ran the two new faults of the held count,
``lag_count_mark_dropped`` and ``lag_count_mark_kept``, and every other
lag fault, including the four whose patches follow the changed line.
Mutants were 29 of 30 and 15 of 20 at 100 MHz, and 29 of 30 and 14 of 20
at 120 MHz.

Project scripts
---------------

With the hand run's folder copied to ``build/signoff/rsc_top_120``,
``make -k signoff-scripts THREADS=6`` ran in the same clone. Beside the two
listed misses, the final floorplan check failed:

.. code-block:: text

   FAIL every flip-flop is sg13g2_sdfrbpq_1 (6043 and 80 spare) (also sg13g2_sdfrbpq_2)
   check_floorplan: FAIL, 1 failures
   clock_report: core_clk registers 5591, arrival least 1.671 mean 1.796 largest 2.008 ns, skew 0.337 ns, at most 9 levels
   port_slew: 533 of 2381 nets over 0.35 ns, worst 1.253 ns
   final_slack: PASS, all 24 comparisons within 0.05 ns of sign-off
   equiv-final: EQUIVALENT, 2678 compare points, 6169 registers against 6214, 24 s

The ECO stage's load repair had given the read-enable flip-flop of the
sixth bilinear reader the next size of its family:

.. code-block:: text

   eco: u_bilinear_resampler.g_fetch\[5\].u_reader.read_enable$_SDFFE_PP0P_ sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2

The repair took the next size of any family and ignored the cells that the
flow keeps out of use. Run r66 had shown the same repair on four scan
flip-flops in a trial. Commit 971f28a keeps a scan flip-flop's size and
puts ``sg13g2_buf_4`` on its output net, and skips any size in the flow's
``dont_use_cells``. On a copy of this run's build the ECO stage buffered
that net, routed with no overflow, and gave the same final slack. Its DEF
(49f8d3b7) passed the final floorplan check.

The stream testbench passed its six runs at both periods
(``gyro_pause_queue`` in 68 and 66 s). The route margin at 5%, the gate
proof, the probes and the other checks passed.

Not run: the release bars (``--release``), and sign-off of commit 971f28a,
which run r72 makes.
