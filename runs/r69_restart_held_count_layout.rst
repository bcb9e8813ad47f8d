Run r69: the held wait count's clear laid out
=============================================

The gyro restart's clear of a wait count that the lag rules held (commit
3a68294) adds one flip-flop (``lag_count_held``) and two gates to
``frame_control``. Run r69 laid out a clean clone of that commit with
``make layout THREADS=4``. It stopped twice, first in the clock tree stage
and then at the global route, and this record follows both causes and
the trials that led to commits 9878fb2 and 419a1ee.

Clock tree
----------

.. code-block:: text

   cts: mean register clock arrival 1.619 ns over 5849 pins, SRAM read clock target 1.239 ns
   cts: u_line_buffer.g_bank\[4\].u_sram.u_macro read clock from clkbuf_1_0_0_clock_tap_channel_4_net
        through sg13g2_buf_1 and sg13g2_buf_2, B_CLK at 1.321 ns, 0.299 ns before the registers' mean
   Error: cts.tcl, 258 cts: 1 SRAM read clocks lead the registers' mean by less than 0.32 or more than 0.42 ns

Bank 4's capture registers hang below ``clock_tap_channel_4``, whose
registers arrive at 1.708 ns with the tap already at ``sg13g2_buf_16``.
A copy of the stage that printed each step of the climb showed it stop at
the fourth ancestor, whose arrival met the target with no delay cell. The
setting kept always has a delay cell, and with the shortest one
(``sg13g2_buf_1``) that ancestor gave 1.416 ns. The ancestor above it is
the tap, whose net is full (fanout 8), so no earlier net was tried.
Release 1.6.1's layout had hung the same bank on ``clock_root`` (run r68).

Commit 9878fb2 judges each ancestor in the climb with the shortest delay
cell. The climb then went on to ``clock_hub_east``, and all eight read
clocks led the mean by 0.356 to 0.384 ns.

Global route
------------

.. code-block:: text

   global route: overflow 0 tracks                     (first route)
   [INFO RSZ-0038] Inserted 257 buffers in 255 nets.
   [INFO RSZ-0051] Resized 718 instances: 565 up, 0 up match, 153 down, 0 VT
   global route: overflow 2 tracks                     (route after the timing repair)
   violation type: Vertical congestion
        comment: capacity:13 usage:14 congestion:1
        bbox = (2383.2000, 583.2000) - (2390.4000, 590.4000) on Layer -

Both edges lie at the south end of the 10 um slot between banks 5 and 7.
The same placement with the old climb ended 1 track over at the same
place. Below bank 7 the south band ends against the keep-out, so a cell
there or at the slot's west side reaches the channel only through that
slot. The new netlist's placement put the solver there.

.. table:: Placement, release 1.6.1 against commit 3a68294

   ===============================================  ===========  ===========
   Figure                                           r68          r69
   ===============================================  ===========  ===========
   Solver cells at x 2,250 to 2,477 um, y 300 to    48           1,129
   590 um
   Cells at x 2,300 to 2,477 um, y 400 to 590 um    502          964
   Solver cells in the south band                   2,903        4,078
   Output stage cells in the south band             427          3
   ===============================================  ===========  ===========

Trials
------

Each trial ran on a copy of r69's build with the climb's change, so
synthesis stayed the same. The blockage runs from the keep-out's guard
west to the slot, and a margin further.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Result
   * - placement blockage below bank 7, from the slot to the keep-out
       (x 2,376.5 to 2,472.6 um)
     - global route clean in all three routes, 5,009,348 um of wire; 731
       solver cells at the slot's west side; the ECO stage stopped on bank
       6's read clock, 0.486 ns before the mean at ``sg13g2_buf_16``,
       over its 0.48 ns
   * - the blockage from 200 um west of the slot (x 2,176.5 to
       2,472.6 um)
     - global route clean in all three routes, 4,955,227 um of wire, 7
       capacitance repairs after the first route against 43; reached the
       final stage

The second went into commit 419a1ee. The flow's final slack table of that
trial (10_eco.slack logs):

.. code-block:: text

   final slack: func at the slow corner, setup 1.8849 ns, hold 0.2389 ns
   final slack: func_120 at the slow corner, setup 0.2179 ns, hold 0.2389 ns
   final slack: shift at the slow corner, setup 3.3873 ns, hold 0.2389 ns
   final slack: mbist at the slow corner, setup 1.0715 ns, hold 0.2389 ns
   final slack: func at the fast corner, setup 3.5276 ns, hold 0.0690 ns

.. table:: Final slack table, release 1.6.1 against the trial

   ====================  ==========  ==========
   Figure                r66/r68     r69
   ====================  ==========  ==========
   func setup            1.756 ns    1.885 ns
   func_120 setup        0.089 ns    0.218 ns
   shift setup           3.588 ns    3.387 ns
   mbist setup           0.654 ns    1.072 ns
   Hold (fast)           0.064 ns    0.069 ns
   ====================  ==========  ==========

The ECO stage's trim left ``clock_tap_channel_1`` and
``clock_tap_channel_4`` at 1.857 and 1.849 ns against a mean of 1.695 ns,
both at ``sg13g2_buf_16``, so the registers' skew is likely to be wider
than release 1.6.1's 0.315 ns.

Notes
-----

None of these trials was signed off. The slots are full after the global
route in every placement seen so far, and this run moved the fullest one
from the west slot (run r66) to the east one. The blockage answers only
the east pocket, whose one way out is a slot.
