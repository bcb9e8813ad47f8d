Run r19: worst paths by group
=============================

The records up to r17 quote one worst path for each mode and corner. In the
functional mode that path is a memory-test port into an SRAM (``mbist_a_men``
into bank 0 at sign-off), so neither the margin of the functional logic nor
that of the row-time solver's loop was on record. ``make timing-report`` now
also reports the worst setup and hold path of each group of start and end
points and of each hop of the solver loop, and ``make signoff`` runs it among
the project's scripts. Its section ``build/rsc_top/timing/groups.rst`` is
written to be taken whole into every sign-off record from now on.

The run
-------

``make timing-report THREADS=4`` ran on commit fb5e942 against the final
layout that this commit builds. The final DEF has sha256 6749ce1e, as in r14
and r17, so the layout is that of release 1.0. Each mode's SDC was read as
committed, with its 5% derates and propagated clocks, in one session for each
mode and corner. The six sessions and the script took 13 s.

The parasitics were not at sign-off's RC corners. The rules that build a
max-RC SPEF for the slow corner and a min-RC SPEF for the fast corner were not
yet in this branch, so ``SPEF_MAXRC`` and ``SPEF_MINRC`` fell back to the
views' nominal SPEF (``rsc_top.spef``) at both corners. The slow corner's
setup slacks read high as a result: the memory-test path that sign-off put at
0.941 ns reads 1.265 ns here. Every figure below is the flow's timing on the
nominal SPEF, and the run must be repeated once the RC-corner SPEFs land.

Findings
--------

At the slow corner the worst functional path is the SRAM read into the line
buffer's capture registers (bank 3, ``B_DOUT[28]`` into ``capture[28]``,
1.052 ns), because the macro's clock-to-output takes 7.87 ns of the 10 ns
period. The worst register-to-register path on core_clk lies in the solver's
reciprocal, from ``u_row_time_solver.u_projection.u_reciprocal.loop_factor[1]``
to ``u_row_time_solver.u_projection.u_reciprocal.result[17]`` (1.353 ns), and
it is also the worst path of the solver loop. The register-file read of the
loop, from ``u_row_time_solver.pose_entry[0]`` to ``u_pose_file.read_data[83]``,
has 2.903 ns.

The loop has no single path from one estimate to the next. An estimate in
``estimate_row`` passes 12 register stages before the next one is written
(the specification allows 14 cycles), so the loop is timed as five hops, each
from the clock pins of its start registers to the D pins of its end
registers. The worst hold path of the loop runs from
``u_pose_file.read_data[64]`` into ``u_row_time_solver.u_projection.difference_base[3][0]``,
with 0.194 ns at the fast corner.

Hold is tightest at the fast corner. There the worst hold paths into
registers end on scan data pins (``SCD``), from ``scan_in[7]`` (0.139 ns) and
between two of the mapper's registers (0.141 ns), and the memory-test ports
into the SRAMs have 0.139 ns as well. The smallest figure of the run is
0.069 ns, from ``scan_en`` to ``scan_out[9]`` in the shift mode, where
``scan_en`` is not held by case analysis. In r17 sign-off found no shift-mode
path at the fast corner below 0.102 ns, so the flow's timer and sign-off part
on this path by at least 33 ps.

The memory-test mode times the same paths as the functional mode, except at
the clock gates, where the worst path ends at the solver's own gate.
"SRAM to output" holds no path in any mode, since the memory-test read data
is registered before ``mbist_dout``. "Input to output" has paths in the shift
mode alone. The crossings have no hold check, since the constraints drop it
with their reasons.

The section below is the one that ``scripts/path_groups.py`` wrote in this
run, less its path lines.

Worst paths by group
--------------------

These are the worst setup and hold paths of each group of start and end
points on the final layout, from ``make timing-report`` in every mode at
both corners, with the mode's constraints as committed and clocks
propagated. Both corners read the same parasitics (``rsc_top.spef``), so
neither is at its sign-off RC corner. A group that holds no constrained path
in a mode reads "no path".

.. table:: Setup slack by group (ns)

   ==============================  =========  =========  ==========  ==========  ==========  ==========
   Group                           func slow  func fast  shift slow  shift fast  mbist slow  mbist fast
   ==============================  =========  =========  ==========  ==========  ==========  ==========
   Register to register, core_clk  1.353      6.246      31.353      36.246      1.353       6.246
   Register to register, gyro_clk  14.576     17.599     34.576      37.599      14.576      17.599
   Input to register               2.107      3.333      6.673       7.328       2.107       3.333
   Register to output              2.018      3.305      20.490      22.430      2.018       3.305
   Register to SRAM                3.765      7.217      33.765      37.217      3.765       7.217
   SRAM to register                1.052      6.510      31.052      36.510      1.052       6.510
   Input to SRAM                   1.265      3.211      31.265      33.211      1.265       3.211
   SRAM to output                  no path    no path    no path     no path     no path     no path
   Input to output                 no path    no path    2.812       5.624       no path     no path
   core_clk to gyro_clk            5.978      7.173      5.978       7.173       5.978       7.173
   gyro_clk to core_clk            6.218      7.300      6.218       7.300       6.218       7.300
   Clock gate enable               4.727      7.609      16.433      20.596      5.244       7.847
   Solver loop                     1.353      6.255      31.353      36.255      1.353       6.255
   ==============================  =========  =========  ==========  ==========  ==========  ==========

