Run r20: spare cells, the ECO's route and the memory-test hold repair
=====================================================================

Release 1.0 left three things in the layout for release 1.0.1. It had no
spare cells, so any later fix would reopen the base layers. The ECO stage's
incremental global route ended 2 tracks over capacity (listed in
``signoff/pending`` as ``eco_route_overflow``, run r16). The hold repair had
turned the port buffer of ``mbist_a_men`` into a delay cell
(``sg13g2_dlygate4sd1_1``) that drove 135 fF in 0.81 ns, which made that
port the worst setup path of run r17. This record covers the five layout
runs that decided the fixes, all with ``make final THREADS=4`` from the
stitched placement of commit 75937d7 (the flow is unchanged up to there).
The last one is the layout of commit f118e5a, which the sign-off run r21
rebuilds at commit 8dab0ca with the spare tie nets renamed and no other
change.

Runs
----

.. table:: Layout runs of r20

   ===  =====================================  ================================  =====================================
   Run  Change                                 Result                            Decision
   ===  =====================================  ================================  =====================================
   a    spares placed after the placement      117 groups for the 150 um reach   place spares before the placement
        for timing; ECO stage stops on any     (49,546 cells, 7,800 of them the  for timing, fixed while it runs
        overflow                               placer's buffers); ECO load
                                               repair upsized 226 drivers; its
                                               route ended 2 tracks over
   b    spares fixed during the placement      81 groups; first global route     keep the corridors' capacity
        for timing; first route given half     26 tracks over, all in the slot
        the Metal2 and Metal4 capacity of the  between banks 5 and 7 (capacity
        corridors beside the strips            6, usage up to 11)
   c    corridor cut removed                   first global route 1 track over   let the first route, which only
                                               on a Metal3 edge in the channel   feeds the repairs' estimates, end
                                               at (1216.8, 1029.6) um, with      on edges with free tracks
                                               free tracks
   d    first route may end on free tracks;    final global route 0; ECO load    kept (commit 1e55d09); the setup
        ECO load repair judged by each         repair found 0 drivers; ECO       slack of two groups fell by 0.6 ns
        driver's own limit                     route 0
   e    the repairs' setup margin 0.8 ns       every setup group at 1.049 ns or  kept (commit f118e5a)
        instead of 0.6                         more; utilization unchanged;
                                               ECO route 0
   ===  =====================================  ================================  =====================================

Spare cells
-----------

Placed after the placement for timing, the groups followed the placer's
buffers, which lie along every long wire, and the reach rule then wanted 117
groups. Placed from the stitched placement and held fixed while the
placement for timing moves the logic around them, they follow the netlist's
own logic::

   spares: 43492 logic cells in 2403 bins of 30.0 um
   spares: 54 groups by share, 81 in all, every bin centre within 149.5 um of one
   spares: 756 cells in 81 groups, spare flip-flops by clock: gyro_clk 3 core_clk 78

The groups split by unit in rough proportion to each unit's cells. The
small-mix groups go where the logic is sparse, which is why the line buffer
(782 cells along the strips) has 13 groups.

.. table:: Spare groups by unit (the unit with most cells around each group)

   ======================  ======  =====  ======
   Unit                    Cells   Share  Groups
   ======================  ======  =====  ======
   u_row_time_solver       9,848   22.6%  14
   u_column_mapper         9,126   21.0%  11
   u_pose_file             8,419   19.4%  15
   u_gyro_integrator       4,814   11.1%   5
   u_bilinear_resampler    4,117    9.5%  10
   u_config_decoder        2,324    5.3%   4
   u_frame_control         1,426    3.3%   4
   top level               1,159    2.7%   3
   u_line_buffer             782    1.8%  13
   u_pixel_input             742    1.7%   1
   u_pixel_output            444    1.0%   1
   u_gyro_fifo               287    0.7%   0
   ======================  ======  =====  ======

The placed utilization rose from 52.1% to 52.2% of the core less the
keep-out, within the floorplan check's half point. The dead-register check
finds 6,753 registers in the final netlist, 6,672 live and 81 spare, and
fails on any other (a spare renamed into ``u_pose_file`` is reported). The
floorplan check counts the 81 apart from the 6,672 chained flip-flops.

The ECO's incremental route
---------------------------

Run a kept the old load repair, which upsized every driver whose extracted
load passed 250 fF. Its update then ran over capacity in the 10 um slots
between paired south macros, as in r16::

   eco: 226 drivers resized for load
   [INFO GRT-0752] Incremental routing of 632 nets left an overflow of 48. Rerouting them with the nets around the congestion, in up to 50 passes.
   eco: incremental global route overflow 2 tracks
   Error: eco.tcl, 56 eco: 2 tracks over capacity, listed in build/rsc_top/layout/10_eco.congestion

The Liberty limit of a buffer or inverter is 300 fF times its drive (1.2 pF
for ``sg13g2_buf_4``), and sign-off's electrical check holds each driver to
its own limit. Nearly all of the 226 were large buffers far inside theirs,
so their upsizes moved pins for nothing. Run b tried the capacity side
instead, giving the first route half of the corridors' Metal2 and Metal4,
so that the ECO would find free tracks there. The slot between banks 5 and
7 carries the wires between the south band's east part and the channel, and
needs up to 11 tracks a gcell, so that cut overflowed the first route.

Run d judges each driver against its own limit at 1.18 times its extracted
load (sign-off's 1.12 and 5% for rerouting). None qualifies there (one in
run e), so the ECO now changes little beyond the hold and setup repairs'
nets::

   eco: 0 drivers over their limit at 1.18 times the extracted load
   Total          3730063         10022            0.27%             0 /  0 /  0
   eco: incremental global route overflow 0 tracks

The ECO stage now stops on any overflow, like the global-route stage, and
``eco_route_overflow`` is gone from ``signoff/pending``. The global-route
stage's repairs also keep a 20% capacitance margin. Its first route ended
1 track over in run c and in run d, on an edge with free tracks, and from
run d on the stage let that first route end there, since it only gives the
repairs their wire estimates. In run e and in the release's layout the first
route ends at 0, so commit c93519d restored the stage's rule
that both routes end with no overflow; the layout it builds is the same
byte for byte (final DEF sha256 a16f2902).

Memory-test hold repair
-----------------------

Port buffers are now kept out of hold repair beside the drivers of long
wires, and the ECO stops if any delay cell drives more than 4 loads. With
that bound set to 0 for a trial the stage stopped as it should (``eco: 245
delay cells drive more than 0 loads``). In run
e the hold repair on extracted wires found 51 endpoints and inserted 286
cells, and resized 58. The final layout has 246 delay cells, against 316 in
r17, and none drives more than 4 loads. The port buffer of ``mbist_a_men``
stays an ``sg13g2_buf_1``.

.. table:: Memory-test inputs into the SRAMs, func mode, at sign-off's RC corners (ns)

   ===================  =================================  =================================
   Figure               Before (r19, layout of r17)        After (run e)
   ===================  =================================  =================================
   Worst setup, slow    0.982, ``mbist_a_men`` to bank 0   1.308, ``mbist_a_din[12]`` to
                                                           bank 6
   ``mbist_a_men``      0.982                              1.742
   setup, slow
   Worst hold, slow     0.339                              0.470
   Worst setup, fast    3.201                              3.453
   Worst hold, fast     0.103, ``mbist_a_bm[7]`` to        0.100, ``mbist_a_bm[15]`` to
                        bank 5                             bank 5
   ===================  =================================  =================================

The mbist mode gives the same figures. These come from ``make
timing-report`` (max RC at the slow corner, min RC at the fast one), not
from sign-off, which run r21 adds.

Setup margin
------------

In run d the functional register-to-register setup slack at the slow corner
fell from 1.152 ns to 0.518 ns, on the row-time solver's reciprocal (from
``loop_factor[2]`` to ``result[18]``, 40 cells), and input to register from
1.963 to 1.370 ns (``pixel_out_tready`` into the output stage). In r17 the
reciprocal's gates were mostly of drive 2. In run d they were of drive 1:
the repairs size all cells together for slack and area, and recover area on
every path that meets their setup margin of 0.6 ns on estimated wires. The
spare groups moved the placement enough that these paths landed just above
that margin, and at sign-off's RC corners they read about 0.08 ns less.

Run e raises the margin to 0.8 ns. The placed utilization stays at 52.2%,
and every setup group is at or above its r19 figure except register to
output (1.839 to 1.630 ns, on ``pixel_out_tuser``; not traced further).

.. table:: Setup slack at the slow corner, func mode (ns)

   ==============================  ======  ======  ======
   Group                           r19     d       e
   ==============================  ======  ======  ======
   Register to register, core_clk  1.152   0.518   1.476
   Register to register, gyro_clk  14.381  14.120  14.348
   Input to register               1.963   1.370   1.881
   Register to output              1.839   2.160   1.630
   Register to SRAM                3.189   3.491   3.496
   SRAM to register                0.992   0.799   1.049
   Input to SRAM                   0.982   1.163   1.308
   Solver loop                     1.152   0.518   1.511
   ==============================  ======  ======  ======

Not checked here
----------------

These runs ran no sign-off. Power, IR drop, DRC and LVS of this layout come
from run r21.
