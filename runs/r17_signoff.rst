Run r17: sign-off with the checks added after release 1.0
==========================================================

Release 1.0 (commit d2cca15) was signed off in runs r14 and r15. The commits
since then keep the RTL, the constraints and the final layout, and add
checks: the bench checks the edge at which each ``tready`` rises after every
reset release and its own BIST sequence, the core-reset and gyro-reset runs
start from random register values, two probes bound into the RTL count the
gyro fallbacks and check the register-file read ports, and the ECO stage
reads its incremental global route (run r16). This run signs off commit
06cc5b8, which holds all of them.

From a clean clone with an empty ``build/``,
``make signoff THREADS=4 SIGNOFF_ARGS="--record -j 8"`` rebuilt every stage
and ran sign-off and the project's scripts in 51 min 23 s, with DRC taking
45 min of it beside another sign-off run. The final DEF has sha256
6749ce1e, as in r14, and the recorded figures (``runs/signoff.csv``) equal
r14's (``runs/r14_signoff.csv``).

::

   PASS  bench        16 of 16 items passed, 67 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 151 s
   PASS  mutants      2 of 2 items passed, 1304 s
           note: survivor 10 (all): rtl/line_buffer.sv:39: u_pixel_input.write_enable stuck at 1 in 'write_enable && (write_bank == 3'(b))', in the logic of u_line_buffer.g_bank[2].u_sram.write_enable
           note: survivor 23 (all): rtl/config_decoder.sv:139: bit 10 of a constant inverted in 'if (core_reset) begin', in the logic of u_config_decoder.ctx_cx (Yosys's $mux, pin B, bit 10 of 16)
   PASS  gatesim      24 of 24 items passed, 1366 s
   PASS  drc          3 of 3 items passed, 2729 s
   SIGNOFF PASS rsc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Figures of the run

   ====================================  ==============================
   Figure                                Value
   ====================================  ==============================
   Setup slack, slow corner, func        0.941 ns
   Setup slack, slow corner, shift       2.911 ns
   Hold slack, fast corner, every mode   0.102 ns
   Insertion delay, core_clk, slow       1.940 ns (mean at the registers)
   Skew at the registers, slow           0.164 ns
   Power of the workload                 63.05 mW (SRAMs 18.59, clock 15.15)
   Static IR drop                        4.0 mV (0.33% of 1.2 V), TopMetal1 pins ideal
   Line and branch coverage              99.2% and 98.9%
   Mutants caught                        28 of 30 (control logic 20 of 20)
   Cells                                 43,494 at synthesis, 54,064 placed
   Bench runs in sign-off                46 s (34.5 s in a run of its own)
   ====================================  ==============================

Coverage rose from r14's 99.0% and 98.7%. The only change of the bench's
stimulus since then is the random start state of the two reset runs. The two
mutant survivors are those of r14, argued unreachable in the README. The
bench's twelve runs took 46 s here and 34.5 s in a sign-off run of the
design and bench groups alone on an idle machine
(``--only design,bench``), against the guidance of 40 s.

Timing
------

Timing is that of r14, path for path, since the layout is the same.

.. table:: Timing against r14, sign-off

   ===============================  =====  =====  ======
   Figure (ns)                      r14    r17    Change
   ===============================  =====  =====  ======
   Worst setup slack                0.941  0.941  +0.000
   Setup slack, func, slow          0.941  0.941  +0.000
   Setup slack, shift, slow         2.911  2.911  +0.000
   Worst hold slack                 0.102  0.102  +0.000
   Hold slack, fast, every mode     0.102  0.102  +0.000
   Insertion delay, core_clk, slow  1.940  1.940  +0.000
   Skew at the registers, slow      0.164  0.164  +0.000
   ===============================  =====  =====  ======

.. table:: Worst paths, sign-off

   =====  ======  =====  ==========  ===================  ==========================================
   Mode   Corner  Check  Slack (ns)  Start point          End point
   =====  ======  =====  ==========  ===================  ==========================================
   func   slow    setup  0.941       ``mbist_a_men``      ``u_line_buffer.g_bank[0].u_sram.u_macro``
   func   slow    hold   0.345       ``mbist_a_bm[0]``    ``u_line_buffer.g_bank[5].u_sram.u_macro``
   func   fast    setup  3.195       ``mbist_a_din[11]``  ``u_line_buffer.g_bank[1].u_sram.u_macro``
   func   fast    hold   0.102       ``mbist_a_bm[7]``    ``u_line_buffer.g_bank[5].u_sram.u_macro``
   shift  slow    setup  2.911       ``scan_en``          ``scan_out[1]``
   shift  slow    hold   0.321       ``scan_en``          ``scan_out[9]``
   shift  fast    setup  5.730       ``scan_en``          ``scan_out[3]``
   shift  fast    hold   0.102       ``mbist_a_bm[7]``    ``u_line_buffer.g_bank[5].u_sram.u_macro``
   mbist  slow    setup  0.941       ``mbist_a_men``      ``u_line_buffer.g_bank[0].u_sram.u_macro``
   mbist  slow    hold   0.345       ``mbist_a_bm[0]``    ``u_line_buffer.g_bank[5].u_sram.u_macro``
   mbist  fast    setup  3.195       ``mbist_a_din[11]``  ``u_line_buffer.g_bank[1].u_sram.u_macro``
   mbist  fast    hold   0.102       ``mbist_a_bm[7]``    ``u_line_buffer.g_bank[5].u_sram.u_macro``
   =====  ======  =====  ==========  ===================  ==========================================

Mode func, slow corner:

.. code-block:: text

   setup 0.9412 ns, group core_clk
        1   27.2443    0.0659    0.0381    7.0748 ^ mbist_a_men (in)
        1  134.8652    0.8504    0.8096    7.8844 ^ input12022/X (sg13g2_dlygate4sd1_1)
       ...
        1   29.3352    0.1125    0.2831   10.1503 ^ rebuffer16014/X (sg13g2_buf_2)
                       0.1502    0.0034   10.1537 ^ u_line_buffer.g_bank[0].u_sram.u_macro/A_BIST_MEN (RM_IHPSG13_2P_1024x32_c2_bm_bist)
                                          10.1537   data arrival time
   hold 0.3447 ns, group core_clk
        1   34.2834    0.0763    0.0434    1.8861 ^ mbist_a_bm[0] (in)
        1   11.2403    0.1031    0.5976    2.4837 ^ input11961/X (sg13g2_dlygate4sd3_1)
       ...
        1    9.7234    0.0789    0.3651    3.3391 ^ hold19047/X (sg13g2_dlygate4sd2_1)
                       0.1051    0.0003    3.3394 ^ u_line_buffer.g_bank[5].u_sram.u_macro/A_BIST_BM[0] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
                                           3.3394   data arrival time

Mode func, fast corner:

.. code-block:: text

   setup 3.1950 ns, group core_clk
        1   14.2576    0.0202    0.0090    5.8995 ^ mbist_a_din[11] (in)
        1    3.6587    0.0244    0.2593    6.1588 ^ hold19038/X (sg13g2_dlygate4sd3_1)
       ...
        1    9.5634    0.0379    0.2739    7.5945 ^ hold19008/X (sg13g2_dlygate4sd3_1)
                       0.0505    0.0005    7.5950 ^ u_line_buffer.g_bank[1].u_sram.u_macro/A_BIST_DIN[11] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
                                           7.5950   data arrival time
   hold 0.1023 ns, group core_clk
        1   13.3359    0.0197    0.0072    0.8129 ^ mbist_a_bm[7] (in)
        2   73.0974    0.1005    0.0968    0.9096 ^ input11990/X (sg13g2_buf_2)
       ...
        1    7.5563    0.0363    0.0626    1.3885 ^ rebuffer2001/Y (sg13g2_inv_1)
                       0.0483    0.0002    1.3887 ^ u_line_buffer.g_bank[5].u_sram.u_macro/A_BIST_BM[7] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
                                           1.3887   data arrival time

Mode shift, slow corner:

.. code-block:: text

   setup 2.9111 ns, group core_clk
        1   10.6210    0.0433    0.0147   18.0514 ^ scan_en (in)
        2    6.6095    0.0274    0.1059   18.1573 ^ input12052/X (sg13g2_buf_8)
       ...
        1   11.1126    0.1023    0.7248   22.8253 ^ output12108/X (sg13g2_dlygate4sd3_1)
                       0.1023    0.0003   22.8256 ^ scan_out[1] (out)
                                          22.8256   data arrival time
   hold 0.3210 ns, group gyro_clk
        1   10.3091    0.0357    0.0114    0.7795 v scan_en (in)
        2    6.6132    0.0287    0.1000    0.8795 v input12052/X (sg13g2_buf_8)
       ...
        1   11.8031    0.0491    0.1286    1.1388 v output12116/X (sg13g2_buf_2)
                       0.0491    0.0003    1.1391 v scan_out[9] (out)
                                           1.1391   data arrival time

Mode shift, fast corner:

.. code-block:: text

   setup 5.7301 ns, group core_clk
        1   11.2930    0.0185    0.0069   16.8974 ^ scan_en (in)
        2    6.4942    0.0119    0.0442   16.9416 ^ input12052/X (sg13g2_buf_8)
       ...
        1   22.8220    0.0713    0.3079   18.8565 ^ output12110/X (sg13g2_dlygate4sd3_1)
                       0.0715    0.0038   18.8603 ^ scan_out[3] (out)
                                          18.8603   data arrival time
   hold 0.1023 ns, group core_clk
        1   13.3359    0.0197    0.0072    0.8129 ^ mbist_a_bm[7] (in)
        2   73.0974    0.1005    0.0968    0.9096 ^ input11990/X (sg13g2_buf_2)
       ...
        1    7.5563    0.0363    0.0626    1.3885 ^ rebuffer2001/Y (sg13g2_inv_1)
                       0.0483    0.0002    1.3887 ^ u_line_buffer.g_bank[5].u_sram.u_macro/A_BIST_BM[7] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
                                           1.3887   data arrival time

Mode mbist, slow corner:

.. code-block:: text

   setup 0.9412 ns, group core_clk
        1   27.2443    0.0659    0.0381    7.0748 ^ mbist_a_men (in)
        1  134.8652    0.8504    0.8096    7.8844 ^ input12022/X (sg13g2_dlygate4sd1_1)
       ...
        1   29.3352    0.1125    0.2831   10.1503 ^ rebuffer16014/X (sg13g2_buf_2)
                       0.1502    0.0034   10.1537 ^ u_line_buffer.g_bank[0].u_sram.u_macro/A_BIST_MEN (RM_IHPSG13_2P_1024x32_c2_bm_bist)
                                          10.1537   data arrival time
   hold 0.3447 ns, group core_clk
        1   34.2834    0.0763    0.0434    1.8861 ^ mbist_a_bm[0] (in)
        1   11.2403    0.1031    0.5976    2.4837 ^ input11961/X (sg13g2_dlygate4sd3_1)
       ...
        1    9.7234    0.0789    0.3651    3.3391 ^ hold19047/X (sg13g2_dlygate4sd2_1)
                       0.1051    0.0003    3.3394 ^ u_line_buffer.g_bank[5].u_sram.u_macro/A_BIST_BM[0] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
                                           3.3394   data arrival time

Mode mbist, fast corner:

.. code-block:: text

   setup 3.1950 ns, group core_clk
        1   14.2576    0.0202    0.0090    5.8995 ^ mbist_a_din[11] (in)
        1    3.6587    0.0244    0.2593    6.1588 ^ hold19038/X (sg13g2_dlygate4sd3_1)
       ...
        1    9.5634    0.0379    0.2739    7.5945 ^ hold19008/X (sg13g2_dlygate4sd3_1)
                       0.0505    0.0005    7.5950 ^ u_line_buffer.g_bank[1].u_sram.u_macro/A_BIST_DIN[11] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
                                           7.5950   data arrival time
   hold 0.1023 ns, group core_clk
        1   13.3359    0.0197    0.0072    0.8129 ^ mbist_a_bm[7] (in)
        2   73.0974    0.1005    0.0968    0.9096 ^ input11990/X (sg13g2_buf_2)
       ...
        1    7.5563    0.0363    0.0626    1.3885 ^ rebuffer2001/Y (sg13g2_inv_1)
                       0.0483    0.0002    1.3887 ^ u_line_buffer.g_bank[5].u_sram.u_macro/A_BIST_BM[7] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
                                           1.3887   data arrival time

.. table:: Clocks at the registers

   =====  ========  ======  =========  ==================  ===================  ==================  =========
   Mode   Clock     Corner  Registers  Insertion min (ns)  Insertion mean (ns)  Insertion max (ns)  Skew (ns)
   =====  ========  ======  =========  ==================  ===================  ==================  =========
   func   core_clk  slow    6397       1.856               1.940                2.020               0.164
   func   core_clk  fast    6397       0.808               0.848                0.886               0.079
   func   gyro_clk  slow    275        0.804               0.809                0.813               0.009
   func   gyro_clk  fast    275        0.362               0.369                0.372               0.009
   shift  core_clk  slow    6397       1.856               1.940                2.020               0.164
   shift  core_clk  fast    6397       0.808               0.848                0.886               0.079
   shift  gyro_clk  slow    275        0.804               0.809                0.813               0.009
   shift  gyro_clk  fast    275        0.362               0.369                0.372               0.009
   mbist  core_clk  slow    6397       1.856               1.940                2.020               0.164
   mbist  core_clk  fast    6397       0.808               0.848                0.886               0.079
   mbist  gyro_clk  slow    275        0.804               0.809                0.813               0.009
   mbist  gyro_clk  fast    275        0.362               0.369                0.372               0.009
   =====  ========  ======  =========  ==================  ===================  ==================  =========

The clock tree is one tree in every mode. The modes differ only in the
constants that case analysis sets, which leave the clock paths alone, so
the three modes give the same arrivals.

Bench and probes
----------------

The bench's gyro runs printed, in sign-off's Verilator run:

::

   counter_wrap: longest wait from a gyro transfer to the next beat offered, outside the stops: 9998 cycles (at most 10000)
   counter_wrap: gyro on time: 159744 transfers in 162163 cycles, 0.985083 pixels per cycle
   gyro_ahead_stop: stop 0: waiting row left 16609 cycles after the last gyro beat (16384 to 16650 allowed)
   gyro_ahead_stop: stop 1: waiting row left 16528 cycles after the last gyro beat (16384 to 16650 allowed)
   gyro_ahead_stop: longest wait from a gyro transfer to the next beat offered, outside the stops: 6512 cycles (at most 10000)
   gyro_ahead_stop: longest pixel_in_tready low after the last gyro beat: 17374 cycles (at most 18058)

The workload ran at 1.000 pixels per cycle. Over the twelve runs the bench
checked 101 rises of ``pixel_in_tready`` and ``gyro_in_tready`` after a
reset release, each at the edge that the interface gives, for example:

::

   765700.0 ns: pixel_in_tready high after core_clk edge 13 of the core reset release
   798288.1 ns: gyro_in_tready high after gyro_clk edge 3 of the core side's release

The probes of ``make signoff-scripts`` printed:

::

   fallback probe: 27 fallbacks in 2 stops (2 expected), flag high for 1202 cycles, longest wait for a beat 21702 cycles, 104 gyro beats, 0 errors
   fallback probe: 0 fallbacks in 0 stops (0 expected), flag high for 0 cycles, longest wait for a beat 10020 cycles, 831 gyro beats, 0 errors
   regfile probe: 104 writes, 225076 port cycles checked, 0 collisions (no write met a read of its entry), 0 errors
   regfile probe: 241 writes, 313152 port cycles checked, 8 collisions, 0 errors
   regfile probe: 54 writes, 169788 port cycles checked, 8 collisions, 0 errors
   regfile probe: 361 writes, 374228 port cycles checked, 72 collisions, 0 errors

The first pair is ``gyro_ahead_stop`` and ``counter_wrap``. Each stop's
first fallback came exactly 16,386 cycles after the FIFO last held a beat.
The register-file lines are ``workload``, ``config_change``,
``random_handshake`` and ``reset_core``, and every collision returned the
entry as it stood before its write. Each probe was seen to fail on a copy
of the RTL with the timeout one cycle short or long, and with the collision
order inverted or a read port's output register bypassed; the bench and
the design's own assertions missed the timeout and the collision order
changes.

Synthesis by unit
-----------------

The synthesis report of this run backs the size table of the
specification:

.. table:: Cells by module at synthesis

   ======================  ======
   Module                  Cells
   ======================  ======
   ``pose_file``           8,419
   ``row_time_solver``     9,848
   ``column_mapper``       9,126
   ``gyro_integrator``     4,814
   ``bilinear_resampler``  4,117
   ``config_decoder``      2,324
   ``frame_control``       1,426
   ``line_buffer``         790
   ``pixel_input``         742
   ``pixel_output``        444
   ``rsc_top`` (FIFO,      1,452
   resets)
   Total                   43,502
   ======================  ======

Of the 7,512 registers in the RTL, synthesis kept 6,672 and removed 840 as
unused. The table groups the removed ones by name (``[*]`` stands for the
generate index), read from the register record beside the netlist. None of
them reaches a netlist, and ``make dead-registers`` found no kept register
without a functional load in the synthesized or the final netlist.

.. table:: Registers that synthesis removed as unused, final RTL

   ==========================================================  =====
   Register                                                    Bits
   ==========================================================  =====
   ``u_bilinear_resampler.reset_seen``                         1
   ``u_bilinear_resampler.step_offset_x``                      1
   ``u_bilinear_resampler.step_offset_y``                      1
   ``u_column_mapper.fifo_index``                              12
   ``u_column_mapper.queue_count``                             2
   ``u_column_mapper.reset_seen``                              1
   ``u_column_mapper.stage_valid``                             5
   ``u_column_mapper.u_projection.sum_denominator``            11
   ``u_column_mapper.u_projection.u_reciprocal.reset_seen``    1
   ``u_config_decoder.reset_seen``                             1
   ``u_frame_control.reset_seen``                              1
   ``u_pixel_input.reset_seen``                                1
   ``u_pixel_output.check_beat``                               10
   ``u_pixel_output.check_waiting``                            1
   ``u_pixel_output.reset_seen``                               1
   ``u_pose_file.g_port[*].checked_collision``                 4
   ``u_pose_file.g_port[*].checked_entry``                     16
   ``u_pose_file.g_port[*].checked_old``                       512
   ``u_pose_file.read_data``                                   192
   ``u_pose_file.reset_seen``                                  1
   ``u_row_time_solver.check_issued``                          2
   ``u_row_time_solver.check_retired``                         2
   ``u_row_time_solver.estimate_row``                          2
   ``u_row_time_solver.g_check[*].count``                      12
   ``u_row_time_solver.g_check[*].since``                      16
   ``u_row_time_solver.g_check[*].ticket``                     8
   ``u_row_time_solver.reset_seen``                            1
   ``u_row_time_solver.solved_row``                            7
   ``u_row_time_solver.start_row``                             2
   ``u_row_time_solver.u_projection.sum_denominator``          11
   ``u_row_time_solver.u_projection.u_reciprocal.done``        1
   ``u_row_time_solver.u_projection.u_reciprocal.reset_seen``  1
   ==========================================================  =====

Project scripts
---------------

``make signoff-scripts`` passed: the four-state run, the scan shift through
all ten chains of the final netlist (chains of 710 and 711 flip-flops on
``core_clk`` and 275 on ``gyro_clk``), the restart, fallback and
register-file probes, the floorplan checks (aspect ratio 1.6001,
utilization 52.1% by the plan's rule and 49.0% over the whole core), the
TopMetal2 check (no TopMetal2 polygon), the clock report, the index-bound
proofs, the full equivalence of the final netlist with the RTL
(``EQUIVALENT``, 28 s, with the reference's x values as don't-care) and the
dead-register check.

Not checked
-----------

As in r14: the kit's density rules, the SRAMs' insides, TopMetal2 over the
block and the chip grid's drop. Sign-off's RTL check leaves 377 of 22,597
compare points to random cycles. The 19 x constants of the equivalence
reference are not proved unobservable. The ECO stage's incremental global
route ends 2 tracks over the adjusted capacity on edges with free tracks
(run r16).