.. table:: Hold slack by group (ns)

   ==============================  =========  =========  ==========  ==========  ==========  ==========
   Group                           func slow  func fast  shift slow  shift fast  mbist slow  mbist fast
   ==============================  =========  =========  ==========  ==========  ==========  ==========
   Register to register, core_clk  0.411      0.141      0.411       0.141       0.411       0.141
   Register to register, gyro_clk  0.477      0.167      0.477       0.167       0.477       0.167
   Input to register               0.450      0.139      0.450       0.139       0.450       0.139
   Register to output              0.781      0.278      0.781       0.278       0.781       0.278
   Register to SRAM                0.382      0.162      0.382       0.162       0.382       0.162
   SRAM to register                7.025      2.560      7.025       2.560       7.025       2.560
   Input to SRAM                   0.286      0.139      0.286       0.139       0.286       0.139
   SRAM to output                  no path    no path    no path     no path     no path     no path
   Input to output                 no path    no path    0.240       0.069       no path     no path
   core_clk to gyro_clk            no path    no path    no path     no path     no path     no path
   gyro_clk to core_clk            no path    no path    no path     no path     no path     no path
   Clock gate enable               1.792      0.716      1.792       0.716       2.229       0.890
   Solver loop                     0.559      0.194      0.559       0.194       0.559       0.194
   ==============================  =========  =========  ==========  ==========  ==========  ==========

