Run r55: the designed trunk, second round
=========================================

Run r54's sign-off of the first trunk passed, but its power split gave the
clock tree 11.87 mW against release 1.4.1's 7.95 mW, its skew, area and
memory-test setup missed the release's aims, and the review of the plan
(CT-1 to CT-11) named the hubs' input slew. This run took the working tree
from commit cf337e2 to commit 77716cc through twenty builds from the tree
stage or the floorplan to the final stage (about 2.5 minutes each with
``THREADS=4``), each change from a measured cause.

Causes and changes
------------------

* The gate copies' enables. Each gate's enable reached its copies across
  the die on one net, 6.1 ns late on placement estimates, and the repair
  behind the tree spent 2,324 buffers on them (1,820 in r52, 928 in r49).
  The tree stage now buffers the enables before building (``repair_design``),
  and the repair after the tree went back to 638 buffers.
* The tree's cells. Given ``sg13g2_buf_4``, ``_8`` and ``_16``, the builder
  took ``_16`` for 689 of its 1,374 cells, leaves of seven registers among
  them, and it sizes beyond ``-buf_list``. The tree stage now bars every size
  outside ``cts_tree_buffers`` while the builder runs. The tree's area fell
  from 45,150 to 29,943 um2 and its power from 11.87 to 8.89 mW.
* The builder's slew aim, 84 ps from the libraries, gave levels of one or
  two loads below each tap (review item CT-5). At 0.15 and then 0.20 ns at
  the slow corner the registers stand seven to nine cells below the pin.
* The hubs' inputs saw 0.291 ns of slew at the slow corner (CT-2). At four
  times the width, the root's wire gives 0.211 ns.
* A wire-bound path of the mapper's multiplier, ``blend_y`` to
  ``product_y``, crosses the south strip through the gap, and a repair's
  ``sg13g2_buf_1`` drove its 0.22 pF with 1.39 ns of slew; the slow corner's
  wires took it past 120 MHz by up to 0.26 ns. The ECO stage now gives the
  next size to a data driver over 0.75 ns of slew on a path with under
  0.3 ns of setup slack (3 drivers here).

Tried and taken back
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Result
   * - ECO setup repair on the slow corner's scaled wires
     - a buffer's net through the 10 um slit between banks 5 and 7, one
       track over capacity in the ECO's incremental route
   * - ECO setup margin 0.15 ns on nominal wires
     - 314 buffers in the routed design and 11 tracks over capacity in the
       slits
   * - global route's setup margin 0.35 ns
     - 759 more buffers and one track over capacity at the bank 1 and 3 slit
   * - ``set_max_transition 0.75`` for every repair
     - 1,134 buffers in 785 nets at the global route, 5 tracks over
   * - every ECO driver over 0.75 ns of slew resized
     - 443 drivers, 3 tracks over
   * - ``repair_clock_tree`` on the taps' trees
     - no cell changed
   * - taps aimed at the latest tap less 0.08 ns
     - mean arrival 1.80 ns on estimates, and bank 2's read clock found no
       tap early enough to hang on
   * - columns of 384 registers (17 taps)
     - another tap's tree came out six levels deep, and a read clock led the
       mean by 0.58 ns
   * - run r56's memory-test changes in full
     - the global route 18 tracks over capacity in the slits
   * - keeping part of the slits' capacity from the global route
     - at a cut of 0.5, 8 tracks over; at 0.25, 25 over

Results
-------

Both layouts read on the scaled parasitics of each corner, one corner a
session, the capture registers aside. The slack is the final stage's table.

.. table:: Release 1.4.1 (run r49) against commit 77716cc

   =====================================  ===============  ===============
   Figure                                 r49              r55, 77716cc
   =====================================  ===============  ===============
   Mean register arrival, slow            2.493 ns         1.637 ns
   Mean register arrival, fast            1.066 ns         0.710 ns
   Register skew, slow                    0.256 ns         0.267 ns
   Register skew, fast                    0.146 ns         0.117 ns
   Levels from the pin to a register      12 to 15         7 to 9
   Tree cells, gates and trunk included   1,268            1,544
   Switched capacitance of the tree       54.8 pF          54.0 pF
   Hubs' input slew, slow                 none             0.211 ns
   Setup, func, slow                      1.848 ns         1.868 ns
   Setup, func_120, slow                  0.181 ns         0.201 ns
   Setup, shift, slow                     2.226 ns         3.657 ns
   Setup, mbist, slow                     0.599 ns         0.969 ns
   Hold, fast                             0.087 ns         0.024 ns (mbist)
   Hold cells                             480              51
   Placed standard cells                  774,879 um2      777,476 um2
   Clock tree power, 100 MHz              7.95 mW          9.03 mW
   Registers' clock pins, 100 MHz         12.24 mW         12.24 mW
   Total power, 100 MHz                   28.96 mW         30.22 mW
   =====================================  ===============  ===============

The power figures of r55 come from sign-off's power check alone (``--only
power``) on this build and the power split over it. The global route has
no overflow with every cut 5% deeper.

Memory test's setup rose because the tree's shorter insertion and the ECO
scripts routed one at a time (run r56) took the delay cells off the
broadcast nets. Its hold fell to 0.024 ns at the fast corner, on a port
path into an SRAM, 1 ps under the correlation margin that the hold repair
keeps. The skew and the clock tree's power miss their targets; their causes
and the measures taken are in ``signoff/pending`` (``clock_skew``,
``clock_tree_power``).

The same trunk on release 1.4's placement, without the dense tiles spread
(commit 6149921's flow to ``05_place``, then this tree stage), has the same
12 columns and 121 gates, registers 6 to 9 levels below the pin on both,
and a mean arrival on the tree stage's estimates of 1.680 ns against
1.642 ns.

Not run here: sign-off of this layout in full (run r57), the scan-shift
simulation and the equivalence of its final netlist.
