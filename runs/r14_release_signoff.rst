Run r14: sign-off of release 1.0
================================

The design of commit c4cab04 went through ``make signoff`` once, from a
clean clone with an empty ``build/``, as

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_ARGS="--record -j 12"

in 38 minutes 50 seconds of wall time. It built synthesis, every layout
stage, the hand-off views and the placed netlist's equivalence, ran
``signoff run signoff/rsc_top.toml --record -j 12``, and then every script of
the project. The commit holds the gyro timeout of review item DR-20 and the
fourth review round's fixes, the shared ``pose_projection`` module, the new
bench runs, the full equivalence proof of the final netlist and the route
with no overflow. ``signoff/pending`` is empty.

.. code-block:: text

   PASS  placement    3 of 3 items passed, 22 s
   PASS  bench        16 of 16 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  crossings    11 of 11 items passed, 80 s
   PASS  electrical   28 of 28 items passed, 117 s
   PASS  slack        45 of 45 items passed, 121 s
   PASS  rtl          7 of 7 items passed, 375 s
         note: not a full proof: 377 of 22597 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 509 s
   PASS  gatesim      24 of 24 items passed, 555 s
   PASS  lvs          10 of 10 items passed, 599 s
   PASS  drc          3 of 3 items passed, 2162 s
   figures: bench_pixels_per_cycle=1 synth_cells=43494 die_area_um2=6.1585e+06 cell_area_um2=8.6267e+05
            power_mw=63.047 setup_slack_ns=0.94119 hold_slack_ns=0.10235 timed_endpoints=50242
   SIGNOFF PASS rsc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's scripts then passed: the four-state check (no unknown control
output in 6,255 cycles), the scan shift through all ten chains, the floorplan
check (52.1% utilization by the plan's rule), the TopMetal2 check (no
TopMetal2 shape), the clock report, the final netlist's equivalence
(``EQUIVALENT, 2600 compare points``, 21 s), the index-bound proofs, and the
register check (6,672 registers, none without function). ``make views``
checked 408 timing-model figures against the routed block, worst difference
13.8 ps. ``runs/signoff.csv`` holds this run's recorded figures.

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
   Static IR drop                        0.33% (4.0 mV), TopMetal1 pins ideal
   Line and branch coverage              99.0% and 98.7%
   Mutants caught                        28 of 30 (control logic 20 of 20)
   Cells                                 43,494 at synthesis, 54,064 placed
   ====================================  ==============================

An earlier try at commit 934903a, with sign-off's ``--release`` and
``--record`` together, stopped at once: sign-off writes the record only in
a run of its own. Its second pass then failed the placement check on all
296 cells of the capture groups, because the rows cut at the gaps' mouths
left two rows at one height. Commit 334959f drops the capture regions at the
end of the ECO stage after checking each grouped cell inside its band, and
commit c4cab04 only changed an option of the simulator's random-start run in
``make bench``.

Hand-off views
--------------

``make views`` wrote a timing model and an SDC for each mode at each corner,
each in a session of its own. The three modes' arcs differ (the memory test
adds ``mbist_dout``, shift adds ``scan_en`` and ``scan_out``), so all six
models are handed over. The check against the routed block's own timing
took 408 figures, worst difference 13.8 ps against a tolerance of 20 ps. A
sample, in ns:

.. table:: Timing models against the routed block

   =========  ==================  ===================  ========  =====  ==========  ========  ==========  ========  =====================
   Interface  Port                Arc                  Clock     Mode   Slow model  Slow STA  Fast model  Fast STA  Worst difference (ps)
   =========  ==================  ===================  ========  =====  ==========  ========  ==========  ========  =====================
   pixel in   pixel_in_tvalid     setup                core_clk  func   -0.202      -0.203    -0.156      -0.157    0.5
   pixel out  pixel_out_tvalid    clock to out, late   core_clk  func   2.987       2.988     1.316       1.316     0.4
   gyro       gyro_in_tvalid      setup                gyro_clk  func   3.505       3.505     1.415       1.415     0.4
   BIST       mbist_a_addr[0]     setup                core_clk  mbist  0.603       0.602     0.257       0.257     0.2
   BIST       mbist_dout[0]       clock to out, late   core_clk  mbist  2.903       2.902     1.269       1.269     0.8
   scan       scan_in[0]          setup                core_clk  shift  -0.593      -0.593    -0.353      -0.353    0.5
   scan       scan_out[0]         clock to out, late   core_clk  shift  3.118       3.118     1.379       1.378     1.2
   reset      core_rst_n          setup                core_clk  func   0.351       0.352     0.071       0.072     1.4
   =========  ==================  ===================  ========  =====  ==========  ========  ==========  ========  =====================

Route
-----

