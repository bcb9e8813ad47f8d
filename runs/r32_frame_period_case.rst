Run r32: a bench case for the frame period's upper bits
=======================================================

Runs r28 and r31 left bit 16 of the configuration decoder's pending frame
period stuck at 0 as a survivor of the mutant draw:

.. code-block:: text

   note: survivor 21 (all): rtl/config_decoder.sv:118: u_config_decoder.pending_frame_period[16]
         stuck at 0 (Yosys's $dff, pin Q, bit 16 of 32)

The period only counts for a frame that starts without a packet, which
takes the previous start plus the period. The locked bench chains such
frames in ``config_change`` at a period of 0x9F00 gyro ticks, so no run sets
a bit above 15.

Case
----

``tests/gen_cases.py`` now makes ``frame_period_long``: one packet with a
period of 0x1A4C0 ticks (bit 16 and bits below it set) and three frames of
128 x 32 pixels without further packets, so that the second and third
frames start at 0x1A4C0 and 0x34980 ticks after the first. The gyro rates
wander through all three frames, so a wrong start moves every row's pose.
The bench runs it as the stream test of ``config_change`` with
``+case=frame_period_long``, as a fourth line of the extra bench in
``signoff/rsc_top.toml``; ``make extra-bench`` runs every line of that extra
bench. It checks 12,288 output beats in 14,148 cycles (under 1 s).

With ``tests/faults/frame_period_bit16.patch``, which clears bit 16 as the
period is loaded, the run fails:

.. code-block:: text

   96515.0 ns: frame 2 done, 128 x 32, 2374 errors so far
   137475.0 ns: frame 3 done, 128 x 32, 6331 errors so far
   config_change: 6331 errors
   BENCH FAIL

The patch stands as a fault of the sign-off configuration with the command
``make extra-bench``.

Sign-off groups
---------------

Two runs of sign-off groups, each with 8 jobs and its own output folder, ran on commit
46492c3 with these changes:

.. table:: Sign-off groups

   ==================  ==========================================================
   Group               Result
   ==================  ==========================================================
   bench, faults       pass; faults 20 of 20, the new one included
   mutants, coverage   pass; 28 of 30 with the extra bench (26 by the design's own
                       bench, which binds at a release), control 15 of 20;
                       lines 99.19%, branches 98.91%
   ==================  ==========================================================

The survivors with the extra bench are the write enable of bank 2 at
``line_buffer.sv:39`` and bit 10 of ``ctx_cx``'s reset value, both argued
unreachable in the README. The frame-period survivor and the inverted
``!wait_over`` of release 1.1 are caught by the extra bench.

The bench's twelve runs took 50 s beside the faults group, against sign-off's
guidance of 40 s. No layout or whole sign-off ran: the change adds a case, a
fault and a make target, and changes no design, constraint or layout file.
CI (``.ci/run`` from a clean clone with an empty home folder) passed on
commit 46492c3, before this change, in 633 s.