.. table:: Worst paths by group, func mode

   ==============================  ======  =====  ==========  ========================================================================  ======================================================================
   Group                           Corner  Check  Slack (ns)  Start point                                                               End point
   ==============================  ======  =====  ==========  ========================================================================  ======================================================================
   Register to register, core_clk  slow    setup  1.353       ``u_row_time_solver.u_projection.u_reciprocal.loop_factor[1]$_DFFE_PP_``  ``u_row_time_solver.u_projection.u_reciprocal.result[17]$_DFF_P_/D``
   Register to register, core_clk  slow    hold   0.411       ``u_column_mapper.u_projection.difference_delta[4][1]$_DFFE_PP_``         ``u_column_mapper.u_projection.difference_delta[4][13]$_DFFE_PP_/SCD``
   Register to register, core_clk  fast    setup  6.246       ``u_column_mapper.u_projection.u_reciprocal.loop_factor[2]$_DFFE_PP_``    ``u_column_mapper.u_projection.u_reciprocal.result[17]$_DFF_P_/D``
   Register to register, core_clk  fast    hold   0.141       ``u_column_mapper.u_projection.difference_delta[4][1]$_DFFE_PP_``         ``u_column_mapper.u_projection.difference_delta[4][13]$_DFFE_PP_/SCD``
   Register to register, gyro_clk  slow    setup  14.576      ``u_gyro_reset.reset$_DFF_P_``                                            ``u_gyro_fifo.storage[108]$_DFFE_PP_/D``
   Register to register, gyro_clk  slow    hold   0.477       ``u_gyro_fifo.u_read_pointer_sync.stage[1]$_DFF_P_``                      ``u_gyro_fifo.u_read_pointer_sync.q[2]$_DFF_P_/SCD``
   Register to register, gyro_clk  fast    setup  17.599      ``u_gyro_reset.reset$_DFF_P_``                                            ``u_gyro_fifo.storage[108]$_DFFE_PP_/D``
   Register to register, gyro_clk  fast    hold   0.167       ``u_gyro_fifo.u_read_pointer_sync.stage[1]$_DFF_P_``                      ``u_gyro_fifo.u_read_pointer_sync.q[2]$_DFF_P_/SCD``
   Input to register               slow    setup  2.107       ``mbist_sel[2]``                                                          ``u_line_buffer.mbist_capture[18]$_DFF_P_/D``
   Input to register               slow    hold   0.450       ``scan_in[3]``                                                            ``u_row_time_solver.slot_v[1][7]$_DFFE_PP_/SCD``
   Input to register               fast    setup  3.333       ``pixel_out_tready``                                                      ``u_pixel_output.fill[3]$_SDFF_PP0_/D``
   Input to register               fast    hold   0.139       ``scan_in[7]``                                                            ``u_pixel_output.fifo_last[7]$_DFFE_PP_/SCD``
   Register to output              slow    setup  2.018       ``u_pixel_output.pixel_out_tdata[1]$_SDFFE_PP0P_``                        ``pixel_out_tdata[1]``
   Register to output              slow    hold   0.781       ``u_pixel_output.pixel_out_tdata[2]$_SDFFE_PP0P_``                        ``pixel_out_tdata[2]``
   Register to output              fast    setup  3.305       ``u_pixel_output.pixel_out_tdata[1]$_SDFFE_PP0P_``                        ``pixel_out_tdata[1]``
   Register to output              fast    hold   0.278       ``u_pixel_output.pixel_out_tdata[2]$_SDFFE_PP0P_``                        ``pixel_out_tdata[2]``
   Register to SRAM                slow    setup  3.765       ``u_pixel_input.write_data[21]$_DFF_P_``                                  ``u_line_buffer.g_bank[6].u_sram.u_macro/A_DIN[21]``
   Register to SRAM                slow    hold   0.382       ``u_pixel_input.write_data[23]$_DFF_P_``                                  ``u_line_buffer.g_bank[0].u_sram.u_macro/A_DIN[23]``
   Register to SRAM                fast    setup  7.217       ``u_pixel_input.write_data[21]$_DFF_P_``                                  ``u_line_buffer.g_bank[6].u_sram.u_macro/A_DIN[21]``
   Register to SRAM                fast    hold   0.162       ``u_pixel_input.write_data[22]$_DFF_P_``                                  ``u_line_buffer.g_bank[0].u_sram.u_macro/A_DIN[22]``
   SRAM to register                slow    setup  1.052       ``u_line_buffer.g_bank[3].u_sram.u_macro``                                ``u_line_buffer.g_bank[3].capture[28]$_DFF_P_/D``
   SRAM to register                slow    hold   7.025       ``u_line_buffer.g_bank[5].u_sram.u_macro``                                ``u_line_buffer.g_bank[5].capture[29]$_DFF_P_/D``
   SRAM to register                fast    setup  6.510       ``u_line_buffer.g_bank[3].u_sram.u_macro``                                ``u_line_buffer.g_bank[3].capture[28]$_DFF_P_/D``
   SRAM to register                fast    hold   2.560       ``u_line_buffer.g_bank[4].u_sram.u_macro``                                ``u_line_buffer.g_bank[4].capture[29]$_DFF_P_/D``
   Input to SRAM                   slow    setup  1.265       ``mbist_a_men``                                                           ``u_line_buffer.g_bank[0].u_sram.u_macro/A_BIST_MEN``
   Input to SRAM                   slow    hold   0.286       ``mbist_a_bm[0]``                                                         ``u_line_buffer.g_bank[5].u_sram.u_macro/A_BIST_BM[0]``
   Input to SRAM                   fast    setup  3.211       ``mbist_a_din[11]``                                                       ``u_line_buffer.g_bank[1].u_sram.u_macro/A_BIST_DIN[11]``
   Input to SRAM                   fast    hold   0.139       ``mbist_a_bm[0]``                                                         ``u_line_buffer.g_bank[5].u_sram.u_macro/A_BIST_BM[0]``
   SRAM to output                  slow    setup  no path     no constrained path
   SRAM to output                  slow    hold   no path     no constrained path
   SRAM to output                  fast    setup  no path     no constrained path
   SRAM to output                  fast    hold   no path     no constrained path
   Input to output                 slow    setup  no path     no constrained path
   Input to output                 slow    hold   no path     no constrained path
   Input to output                 fast    setup  no path     no constrained path
   Input to output                 fast    hold   no path     no constrained path
   core_clk to gyro_clk            slow    setup  5.978       ``u_core_reset.reset$_DFF_P_``                                            ``u_gyro_fifo.u_core_reset_sync.stage$_DFF_P_/D``
   core_clk to gyro_clk            slow    hold   no path     no constrained path
   core_clk to gyro_clk            fast    setup  7.173       ``u_core_reset.reset$_DFF_P_``                                            ``u_gyro_fifo.u_core_reset_sync.stage$_DFF_P_/D``
   core_clk to gyro_clk            fast    hold   no path     no constrained path
   gyro_clk to core_clk            slow    setup  6.218       ``u_gyro_fifo.storage[73]$_DFFE_PP_``                                     ``u_gyro_integrator.next_rate[9]$_DFFE_PP_/D``
   gyro_clk to core_clk            slow    hold   no path     no constrained path
   gyro_clk to core_clk            fast    setup  7.300       ``u_gyro_fifo.storage[73]$_DFFE_PP_``                                     ``u_gyro_integrator.next_rate[9]$_DFFE_PP_/D``
   gyro_clk to core_clk            fast    hold   no path     no constrained path
   Clock gate enable               slow    setup  4.727       ``u_pixel_input.write_enable$_SDFF_PP0_``                                 ``u_line_buffer.g_bank[6].u_write_gate.u_cell/GATE``
   Clock gate enable               slow    hold   1.792       ``u_pixel_input.write_bank[1]$_DFF_P_``                                   ``u_line_buffer.g_bank[0].u_write_gate.u_cell/GATE``
   Clock gate enable               fast    setup  7.609       ``u_pixel_input.write_enable$_SDFF_PP0_``                                 ``u_line_buffer.g_bank[6].u_write_gate.u_cell/GATE``
   Clock gate enable               fast    hold   0.716       ``u_pixel_input.write_bank[1]$_DFF_P_``                                   ``u_line_buffer.g_bank[0].u_write_gate.u_cell/GATE``
   ==============================  ======  =====  ==========  ========================================================================  ======================================================================

