Run r46: sign-off of release 1.4 at 100 and 120 MHz
===================================================

Release 1.4 recovers standard-cell area and lays the block out in the
outline that the 52% rule gives at that area, 3,096.96 x 1,935.36 um. From
a clean clone of commit 86a4447 with an empty ``build/`` and the locked
files beside it,

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_ARGS="--record -j 8"

rebuilt every stage from synthesis and ran both sign-offs in 1 h 49 min.
The final DEF has sha256 21b09efa, as in the working trial of the same
settings (run r44's trial g12).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        45 of 45 items passed, 223 s
   PASS  bench        16 of 16 items passed, 291 s
           note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
   PASS  clocks       24 of 24 items passed, 347 s
   PASS  lvs          10 of 10 items passed, 798 s
   PASS  ir           2 of 2 items passed, 1034 s
   PASS  gatesim      24 of 24 items passed, 1147 s
   PASS  mutants      2 of 2 items passed, 1476 s
   PASS  drc          3 of 3 items passed, 2419 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       22 of 22 items passed, 415 s
   SIGNOFF PASS rsc_top: 30 passed; not applicable: frozen, rebuilt, levels, record

   PASS  bench        16 of 16 items passed, 81 s
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        45 of 45 items passed, 169 s
   PASS  mutants      2 of 2 items passed, 1279 s
   PASS  drc          3 of 3 items passed, 2354 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       22 of 22 items passed, 493 s
   SIGNOFF PASS rsc_top_120: 30 passed; not applicable: frozen, rebuilt, levels, record

Both runs wrote their figures to ``runs/signoff.csv``; release 1.3's, of
run r36, are kept in ``runs/r36_signoff.csv``. Every goal is met (power at
both grades, the new outline and the locked one) but the placed area's,
which ``signoff/pending`` holds with its cause (``area_recovery``).

The project's scripts then ran until ``make route-margin``, which ended
1 track over capacity with every cut 5% deeper, and ``make signoff``
stopped there; ``make -k signoff-scripts`` in the same clone ran the rest:

* the floorplan and scan checks on the placed and final layouts, 52.0% by
  the 52% rule on the final one (50.5% placed);
* the TopMetal2 check, with no TopMetal2 polygon;
* the clock report, the final netlist's equivalence, the index-bound,
  beat-order, held-word and pose-file proofs, the gate proof of four units
  and the dead-register check (6,041 registers, all live);
* the timing report, the flow's slack against both sign-offs and the power
  split (``runs/r46``);
* the model check within ``make views``, 496 figures within 11.3 ps.

``make route-margin`` is the one script that failed, and it stands in
``signoff/pending``: with every capacity cut 5% deeper the global route
ended 1 track over at the gcell (1958.4, 1123.2 um), at the east lane's end
above the south mouth. The same database routed with every cut 8% deeper
and ended 2 tracks over at 10% (the trial of the same settings, g12). Run
r41's layout, without the ports' stronger buffers, passed at 5% and 8%.

Figures against release 1.3
---------------------------

.. table:: Figures of the run against run r36

   ====================================  ================  ================  ================  ================  ==========================================
   Figure                                r36, 100 MHz      r36, 120 MHz      r46, 100 MHz      r46, 120 MHz      Cause of the change
   ====================================  ================  ================  ================  ================  ==========================================
   Setup slack, slow, func               1.836 ns          0.169 ns          1.831 ns          0.164 ns          120 MHz: the SRAM read into the capture
                                                                                                                   registers, trimmed on extracted wires
   Setup slack, slow, mbist (10 ns)      0.967 ns          0.967 ns          0.683 ns          0.683 ns          the test ports' wires climb the gap
                                                                                                                   without buffers in it
   Setup slack, slow, shift              3.334 ns          3.334 ns          1.923 ns          1.923 ns          the new placement
   Hold slack, fast, every mode          0.064 ns          0.064 ns          0.087 ns          0.087 ns
   Power of the workload                 31.31 mW          37.55 mW          28.75 mW          34.47 mW          the smaller clock tree (-2.29 mW)
   Clock power (sign-off)                10.12 mW          12.13 mW          7.83 mW           9.38 mW
   Clock skew at the registers           0.311 ns          0.311 ns          0.331 ns          0.331 ns          longer leaf nets
   Port skew                             0.163 ns          0.163 ns          0.212 ns          0.212 ns
   Mean clock arrival, core_clk, slow    2.184 ns          the same          2.016 ns          the same          fewer tree levels
   Cells synthesized                     39,408            the same          37,957            the same          the register file's five coefficients
   Cells placed                          51,180            the same          47,944            the same
   Placed standard cells                 847,129 um2       the same          775,518 um2       the same          -8.5%
   Die                                   6,158,545 um2     the same          5,993,733 um2     the same          -2.7%
   Hold cells                            461               the same          557               the same
   Static IR drop, ``VDD``               4.32 mV           5.18 mV           5.27 mV           6.32 mV           the smaller grid, not traced further
   Mutants, all and control              27 of 30, 15/20   27 of 30, 15/20   27 of 30, 15/20   27 of 30, 15/20
   Coverage, lines and branches          99.2%, 98.9%      the same          99.2%, 98.7%      the same
   Bench's twelve runs                   46 s              55 s              56 s              48 s              beside the other checks
   ====================================  ================  ================  ================  ================  ==========================================

The static drop rises to 5.27 and 6.32 mV, within the block's share of
10.8 mV (1% of 1.08 V) and far within sign-off's 3%.

Area
----

``make area-report`` on both runs' layouts:

.. table:: Standard-cell area by kind, run r46 against run r36

   ==============  =========  =======  =========  =======  =======
   Kind            r36 cells  r36 um2  r46 cells  r46 um2  Change
   ==============  =========  =======  =========  =======  =======
   flip-flops          6,681  424,270      6,041  383,628  -40,642
   logic              30,386  286,506     29,741  279,485   -7,022
   repair buffers      7,090   49,831      7,248   52,318   +2,488
   clock tree          2,914   48,225      1,269   24,894  -23,331
   tie cells           2,587   18,776      2,057   14,929   -3,847
   spare cells           773   11,797        745   11,382     -416
   hold cells            461    4,471        557    5,430     +960
   port buffers          224    1,980        237    2,259     +279
   clock gates            35    1,080         35    1,080       +0
   scan gates             10       91         10       92       +2
   antenna cells          19      103          4       22      -82
   all                51,180  847,129     47,944  775,518  -71,611
   ==============  =========  =======  =========  =======  =======

.. table:: Standard-cell area by unit, run r46 against run r36

   ====================  =========  =======  =========  =======  =======
   Unit                  r36 cells  r36 um2  r46 cells  r46 um2  Change
   ====================  =========  =======  =========  =======  =======
   u_row_time_solver         9,458  143,575      9,418  143,071     -504
   u_column_mapper           8,787  127,638      8,652  126,504   -1,134
   top level                14,078  135,886     11,897  110,268  -25,618
   u_pose_file               4,865  149,995      3,742  104,010  -45,984
   u_gyro_integrator         4,497   75,374      4,487   75,129     -245
   u_bilinear_resampler      4,241   72,756      4,260   72,828      +73
   u_config_decoder          1,419   45,621      1,411   45,621       +0
   u_line_buffer             1,077   25,353      1,349   27,254   +1,902
   u_frame_control           1,298   27,261      1,277   27,182      -80
   u_gyro_fifo                 291   18,349        291   18,349       +0
   u_pixel_input               734   15,807        735   15,820      +13
   u_pixel_output              431    9,261        421    9,228      -33
   u_core_reset                  2      127          2      127       +0
   u_gyro_reset                  2      127          2      127       +0
   all                      51,180  847,129     47,944  775,518  -71,611
   ====================  =========  =======  =========  =======  =======

The register file gives 45,984 um2, 640 registers and their read logic, and
the clock tree 23,331 um2. Repair buffers grew by 2,488 um2 in the smaller
outline, with the ports' ``sg13g2_buf_4`` buffers and the line buffer's
longer buses.

SRAM read clocks
----------------

.. table:: SRAM read clocks and capture registers, slow corner (ns), ``make clock-report``

   ====  ==========  ==========  ===========  ===========  ==============  ==============
   Bank  Read clock  Read clock  Lead on the  Lead on the  Capture less    Capture less
         r36         r46         mean, r36    mean, r46    read clock,     read clock,
                                                           r36             r46
   ====  ==========  ==========  ===========  ===========  ==============  ==============
   0     1.786       1.635       0.398        0.381        0.482           0.503
   1     1.781       1.611       0.403        0.405        0.435           0.515
   2     1.797       1.621       0.386        0.395        0.471           0.434
   3     1.787       1.614       0.396        0.402        0.477           0.415
   4     1.831       1.630       0.353        0.386        0.438           0.394
   5     1.782       1.654       0.402        0.363        0.468           0.381
   6     1.767       1.676       0.416        0.340        0.443           0.391
   7     1.780       1.673       0.404        0.343        0.454           0.391
   ====  ==========  ==========  ===========  ===========  ==============  ==============

Every lead lies within sign-off's 0.5 ns; the registers' mean arrival is
2.016 ns against 2.184 ns.

Flow against sign-off
---------------------

.. code-block:: text

   final_slack: setup_slack_ns: flow 0.7186, sign-off 0.6828, difference +0.0358 ns
   final_slack: hold_slack_ns: flow 0.0890, sign-off 0.0873, difference +0.0017 ns
   final_slack: setup_slack_ns: flow 0.1615, sign-off 0.1639, difference -0.0024 ns
   final_slack: hold_slack_ns: flow 0.0890, sign-off 0.0873, difference +0.0017 ns

The first pair is the 100 MHz configuration, the second the 120 MHz one.
Mode by mode, the flow's shift setup (1.830 ns) reads 92 ps below
sign-off's; the check compares each grade's worst figures.

Power
-----

.. table:: Power by kind (mW), ``scripts/power_split.py``

   =============================================  ==============  ==============  ==============  ==============
   Kind                                           r36, 100 MHz    r36, 120 MHz    r46, 100 MHz    r46, 120 MHz
   =============================================  ==============  ==============  ==============  ==============
   Register clock pins                            12.50           15.00           12.24           14.67
   Clock tree                                     10.04           12.04           7.76            9.29
   Logic                                          3.33            3.99            3.40            4.08
   SRAM reads                                     2.31            2.77            2.31            2.77
   Register data                                  2.03            2.44            1.95            2.34
   SRAM pins and idle clock, clock gates,         1.10            1.32            1.09            1.31
   leakage
   **Total**                                      **31.31**       **37.55**       **28.75**       **34.47**
   =============================================  ==============  ==============  ==============  ==============

Release 1.3's split is read again with the capture and SRAM read clock
buffers counted with the clock tree, as the split now counts them (commit
10d35a1). Counted so, release 1.3's top-level buffers and ports draw
1.18 mW at 100 MHz, not 1.85 mW, against release 1.2's 1.24 mW: the
release 1.3 rise of the top level's buffers was its 89 capture buffers
(0.596 mW) and its SRAM read clock cells (0.073 mW), set against 0.070 mW
fewer in repair buffers and 0.041 mW in hold cells. Release 1.4's top
level draws 1.24 mW. The split by unit is in ``runs/r46``.

Metal-only ECO on the new layout
--------------------------------

``make eco-trial THREADS=3`` on a copy of the run's layout (2 min 9 s) took
four spares 22.1 to 89.7 um from their ideal places for the trial change,
routed them with no overflow, proved the patched netlist equivalent, and
shifted every chain. Every path through the touched nets meets setup and
hold in every mode at both grades, 1.728 ns of setup at 120 MHz and 0.179 ns
of hold at its worst.

Not checked in this run: metal density, the SRAMs' insides, TopMetal2 over
the block beyond its absence, and the chip grid's drop.
