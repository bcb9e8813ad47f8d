Run r67: sign-off of the gyro restart change, stopped on one fault
================================================================

A clean clone of commit 1d91b2b beside the locked files, with an empty
``build/``, ran ``make -k signoff THREADS=4 SIGNOFF_ARGS="--record -j 6"``.
The 120 MHz configuration was started by hand in the same clone once the
layout stood (``signoff run signoff/rsc_top_120.toml --record -j 6 --out
build/signoff-120-hand``). The final DEF is 6a9420af, the same as run
r66's last trial.

.. code-block:: text

   FAIL  faults       24 of 25 items passed, 678 s
           fail lag_kept_over_restart: the command exited with 0 and did not print 'failed'
   SIGNOFF FAIL rsc_top (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record
   PASS  goals        4 of 4 items passed, 0 s          (rsc_top_120, every check passed)

Every other check passed in both configurations. The fault
``lag_kept_over_restart`` leaves ``lag_beat_seen`` set over a gyro
restart. Release 1.6 caught it by ``gyro_reset_lag``'s frame 1, whose first
poses fell back. Since commit fcc519d the restart in the lag state also
clears the wait count, and the note kept over it clears in the first cycle
outside a lag wait, since the count is then below the timeout. Its only
effect left is on the fallback timing of a gyro restart inside a lag wait,
which no case of either bench makes. Commit 9f6aad5 adds a checker to the
stream testbench that holds the restart's register rules at every gyro
restart, and the fault fails it at ``gyro_reset_lag``'s second restart:

.. code-block:: text

   ERROR: tb/gyro_stream_tb.sv:533: restart rules: lag_beat_seen is 1 after gyro restart 2
   stream-bench: gyro_reset_lag at 10 ns failed in 2 s, log build/stream-fault/gyro_reset_lag_10.log

Project scripts
---------------

With the hand run's folder copied to ``build/signoff/rsc_top_120``,
``make -k signoff-scripts`` ran in the same clone. The slack comparison
passed, all 24 comparisons within 0.7 ps. The route margin at 5% had no
overflow, the gate proof passed its four units and the probes and proofs
passed. Two scripts failed on listed misses:

.. code-block:: text

   clock_report: core_clk registers 5588, arrival least 1.648 mean 1.779 largest 1.963 ns, skew 0.315 ns, at most 9 levels
   clock_report: FAIL skew 0.315 ns over 0.200 ns
   port_slew: 562 of 2270 nets over 0.35 ns, worst 1.394 ns
   port_slew: FAIL

Figures of this run are those of run r68, on the same layout, and the
record lists them there.