.. table:: Worst paths by group, shift mode

   ==============================  ======  =====  ==========  ========================================================================  ======================================================================
   Group                           Corner  Check  Slack (ns)  Start point                                                               End point
   ==============================  ======  =====  ==========  ========================================================================  ======================================================================
   Register to register, core_clk  slow    setup  31.353      ``u_row_time_solver.u_projection.u_reciprocal.loop_factor[1]$_DFFE_PP_``  ``u_row_time_solver.u_projection.u_reciprocal.result[17]$_DFF_P_/D``
   Register to register, core_clk  slow    hold   0.411       ``u_column_mapper.u_projection.difference_delta[4][1]$_DFFE_PP_``         ``u_column_mapper.u_projection.difference_delta[4][13]$_DFFE_PP_/SCD``
   Register to register, core_clk  fast    setup  36.246      ``u_column_mapper.u_projection.u_reciprocal.loop_factor[2]$_DFFE_PP_``    ``u_column_mapper.u_projection.u_reciprocal.result[17]$_DFF_P_/D``
   Register to register, core_clk  fast    hold   0.141       ``u_column_mapper.u_projection.difference_delta[4][1]$_DFFE_PP_``         ``u_column_mapper.u_projection.difference_delta[4][13]$_DFFE_PP_/SCD``
   Register to register, gyro_clk  slow    setup  34.576      ``u_gyro_reset.reset$_DFF_P_``                                            ``u_gyro_fifo.storage[108]$_DFFE_PP_/D``
   Register to register, gyro_clk  slow    hold   0.477       ``u_gyro_fifo.u_read_pointer_sync.stage[1]$_DFF_P_``                      ``u_gyro_fifo.u_read_pointer_sync.q[2]$_DFF_P_/SCD``
   Register to register, gyro_clk  fast    setup  37.599      ``u_gyro_reset.reset$_DFF_P_``                                            ``u_gyro_fifo.storage[108]$_DFFE_PP_/D``
   Register to register, gyro_clk  fast    hold   0.167       ``u_gyro_fifo.u_read_pointer_sync.stage[1]$_DFF_P_``                      ``u_gyro_fifo.u_read_pointer_sync.q[2]$_DFF_P_/SCD``
   Input to register               slow    setup  6.673       ``gyro_rst_n``                                                            ``u_gyro_reset.sampled$_DFF_P_/D``
   Input to register               slow    hold   0.450       ``scan_in[3]``                                                            ``u_row_time_solver.slot_v[1][7]$_DFFE_PP_/SCD``
   Input to register               fast    setup  7.328       ``gyro_rst_n``                                                            ``u_gyro_reset.sampled$_DFF_P_/D``
   Input to register               fast    hold   0.139       ``scan_in[7]``                                                            ``u_pixel_output.fifo_last[7]$_DFFE_PP_/SCD``
   Register to output              slow    setup  20.490      ``u_line_buffer.g_bank[7].capture[26]$_DFF_P_``                           ``scan_out[8]``
   Register to output              slow    hold   0.781       ``u_pixel_output.pixel_out_tdata[2]$_SDFFE_PP0P_``                        ``pixel_out_tdata[2]``
   Register to output              fast    setup  22.430      ``u_line_buffer.g_bank[7].capture[26]$_DFF_P_``                           ``scan_out[8]``
   Register to output              fast    hold   0.278       ``u_pixel_output.pixel_out_tdata[2]$_SDFFE_PP0P_``                        ``pixel_out_tdata[2]``
   Register to SRAM                slow    setup  33.765      ``u_pixel_input.write_data[21]$_DFF_P_``                                  ``u_line_buffer.g_bank[6].u_sram.u_macro/A_DIN[21]``
   Register to SRAM                slow    hold   0.382       ``u_pixel_input.write_data[23]$_DFF_P_``                                  ``u_line_buffer.g_bank[0].u_sram.u_macro/A_DIN[23]``
   Register to SRAM                fast    setup  37.217      ``u_pixel_input.write_data[21]$_DFF_P_``                                  ``u_line_buffer.g_bank[6].u_sram.u_macro/A_DIN[21]``
   Register to SRAM                fast    hold   0.162       ``u_pixel_input.write_data[22]$_DFF_P_``                                  ``u_line_buffer.g_bank[0].u_sram.u_macro/A_DIN[22]``
   SRAM to register                slow    setup  31.052      ``u_line_buffer.g_bank[3].u_sram.u_macro``                                ``u_line_buffer.g_bank[3].capture[28]$_DFF_P_/D``
   SRAM to register                slow    hold   7.025       ``u_line_buffer.g_bank[5].u_sram.u_macro``                                ``u_line_buffer.g_bank[5].capture[29]$_DFF_P_/D``
   SRAM to register                fast    setup  36.510      ``u_line_buffer.g_bank[3].u_sram.u_macro``                                ``u_line_buffer.g_bank[3].capture[28]$_DFF_P_/D``
   SRAM to register                fast    hold   2.560       ``u_line_buffer.g_bank[4].u_sram.u_macro``                                ``u_line_buffer.g_bank[4].capture[29]$_DFF_P_/D``
   Input to SRAM                   slow    setup  31.265      ``mbist_a_men``                                                           ``u_line_buffer.g_bank[0].u_sram.u_macro/A_BIST_MEN``
   Input to SRAM                   slow    hold   0.286       ``mbist_a_bm[0]``                                                         ``u_line_buffer.g_bank[5].u_sram.u_macro/A_BIST_BM[0]``
   Input to SRAM                   fast    setup  33.211      ``mbist_a_din[11]``                                                       ``u_line_buffer.g_bank[1].u_sram.u_macro/A_BIST_DIN[11]``
   Input to SRAM                   fast    hold   0.139       ``mbist_a_bm[0]``                                                         ``u_line_buffer.g_bank[5].u_sram.u_macro/A_BIST_BM[0]``
   SRAM to output                  slow    setup  no path     no constrained path
   SRAM to output                  slow    hold   no path     no constrained path
   SRAM to output                  fast    setup  no path     no constrained path
   SRAM to output                  fast    hold   no path     no constrained path
   Input to output                 slow    setup  2.812       ``scan_en``                                                               ``scan_out[1]``
   Input to output                 slow    hold   0.240       ``scan_en``                                                               ``scan_out[9]``
   Input to output                 fast    setup  5.624       ``scan_en``                                                               ``scan_out[3]``
   Input to output                 fast    hold   0.069       ``scan_en``                                                               ``scan_out[9]``
   core_clk to gyro_clk            slow    setup  5.978       ``u_core_reset.reset$_DFF_P_``                                            ``u_gyro_fifo.u_core_reset_sync.stage$_DFF_P_/D``
   core_clk to gyro_clk            slow    hold   no path     no constrained path
   core_clk to gyro_clk            fast    setup  7.173       ``u_core_reset.reset$_DFF_P_``                                            ``u_gyro_fifo.u_core_reset_sync.stage$_DFF_P_/D``
   core_clk to gyro_clk            fast    hold   no path     no constrained path
   gyro_clk to core_clk            slow    setup  6.218       ``u_gyro_fifo.storage[73]$_DFFE_PP_``                                     ``u_gyro_integrator.next_rate[9]$_DFFE_PP_/D``
   gyro_clk to core_clk            slow    hold   no path     no constrained path
   gyro_clk to core_clk            fast    setup  7.300       ``u_gyro_fifo.storage[73]$_DFFE_PP_``                                     ``u_gyro_integrator.next_rate[9]$_DFFE_PP_/D``
   gyro_clk to core_clk            fast    hold   no path     no constrained path
   Clock gate enable               slow    setup  16.433      ``scan_en``                                                               ``u_line_buffer.g_bank[4].u_write_gate.u_cell/SCE``
   Clock gate enable               slow    hold   1.792       ``u_pixel_input.write_bank[1]$_DFF_P_``                                   ``u_line_buffer.g_bank[0].u_write_gate.u_cell/GATE``
   Clock gate enable               fast    setup  20.596      ``scan_en``                                                               ``u_line_buffer.g_bank[4].u_write_gate.u_cell/SCE``
   Clock gate enable               fast    hold   0.716       ``u_pixel_input.write_bank[1]$_DFF_P_``                                   ``u_line_buffer.g_bank[0].u_write_gate.u_cell/GATE``
   ==============================  ======  =====  ==========  ========================================================================  ======================================================================

