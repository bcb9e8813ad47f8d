Run r12: global-route capacity from the real blockage
=====================================================

Global routing of run r10's layout ended with 233 gcell edges over their
adjusted capacity by 405 tracks (245 edges and 418 tracks before the repairs
of the stage), and every one of them had free tracks. The flat adjustments
of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 held everywhere, although the
router had already taken the macros, the keep-out and the grid's shapes off
its tracks. Of the 418 tracks, 347 were on Metal2. Most lay in the 10 um slot
between banks 5 and 7, which has no rows and no pins, and the rest at the
foot of the south gap where it opens into the channel.

.. figure:: images/r12_congestion_before.png

   Overflowed gcell edges of run r10, red for north-south and blue for
   east-west, darker for more tracks over. The macros are light grey and the
   keep-out dark grey. ``scripts/congestion_map.py`` draws it from the
   floorplan geometry and the congestion report.

The report gave every edge of the slot the same figures, 22 wires against a
capacity of 19:

.. code-block:: text

   violation type: Vertical congestion
       comment: capacity:19 usage:22 congestion:4
       bbox = (2419.2000, 597.6000) - (2426.4000, 604.8000) on Layer -

The adjustments now cover only what the router cannot see, as the
specification's routing section derives: 0.53 on Metal2 and 0.50 on Metal3
over the four areas of rows for pin access, and 0.05 on Metal4 and Metal5
everywhere for via landings. The global-route stage stops when either of its
routes ends over capacity. A route with no adjustment measured what the
router removes by itself, and two routes with adjustments followed. The first
cut Metal2 by 0.55 in the rows, which leaves 6 of 15 tracks once rounded
down, and ended with 7 tracks over on 6 edges at the foot of the south gap.
The second cut it by 0.53, which leaves the derived 7 tracks, and ended with
none. Run with the old adjustments, the stage now stops on its 418 tracks.

.. table:: Flow figures of runs r10 and r12

   =======================================  ======================  ========================
   Figure                                   r10                     r12
   =======================================  ======================  ========================
   Overflow, first global route             245 edges, 418 tracks   0
   Overflow before detailed routing         233 edges, 405 tracks   0
   First global route                       4.1 s                   1.6 s
   Violations after the first routing pass  1,887                   468
   Detailed route, wall (CPU)               9.0 s (28.0 s)          6.2 to 7.3 s (20 to 22 s)
   ECO detailed route, wall (CPU)           4.7 s (12.2 s)          3.6 to 3.8 s (9.8 to 9.9 s)
   Wire off the tracks                      26.9%                   0.1%
   Wire length                              3,670,911 um            3,658,787 um
   Router violations at the end             0                       0
   Setup WNS and TNS, flow extraction       0 and 0 (worst 0.15)    0 and 0 (worst 0.29)
   Hold worst slack, flow extraction        0.14 ns                 0.09 ns
   =======================================  ======================  ========================

The r12 times come from two identical runs of ``make final`` on a shared
machine, which is why they are given as ranges. The layout of r12 then went
through ``signoff run signoff/rsc_top.toml --only slack,clocks``, and both
checks passed. ``scripts/timing_excerpt.py`` compared its reports with r10:

.. table:: Timing against r10, sign-off

   ===============================  =====  =====  ======
   Figure (ns)                      r10    r12    Change
   ===============================  =====  =====  ======
   Worst setup slack                1.111  0.803  -0.308
   Setup slack, func, slow          1.111  0.803  -0.308
   Setup slack, shift, slow         3.577  3.375  -0.202
   Worst hold slack                 0.126  0.067  -0.059
   Hold slack, fast, every mode     0.126  0.067  -0.059
   Insertion delay, core_clk, slow  1.580  1.551  -0.029
   Skew at the registers, slow      0.127  0.241  +0.114
   ===============================  =====  =====  ======

Every margin that shrank traces to a single net or clock branch. The worst
setup path is now the memory-test broadcast of ``mbist_a_din[15]`` into
banks 4 to 7, which had 2.37 ns in r10. Its repair left a delay cell as the
driver of 318 fF:

.. code-block:: text

   2  192.4871    0.5060    0.4388    7.0783 v input8395/X (sg13g2_buf_2)
   1  109.4992    0.7227    0.8950    7.9733 ^ rebuffer2100/Y (sg13g2_inv_1)
   1    2.1911    0.0575    0.3121    8.2855 ^ hold13464/X (sg13g2_buf_1)
   4  318.0127    1.9980    1.9854   10.2709 ^ rebuffer10980/X (sg13g2_dlygate4sd3_1)
      ...
                                      0.8026   slack (MET)

The worst functional path, into ``u_bilinear_resampler.read_address``, has
1.120 ns against r10's 1.111 ns. The skew grew because the 1,818 um branch
``clknet_7_85__f_core_clk`` now reaches the column mapper's registers in the
south band through the south gap. In r10 it went through the slot between
banks 5 and 7, which now carries 33 signal nets (13 on Metal2, and 20 on
Metal4, every track there). The worst hold path is the memory-test input
``mbist_a_bm[6]`` into bank 3 at the fast corner.

Not checked on this layout: the rest of sign-off (DRC, LVS, antennas,
electrical limits, the grid and IR drop, power, equivalence and the
benches), so r10 remains the last whole sign-off. The ECO stage's own
incremental global route runs without the adjustments and without the
overflow check.