Run r10's global route ended with 233 gcell edges over their adjusted
capacity. The cuts of ``flow/settings.tcl`` are now derived from the pins
placed in 72 um tiles, and global routing stops the flow on any overflow
(see the specification's routing section). With the new RTL the derived
cuts first overflowed by 166 tracks, at the gaps' mouths and beside the
TopMetal1 stripes, whose via stack at every rail took about 15 of a gcell's
23 vertical tracks. The changes that brought both global routes of this run
to no overflow:

* the gaps' mouths hold wires alone (no cells, and no rows under their gap
  side), and the south gap holds no logic (a soft blockage leaves its rows
  to the ports' buffers);
* the TopMetal1 stripes come every 75.6 um, at least 12.4 um clear of the
  slots and the gaps' edges, and each rail's via stack to them is at most
  two cuts wide and sits on the tracks;
* the channel's Metal5 stripes come in pairs every 75.6 um, clear of the
  40 um bands along the strips' pin edges;
* the placement density is 0.42, and the second global route is a full one
  with 150 rounds.

Detailed routing ended with 0 violations, and the ECO's route with 0.

Timing against r10
------------------

.. table:: Timing against r10, sign-off

   ===============================  =====  ========  ======
   Figure (ns)                      r10    r14       Change
   ===============================  =====  ========  ======
   Worst setup slack                1.111  0.941     -0.170
   Setup slack, func, slow          1.111  0.941     -0.170
   Setup slack, shift, slow         3.577  2.911     -0.666
   Worst hold slack                 0.126  0.102     -0.024
   Hold slack, fast, every mode     0.126  0.102     -0.024
   Insertion delay, core_clk, slow  1.580  1.940     +0.360
   Skew at the registers, slow      0.127  0.164     +0.037
   ===============================  =====  ========  ======

Every margin that shrank traces to the clock tree and the memory-test
ports. At a placement density of 0.42 the registers spread over more of
the channel, so the tree, whose clusters hold at most 8 sinks within 60 um,
needs 1,801 clock buffers against r10's 1,365, and its insertion delay at
the slow corner rose by 0.36 ns. The flow's own timing of the two routed
databases (extraction without sign-off's derates) shows where that went:

.. table:: The same paths in r10 and r14, flow extraction, func mode

   ============================================  ======  ======  ======
   Paths, slack (ns)                             r10     r14     Change
   ============================================  ======  ======  ======
   memory-test ports to the SRAMs, slow setup    1.567   1.255   -0.312
   reciprocal product of the solver, slow setup  1.677   1.353   -0.324
   resampler read address, slow setup            1.703   3.808   +2.105
   register to pixel output, slow setup          3.247   1.992   -1.255
   pixel input to register, slow setup           4.597   4.088   -0.509
   memory-test ports to the SRAMs, fast hold     0.156   0.146   -0.010
   register to register, fast hold               0.141   0.141   0
   core_clk at the registers, slow, mean         1.526   1.889   +0.363
   core_clk at the SRAMs, slow, latest           1.565   1.983   +0.418
   ============================================  ======  ======  ======

The memory-test ports' input budget is 5 ns, and their hold against the
later SRAM clock needs more delay at the fast corner. Hold repair put delay
cells at the ports' input buffers (``input12022`` drives 135 fF as a
``dlygate4sd1``), which costs 0.8 ns at the slow corner, so the worst setup
path is now ``mbist_a_men`` to bank 0 at 0.941 ns, where r10's was the
resampler at 1.111 ns. The resampler's read-address paths, r10's worst,
gained 2.1 ns. In shift mode the worst path runs from ``scan_en`` through a
chain's output gate to ``scan_out``, and hold repair has made that output's
buffer a delay cell (``output12108``, 0.72 ns), which takes the shift setup
from 3.577 to 2.911 ns against its 16 ns budgets. Hold
is repaired to 0.10 ns on the flow's extraction, and sign-off reads
0.102 ns on the memory-test byte mask into bank 5, where r10's worst hold,
0.126 ns, lay inside the pose file. The static drop rose from 0.045% to
0.33% because the TopMetal1 stripes are half as many and each rail's via
stack is at most two cuts wide. It stays below the block's share of 1%.

Worst paths
-----------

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

.. table:: Clocks at the registers, mode func

   ========  ======  =========  ==================  ===================  ==================  =========
   Clock     Corner  Registers  Insertion min (ns)  Insertion mean (ns)  Insertion max (ns)  Skew (ns)
   ========  ======  =========  ==================  ===================  ==================  =========
   core_clk  slow    6397       1.856               1.940                2.020               0.164
   core_clk  fast    6397       0.808               0.848                0.886               0.079
   gyro_clk  slow    275        0.804               0.809                0.813               0.009
   gyro_clk  fast    275        0.362               0.369                0.372               0.009
   ========  ======  =========  ==================  ===================  ==================  =========

Not checked
-----------

This run does not check the kit's density rules (the chip adds fill), the
SRAMs' insides (the kit's black boxes), TopMetal2, or the drop of the chip's
own grid, which adds to the block's. Sign-off's RTL check leaves 377 of
22,597 compare points, the resampler's filtered pixels, to 20,000 random
cycles; the project's ``equiv-final`` proves the final netlist equal to the
RTL in full, with x constants of the reference left free. Two mutants
survive within the bar, both argued unreachable in the README. The bench's
twelve runs take 43 s in Verilator, above sign-off's guidance of 40 s,
because ``counter_wrap`` runs 8.3 million cycles to reach the wrap of the
running counts.