.. table:: Worst paths by group, mbist mode

   ==============================  ======  =====  ==========  ========================================================================  ======================================================================
   Group                           Corner  Check  Slack (ns)  Start point                                                               End point
   ==============================  ======  =====  ==========  ========================================================================  ======================================================================
   Register to register, core_clk  slow    setup  1.353       ``u_row_time_solver.u_projection.u_reciprocal.loop_factor[1]$_DFFE_PP_``  ``u_row_time_solver.u_projection.u_reciprocal.result[17]$_DFF_P_/D``
   Register to register, core_clk  slow    hold   0.411       ``u_column_mapper.u_projection.difference_delta[4][1]$_DFFE_PP_``         ``u_column_mapper.u_projection.difference_delta[4][13]$_DFFE_PP_/SCD``
   Register to register, core_clk  fast    setup  6.246       ``u_column_mapper.u_projection.u_reciprocal.loop_factor[2]$_DFFE_PP_``    ``u_column_mapper.u_projection.u_reciprocal.result[17]$_DFF_P_/D``
   Register to register, core_clk  fast    hold   0.141       ``u_column_mapper.u_projection.difference_delta[4][1]$_DFFE_PP_``         ``u_column_mapper.u_projection.difference_delta[4][13]$_DFFE_PP_/SCD``
   Register to register, gyro_clk  slow    setup  14.576      ``u_gyro_reset.reset$_DFF_P_``                                            ``u_gyro_fifo.storage[108]$_DFFE_PP_/D``
   Register to register, gyro_clk  slow    hold   0.477       ``u_gyro_fifo.u_read_pointer_sync.stage[1]$_DFF_P_``                      ``u_gyro_fifo.u_read_pointer_sync.q[2]$_DFF_P_/SCD``
   Register to register, gyro_clk  fast    setup  17.599      ``u_gyro_reset.reset$_DFF_P_``                                            ``u_gyro_fifo.storage[108]$_DFFE_PP_/D``
   Register to register, gyro_clk  fast    hold   0.167       ``u_gyro_fifo.u_read_pointer_sync.stage[1]$_DFF_P_``                      ``u_gyro_fifo.u_read_pointer_sync.q[2]$_DFF_P_/SCD``
   Input to register               slow    setup  2.107       ``mbist_sel[2]``                                                          ``u_line_buffer.mbist_capture[18]$_DFF_P_/D``
   Input to register               slow    hold   0.450       ``scan_in[3]``                                                            ``u_row_time_solver.slot_v[1][7]$_DFFE_PP_/SCD``
   Input to register               fast    setup  3.333       ``pixel_out_tready``                                                      ``u_pixel_output.fill[3]$_SDFF_PP0_/D``
   Input to register               fast    hold   0.139       ``scan_in[7]``                                                            ``u_pixel_output.fifo_last[7]$_DFFE_PP_/SCD``
   Register to output              slow    setup  2.018       ``u_pixel_output.pixel_out_tdata[1]$_SDFFE_PP0P_``                        ``pixel_out_tdata[1]``
   Register to output              slow    hold   0.781       ``u_pixel_output.pixel_out_tdata[2]$_SDFFE_PP0P_``                        ``pixel_out_tdata[2]``
   Register to output              fast    setup  3.305       ``u_pixel_output.pixel_out_tdata[1]$_SDFFE_PP0P_``                        ``pixel_out_tdata[1]``
   Register to output              fast    hold   0.278       ``u_pixel_output.pixel_out_tdata[2]$_SDFFE_PP0P_``                        ``pixel_out_tdata[2]``
   Register to SRAM                slow    setup  3.765       ``u_pixel_input.write_data[21]$_DFF_P_``                                  ``u_line_buffer.g_bank[6].u_sram.u_macro/A_DIN[21]``
   Register to SRAM                slow    hold   0.382       ``u_pixel_input.write_data[23]$_DFF_P_``                                  ``u_line_buffer.g_bank[0].u_sram.u_macro/A_DIN[23]``
   Register to SRAM                fast    setup  7.217       ``u_pixel_input.write_data[21]$_DFF_P_``                                  ``u_line_buffer.g_bank[6].u_sram.u_macro/A_DIN[21]``
   Register to SRAM                fast    hold   0.162       ``u_pixel_input.write_data[22]$_DFF_P_``                                  ``u_line_buffer.g_bank[0].u_sram.u_macro/A_DIN[22]``
   SRAM to register                slow    setup  1.052       ``u_line_buffer.g_bank[3].u_sram.u_macro``                                ``u_line_buffer.g_bank[3].capture[28]$_DFF_P_/D``
   SRAM to register                slow    hold   7.025       ``u_line_buffer.g_bank[5].u_sram.u_macro``                                ``u_line_buffer.g_bank[5].capture[29]$_DFF_P_/D``
   SRAM to register                fast    setup  6.510       ``u_line_buffer.g_bank[3].u_sram.u_macro``                                ``u_line_buffer.g_bank[3].capture[28]$_DFF_P_/D``
   SRAM to register                fast    hold   2.560       ``u_line_buffer.g_bank[4].u_sram.u_macro``                                ``u_line_buffer.g_bank[4].capture[29]$_DFF_P_/D``
   Input to SRAM                   slow    setup  1.265       ``mbist_a_men``                                                           ``u_line_buffer.g_bank[0].u_sram.u_macro/A_BIST_MEN``
   Input to SRAM                   slow    hold   0.286       ``mbist_a_bm[0]``                                                         ``u_line_buffer.g_bank[5].u_sram.u_macro/A_BIST_BM[0]``
   Input to SRAM                   fast    setup  3.211       ``mbist_a_din[11]``                                                       ``u_line_buffer.g_bank[1].u_sram.u_macro/A_BIST_DIN[11]``
   Input to SRAM                   fast    hold   0.139       ``mbist_a_bm[0]``                                                         ``u_line_buffer.g_bank[5].u_sram.u_macro/A_BIST_BM[0]``
   SRAM to output                  slow    setup  no path     no constrained path
   SRAM to output                  slow    hold   no path     no constrained path
   SRAM to output                  fast    setup  no path     no constrained path
   SRAM to output                  fast    hold   no path     no constrained path
   Input to output                 slow    setup  no path     no constrained path
   Input to output                 slow    hold   no path     no constrained path
   Input to output                 fast    setup  no path     no constrained path
   Input to output                 fast    hold   no path     no constrained path
   core_clk to gyro_clk            slow    setup  5.978       ``u_core_reset.reset$_DFF_P_``                                            ``u_gyro_fifo.u_core_reset_sync.stage$_DFF_P_/D``
   core_clk to gyro_clk            slow    hold   no path     no constrained path
   core_clk to gyro_clk            fast    setup  7.173       ``u_core_reset.reset$_DFF_P_``                                            ``u_gyro_fifo.u_core_reset_sync.stage$_DFF_P_/D``
   core_clk to gyro_clk            fast    hold   no path     no constrained path
   gyro_clk to core_clk            slow    setup  6.218       ``u_gyro_fifo.storage[73]$_DFFE_PP_``                                     ``u_gyro_integrator.next_rate[9]$_DFFE_PP_/D``
   gyro_clk to core_clk            slow    hold   no path     no constrained path
   gyro_clk to core_clk            fast    setup  7.300       ``u_gyro_fifo.storage[73]$_DFFE_PP_``                                     ``u_gyro_integrator.next_rate[9]$_DFFE_PP_/D``
   gyro_clk to core_clk            fast    hold   no path     no constrained path
   Clock gate enable               slow    setup  5.244       ``u_core_reset.reset$_DFF_P_``                                            ``u_row_time_solver.u_clock_gate.u_cell/GATE``
   Clock gate enable               slow    hold   2.229       ``u_row_time_solver.slot_busy[0]$_SDFFE_PP0P_``                           ``u_row_time_solver.u_clock_gate.u_cell/GATE``
   Clock gate enable               fast    setup  7.847       ``u_core_reset.reset$_DFF_P_``                                            ``u_row_time_solver.u_clock_gate.u_cell/GATE``
   Clock gate enable               fast    hold   0.890       ``u_row_time_solver.slot_busy[0]$_SDFFE_PP0P_``                           ``u_row_time_solver.u_clock_gate.u_cell/GATE``
   ==============================  ======  =====  ==========  ========================================================================  ======================================================================

