Run r30: clock gates at their registers, tried at global route
==============================================================

Release 1.2's layout (run r28, final DEF d8dada77) leaves four clock gates
away from the registers that they clock. ``make gate-placement`` follows each
gate's output through its tree to the clock pins and compares the gate's mean
Manhattan distance to those pins with the least mean distance that any point
has, which the pins' median point gives. The difference is the excess.

.. code-block:: text

   gate                                             pins  mean (um) least (um)   excess
   u_pose_file.g_entry\[1\].u_write_gate.u_cell      128      567.4      371.3    196.2
   u_config_decoder.g_bank\[1\].u_bank_gate.u_cell   133      768.7      577.6    191.1
   u_pose_file.g_entry\[8\].u_write_gate.u_cell      128      512.2      390.7    121.5
   u_config_decoder.g_bank\[0\].u_bank_gate.u_cell   133      687.6      580.0    107.6
   spare_cg_10                                         3      495.6      396.5     99.1
   u_gyro_integrator.u_compute_gate.u_cell           208      391.8      320.7     71.1
   ...
   gate placement: 46 gates of sg13g2_slgcp_1, excess median 9.5 um, largest 196.2 um

The earlier report (``scripts/gate_sinks.py``, now replaced) measured the
distance to the registers' centroid from the cells' origins. That put the
line-buffer write gates 380 to 770 um from the SRAMs' origins, though they
stand 32 to 36 um from the clock pins, and for the configuration banks,
whose registers lie on both sides of the south SRAM strip (53 and 80), the
centroid falls inside the strip.

Cause
-----

The four gates stand toward the logic of their enables. The gates of
entries 1 and 8 sit at x = 1,045 and 1,098 um, between the write decode
(x = 790 um) and the median of their registers (x = 1,440 um). The
configuration banks' gates sit in the top row of the south band near their
enables' drivers, while 80 of each bank's 133 registers lie in the channel.
A gate inside the box of its many clock loads feels no pull from them in
global placement, so its enable sets its place.

Cost on the r28 layout
----------------------

The gated trees of these gates switch only when their registers load: an
entry once in twelve two-row groups and a configuration bank at most once a
frame.
Sign-off's instance table (run r28, the workload's activity) gives the
buffers of each gated tree:

.. table:: Gated trees on the r28 layout

   ==================================  =======  ============  =============
   Gate                                Excess   Tree buffers  Tree power
   ==================================  =======  ============  =============
   register-file entry 1               196 um   82            0.13 uW
   register-file entry 8               122 um   83            0.12 uW
   configuration bank 1                191 um   58            0.17 uW
   configuration bank 0                108 um   60            0.18 uW
   register-file entries 0, 2 to 7,    2 to 13  70 to 81      0.11 to 0.13
   9 to 11                             um                     uW
   ==================================  =======  ============  =============

The trees of entries 1 and 8 hold 82 and 83 buffers, against 70 to 81 for
the other entries. The four trees draw 0.60 uW together, 0.002% of the
block's 30.53 mW, so a better place could save only part of that. Their
branches meet sign-off's skew and every mode's setup and hold (run r28).

Attempts
--------

Trials a1, a3 and a5 started from release 1.2's stitched placement (stage
04, unchanged) and ran the placement, the clock tree and the global route;
a2 and a4, which add placement blockages, ran every stage from the
floorplan. Each took about 30 s with 8 threads. The gate move was a script
sourced by ``flow/place.tcl`` after the spares: each of the 35 design gates
went to the median point of its clock pins, moved to the nearest 30 um bin
of logic that ``flow/spares.tcl`` finds, and stayed FIRM through the timing
placement. None of these edits was committed.

.. table:: Global route after each trial

   =====  ========================================  ======  ========  ============================================
   Trial  Change from release 1.2                   First   After     Edges over capacity, lower left (um)
                                                    route   repairs
   =====  ========================================  ======  ========  ============================================
   a1     gates at their pins' median               0       4 tracks  x 1353.6, y 1000.8 to 1015.2 (three);
                                                                      x 1771.2, y 1015.2
   a2     a1, and cells beside each gap mouth held  2       not run   x 1972.8, y 1029.6 (capacity 16);
          to 30% density over 30 um                                   x 1418.4, y 943.2, inside the south gap
   a3     a1, and a hold margin of 0.05 ns in the   1       not run   x 1353.6, y 1000.8
          flow and the ECO stage
   a4     a3 and the density limit of a2            1       not run   x 1972.8, y 1029.6
   a5     the hold margin of a3 alone               1       not run   x 1353.6, y 1008.0
   =====  ========================================  ======  ========  ============================================

The flow stops on any overflow, so no attempt reached detailed routing. The
edges of a1, a3 and a5 lie at the west and east ends of the south mouth's
placement blockage (x 1360.98 to 1773.22), where the buses that climb the
middle gap turn along the channel. Thinning the cells there moved the
overflow to other edges of the same area. Release 1.2's own settings give no
overflow, and each of the five changes above, none of which touches the
netlist, ended 1 to 4 tracks over: the middle gap's mouths have no spare
capacity at this placement density. An earlier trial (before run r28) put
each gate at its registers' centroid before the tree and ended 1 track over.

Route margin at the south mouth
-------------------------------

Release 1.2's own clock-tree database was routed again with every capacity
cut of the global-route stage 2% and 4% deeper than the flow's (a probe
run outside the flow, which repeats the stage's cuts with each one deeper). It passed with
the flow's cuts and ended 2 and 1 tracks over with the deeper ones, at the
same spots: the west and east ends of the south mouth (x 1353.6 and 1771.2
um, y 1008.0 um) and a gcell of 16 tracks at x 1972.8, y 1022.4 um. The
design has less than 2% of spare capacity there.

The 21 nets across the west end's edge, traced through their buffers, are
the memory test's shared buses (``mbist_a_din``, ``mbist_a_bm``,
``mbist_a_addr``, ``mbist_b_addr``, ``mbist_sel``), which reach all eight
SRAMs from the south edge's pins through the middle gap, the pixel input's
write data to the east banks, capture outputs of bank 1 and a few nets of
the line buffer's and resampler's logic. Along the strip's pin edge stand
also the 1,335 tie cells, one for each constant SRAM pin, that the
placement's design repair makes from the netlist's two.

A wider mouth was tried on release 1.2 itself (trial s1): the wires-only
blockage reached 90 um beside the gap in place of 45. The first route then
ended with no overflow and the route after the repairs 2 tracks over, and
the deeper cuts moved the overflow to the new ends of the mouth (x 1310.4
and 1821.6 um), with the same demand. More capacity there needs fewer wires
along the strip's pin edge, such as a register stage of the memory-test
buses for each half of a strip or tie cells shared by neighbouring pins.
Neither was tried.

The hold margin was tried because the ECO stage inserts 1,297 hold buffers
for 24 endpoints that miss hold: a margin of 0.10 ns buffers every path with
less slack. The design holds 2,245 hold cells, 1,171 of them driving a scan
data input and 669 driving another hold cell. They draw 55 uW in all in
sign-off's power table, so the margin costs area and routing, not power.

Result
------

Release 1.2 keeps its layout. The gate placement stays open in
``signoff/pending`` with the excess figures above. Moving the gates, or
lowering the hold margin, needs route capacity at the south mouth first.

Not run: detailed routing, extraction and sign-off of any attempt. The
routes with deeper cuts ran with 4 threads, the trials' layouts with 8.
