Run r44: sign-off of release 1.4 at 100 MHz, failed on a fault's patch
=======================================================================

A clean clone of commit 15df7b1 with an empty ``build/`` ran ``make signoff
THREADS=4 SIGNOFF_ARGS="--record -j 8"``. The layout ended with setup
0.190 ns at 120 MHz and hold 0.092 ns in the flow and 779,314 um2 of
standard cells (final DEF sha256 561efe99), the model check passed at
11.5 ps, and ``make eco-trial`` on the layout passed (1 min 45 s). The
sign-off at 100 MHz then failed, after 45 min 28 s:

.. code-block:: text

   PASS  clocks       24 of 24 items passed, 329 s
   PASS  mutants      2 of 2 items passed, 1245 s
   PASS  drc          3 of 3 items passed, 2165 s
   ERROR faults       21 of 22 items passed, 312 s
           error gate_entry_without_write: patch: there is no file tests/faults/gate_entry_without_write.patch
   SIGNOFF FAIL rsc_top (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, rebuilt, levels, record

``make signoff`` stopped there, so the 120 MHz configuration and the
project's scripts did not run.

Causes and fixes
----------------

* The sign-off configurations still planted
  ``tests/faults/gate_entry_without_write.patch`` against ``make
  gate-equiv``. Release 1.4 renamed the patch and proves the register
  file with ``make pose-file-proof``, so the fault now runs that proof and
  must make it say ``Assert failed`` (commit e0d3049). Release 1.3's file
  stands in ``formal/pose_file_base.sv``, written by ``make pose-file-base``
  from git, since sign-off plants a fault in a copy of the project.
* The clone stood where the locked files were not beside it, so sign-off
  reported its lock check as not applicable. The release runs are made
  from a clone beside them.
* The run's figures showed one more miss before the project's scripts
  came to it: memory test's worst setup was 0.634 ns at sign-off against
  0.684 ns in the flow, 50.02 ps apart, over the 50 ps of ``make
  slack-against-signoff``. Sign-off's path runs from ``mbist_a_din[9]``
  through the port's ``sg13g2_buf_1`` at 0.64 ns of slew and a repair
  buffer driving 352 fF at 1.12 ns of slew into bank 1's ``A_DIN[9]``.
  Stage by stage, sign-off saw 6% more load on the port buffer's net
  (+24 ps) and a few ps more on each later stage and on the clock. Three
  trials followed, each on this layout's settings:

  .. table:: Trials against the 50 ps

     =====  ===============================================  =============================================
     Trial  Change                                           Result
     =====  ===============================================  =============================================
     g8     every net held to 0.6 ns of slew in the layout   global route 10 tracks over capacity
     g9     the ECO stage upsizes the drivers of the 973     the ECO's route 4 tracks over
            nets over 0.6 ns
     g10    the same for the 92 nets over 1.0 ns             the ECO's route 6 tracks over
     g11    the global route's repair keeps 60% of the       the ECO's route 1 track over
            2.5 ns slew limit in hand
     g12    ports buffered with ``sg13g2_buf_4``             100 MHz: flow 0.719, sign-off 0.683 ns (35.8 ps);
                                                             120 MHz: flow 0.162, sign-off 0.164 ns
     =====  ===============================================  =============================================

  Commit 86a4447 takes g12's port buffers.

Sign-off's figures at 100 MHz on this layout (not signed off):

.. table:: Run r44 at 100 MHz

   ===========================  =========================================
   Figure                       Value
   ===========================  =========================================
   Setup slack, slow            0.634 ns (mbist), 1.855 ns (func),
                                2.944 ns (shift)
   Hold slack, fast             0.091 ns
   Power                        29.61 mW against the goal of 33.6 mW
   Static IR drop               3.38 mV (0.28%)
   Clock skew                   0.302 ns
   Coverage                     99.2% lines, 98.7% branches
   Mutants                      27 of 30, 15 of 20 control
   DRC and LVS                  0 markers, LVS clean
   ===========================  =========================================