Solver loop
~~~~~~~~~~~

An estimate of the row time reaches the next one in five hops. Each hop
is timed from the clock pins of its start registers to the D pins of its
end registers, so scan connections are left out, and the loop's worst
path is the worst of its hops. Registers are those of the solver
(``u_row_time_solver``) where the table names no other instance.

.. table:: Hops of the solver loop

   =========================  ============================================  ============================================
   Hop                        Start registers                               End registers
   =========================  ============================================  ============================================
   Estimate to read address   ``estimate_row``                              ``pose_entry``, ``address_fraction``
   Read address to read data  ``pose_entry``, ``address_fraction``          ``u_pose_file.read_data``, ``read_fraction``
   Read data to projection    ``u_pose_file.read_data``, ``read_fraction``  ``u_projection``
   Within the projection      ``u_projection``                              ``u_projection``
   Projection to estimate     ``u_projection``                              ``estimate_row``
   =========================  ============================================  ============================================

.. table:: Solver loop, setup slack by hop (ns)

   =========================  =========  =========  ==========  ==========  ==========  ==========
   Hop                        func slow  func fast  shift slow  shift fast  mbist slow  mbist fast
   =========================  =========  =========  ==========  ==========  ==========  ==========
   Estimate to read address   4.801      7.688      34.801      37.688      4.801       7.688
   Read address to read data  2.903      6.974      32.903      36.974      2.903       6.974
   Read data to projection    3.106      6.997      33.106      36.997      3.106       6.997
   Within the projection      1.353      6.255      31.353      36.255      1.353       6.255
   Projection to estimate     5.094      7.857      35.094      37.857      5.094       7.857
   =========================  =========  =========  ==========  ==========  ==========  ==========

