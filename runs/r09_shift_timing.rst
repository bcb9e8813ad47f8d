Run r09: scan_en timed in shift mode
====================================

A second reading of the plan (review item DR-23) found that every mode held
``scan_en`` by case analysis, so no mode timed its paths. The shift mode's
constraints now leave it free with its 16 ns budget. The layout does not
change: the flow reads its own constraints, and a rebuild gives the same
final DEF.

Sign-off's timing group on the final layout then timed 50,221 endpoints
instead of 43,543 and passed every mode and corner:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   setup_slack_shift_slow_1p08V_125C_ns 3.576714
   hold_slack_shift_fast_1p32V_m40C_ns 0.126497

A whole sign-off run at commit d690560 then failed one check, which the
change had opened:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed
         fail unlisted/shift: 2 crossings with no [[crossing]] entry:
         core_rst_n (asynchronous) to u_core_reset.sampled (core_clk),
         gyro_rst_n (asynchronous) to u_gyro_reset.sampled (gyro_clk)

With ``scan_en`` no longer constant, sign-off searches shift mode for
crossings, which it had skipped before. The reset pins' entry now names shift
as well as memory test, and the crossings check passes. That run was stopped
once the failure was known, before its DRC ended; run r10 is the whole run
that followed.
