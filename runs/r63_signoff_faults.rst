Run r63: sign-off of the gyro lag change stopped on the gate proof's faults
==========================================================================

A clean clone of commit 9cbdae6 beside the locked files, with an empty
``build/``, ran ``make -k signoff THREADS=4 SIGNOFF_ARGS="--record -j 6"``.
The layout came out as run r62's (final DEF sha256 da72d7dd), and the
100 MHz configuration passed every check but one:

.. code-block:: text

   ERROR faults       18 of 24 items passed, 626 s
           error gate_bank_without_reset: the command fails without the fault: make[2]: *** [tools/tools.mk:406: gate-equiv-unit] Error 3
   SIGNOFF FAIL rsc_top (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

Sign-off plants each fault in a copy of the project and first runs its
command without it. The six gate faults run ``make gate-equiv``, which
proves each gated unit against release 1.1's RTL, and that proof now
refused the unchanged design:

.. code-block:: text

   gate-equiv: gyro_integrator: proof: REJECTED (exit 3): unmatched-top-ports port beat_catches_up of the candidate is no port of the golden

Release 1.6 changed the function of ``gyro_integrator`` and
``frame_control``, which the base does not have. The same change now goes
onto the base copy as a patch (``tests/cases/gate_base``, commits d6c3bf2
and 1c489f6): all four units prove equivalent again (``gyro_integrator``
153 compare points, ``frame_control`` 137), and ``make gate-equiv-faults``
still refuses every gate fault. The recipe stopped after the first
configuration, so the 120 MHz configuration and the project's scripts did
not run. Run r64 signed off commit 1c489f6.

The 100 MHz figures of this run, the same layout as r64's: setup 1.2095 ns
(memory test), 1.8966 ns (func) and 3.4334 ns (shift) at the slow corner,
hold 0.0706 ns at the fast corner, power 29.48 mW, IR drop 2.91 mV, clock
skew 0.279 ns, placed cells 778,951 um2, 0 DRC markers, LVS clean,
coverage 99.2% of lines and 98.7% of branches, mutants 29 of 30 and 15 of
20 (27 and 14 by the design's own bench alone).