.. table:: Solver loop, hold slack by hop (ns)

   =========================  =========  =========  ==========  ==========  ==========  ==========
   Hop                        func slow  func fast  shift slow  shift fast  mbist slow  mbist fast
   =========================  =========  =========  ==========  ==========  ==========  ==========
   Estimate to read address   0.919      0.342      0.919       0.342       0.919       0.342
   Read address to read data  0.598      0.212      0.598       0.212       0.598       0.212
   Read data to projection    0.559      0.194      0.559       0.194       0.559       0.194
   Within the projection      0.648      0.223      0.648       0.223       0.648       0.223
   Projection to estimate     0.718      0.267      0.718       0.267       0.718       0.267
   =========================  =========  =========  ==========  ==========  ==========  ==========

.. table:: Solver loop, worst paths

   =====  ======  =====  ==========  =======================  ========================================================================  ====================================================================
   Mode   Corner  Check  Slack (ns)  Hop                      Start point                                                               End point
   =====  ======  =====  ==========  =======================  ========================================================================  ====================================================================
   func   slow    setup  1.353       Within the projection    ``u_row_time_solver.u_projection.u_reciprocal.loop_factor[1]$_DFFE_PP_``  ``u_row_time_solver.u_projection.u_reciprocal.result[17]$_DFF_P_/D``
   func   slow    hold   0.559       Read data to projection  ``u_pose_file.read_data[64]$_DFF_P_``                                     ``u_row_time_solver.u_projection.difference_base[3][0]$_DFFE_PP_/D``
   func   fast    setup  6.255       Within the projection    ``u_row_time_solver.u_projection.u_reciprocal.loop_factor[1]$_DFFE_PP_``  ``u_row_time_solver.u_projection.u_reciprocal.result[17]$_DFF_P_/D``
   func   fast    hold   0.194       Read data to projection  ``u_pose_file.read_data[64]$_DFF_P_``                                     ``u_row_time_solver.u_projection.difference_base[3][0]$_DFFE_PP_/D``
   shift  slow    setup  31.353      Within the projection    ``u_row_time_solver.u_projection.u_reciprocal.loop_factor[1]$_DFFE_PP_``  ``u_row_time_solver.u_projection.u_reciprocal.result[17]$_DFF_P_/D``
   shift  slow    hold   0.559       Read data to projection  ``u_pose_file.read_data[64]$_DFF_P_``                                     ``u_row_time_solver.u_projection.difference_base[3][0]$_DFFE_PP_/D``
   shift  fast    setup  36.255      Within the projection    ``u_row_time_solver.u_projection.u_reciprocal.loop_factor[1]$_DFFE_PP_``  ``u_row_time_solver.u_projection.u_reciprocal.result[17]$_DFF_P_/D``
   shift  fast    hold   0.194       Read data to projection  ``u_pose_file.read_data[64]$_DFF_P_``                                     ``u_row_time_solver.u_projection.difference_base[3][0]$_DFFE_PP_/D``
   mbist  slow    setup  1.353       Within the projection    ``u_row_time_solver.u_projection.u_reciprocal.loop_factor[1]$_DFFE_PP_``  ``u_row_time_solver.u_projection.u_reciprocal.result[17]$_DFF_P_/D``
   mbist  slow    hold   0.559       Read data to projection  ``u_pose_file.read_data[64]$_DFF_P_``                                     ``u_row_time_solver.u_projection.difference_base[3][0]$_DFFE_PP_/D``
   mbist  fast    setup  6.255       Within the projection    ``u_row_time_solver.u_projection.u_reciprocal.loop_factor[1]$_DFFE_PP_``  ``u_row_time_solver.u_projection.u_reciprocal.result[17]$_DFF_P_/D``
   mbist  fast    hold   0.194       Read data to projection  ``u_pose_file.read_data[64]$_DFF_P_``                                     ``u_row_time_solver.u_projection.difference_base[3][0]$_DFFE_PP_/D``
   =====  ======  =====  ==========  =======================  ========================================================================  ====================================================================


