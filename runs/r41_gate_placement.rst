Run r41: clock gates at their registers, tried again in release 1.4
====================================================================

``signoff/pending`` held the row ``gate_placement``: release 1.3's layout
left seven clock gates 77 to 360 um from the point that their clock pins
give best, and moving them in release 1.2 overflowed the global route by 1
to 4 tracks (run r30). Run r39's layout (trial p9), with release 1.4's
wider mouth and lanes, left these (``make gate-placement``):

.. code-block:: text

   u_pose_file.g_entry\[10\].u_write_gate.u_cell        80      583.4      205.0    378.4
   u_pose_file.g_entry\[9\].u_write_gate.u_cell         80      579.2      204.0    375.2
   u_pose_file.g_entry\[2\].u_write_gate.u_cell         80      381.1      225.8    155.3
   spare_cg_06                                           8      424.2      278.6    145.7
   u_pose_file.g_entry\[5\].u_write_gate.u_cell         80      335.5      218.4    117.1
   u_gyro_integrator.u_pose_gate.u_cell                249      330.9      251.3     79.6
   u_config_decoder.u_pending_gate.u_cell              165      550.8      476.9     73.9
   u_row_time_solver.u_clock_gate.u_cell              1011      819.8      778.1     41.6
   gate placement: 47 gates of sg13g2_slgcp_1, excess median 11.9 um, largest 378.4 um

Each trial ran from p9's stitched placement with 3 to 8 threads, about 4
minutes to the final stage. A trial's move puts each design gate at the
median of its clock pins, legalizes it and holds it firm.

.. table:: Trials

   =====  ===========================================  ===============  ========  ========  ============  ==========
   Trial  Move                                         Excess, median   Setup at  Hold      Route margin  Area (um2)
                                                       and largest      120 MHz   (ns)      at 5% and 8%
                                                       (um)             (ns)
   =====  ===========================================  ===============  ========  ========  ============  ==========
   p9     none                                         11.9, 378.4      0.174     0.084     pass, 2       773,582
   g1     every gate, before the placement for timing  2.8, 777.8       0.051     -0.006    pass, not     784,824
                                                                                            run
   g2     g1 without the SRAM write gates              3.3, 186.2       0.175     0.030     pass, pass    779,053
   g3     g2, after the placement for timing           0.2, 142.9       0.137     0.059     pass, 1       775,488
   =====  ===========================================  ===============  ========  ========  ============  ==========

In g1 the line buffer's write gates, which clock SRAM pins behind the
macros' halos, were legalized 370 to 778 um away, and hold failed by 6 ps
in memory test. In g2 the registers moved after the gates did, so three of
the frame control's gates ended 126 to 151 um over. In g3 every design
gate stands at its registers (0.2 um at the median); what remains is the
write gates at their capture bands, 32 to 35 um from the SRAM pins that
the halos keep them from, and the spare gate ``spare_cg_06`` (143 um),
which the spare-cell stage places at the logic nearest its flip-flops'
centroid. Commit 0f206f6 puts g3's move into ``flow/place.tcl``; a full
run of that commit (trial g4) gave g3's figures exactly.

The row ``gate_placement`` leaves ``signoff/pending``. Not checked here:
sign-off and the gated trees' power, which the release run takes up.
