Run r49: sign-off of release 1.4.1 at 100 and 120 MHz
=====================================================

Release 1.4.1 is release 1.4 with the placement's spread of the tiles that
are denser in pins than the global route's cuts assume (run r48, commit
3613df2). No RTL or constraint file changed. From a clean clone of commit
3613df2 with an empty ``build/`` and the locked files beside it,

.. code-block:: text

   make -k signoff THREADS=4 SIGNOFF_ARGS="--record -j 8"

rebuilt every stage, ran both sign-offs and then the project's scripts in
1 h 40 min, and ended with exit status 0. The final DEF is sha256 bfdb2382,
the same as run r48's trial D, built there with ``THREADS=8`` and again
with ``THREADS=4``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  slack        45 of 45 items passed, 176 s
   PASS  power        4 of 4 items passed, 256 s
   PASS  ir           2 of 2 items passed, 579 s
   PASS  lvs          10 of 10 items passed, 654 s
   PASS  gatesim      24 of 24 items passed, 849 s
   PASS  mutants      2 of 2 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 2027 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       22 of 22 items passed, 358 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsc_top: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: ... cell_area_um2=7.7488e+05 wire_length_um=4.0924e+06 power_mw=28.963 period_ns=10 setup_slack_ns=0.6139 hold_slack_ns=0.08724 ...

   SIGNOFF PASS rsc_top_120: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: ... cell_area_um2=7.7488e+05 wire_length_um=4.0924e+06 power_mw=34.727 period_ns=8.333 setup_slack_ns=0.17349 hold_slack_ns=0.08724 ...

``runs/signoff.csv`` holds both configurations' recorded figures, and
``runs/r46_signoff.csv`` keeps run r46's (release 1.4).

Every script of ``make signoff-scripts`` passed, among them:

* the route margin: no edge over capacity with every cut 5% deeper, where
  r46 and r47 ended 1 track over;
* the flow's slack against both sign-offs: setup -15 ps (memory test) at
  100 MHz and +8 ps (the SRAM read) at 120 MHz, hold equal;
* the final netlist's equivalence with the RTL (2,678 compare points) and
  the gate, pose-file, held-word, beat-order and index-bound proofs;
* the floorplan checks: placed utilization 51.9% of the core less the
  keep-out, at most 52.5%;
* the power split of both grades (28.96 and 34.73 mW).

Sign-off printed no note on the bench's time in either configuration; in
r46 and r47 it noted 48 to 61 s over its guidance of 40 s.

Figures against release 1.4
---------------------------

.. table:: Figures of the run against run r46

   ====================================  ================  ================  ================  ================  ==========================================
   Figure                                r46, 100 MHz      r46, 120 MHz      r49, 100 MHz      r49, 120 MHz      Cause of the change
   ====================================  ================  ================  ================  ================  ==========================================
   Setup slack, slow, func               1.831 ns          0.164 ns          1.841 ns          0.174 ns          the SRAM read's capture clocks
   Setup slack, slow, mbist (10 ns)      0.683 ns          0.683 ns          0.614 ns          0.614 ns          a longer buffer chain to bank 2
   Setup slack, slow, shift              1.923 ns          1.923 ns          2.320 ns          2.320 ns          the new placement
   Hold slack, fast, every mode          0.087 ns          0.087 ns          0.087 ns          0.087 ns
   Power of the workload                 28.75 mW          34.47 mW          28.96 mW          34.73 mW          the deeper clock tree (+0.19 mW)
   Clock tree power (power split)        7.76 mW           9.29 mW           7.95 mW           9.52 mW
   Mean clock arrival, core_clk, slow    2.016 ns          the same          2.403 ns          the same          12 to 15 tree levels against 10 to 12
   Skew at the registers, slow           0.345 ns          the same          0.330 ns          the same          ``make timing-report`` on both layouts
   Cells placed                          47,944            the same          47,729            the same
   Placed standard cells                 775,518 um2       the same          774,879 um2       the same          -639 um2
   Hold cells                            557               the same          480               the same
   Static IR drop, worst rail            5.27 mV           6.32 mV           2.38 mV           2.85 mV           ``capture_clock_buffer_20`` no longer
                                                                                                                   the worst cell
   Route margin, cuts 5% / 8% deeper     1 track / 0       the same          0 / 0             the same          the dense tiles spread (run r48)
   Mutants, own bench, all and control   27 of 30, 15/20   the same          27 of 30, 15/20   the same
   Coverage, lines and branches          99.2%, 98.7%      the same          99.2%, 98.7%      the same
   ====================================  ================  ================  ================  ================  ==========================================

The README of release 1.4 gave a skew of 0.331 ns for r46; ``make
timing-report`` on r46's layout gives 0.345 ns, which the table uses. With
the whole bench the mutant draw catches 29 of 30 mutants (one more proved
equivalent) in r49.

The deeper clock tree is the builder's choice for the spread placement (run
r48). The SRAM read clocks keep their lead of 0.345 to 0.412 ns on the
registers' mean, and the capture registers arrive 0.409 to 0.520 ns after
their bank's read clock (``make clock-report``).

Area by kind, ``make area-report`` on both layouts:

.. table:: Standard-cell area by kind, run r49 against run r46

   ==============  =========  =======  =========  =======  =======
   Kind            r46 cells  r46 um2  r49 cells  r49 um2  Change
   ==============  =========  =======  =========  =======  =======
   flip-flops          6,041  383,628      6,041  383,628       +0
   logic              29,741  279,485     29,982  282,041   +2,556
   repair buffers      7,248   52,318      6,859   49,163   -3,155
   clock tree          1,269   24,894      1,281   25,913   +1,019
   tie cells           2,057   14,929      2,057   14,929       +0
   spare cells           745   11,382        745   11,382       +0
   hold cells            557    5,430        480    4,344   -1,086
   port buffers          237    2,259        237    2,297      +38
   clock gates            35    1,080         35    1,080       +0
   scan gates             10       93         10       93       +0
   antenna cells           4       22          2       11      -11
   all                47,944  775,518     47,729  774,879     -639
   ==============  =========  =======  =========  =======  =======

The repairs left 241 more logic cells and 389 fewer repair buffers; the
cause of that split was not traced.

Metal-only ECO on this layout
-----------------------------

``make eco-trial THREADS=3`` on the same layout (in the build of run r48's
trial D, the same final DEF) took 1 min 43 s: the trial edits took spares
12.4 to 89.7 um from their ideal places, the incremental global route had
no overflow, the patched netlist proved equal to the trial's synthesized
netlist (20,804 compare points) and that one to the trial's RTL, and every
path through the touched nets meets setup and hold in every mode at both
grades (worst: setup 0.181 ns at 120 MHz, hold 0.087 ns).