Path lines
----------

The worst setup paths of the loop's read hop and of the loop itself, at the
slow corner in the functional mode (from ``build/rsc_top/timing/groups.rst``):

.. code-block:: text

   Solver loop, read address to read data, setup 2.9028 ns
                       0.0555    0.0000    1.9495 ^ u_row_time_solver.pose_entry[0]$_SDFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
        6    0.1009    0.6407    0.7804    2.7299 ^ u_row_time_solver.pose_entry[0]$_SDFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
       ...
        1    0.0201    0.1637    0.1776    8.2080 ^ u_pose_file._12769_/Y (sg13g2_nand3_1)
                       0.1637    0.0009    8.2089 ^ u_pose_file.read_data[83]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           8.2089   data arrival time
   Solver loop, within the projection, setup 1.3530 ns
                       0.0601    0.0000    1.9808 ^ u_row_time_solver.u_projection.u_reciprocal.loop_factor[1]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        6    0.0280    0.1611    0.4536    2.4344 v u_row_time_solver.u_projection.u_reciprocal.loop_factor[1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
       ...
        1    0.0032    0.0899    0.1636    9.8770 v u_row_time_solver._16202_/X (sg13g2_xor2_1)
                       0.0899    0.0000    9.8770 v u_row_time_solver.u_projection.u_reciprocal.result[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           9.8770   data arrival time
   SRAM to register, setup 1.0519 ns
                       0.1006    0.0000    1.9182 ^ u_line_buffer.g_bank[3].u_sram.u_macro/B_CLK (RM_IHPSG13_2P_1024x32_c2_bm_bist)
        1    0.0168    0.0995    7.8663    9.7845 ^ u_line_buffer.g_bank[3].u_sram.u_macro/B_DOUT[28] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
       ...
        1    0.0786    0.0868    0.1113   10.0283 ^ rebuffer14580/Y (sg13g2_inv_8)
                       0.0877    0.0075   10.0358 ^ u_line_buffer.g_bank[3].capture[28]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                          10.0358   data arrival time

The generated section also holds these lines for every group, mode and
corner. They are left out here for length.

Not checked
-----------

* No figure here is at sign-off's RC corners, as described above. The
  comparison with sign-off holds for the worst path of each mode alone, the
  only path per mode that the records give.
* Sign-off was not run on this commit. Its final DEF is that of r17, whose
  sign-off passed.
* The 33 ps by which the flow and sign-off part on ``scan_en`` to
  ``scan_out[9]`` in the shift mode was not traced.
