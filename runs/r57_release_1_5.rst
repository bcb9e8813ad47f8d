Run r57: sign-off of release 1.5
================================

From a clean clone of commit 77716cc with an empty ``build/`` and the
locked files beside it, ``make -k signoff THREADS=4 SIGNOFF_ARGS="--record
-j 6"`` rebuilt the block from the RTL to GDS and ran sign-off on both
configurations. The final DEF (sha256 a285716d) is the same as run r55's
last build with the same commit. The record went into
``runs/signoff.csv``, and run r49's record of release 1.4.1 is kept as
``runs/r49_signoff.csv``.

.. code-block:: text

   SIGNOFF PASS rsc_top: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS rsc_top_120: 30 passed; not applicable: frozen, rebuilt, levels, record

.. table:: Sign-off figures, run r49 (release 1.4.1) against run r57

   ==============================  ===========  ===========  ===========  ===========
   Figure                          r49 100 MHz  r57 100 MHz  r49 120 MHz  r57 120 MHz
   ==============================  ===========  ===========  ===========  ===========
   Worst setup                     0.614 ns     0.933 ns     0.174 ns     0.259 ns
   Setup in func, slow corner      1.841 ns     1.926 ns     0.174 ns     0.259 ns
   Setup in shift, slow corner     2.320 ns     3.875 ns     the same     the same
   Worst hold                      0.087 ns     0.033 ns     0.087 ns     0.033 ns
   Power on the workload           28.96 mW     30.22 mW     34.73 mW     36.24 mW
   Clock power                     not read     9.28 mW      not read     11.12 mW
   Clock skew (sign-off's figure)  0.330 ns     0.343 ns     0.330 ns     0.343 ns
   Static IR drop                  2.38 mV      3.13 mV      2.85 mV      3.75 mV
   Placed standard cells           774,879 um2  777,476 um2  the same     the same
   ==============================  ===========  ===========  ===========  ===========

The worst setup at 100 MHz is memory test's, 0.33 ns above release 1.4.1's,
because the shorter tree and the ECO's routing after each script (run r56)
took the delay cells off the broadcast nets. Sign-off's clock skew
includes the capture registers' planned offset past the mean.

The flow's final table, timed by the open timer at commit 6211843 on the
same layout (run r55), against sign-off at 100 MHz, in ns:

.. table:: Flow against sign-off, run r55's table and run r57

   ========  ======  ============  ===============  ===========  ==============
   Mode      Corner  Setup, flow   Setup, sign-off  Hold, flow   Hold, sign-off
   ========  ======  ============  ===============  ===========  ==============
   func      slow    1.867         1.926            0.277        0.261
   func      fast    3.378         3.368            0.060        0.033
   shift     slow    3.815         3.875            0.277        0.261
   shift     fast    6.163         6.182            0.060        0.033
   mbist     slow    0.964         0.933            0.189        0.216
   mbist     fast    3.321         3.298            0.024        0.033
   ========  ======  ============  ===============  ===========  ==============

Setup at the slow corner in func and shift reads 60 ps under sign-off's,
over the 50 ps bound; every other figure is within 31 ps
(``signoff/pending``, ``slack_against_signoff``).

The project's scripts ran after sign-off at commit 77716cc. At that
commit the final equivalence proof ends undecided at its budget on the gate
copies (as on run r54's netlist), and the slack comparison reads the layout
tool's table. Both were run again with the scripts of commit 7258f0d on a
build of the same final DEF:

.. code-block:: text

   merge_gate_copies: 79 copies of sg13g2_slgcp_1 folded into their gates
   equiv-final: EQUIVALENT, 2678 compare points, 6171 registers against 6212, 29 s
   final_slack: FAIL 4 of 24 comparisons (setup at the slow corner in func,
   func_120 and shift, 60 ps under sign-off's)

The same build's ``make clock-report`` fails on the skew alone (0.267 ns,
``signoff/pending``), ``make route-margin`` passes at 5%, and ``make
final-floorplan-check`` gives 52.0% utilization. The scripts' run at
77716cc passed the model check, the four-state reset run and the fallback
probes, and was then stopped to leave the machine to run r59, which runs
every script at the release commit. By run r56's trace on this layout,
560 of the 2,153 nets of the memory-test port paths keep over 0.35 ns of
slew at the slow corner, up to 1.21 ns.
